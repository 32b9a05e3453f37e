# ==============================================================================
# route_closing.tcl
# Closing ECO on the routed database: drivers sized up, no new cell
# ==============================================================================

# The antenna stage runs last of the routed repairs, and its diodes load the
# nets they sit on. In R15 sign-off read, on its final database, 23 slew
# pins over 0.75 ns at ss on two nets (a buf_2 driving 16 new diodes and a
# register 0.83 ns away, a nand3_1 driving a buffer and a diode, 0.79 ns)
# and setup -0.083 ns on u_coherence_unit.sign_csb0[0], where the timing
# stage ahead of it had read +0.10 ns. This stage repairs both without a new
# cell and without a new wire shape on any net but those of the cells it
# changes: the driver of each net over the slew limit is sized up within its
# family, then setup is repaired by sizing and pin swaps alone; the changed
# cells are legalized with every other cell locked, their nets are routed
# again (incremental global and detailed route), and the antenna rule is
# checked and repaired once more in a bounded round. If the router leaves a
# marker, the input database goes on unchanged.
set session_corners {slow}
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] route_clean.tcl]
source [file join [file dirname [info script]] guides.tcl]
set input $::env(CLOSING_INPUT)
open_stage $input
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

set spef [file join $::env(BUILD_DIR) ${input}_closing_slow.spef]
exec env EXTRACT_STAGE=$input EXTRACT_SPEF=$spef EXTRACT_RULES=$::env(RCX_RULES_MAX) openroad -no_init -no_splash -exit \
  [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
read_spef -corner slow $spef
# Port budgets count from the register picked on extracted arrivals
# (route_timing.tcl)
read_sdc $::env(SDC_FILE)

proc report_state {title} {
  puts "== $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  puts "Slew violations         [sta::max_slew_violation_count]"
  puts "Capacitance violations  [sta::max_capacitance_violation_count]"
}
report_state "Before the closing repair"

proc finish {} {
  global input
  if {![design_is_routed]} {
    error "nets left unrouted"
  }
  report_design_area
  save_stage route_closing
}

# Pins over the slew limit, from the checker's own listing
proc slew_violators {} {
  set log [file join $::env(BUILD_DIR) logs route_closing_slew.txt]
  tee -file $log {report_check_types -max_slew -violators}
  set pins {}
  set file [open $log]
  while {[gets $file line] >= 0} {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+(-[0-9.e]+)\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $file
  return [lsort -unique $pins]
}

# The next larger cell of the same family (sky130_fd_sc_hd__buf_2 to _4),
# none if the family has no larger one that the flow may use
proc larger_master {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> stem drive]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach candidate [$lib getMasters] {
      set name [$candidate getName]
      if {![regexp "^[string map {. \\.} $stem](\\d+)\$" $name -> size]} {
        continue
      }
      if {$size <= $drive || [lsearch -exact [concat $::env(DONT_USE_CELLS) $::env(ROUTE_REPAIR_DONT_USE)] $name] >= 0} {
        continue
      }
      if {$best eq "" || $size < $best_drive} {
        set best $name
        set best_drive $size
      }
    }
  }
  return $best
}

# Place, cell and pin connections of every cell: a pin swap changes only the
# last
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list [$inst getLocation] [[$inst getMaster] getName] $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
set_dont_use $::env(ROUTE_REPAIR_DONT_USE)
# The resizer's moves mark the nets they change for the incremental global
# route, which must be open before them (a pin swap crashed in
# GlobalRouter::addDirtyNet without it)
global_route -start_incremental

# Slew: the driver of each violating pin's net, three steps at most. Clock
# nets stay with the tree, held cells (the SRAM pin buffers) as they are.
set sized 0
for {set step 0} {$step < 3} {incr step} {
  set drivers [dict create]
  foreach pin [slew_violators] {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
        if {![$driver isDoNotTouch] && ![[$driver getMaster] isBlock]} {
          dict set drivers [$driver getName] $driver
        }
      }
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  set changed 0
  dict for {name driver} $drivers {
    set master [[$driver getMaster] getName]
    set larger [larger_master $master]
    if {$larger eq ""} {
      puts "Closing repair: $name ($master) has no larger cell"
      continue
    }
    replace_cell $name $larger
    puts "Closing repair: $name sized up from $master to $larger for slew"
    incr changed
    incr sized
  }
  if {$changed == 0} {
    break
  }
}
report_state "After sizing for slew ($sized cells)"

# Setup: sizing and pin swaps alone
if {[sta::worst_slack -max] < $::env(CLOSING_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(CLOSING_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal
}
report_state "After the setup repair"

# Legalization with the unchanged cells locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the closing repair added $name"
  }
  if {[$inst getPlacementStatus] eq "PLACED" && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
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

# Nets of moved, resized or pin-swapped cells
set touched [dict create]
set cells_changed 0
foreach inst [$block getInsts] {
  if {[dict get $before [$inst getName]] eq [cell_state $inst]} {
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
puts "Closing repair: cells moved, resized or pin-swapped: $cells_changed; nets routed again: [dict size $touched]"
if {$cells_changed == 0} {
  global_route -end_incremental -allow_congestion
  finish
  exit
}

set short [short_nets [dict values $touched] $::env(ELECTRICAL_GUIDE_SPAN)]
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
global_route -end_incremental -allow_congestion
set drc_report $::env(BUILD_DIR)/reports/route_closing_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_REROUTE_ITERATIONS) -verbose 1
set left [reroute_marked $drc_report $::env(ROUTE_REROUTE_ITERATIONS)]
puts "Router violations left: $left"
if {$left == 0 && [llength $short] > 0} {
  set left [route_on_own_guides $short $::env(BUILD_DIR)/reports/route_closing_guides.txt $drc_report]
  puts "Router violations left after [llength $short] short nets: $left"
}
if {$left > 0 || ![design_is_routed -verbose]} {
  puts "Closing repair: $left router violations left; the database of $input goes on unchanged"
  file copy -force [stage_path $input] [stage_path route_closing]
  file mtime [stage_path route_closing] [clock seconds]
  exit
}

# The antenna rule once more, in the bounded round of the other stages
set kept ""
antenna_round $::env(BUILD_DIR)/reports/route_closing_antennas.rpt $drc_report \
  [stage_path route_closing].before_antennas kept
if {$kept ne ""} {
  file rename -force $kept [stage_path route_closing]
  exit
}
finish
