# ==============================================================================
# route_clean.tcl
# Antenna round on a routed database that keeps it free of router violations
# ==============================================================================

# Markers of a router DRC report, as a list of {nets {x0 y0 x1 y1}} in
# microns. A line of another kind stops the stage, and so does a missing
# report.
proc drc_markers {report} {
  if {![file exists $report]} {
    error "no DRC report $report"
  }
  set markers {}
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type:} $line]} {
      set nets {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\)} \
                 $line -> x0 y0 x1 y1]} {
      lappend markers [list $nets [list $x0 $y0 $x1 $y1]]
    } elseif {[string trim $line] ne ""} {
      close $file
      error "unparsed line in $report: $line"
    }
  }
  close $file
  return $markers
}

# Diodes for the nets that break the antenna rule after the router, and a
# router round for their wires, bounded to ROUTE_ANTENNA_ITERATIONS passes.
#
# In R04, R05 and R05c this round stalled at 14 to 185 violations, in R05 all
# within 25 x 15 um at the lower left corner of the halo of the SRAM
# sign_bank_3, where the wires to the macro's left and lower pins turn. Taking
# the wires of the 151 nets round those markers off and routing them again
# made it worse (2,115 violations in the first pass, 41 after eleven; test
# on R05's detailed-route database, stopped there). So the database
# is written before the diodes go in, and if the round leaves router
# violations, that database is kept with its antenna nets, which sign-off's
# antenna check then names, rather than a database that fails DRC.
#
# Returns the number of antenna nets left in the database to keep, and sets
# the variable named by kept to the path of the database to keep ("" for
# the one in memory).
proc antenna_round {antenna_report drc_report snapshot kept} {
  upvar 1 $kept keep
  set keep ""
  set nets [check_antennas -report_file $antenna_report]
  puts "Antenna nets after the router: $nets"
  if {$nets == 0} {
    return 0
  }
  write_db $snapshot
  file copy -force $drc_report $drc_report.before_antennas
  repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) \
    -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route -output_drc $drc_report \
    -droute_end_iter $::env(ROUTE_ANTENNA_ITERATIONS) -verbose 1
  set left [llength [drc_markers $drc_report]]
  if {$left > 0} {
    file rename -force $drc_report $drc_report.antenna_round
    file rename -force $drc_report.before_antennas $drc_report
    puts "Antenna round: $left router violations left after $::env(ROUTE_ANTENNA_ITERATIONS) passes;\
          the database before its diodes is kept, with $nets antenna nets"
    set keep $snapshot
    return $nets
  }
  file delete $snapshot $drc_report.before_antennas
  set after [check_antennas -report_file $antenna_report]
  puts "Antenna round: no router violations, $after antenna nets left"
  return $after
}
