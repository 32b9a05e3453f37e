# ==============================================================================
# route_timing.tcl
# Last setup and hold repair on extracted parasitics
# ==============================================================================

# The electrical stage gives a clock net over the slew limit a twin driver,
# and routes the parent net again, which moves the arrivals below it: in
# trial T14a the launch of u_acq_fifo.rd_gray[3] came 0.10 ns later (setup
# -0.07 ns at ss) and two scan paths in the coherence unit missed hold at
# ff by up to 0.05 ns. This stage repairs setup and hold at ss and then, in
# a second session, hold at ff, each on the extracted parasitics of one
# corner, and routes again only the nets of the cells that changed. Each session loads
# one corner, because with both loaded cfg_clk takes the slow latency up to
# its divider at the fast corner too.
set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "slow"}]
set session_corners [list $corner]
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] route_clean.tcl]
source [file join [file dirname [info script]] guides.tcl]
set input [expr {$corner eq "slow" ? $::env(TIMING_INPUT) : "route_timing"}]
open_stage $input
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

set spef  [file join $::env(BUILD_DIR) ${input}_timing_$corner.spef]
set rules [expr {$corner eq "slow" ? $::env(RCX_RULES_MAX) : $::env(RCX_RULES_MIN)}]
set reroute_nets [expr {[info exists ::env(TIMING_REROUTE)] ? $::env(TIMING_REROUTE) : {}}]
if {[llength $reroute_nets] == 0} {
  exec env EXTRACT_STAGE=$input EXTRACT_SPEF=$spef EXTRACT_RULES=$rules openroad -no_init -no_splash -exit \
    [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
}
read_spef -corner $corner $spef

# Port budgets count from the register nearest the mean clock arrival, which
# the SDC picks when it is read. Read before the parasitics, it took a
# register 0.55 ns later than the one picked after them on T15b's
# electrical database, and the stage repaired m_img_tready paths that
# sign-off does not see while sign_csb0[0] stayed at -0.12 ns.
read_sdc $::env(SDC_FILE)

proc report_state {title} {
  puts "== $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  puts "Slew violations         [sta::max_slew_violation_count]"
  puts "Capacitance violations  [sta::max_capacitance_violation_count]"
}
report_state "Before the timing repair ($corner corner)"

proc is_buffer {inst} {
  return [expr {![[$inst getMaster] isSequential] && [$inst findITerm A] ne "NULL" &&
                [$inst findITerm X] ne "NULL" && [$inst findITerm B] eq "NULL"}]
}

proc next_session {} {
  global corner
  if {$corner eq "slow"} {
    set ::env(TIMING_CORNER) fast
    unset -nocomplain ::env(TIMING_REROUTE)
    exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr
  }
}

# Nothing to repair. Hold is repaired at ss in the first session too: on
# T14g's electrical stage it read -0.23 ns at ss against -0.14 ns at ff.
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
set fix_setup [expr {$corner eq "slow" && $setup_slack < $::env(TIMING_SETUP_MARGIN)}]
set fix_hold  [expr {$hold_slack < $::env(TIMING_HOLD_MARGIN)}]
if {!$fix_setup && !$fix_hold} {
  puts "Timing repair ($corner): setup [format %.3f $setup_slack] ns, hold [format %.3f $hold_slack] ns, nothing to repair"
  if {$corner eq "slow"} {
    save_stage route_timing
  }
  next_session
  exit
}

# Repairs
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set pin_buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] pinbuf_*]
foreach name $pin_buffers {
  [$block findInst $name] setDoNotTouch 0
}
set_dont_use $::env(ROUTE_REPAIR_DONT_USE)

# The resizer rebuilds a changed net's parasitics from its global route and
# stops where the stored guides do not reach every pin (RSZ-0074 on net23083
# in trial T15b, four pins within 15 um, guides from the fast-corner
# round's whole-block route). Holding the net and its cells did not stop
# it. The session starts again, at most five times, and first routes each
# such net again on fresh guides.
proc route_again {nets drc_report} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set held {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set first [lindex [$net getITerms] 0]
    if {$first ne "" && [[$first getInst] isDoNotTouch]} {
      [$first getInst] setDoNotTouch 0
      lappend held [$first getInst]
    }
    mark_for_route $net
  }
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_REROUTE_ITERATIONS) -verbose 1
  return [llength [drc_markers $drc_report]]
}
if {[llength $reroute_nets] > 0} {
  set left [route_again $reroute_nets $::env(BUILD_DIR)/reports/route_timing_drc.rpt]
  if {$left > 0 || ![design_is_routed]} {
    error "nets [join $reroute_nets {, }] routed again with $left router violations"
  }
  puts "Timing repair ($corner): nets [join $reroute_nets {, }] routed again on fresh guides"
}

