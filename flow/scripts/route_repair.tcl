# ==============================================================================
# route_repair.tcl
# Setup, slew and hold repair on the routed database
# ==============================================================================

# Sourced by route_setup.tcl and route_hold.tcl, which set repair_corner,
# repair_input and repair_output: setup, slews and hold at the slow corner,
# then hold at the fast corner.
#
# The fast round loads the slow corner too. With the fast corner alone, its
# hold repair in R07 mended a removal miss with a 1.14 ns delay cell at the
# reset synchronizer's output and broke setup at ss by that much on 17
# endpoints, which it could not see. With both loaded, cfg_clk takes the
# slow latency up to its divider at the fast corner as well, so the repair
# may also mend hold misses on core_clk to cfg_clk paths that sign-off, one
# corner at a time, does not see; setup at ss bounds those buffers.
if {$repair_corner eq "fast"} {
  set session_corners {slow fast}
} else {
  set session_corners {slow}
}
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] route_clean.tcl]
open_stage $repair_input
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Extracted parasitics
# ------------------------------------------------------------------------------

# Maximum RC at the slow corner and minimum at the fast, as sign-off reads
# them, each extracted in a session of its own.
foreach corner $session_corners {
  set spef [file join $::env(BUILD_DIR) ${repair_input}_$corner.spef]
  set rules [expr {$corner eq "slow" ? $::env(RCX_RULES_MAX) : $::env(RCX_RULES_MIN)}]
  exec env EXTRACT_STAGE=$repair_input EXTRACT_SPEF=$spef EXTRACT_RULES=$rules openroad -no_init -no_splash -exit \
    [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
  read_spef -corner $corner $spef
}
puts "== Before repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
puts "Slew violations         [sta::max_slew_violation_count]"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Every cell's place and master before the edits, to find what they touch
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental

# repair_design stops with RSZ-3006 on a net in front of a dont_touch SRAM pin
# buffer, so the hold is lifted for the repairs.
set pin_buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] pinbuf_*]
foreach name $pin_buffers {
  [$block findInst $name] setDoNotTouch 0
}

# New nets have no extracted parasitics (EST-0027), so the repairs read
# them as wires of no length. In R07 the slow round's slew repair put
# clkbuf_1, clkbuf_2, buf_1 and buf_2 cells on 40 such nets, some driving
# 470 um once routed, up to 2.77 ns of slew at ss. Those cells are left out
# here (ROUTE_REPAIR_DONT_USE).
set_dont_use $::env(ROUTE_REPAIR_DONT_USE)
if {$repair_corner eq "fast"} {
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) \
    -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
} else {
  # Hold missed by 1.07 ns at the slow corner as well, on shift paths between
  # branches of the tree, so it is repaired here too, where setup is seen.
  repair_design -slew_margin $::env(SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) \
    -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) \
    -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
}

foreach name $pin_buffers {
  [$block findInst $name] setDoNotTouch 1
}

# Cells that the repair left as they were are locked while the new and
# resized ones are legalized, so that only their own nets need new wires.
# Moving the neighbours too put 1,641 nets back through the router and took
# its first pass to 44,581 violations.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] &&
      [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $::env(TIE_CELL_PADDING) \
  -right $::env(TIE_CELL_PADDING)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets on a new, moved or resized cell lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# ROUTE_REPAIR_SCOPE = changed reroutes only those nets. In R04 and R05 that
# router round stalled at 14 to 185 violations in one dense spot of the
# coherence terms, a few tiles at a time. ROUTE_REPAIR_SCOPE = all takes
# every signal net's wires off and routes the block again from a fresh
# global route, which converged from 45,055 violations to none in nine
# passes in the ECO trial E05 and from 46,037 in R05's own first route.
set scope $::env(ROUTE_REPAIR_SCOPE)
if {$scope ni {changed all}} {
  error "ROUTE_REPAIR_SCOPE is '$scope', not changed or all"
}
if {$scope eq "all"} {
  global_route -end_incremental
  set touched [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Nets routed again: [dict size $touched] (scope $scope)"
if {$scope eq "all"} {
  # With the base's adjustments this route overflowed by 194 on met2 to
  # met4 in E05 and by 122 in R05b, after the diodes and repairs that the
  # base's own global route had not yet seen. The detailed router cleared
  # that, but the antenna repair after it saves its guides as congested and
  # the next router call stops (DRT-0352), so the whole-block route keeps
  # back less capacity, to route without overflow.
  foreach layer {met1 met2 met3 met4} adjustment $::env(REROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  # The diodes of the earlier routes go too, since every wire goes. Kept,
  # they piled up on the same nets round after round: in R07,
  # sign_bank_3.dout1[21] carried 30 diodes and 208 fF against the macro
  # pin's 27.56, and 404 of 789 slew misses at ss were diode pins.
  set diodes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(DIODE_CELL)} {
      odb::dbInst_destroy $inst
      incr diodes
    }
  }
  puts "Antenna diodes taken out: $diodes"
  # After a detailed route the global router places each pin at one of the
  # detailed router's access points. An SRAM's top-edge pin with its point
  # in the 0.26 um of the pin below the gcell edge then sits in a gcell
  # inside the macro, whose edges have no capacity, and this route
  # overflowed there by 116 on sign_bank_3.dout1 in R21 (0 on the same
  # placement before the first detailed route). The SRAMs' access points
  # are dropped, so that the global router takes their pins from the pin
  # shapes as the first global route did; the detailed router finds its
  # own points again.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        $iterm clearPrefAccessPoints
      }
      [$inst getMaster] clearPinAccess [$inst getPinAccessIdx]
    }
  }
  global_route -verbose -congestion_report_file $::env(BUILD_DIR)/reports/${repair_output}_congestion.rpt
  # A whole-block route breaks the antenna rule anew: 542 nets in R05b and
  # 582 in E05 after the router, whose diodes then sent the router back
  # over the block. They are repaired on the global routes first, as in
  # the global-route stage, so that the router lays the diodes' wires too.
  repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) \
    -ratio_margin $::env(ANTENNA_MARGIN)
  check_placement -verbose
  set iterations $::env(ROUTE_ITERATIONS)
} else {
  global_route -end_incremental
  set iterations $::env(ROUTE_REROUTE_ITERATIONS)
}

set drc_report $::env(BUILD_DIR)/reports/${repair_output}_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
if {![design_is_routed]} {
  error "nets left unrouted"
}
set left [llength [drc_markers $drc_report]]
puts "Router violations left: $left"

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# The untouched nets keep their extracted parasitics. Sign-off extracts the
# whole block again.
puts "== After repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
puts "Slew violations         [sta::max_slew_violation_count]"
report_design_area

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# After an incremental route the round runs here. After a whole-block
# route it runs in a session of its own: for the next round's
# whole-block route, or for the last round in the route_antennas stage.
# In R07 the fast-corner round's own antenna round, in this session, ended
# its ten passes at 11 violations; the same round on its database in a
# session of its own converged in five (route_antennas.tcl).
set kept ""
if {$scope eq "changed"} {
  antenna_round $::env(BUILD_DIR)/reports/${repair_output}_antennas.rpt $drc_report \
    [stage_path $repair_output].before_antennas kept
} else {
  puts "Antenna nets after the router: [check_antennas -report_file $::env(BUILD_DIR)/reports/${repair_output}_antennas.rpt]\
        (repaired in a session of its own)"
}
if {$kept ne ""} {
  file rename -force $kept [stage_path $repair_output]
  exit
}
if {![design_is_routed]} {
  error "nets left unrouted"
}
save_stage $repair_output
