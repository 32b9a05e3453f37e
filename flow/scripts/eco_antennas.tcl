# ==============================================================================
# eco_antennas.tcl
# Antenna repair of the zone-width ECO on its routed database
# ==============================================================================

set session_corners {slow}
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] route_clean.tcl]
source [file join [file dirname [info script]] guides.tcl]
set folder $::env(BUILD_DIR)
read_db $folder/routed_bare.odb
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# Cells added so far: those that the start database did not hold, diodes
# aside. Antenna diodes are physical cells, as fill and taps are, and the
# goal on cells added and moved counts them no more than sign-off's own
# count does (R19: 282 cells added by sign-off's count, 300 new instances
# with 18 diodes). The cells that the patch swept do not give room back.
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
set start [dict create]
set file [open $folder/patch/start_cells.txt]
while {[gets $file line] >= 0} {
  dict set start [lindex $line 0] 1
}
close $file
set logic_added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER" && $master ne $diode_master && ![dict exists $start [$inst getName]]} {
    incr logic_added
  }
}
puts "Cells added, diodes aside: $logic_added of $::env(ECO_CELL_BUDGET)"

# Gates over the limit from the checker's report, as {net pin excess}
proc gates_over {report} {
  set gates {}
  set file [open $report]
  set net ""
  set pin ""
  set ratio 0
  while {[gets $file line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> ratio]} {
    } elseif {[regexp {Required ratio:\s+([0-9.]+).*\(VIOLATED\)} $line -> limit]} {
      set excess [expr {$limit > 0 ? $ratio / $limit : 1e9}]
      set index [lsearch -exact -index 1 $gates $pin]
      if {$index < 0} {
        lappend gates [list $net $pin $excess]
      } elseif {$excess > [lindex $gates $index 2]} {
        lset gates $index 2 $excess
      }
    }
  }
  close $file
  return $gates
}

proc keep_bare {message} {
  puts $message
  file copy -force $::folder/routed_bare.odb $::folder/routed.odb
  exit
}

# The kit's repair reads the global routes, not the wires: on R19's routed
# database it asked for 587 diodes (E22), and on E25's for 433 with jumpers
# for 51 nets, and the router was left with over 1,000 violations each time.
# So each gate over gets one diode beside it, if one diode brings its ratio
# under the limit: a diode raises a piece's limit from 400 to about 2,770,
# and ECO_DIODE_REACH is the largest excess taken (6 for 2,400 of 2,770).
# The nets with diodes are routed again on their guides, since the router
# leaves a net with wires as it is. If the router is left with violations,
# the database without diodes goes on, and sign-off's antenna check names
# its nets.
set report $folder/reports/eco_antennas.rpt
set nets [check_antennas -report_file $report]
puts "Antenna nets after the router: $nets"
if {$nets == 0} {
  keep_bare "No antenna net"
}
set chosen {}
foreach gate [gates_over $report] {
  if {[lindex $gate 2] <= $::env(ECO_DIODE_REACH)} {
    lappend chosen $gate
  }
}
puts "Gates over the limit: [llength [gates_over $report]]; one diode mends [llength $chosen]"
if {[llength $chosen] == 0} {
  keep_bare "Antenna repair: no gate that one diode mends; the database goes on with $nets antenna nets"
}
set added {}
foreach entry $chosen {
  lassign $entry name pin excess
  set net [$block findNet $name]
  set slash [string last / $pin]
  set gate [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$net eq "NULL" || $gate eq "NULL"} {
    error "no net $name or gate $pin"
  }
  set inst [odb::dbInst_create $block $diode_master "eco_diode_[llength $added]"]
  lassign [$gate getLocation] x y
  $inst setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm DIODE] connect $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend added $inst
}
set status [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    dict set status $inst PLACED
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst placement} $status {
  $inst setPlacementStatus $placement
}
check_placement -verbose

set drc_report $folder/reports/eco_antennas_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ANTENNA_ITERATIONS) -verbose 1
set markers [llength [drc_markers $drc_report]]
if {$markers > 0} {
  set markers [reroute_marked $drc_report $::env(ROUTE_REROUTE_ITERATIONS)]
}
if {$markers > 0 || ![design_is_routed]} {
  keep_bare "Antenna repair: $markers router violations after [llength $added] diodes; the database before\
             them goes on, with $nets antenna nets"
}
puts "Antenna repair: [llength $added] diodes, no router violation,\
      [check_antennas -report_file $report] antenna nets left"
write_db $folder/routed.odb
