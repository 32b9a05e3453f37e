# ==============================================================================
# route_touchup.tcl
# Last repair on the routed database: port-register clock arrivals, slew,
# capacitance and setup on extracted parasitics, with an incremental
# route of the changed nets only
# ==============================================================================

# Repair between the slow-corner round (route_setup) and the fast-corner
# round (route_hold), on the extracted parasitics of the slow round's
# database. The tree stage balanced the port registers about their own mean
# and on estimated wires, and sign-off counts them from the mean of every
# register of their clock: in R09 the image FIFO's output registers of
# core_clk came 0.54 to 0.62 ns after it (at most 0.5). Here a late group of
# port registers gets a tap of its own, fed from higher in its branch, and
# an early one delay cells; setup and hold at the slow corner are repaired,
# and only the nets that changed are routed again. The fast-corner round
# after this stage repairs hold at ff on these edits too.
# The edited nets keep the parasitics of their old wires in this session
# (EST-0027), so the repairs read them long until the next extraction.
#
# The slow corner alone is loaded, with maximum RC. With the fast corner
# loaded as well, cfg_clk takes the slow latency up to its divider at the
# fast corner too, and a trial of this stage on R09's database read -2.58 ns
# of setup and -2.08 ns of hold at s_axil_awready and s_axil_arready, which
# sign-off, one corner at a time, does not see; the repairs spent their
# passes there.
set session_corners {slow}
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] route_clean.tcl]
source [file join [file dirname [info script]] guides.tcl]
set input $::env(TOUCHUP_INPUT)
open_stage $input
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

foreach corner $session_corners {
  set spef [file join $::env(BUILD_DIR) ${input}_$corner.spef]
  set rules [expr {$corner eq "slow" ? $::env(RCX_RULES_MAX) : $::env(RCX_RULES_MIN)}]
  exec env EXTRACT_STAGE=$input EXTRACT_SPEF=$spef EXTRACT_RULES=$rules openroad -no_init -no_splash -exit \
    [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
  read_spef -corner $corner $spef
}

proc report_state {title} {
  puts "== $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  puts "Slew violations         [sta::max_slew_violation_count]"
  puts "Capacitance violations  [sta::max_capacitance_violation_count]"
}
report_state "Before touch-up"

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------

# Latest arrival of a rising clock edge, in ns. The property brings the
# timing up to date after an edit, which a path iterator on the vertex does
# not.
proc arrival {pin} {
  set time [get_property $pin arrival_max_rise]
  if {$time eq "" || $time eq "INF" || $time eq "-INF"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $time
}

# Worst slew at a pin, in ns
proc slow_slew {pin} {
  return [get_property $pin slew_max]
}

# Registers on timing paths from or to the ports, by clock. The inputs that
# carry no port budget (test inputs and resets, TOUCHUP_PORT_SKIP) are left
# out, as in the tree stage.
proc port_registers {} {
  set registers [dict create]
  foreach port [get_ports *] {
    if {[get_name $port] in $::env(TOUCHUP_PORT_SKIP)} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set paths [find_timing_paths -from $port -group_path_count 5000 -endpoint_path_count 1]
      set side endpoint
    } else {
      set paths [find_timing_paths -to $port -group_path_count 5000 -endpoint_path_count 1]
      set side startpoint
    }
    foreach path $paths {
      set clock [get_property $path ${side}_clock]
      if {$clock eq "" || $clock eq "NULL"} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path $side]]]
      if {$inst eq "NULL" || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[$inst findITerm CLK] ne "NULL"} {
        dict set registers [get_name $clock] [$inst getName] 1
      }
    }
  }
  return $registers
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Sign-off holds each port register within the window of the mean clock
# arrival of every register of its clock (R10 record, section 3), so the
# target is that mean, read here on the extracted wires. The registers of
# the clock are the clock pins of its sequential cells, SRAMs and clock
# gates aside, as sign-off lists its sinks.
proc clock_mean {clock} {
  set times {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/CLK]
    set clocks [lmap c [get_property $pin clocks] {get_name $c}]
    if {$clocks ne [list $clock]} {
      continue
    }
    lappend times [arrival $pin]
  }
  if {[llength $times] == 0} {
    error "no registers of $clock"
  }
  return [mean $times]
}

