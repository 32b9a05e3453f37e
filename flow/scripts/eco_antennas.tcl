# ==============================================================================
# eco_antennas.tcl
# Antenna repair of the zone-width ECO within its cell limit
# ==============================================================================

set session_corners {slow}
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] route_clean.tcl]
set folder $::env(BUILD_DIR)
read_db $folder/routed_bare.odb
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

proc logic_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      incr count
    }
  }
  return $count
}

# Cells added so far: those that the start database did not hold. The cells
# that the patch swept do not give room back, since the limit counts cells
# added and moved (E14 counted them back and took 15 cells as left for 12).
set start [dict create]
set file [open $folder/patch/start_cells.txt]
while {[gets $file line] >= 0} {
  dict set start [lindex $line 0] 1
}
close $file
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![dict exists $start [$inst getName]]} {
    incr added
  }
}
set before [logic_count]
set left [expr {$::env(ECO_CELL_BUDGET) - $added}]

# The gate of each net with the worst ratio against its limit, and the
# number of gates over, from the checker's report
proc worst_gates {report} {
  set worst [dict create]
  set file [open $report]
  set net ""
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> ratio]} {
    } elseif {[regexp {Required ratio:\s+([0-9.]+).*\(VIOLATED\)} $line -> limit]} {
      set excess [expr {$limit > 0 ? $ratio / $limit : 1e9}]
      if {![dict exists $worst $net]} {
        dict set worst $net [list $pin $excess [list $pin]]
      } else {
        lassign [dict get $worst $net] worst_pin worst_excess pins
        if {[lsearch -exact $pins $pin] < 0} {
          lappend pins $pin
        }
        if {$excess > $worst_excess} {
          set worst_pin $pin
          set worst_excess $excess
        }
        dict set worst $net [list $worst_pin $worst_excess $pins]
      }
    }
  }
  close $file
  return $worst
}

proc keep_bare {message} {
  puts $message
  file copy -force $::folder/routed_bare.odb $::folder/routed.odb
  exit
}

proc route_diodes {diodes nets} {
  set drc_report $::folder/reports/eco_antennas_drc.rpt
  detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ANTENNA_ITERATIONS) -verbose 1
  set markers [llength [drc_markers $drc_report]]
  if {$markers > 0 || ![design_is_routed]} {
    keep_bare "Antenna repair: $markers router violations after $diodes diodes; the database before them\
               goes on, with $nets antenna nets"
  }
  puts "Antenna repair: $diodes diodes, no router violation,\
        [check_antennas -report_file $::folder/reports/eco_antennas.rpt] antenna nets left"
  write_db $::folder/routed.odb
}

# With no more antenna nets than cells left, the kit's repair goes in if it
# fits within the limit and the router then leaves no violation. With more,
# the kit's repair cannot fit (it puts a diode at every gate over, 246 for
# E18's 49 nets), so the cells left take one diode each, beside the worst
# gate of a net with one gate over whose ratio one diode brings under its
# limit: a diode raises a piece's limit from 400 to about 2,770, and
# ECO_DIODE_REACH is the largest excess taken (6 for 2,400 of 2,770). The
# rest stay open for sign-off's antenna check to name. Either way the
# database without diodes goes on if the router is left with violations.
set report $folder/reports/eco_antennas.rpt
set nets [check_antennas -report_file $report]
puts "Antenna nets after the router: $nets; cells left within the limit: $left"
if {$nets == 0} {
  keep_bare "No antenna net"
}
if {$nets <= $left} {
  repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) \
    -ratio_margin $::env(ANTENNA_MARGIN)
  set diodes [expr {[logic_count] - $before}]
  if {$diodes > $left} {
    keep_bare "Antenna repair: $diodes diodes, over the $left cells left; the database before them goes\
               on, with $nets antenna nets"
  }
  route_diodes $diodes $nets
  exit
}

set candidates {}
dict for {name entry} [worst_gates $report] {
  lassign $entry pin excess pins
  if {[llength $pins] == 1 && $excess <= $::env(ECO_DIODE_REACH)} {
    lappend candidates [list $excess $name $pin]
  }
}
set chosen [lrange [lsort -real -index 0 $candidates] 0 [expr {$left - 1}]]
puts "Antenna nets that one diode can mend: [llength $candidates]; diodes placed: [llength $chosen]"
if {[llength $chosen] == 0} {
  keep_bare "Antenna repair: no diode placed ([llength $candidates] nets that one diode mends, $left cells\
             left); the database goes on with $nets antenna nets"
}
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
set added {}
foreach entry $chosen {
  lassign $entry excess name pin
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
  # The router leaves a net with wires as it is, so the net is routed
  # again on its guides (in a trial that kept the wires, the 12 diodes
  # stood unconnected and mended nothing)
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend added $inst
  puts [format "Diode on %-40s at %-60s excess %.2f" $name $pin $excess]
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
route_diodes [llength $added] $nets