proc repairs {} {
  global fix_setup fix_hold
  # No gate cloning, for the reason given in route_touchup.tcl (DRT-0222)
  if {$fix_setup} {
    repair_timing -setup -setup_margin $::env(TIMING_SETUP_MARGIN) -skip_gate_cloning \
      -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
  }
  if {$fix_hold} {
    repair_timing -hold -hold_margin $::env(TIMING_HOLD_MARGIN) -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
  }
}
global_route -start_incremental
set repair_log $::env(BUILD_DIR)/logs/route_timing_repairs_$corner.log
if {[catch {tee -file $repair_log repairs} message]} {
  set file [open $repair_log]
  set text [read $file]
  close $file
  if {$message ne "RSZ-0074" || [llength $reroute_nets] >= 5 ||
      ![regexp {and net '([^']+)'} $text -> failed] || $failed in $reroute_nets} {
    error $message
  }
  puts "Timing repair ($corner): no global route tree for net $failed (RSZ-0074); the session starts again"
  set ::env(TIMING_REROUTE) [concat $reroute_nets [list $failed]]
  exec openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr
  exit
}
foreach name $pin_buffers {
  [$block findInst $name] setDoNotTouch 1
}
report_state "After repair, before legalization"

# A new buffer that drives only antenna diodes gives them back to its input
# net and goes (route_touchup.tcl); any other cell without a load stops
set given_back {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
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
    if {![is_buffer $inst]} {
      error "$name drives no load after the repairs"
    }
    set feed [[$inst findITerm A] getNet]
    foreach diode $diodes {
      $diode disconnect
      $diode connect $feed
    }
    [$inst findITerm A] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend given_back $feed
    puts "New buffer $name drove only [llength $diodes] diodes: they go back to [$feed getName], and it goes"
    break
  }
}

# Legalization with the unchanged cells locked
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
set_placement_padding -global -left 0 -right 0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose

# Nets of new, moved or resized cells
set touched [dict create]
foreach net $given_back {
  dict set touched [$net getName] $net
}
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
puts "Timing repair ($corner): cells new, moved or resized: $cells_changed; nets routed again: [dict size $touched]"

set short [short_nets [dict values $touched] $::env(ELECTRICAL_GUIDE_SPAN)]
# A pin of a dont_touch cell cannot be connected again while it is held
set held {}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set first [lindex [$net getITerms] 0]
  if {$first ne "" && [[$first getInst] isDoNotTouch]} {
    set inst [$first getInst]
    $inst setDoNotTouch 0
    lappend held $inst
  }
  mark_for_route $net
}
foreach inst $held {
  $inst setDoNotTouch 1
}
# As in route_electrical.tcl, the guides may cross full cells (GRT-0232),
# and the short nets (the SRAM read outputs among them) go last on guides
# of their own
global_route -end_incremental -allow_congestion
set drc_report $::env(BUILD_DIR)/reports/route_timing_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_REROUTE_ITERATIONS) -verbose 1
set left [reroute_marked $drc_report $::env(ROUTE_REROUTE_ITERATIONS)]
puts "Router violations left: $left"
if {$left == 0 && [llength $short] > 0} {
  set left [route_on_own_guides $short $::env(BUILD_DIR)/reports/route_timing_guides_$corner.txt $drc_report]
  puts "Router violations left after [llength $short] short nets: $left"
}
set routed [design_is_routed -verbose]
if {$left > 0 || !$routed} {
  puts "Timing repair ($corner): $left router violations left after $::env(ROUTE_REROUTE_ITERATIONS) passes;\
        the database of $input goes on unchanged"
  file copy -force $drc_report $drc_report.$corner
  if {$corner eq "slow"} {
    file copy -force [stage_path $input] [stage_path route_timing]
    file mtime [stage_path route_timing] [clock seconds]
    file copy -force $::env(BUILD_DIR)/reports/${input}_drc.rpt $drc_report
  } else {
    file copy -force $drc_report.slow $drc_report
  }
  next_session
  exit
}
file copy -force $drc_report $drc_report.$corner

# Diodes for the touched nets, in the same bounded round as the antenna
# stage, unless that stage follows
if {$::env(ANTENNA_INPUT) eq "route_timing"} {
  if {![design_is_routed]} {
    error "nets left unrouted"
  }
  report_design_area
  save_stage route_timing
  next_session
  exit
}
set kept ""
antenna_round $::env(BUILD_DIR)/reports/route_timing_antennas_$corner.rpt $drc_report \
  [stage_path route_timing].before_antennas kept
if {$kept ne ""} {
  file rename -force $kept [stage_path route_timing]
  next_session
  exit
}
if {![design_is_routed]} {
  error "nets left unrouted"
}
report_design_area
save_stage route_timing
next_session
