# ==============================================================================
# route_antennas.tcl
# Antenna round on the last repair round's database, in a session of its own
# ==============================================================================

# In R07 the fast-corner round's own antenna round, in the session of its
# whole-block route, went 5,989, 1,674, 1,490, 421, 177, 102, 77, 77, 16 and
# 11 in its ten passes, so that round kept its database from before the
# diodes, with 146 antenna nets. The same round on that database in a
# session of its own (a trial at 6 threads) went 3,329, 669, 460, 49 and 0
# in five passes and left 4 antenna nets. This stage runs it so, with the
# same bound and the same fallback (route_clean.tcl), on the fast round's
# database, or on the touch-up's (route_touchup.tcl) with ANTENNA_INPUT =
# route_touchup. In R10 the touch-up ran last and did its own antenna round
# in the session of its incremental route: its passes went 34, 34 and 11 at
# the bound of 10, so it kept its database from before the diodes, with 45
# antenna nets.
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] route_clean.tcl]
source [file join [file dirname [info script]] diodes.tcl]
source [file join [file dirname [info script]] guides.tcl]
# The stage's own bound on the router passes of its rounds
set ::env(ROUTE_ANTENNA_ITERATIONS) $::env(ANTENNA_STAGE_ITERATIONS)
# Nets named in an antenna report
proc antenna_report_nets {report} {
  if {![file exists $report]} {
    error "no antenna report $report"
  }
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net:\s+(\S+)$} $line -> name]} {
      lappend nets $name
    }
  }
  close $file
  return $nets
}

# The nets named lose their antenna diodes and their wires and are routed
# again on their own (incremental global route, bounded router passes). The
# antenna repair leaves a net that already has diodes as it is (GRT-0243),
# so a net that still breaks the rule after a round is routed again bare,
# and the next round can give it diodes where its new wires need them.
# Returns the number of router violations left.
proc reroute_bare {names drc_report iterations} {
  set block [ord::get_db_block]
  global_route -start_incremental
  set nets {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name"
    }
    lappend nets $net
  }
  set diodes [remove_diodes $nets]
  # A pin of a dont_touch cell (the SRAM pin buffers) cannot be connected
  # again while the cell is held (ODB-0370)
  set held {}
  foreach net $nets {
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
  puts "Routed again bare: [llength $names] nets, $diodes diodes removed"
  # As in route_electrical.tcl, the guides may cross full cells (GRT-0232)
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
  return [llength [drc_markers $drc_report]]
}

set report $::env(BUILD_DIR)/reports/route_antennas.rpt
set drc_report $::env(BUILD_DIR)/reports/route_antennas_drc.rpt

if {![info exists ::env(ANTENNA_ROUND)]} {
  open_stage $::env(ANTENNA_INPUT)
  set ::clock_tree_built 1
  read_constraints

  # The round's fallback restores the router report of the database it
  # starts from: that of the last repair round.
  file copy -force $::env(BUILD_DIR)/reports/$::env(ANTENNA_INPUT)_drc.rpt $drc_report
  set block [ord::get_db_block]
  set after_first [check_antennas -report_file $report]
  puts "Antenna nets after the router: $after_first"
  if {$after_first > 0} {
    set snapshot [stage_path route_antennas].before_antennas
    write_db $snapshot
    file copy -force $drc_report $drc_report.before_antennas
    set antenna_nets [antenna_report_nets $report]
    repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) \
      -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ANTENNA_ITERATIONS) -verbose 1
    set left [llength [drc_markers $drc_report]]

    # Router markers left: the antenna nets at them lose their new diodes
    # and their wires and are routed again, and keep their antenna
    # violations. In T14c to T14h the round held at 4 or 5 markers, shorts
    # at the new diodes of two nets, and kept no diode of 170 nets. The
    # diodes keep their names until the last router run of the session
    # (DRT-0297).
    if {$left > 0} {
      set names {}
      foreach marker [drc_markers $drc_report] {
        lappend names {*}[lindex $marker 0]
      }
      global_route -start_incremental
      set bare 0
      set removed 0
      foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL" || $name ni $antenna_nets} {
          continue
        }
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[[$inst getMaster] getName] eq $::env(DIODE_CELL)} {
            $iterm disconnect
            odb::dbInst_destroy $inst
            incr removed
          }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        incr bare
      }
      global_route -end_incremental -allow_congestion
      detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_ANTENNA_ITERATIONS) -verbose 1
      set left [llength [drc_markers $drc_report]]
      puts "Antenna round: $bare nets at the markers routed again without $removed diodes, $left router violations left"
    }
    if {$left > 0 || ![design_is_routed -verbose]} {
      file rename -force $drc_report $drc_report.antenna_round
      file rename -force $drc_report.before_antennas $drc_report
      puts "Antenna round: $left router violations left; the database before its diodes is kept,\
            with $after_first antenna nets"
      file rename -force $snapshot [stage_path route_antennas]
    } else {
      file delete $snapshot $drc_report.before_antennas
      renumber_diodes
      set after_first [check_antennas -report_file $report]
      puts "Antenna round: no router violations, $after_first antenna nets left"
      save_stage route_antennas
    }
  } else {
    save_stage route_antennas
  }

  # A second round for the nets left, in a session of its own: in R12 this
  # stage went from 157 antenna nets to 10, and its repair passed over nets
  # that already had diodes (GRT-0243). The detailed router keeps the
  # instance names of its first run for the rest of a session, and the
  # renumbered diodes of the second round stopped it there (DRT-0297).
  if {$after_first > 0 && $::env(ANTENNA_ROUNDS) > 1} {
    exec env ANTENNA_ROUND=2 openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr
  }
  exit
}

# Later rounds: the nets left are routed again bare and repaired once more.
# If either step leaves router violations, the last round's database,
# already saved, goes on with its antenna nets. In T15e the second round
# took 9 nets to 1 (pixel[23], met3 side-area ratio 1,305 against 400),
# so up to ANTENNA_ROUNDS rounds run while nets are left.
set round $::env(ANTENNA_ROUND)
open_stage route_antennas
set ::clock_tree_built 1
read_constraints
set left [antenna_report_nets $report]
if {[llength $left] == 0} {
  error "no antenna nets in $report for round $round"
}
file copy -force $drc_report $drc_report.last_round
file copy -force $report $report.last_round
proc keep_last_round {reason} {
  global drc_report report round
  puts "Antenna round $round: $reason; the last round's database goes on"
  file copy -force $drc_report $drc_report.round$round
  file rename -force $drc_report.last_round $drc_report
  file rename -force $report.last_round $report
  exit
}
set markers [reroute_bare $left $drc_report $::env(ROUTE_ANTENNA_ITERATIONS)]
if {$markers > 0 || ![design_is_routed]} {
  keep_last_round "$markers router violations after routing [llength $left] nets again"
}
set kept ""
# In R21 the third round's router stopped at once on the guides that the
# repair saved (DRT-0352, guides congested); the last round's database
# then goes on as well.
if {[catch {antenna_round $report $drc_report [stage_path route_antennas].before_round$round kept} after]} {
  keep_last_round "the router stopped ($after)"
}
if {$kept ne ""} {
  file delete $kept
  keep_last_round "its diodes left router violations"
}
if {![design_is_routed]} {
  error "nets left unrouted"
}
file delete $drc_report.last_round $report.last_round
save_stage route_antennas
puts "Antenna round $round: $after antenna nets left"
if {$after > 0 && $round < $::env(ANTENNA_ROUNDS)} {
  exec env ANTENNA_ROUND=[expr {$round + 1}] openroad -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr
}