proc report_port_spread {registers} {
  dict for {clock names} $registers {
    set times [lmap name [dict keys $names] {arrival [sta::find_pin $name/CLK]}]
    set average [clock_mean $clock]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts [format "Port registers %-9s %4d  min %6.3f  max %6.3f ns; mean of every register %6.3f ns, widest from it %5.3f ns" \
      $clock [llength $times] $low $high $average [expr {max($high - $average, $average - $low)}]]
  }
}

# Tree and delay buffers: one input A, one output X
proc is_buffer {inst} {
  return [expr {![[$inst getMaster] isSequential] && [$inst findITerm A] ne "NULL" &&
                [$inst findITerm X] ne "NULL" && [$inst findITerm B] eq "NULL"}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The nets above a leaf net, through buffers only, nearest first. A clock
# gate ends the walk, since its registers must stay behind it.
proc nets_above {net} {
  set nets {}
  set inst [driver $net]
  while {$inst ne "" && [is_buffer $inst] && [llength $nets] < $::env(TOUCHUP_RAISE_LEVELS)} {
    set net [[$inst findITerm A] getNet]
    lappend nets $net
    set inst [driver $net]
  }
  return $nets
}

# A late group of port registers on one leaf net gets a tap of its own at
# the centre of the group, fed from a net higher in its branch: each net up
# to TOUCHUP_RAISE_LEVELS above the leaf and each of TOUCHUP_TAP_CELLS is
# tried, and the pair whose arrival on the group comes nearest the target
# with the clock pins' slew at most TOUCHUP_CLOCK_SLEW is kept. The tap's own
# nets have no extracted wires in this session, so the arrival read here is
# early by their wire delay; the target is the clock's mean plus
# TOUCHUP_RAISE_BIAS. An early group gets one or two delay cells of
# TOUCHUP_DELAY_CELLS in front of its clock pins, chosen the same way, with
# the clock's mean as target.
# The incremental route follows every edit from here on.
global_route -start_incremental

set registers [port_registers]
report_port_spread $registers
set clock_cells 0
set delay_groups 0
set raised_groups 0
set leaf_nets {}
foreach clock $::env(TOUCHUP_PORT_CLOCKS) {
  if {![dict exists $registers $clock]} {
    error "no port registers of $clock"
  }
  set average [clock_mean $clock]
  set times [dict create]
  foreach name [dict keys [dict get $registers $clock]] {
    dict set times $name [arrival [sta::find_pin $name/CLK]]
  }
  set early [dict create]
  set late [dict create]
  dict for {name time} $times {
    set net [[[$block findInst $name] findITerm CLK] getNet]
    if {$time < $average - $::env(TOUCHUP_PORT_WINDOW)} {
      dict lappend early [$net getName] $name
    } elseif {$time > $average + $::env(TOUCHUP_PORT_WINDOW)} {
      dict lappend late [$net getName] $name
    }
  }
  puts [format "Port registers %s: mean of every register %.3f ns, %d early, %d late" $clock $average \
    [llength [concat {*}[dict values $early]]] [llength [concat {*}[dict values $late]]]]

  dict for {leaf_name names} $late {
    set leaf [$block findNet $leaf_name]
    set pins [lmap name $names {[$block findInst $name] findITerm CLK}]
    set probe [sta::find_pin [lindex $names 0]/CLK]
    set before_time [arrival $probe]
    set xs {}
    set ys {}
    foreach name $names {
      lassign [[$block findInst $name] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr {int([mean $xs])}]
    set y [expr {int([mean $ys])}]
    set above [nets_above $leaf]
    if {[llength $above] == 0} {
      puts "  $leaf_name: no buffer above the leaf, left as it is"
      continue
    }
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(TOUCHUP_TAP_CELLS) 0]] \
      clkport_${clock_cells}_0]
    set tap_net [odb::dbNet_create $block clknet_port_${clock_cells}_0]
    $tap_net setSigType CLOCK
    [$tap findITerm X] connect $tap_net
    $tap setLocation $x $y
    $tap setPlacementStatus PLACED
    foreach pin $pins {
      $pin disconnect
      $pin connect $tap_net
    }
    set target [expr {$average + $::env(TOUCHUP_RAISE_BIAS)}]
    set best ""
    set best_miss ""
    foreach feed $above {
      foreach cell $::env(TOUCHUP_TAP_CELLS) {
        $tap swapMaster [[ord::get_db] findMaster $cell]
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect $feed
        set time [arrival $probe]
        set slew [tcl::mathfunc::max {*}[lmap name $names {slow_slew [sta::find_pin $name/CLK]}]]
        set miss [expr {abs($time - $target)}]
        if {$slew <= $::env(TOUCHUP_CLOCK_SLEW) && ($best eq "" || $miss < $best_miss)} {
          set best [list $feed $cell $time]
          set best_miss $miss
        }
      }
    }
    if {$best eq "" || [lindex $best 2] >= $before_time} {
      # Nothing earlier within the slew bound: the group goes back
      foreach pin $pins {
        $pin disconnect
        $pin connect $leaf
      }
      [$tap findITerm A] disconnect
      odb::dbInst_destroy $tap
      odb::dbNet_destroy $tap_net
      puts "  $leaf_name: no tap comes earlier within the slew bound, left as it is"
      continue
    }
    lassign $best feed cell
    $tap swapMaster [[ord::get_db] findMaster $cell]
    [$tap findITerm A] disconnect
    [$tap findITerm A] connect $feed
    lappend leaf_nets $leaf
    incr clock_cells
    incr raised_groups
    puts [format "  %-40s %2d registers  %.3f -> %.3f ns  (%s from %s, %d levels up)" $leaf_name \
      [llength $names] $before_time [arrival $probe] $cell [$feed getName] [expr {[lsearch $above $feed] + 1}]]
  }

  dict for {feed_name names} $early {
    set feed [$block findNet $feed_name]
    set pins [lmap name $names {[$block findInst $name] findITerm CLK}]
    set probe [sta::find_pin [lindex $names 0]/CLK]
    set before_time [arrival $probe]
    lassign [[$block findInst [lindex $names 0]] getLocation] x y
    # Two cells in a row: the first drives the second, the second the pins
    set cells {}
    set nets {}
    set input $feed
    foreach k {0 1} {
      set cell [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::env(TOUCHUP_DELAY_CELLS) 0]] \
        clkport_${clock_cells}_$k]
      set output [odb::dbNet_create $block clknet_port_${clock_cells}_$k]
      $output setSigType CLOCK
      [$cell findITerm A] connect $input
      [$cell findITerm X] connect $output
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      lappend cells $cell
      lappend nets $output
      set input $output
    }
    foreach pin $pins {
      $pin disconnect
      $pin connect [lindex $nets 1]
    }
    # Every single cell (the second bypassed) and every pair
    set best ""
    set best_miss ""
    set choices [lmap cell $::env(TOUCHUP_DELAY_CELLS) {list $cell}]
    foreach first $::env(TOUCHUP_DELAY_CELLS) {
      foreach second $::env(TOUCHUP_DELAY_CELLS) {
        lappend choices [list $first $second]
      }
    }
    foreach choice $choices {
      lassign $cells first_cell second_cell
      $first_cell swapMaster [[ord::get_db] findMaster [lindex $choice 0]]
      foreach pin $pins {
        $pin disconnect
      }
      if {[llength $choice] == 1} {
        foreach pin $pins {
          $pin connect [lindex $nets 0]
        }
      } else {
        $second_cell swapMaster [[ord::get_db] findMaster [lindex $choice 1]]
        foreach pin $pins {
          $pin connect [lindex $nets 1]
        }
      }
      set time [arrival $probe]
      set slew [tcl::mathfunc::max {*}[lmap name $names {slow_slew [sta::find_pin $name/CLK]}]]
      set miss [expr {abs($time - $average)}]
      if {$slew <= $::env(TOUCHUP_CLOCK_SLEW) && ($best eq "" || $miss < $best_miss)} {
        set best $choice
        set best_miss $miss
      }
    }
    if {$best eq ""} {
      error "no delay cell keeps the clock slew of [lindex $names 0] within $::env(TOUCHUP_CLOCK_SLEW) ns"
    }
    lassign $cells first_cell second_cell
    $first_cell swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    foreach pin $pins {
      $pin disconnect
    }
    if {[llength $best] == 1} {
      foreach pin $pins {
        $pin connect [lindex $nets 0]
      }
      odb::dbInst_destroy $second_cell
      odb::dbNet_destroy [lindex $nets 1]
      incr clock_cells
    } else {
      $second_cell swapMaster [[ord::get_db] findMaster [lindex $best 1]]
      foreach pin $pins {
        $pin connect [lindex $nets 1]
      }
      incr clock_cells 2
    }
    incr delay_groups
    puts [format "  %-40s %2d registers  %.3f -> %.3f ns  (%s)" $feed_name [llength $names] $before_time \
      [arrival $probe] [join $best " + "]]
  }
}
puts "Port-register taps: $raised_groups leaf nets"
puts "Port-register delay cells: $clock_cells on $delay_groups leaf nets"
report_port_spread $registers

