# ==============================================================================
# eco_antennas.tcl
# One antenna round of the zone-width ECO on its routed database
# ==============================================================================

# eco.tcl runs this session once a round, on routed.odb, which it first
# copies from routed_bare.odb. The session writes routed.odb again only
# when its round leaves no router violation, and its outcome in
# reports/eco_antennas_round.txt:
#   clean N D     N antenna nets before it, D diodes added, no marker left
#   done N        N antenna nets (0 or none that diodes mend), nothing added
#   markers N M   M router markers left, routed.odb as it was; the nets
#                 with new diodes that the markers name follow, one a line
# Nets listed in reports/eco_antennas_skip.txt get no diodes.

set session_corners {slow}
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] route_clean.tcl]
source [file join [file dirname [info script]] guides.tcl]
set folder $::env(BUILD_DIR)
read_db $folder/routed.odb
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

# Gates over the limit from the checker's report, as
# {net pin excess ratio limit layer}, with each pin's worst excess
proc gates_over {report} {
  set gates {}
  set file [open $report]
  set net ""
  set pin ""
  set layer ""
  set ratio 0
  while {[gets $file line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
    } elseif {[regexp {Partial area ratio:\s+([0-9.]+)} $line -> ratio]} {
    } elseif {[regexp {Required ratio:\s+([0-9.]+).*\(VIOLATED\)} $line -> limit]} {
      set excess [expr {$limit > 0 ? $ratio / $limit : 1e9}]
      set entry [list $net $pin $excess $ratio $limit $layer]
      set index [lsearch -exact -index 1 $gates $pin]
      if {$index < 0} {
        lappend gates $entry
      } elseif {$excess > [lindex $gates $index 2]} {
        lset gates $index $entry
      }
    }
  }
  close $file
  return $gates
}

# Diodes needed at a gate whose piece has the given ratio against the
# rule's limit without diffusion, from the kit's side-area rule for metal
# (400 up to 0.0125 um2 of diffusion, 2,609 at 0.0225 um2 and linear up to
# 11,600 at 22.5 um2, on met1 to met5), with the margin of ECO_DIODE_MARGIN.
# Zero when no number up to ECO_DIODES_PER_GATE reaches it, or on another
# layer.
proc diodes_needed {ratio limit layer} {
  if {![regexp {^met[1-5]$} $layer]} {
    return 0
  }
  set wanted [expr {$ratio * $::env(ECO_DIODE_MARGIN)}]
  for {set count 1} {$count <= $::env(ECO_DIODES_PER_GATE)} {incr count} {
    set diffusion [expr {$count * $::diode_area}]
    set allowed [expr {$diffusion < 0.0225 ? $limit :
                       2609.0 + ($diffusion - 0.0225) * (11600.0 - 2609.0) / (22.5 - 0.0225)}]
    if {$wanted <= $allowed} {
      return $count
    }
  }
  return 0
}

# The kit's repair reads the global routes, not the wires: on R19's routed
# database it asked for 587 diodes (E22), and on E25's for 433 with jumpers
# for 51 nets, and the router was left with over 1,000 violations each time.
# So each gate over gets the diodes beside it that bring its ratio under the
# limit, up to ECO_DIODES_PER_GATE, and the nets with diodes are routed
# again on their guides, since the router leaves a net with wires as it is.
# The router's round moves nets without diodes too, base nets among them,
# and may take them over the limit, so eco.tcl runs rounds while one leaves
# gates that diodes mend. A round that leaves router markers is taken again
# from the same database without diodes on the nets that they name.

# The diode's diffusion area, from the cell LEF (the database's call for it
# takes an output vector that the Tcl binding does not offer)
set file [open $::env(CELL_LEF)]
set lef [read $file]
close $file
set at [string first "MACRO $::env(DIODE_CELL)\n" $lef]
if {$at < 0 || ![regexp {ANTENNADIFFAREA\s+([0-9.]+)} [string range $lef $at end] -> diode_area] ||
    $diode_area <= 0} {
  error "no diffusion area for $::env(DIODE_CELL) in $::env(CELL_LEF)"
}
unset lef

proc outcome {args} {
  set file [open $::folder/reports/eco_antennas_round.txt w]
  puts $file [join $args \n]
  close $file
  puts "Antenna round: [lindex $args 0]"
  exit
}

set skip [dict create]
if {[file exists $folder/reports/eco_antennas_skip.txt]} {
  set file [open $folder/reports/eco_antennas_skip.txt]
  while {[gets $file line] >= 0} {
    if {[string trim $line] ne ""} {
      dict set skip [string trim $line] 1
    }
  }
  close $file
}

set report $folder/reports/eco_antennas.rpt
set drc_report $folder/reports/eco_antennas_drc.rpt
set nets [check_antennas -report_file $report]
puts "Antenna nets before the round: $nets"
if {$nets == 0} {
  outcome "done 0"
}
set chosen {}
set gates [gates_over $report]
foreach gate $gates {
  set count [diodes_needed {*}[lrange $gate 3 5]]
  if {$count > 0 && ![dict exists $skip [lindex $gate 0]]} {
    lappend chosen [list {*}$gate $count]
  }
}
puts "Gates over the limit: [llength $gates]; diodes mend [llength $chosen], on nets not skipped"
if {[llength $chosen] == 0} {
  outcome "done $nets"
}

# New diodes are numbered on from the highest number in the database
set number 0
foreach inst [$block getInsts] {
  if {[regexp {^eco_diode_([0-9]+)$} [$inst getName] -> n] && $n >= $number} {
    set number [expr {$n + 1}]
  }
}
set placed {}
foreach entry $chosen {
  lassign $entry name pin excess ratio limit layer count
  set net [$block findNet $name]
  set slash [string last / $pin]
  set gate [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$net eq "NULL" || $gate eq "NULL"} {
    error "no net $name or gate $pin"
  }
  lassign [$gate getLocation] x y
  set x [expr {$x + [[$gate getMaster] getWidth]}]
  for {set n 0} {$n < $count} {incr n} {
    set inst [odb::dbInst_create $block $diode_master "eco_diode_$number"]
    incr number
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm DIODE] connect $net
    set x [expr {$x + [$diode_master getWidth]}]
    lappend placed $inst
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set status [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $placed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    dict set status $inst PLACED
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst placement} $status {
  $inst setPlacementStatus $placement
}
check_placement -verbose

# Past the third pass a single router worker can run for most of an hour
# on a few markers; the markers' nets are routed again instead, once.
set ::env(REROUTE_RETRIES) 1
detailed_route -output_drc $drc_report -droute_end_iter $::env(ECO_ANTENNA_ROUTE_ITERATIONS) -verbose 1
set markers [llength [drc_markers $drc_report]]
if {$markers > 0} {
  set markers [reroute_marked $drc_report $::env(ROUTE_REROUTE_ITERATIONS)]
}
if {$markers > 0 || ![design_is_routed]} {
  set with_diodes [dict create]
  foreach entry $chosen {
    dict set with_diodes [lindex $entry 0] 1
  }
  set named [dict create]
  foreach marker [drc_markers $drc_report] {
    foreach name [lindex $marker 0] {
      if {[dict exists $with_diodes $name]} {
        dict set named $name 1
      }
    }
  }
  outcome "markers $nets $markers" {*}[dict keys $named]
}
write_db $folder/routed.odb
outcome "clean $nets [llength $placed]"