# ------------------------------------------------------------------------------
# Slew, capacitance, setup, and hold at the slow corner
# ------------------------------------------------------------------------------

# Every cell's place and master before the edits, to find what they touch.
# The port-register delay cells are new, so their nets count as touched.
set before [dict create]
foreach inst [$block getInsts] {
  if {[string match clkport_* [$inst getName]]} {
    continue
  }
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}


# repair_design stops with RSZ-3006 on a net in front of a dont_touch SRAM pin
# buffer, so the hold is lifted for the repairs (as in route_repair.tcl).
set pin_buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] pinbuf_*]
foreach name $pin_buffers {
  [$block findInst $name] setDoNotTouch 0
}
set_dont_use $::env(ROUTE_REPAIR_DONT_USE)
# In R10 this repair read the edited nets on their old extracted wires
# (EST-0027), stacked buffers on them, and setup at sign-off came out 1.1 ns
# worse; it runs only with TOUCHUP_REPAIR_DESIGN = 1.
if {$::env(TOUCHUP_REPAIR_DESIGN)} {
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(TOUCHUP_CAP_MARGIN)
  report_state "After slew and capacitance repair"
}
# No gate cloning: in the first run of this stage between the rounds, a
# clone (clone34921, a clkbuf_16) was left driving only antenna diodes, and
# once the fast-corner round took the diodes out before its whole-block
# route, its output pin had no guide and the router stopped (DRT-0222).
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -skip_gate_cloning \
  -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
# The taps bring the port registers' clock earlier and the delay cells
# later, which moves hold on the paths from and into them. Hold is repaired
# here at the slow corner; the fast-corner round (route_hold.tcl) follows
# this stage and repairs it at ff (in R10, where this stage came after that
# round, a margin of 0.1 ns at ss left -0.10 ns at ff and tt).
repair_timing -hold -hold_margin $::env(TOUCHUP_HOLD_MARGIN) \
  -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
foreach name $pin_buffers {
  [$block findInst $name] setDoNotTouch 1
}
report_state "After repair, before legalization"

# The repairs count antenna diodes as loads without timing, and a split of
# a net's loads can leave a new buffer that drives only diodes: in the first
# run of this stage between the rounds a clone (clone34921, a clkbuf_16) was
# left so, and the next run's setup repair left a buffer named split. Once
# the fast-corner round takes the diodes out before its whole-block route,
# such a cell's output pin has no guide and the router stops (DRT-0222). A
# new buffer that drives only diodes gives them back to its input net and
# goes; any other cell that drives no load stops the stage.
set unloaded 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set loads 0
    set diodes {}
    foreach sink [$net getITerms] {
      if {$sink eq $iterm} {
        continue
      }
      if {[[[$sink getInst] getMaster] getName] eq $::env(DIODE_CELL)} {
        lappend diodes $sink
      } else {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    if {![dict exists $before $name] && [is_buffer $inst]} {
      set feed [[$inst findITerm A] getNet]
      foreach diode $diodes {
        $diode disconnect
        $diode connect $feed
      }
      [$inst findITerm A] disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      lappend leaf_nets $feed
      incr unloaded
      puts "New buffer $name drove only [llength $diodes] diodes: they go back to [$feed getName], and it goes"
      break
    }
    error "$name drives no load after the repairs"
  }
}
puts "New buffers that drove only diodes, removed: $unloaded"

# Cells that the repair left as they were are locked while the new and
# resized ones are legalized, so that only their own nets need new wires.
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
# The routed database keeps no padding between its diodes and repair
# buffers, so the check reads none.
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# Nets on a new, moved or resized cell lose their wires and are routed again
set touched [dict create]
set cells_changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr cells_changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# The leaf nets that gave registers to a tap lost those pins, and the nets
# that took back the diodes of a removed buffer gained some; their old
# wires still reach them.
foreach net $leaf_nets {
  dict set touched [$net getName] $net
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Cells new, moved or resized: $cells_changed; nets routed again: [dict size $touched]"
global_route -end_incremental

# The router passes are bounded. If they leave violations, the input
# database goes on unchanged, with the reason in the log, rather than one
# that fails DRC.
set drc_report $::env(BUILD_DIR)/reports/route_touchup_drc.rpt

detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_REROUTE_ITERATIONS) -verbose 1
set left [llength [drc_markers $drc_report]]
puts "Router violations left: $left"

# In R21 the route held at 375 markers from its first pass, shorts and
# spacing in the wires of untouched nets about the sign banks, and a round
# of the nets in the markers left the same 375. When the fast-corner round
# follows with a whole-block route, which takes every wire off, the
# database goes on with those markers.
set whole_block_next [expr {$::env(ROUTE_REPAIR_SCOPE) eq "all" && $::env(HOLD_INPUT) eq "route_touchup"}]
if {$left > 0 && $whole_block_next && [design_is_routed]} {
  puts "Touch-up: $left router violations left; the fast-corner round routes the whole block again"
  set left 0
}
if {$left > 0 || ![design_is_routed]} {
  puts "Touch-up: $left router violations left after $::env(ROUTE_REROUTE_ITERATIONS) passes;\
        the database of $input goes on unchanged"
  file copy -force [stage_path $input] [stage_path route_touchup]
  file mtime [stage_path route_touchup] [clock seconds]
  file copy -force $drc_report $drc_report.touchup
  file copy -force $::env(BUILD_DIR)/reports/${input}_drc.rpt $drc_report
  exit
}
# The touched nets have no extracted parasitics here, so these figures read
# their wires as estimated by none; sign-off extracts the whole block again.
report_state "After touch-up route"
report_port_spread $registers
report_design_area

# The antenna round for the touched nets follows in a session of its own
# (route_antennas.tcl, with ANTENNA_INPUT = route_touchup).
puts "Antenna nets after the router: [check_antennas -report_file $::env(BUILD_DIR)/reports/route_touchup_antennas.rpt]\
      (repaired in a session of its own)"
if {![design_is_routed]} {
  error "nets left unrouted"
}
save_stage route_touchup
