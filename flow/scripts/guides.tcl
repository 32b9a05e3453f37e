# ==============================================================================
# guides.tcl
# Detailed routes of chosen nets on a routed database
# ==============================================================================

# Each net given (dbNet objects) loses its wires and its guides and gets
# one guide, the gcells that hold its pins, on every routing layer; the
# detailed router then routes these nets. Every other net keeps the guides
# of its global route. Up to T14j the guides were swapped through
# grt::clear_route_guides and read_guides, which left guides on these nets
# alone (85 of 55,557 nets in T14j's electrical database). Every later
# router run in the chain then saw the other nets' wires without guides, as
# wires it could not move, and held at 5 to 11 markers; a net that lost its
# wires there got no guide at all and stayed unrouted. The guide file is
# written as a record only. Returns the router violations left.
proc route_on_own_guides {nets guides drc_report} {
  set pitch [ord::microns_to_dbu $::env(ELECTRICAL_GUIDE_PITCH)]
  set tech [ord::get_db_tech]
  set file [open $guides w]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    set x0 ""
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
    set x0 [expr {$x0 / $pitch * $pitch}]
    set y0 [expr {$y0 / $pitch * $pitch}]
    set x1 [expr {($x1 / $pitch + 1) * $pitch}]
    set y1 [expr {($y1 / $pitch + 1) * $pitch}]
    puts $file [$net getName]
    puts $file "("
    foreach name {met1 met2 met3 met4} {
      puts $file "$x0 $y0 $x1 $y1 $name"
      set layer [$tech findLayer $name]
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    puts $file ")"
  }
  close $file
  detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_REROUTE_ITERATIONS) -verbose 1
  return [llength [drc_markers $drc_report]]
}

# The incremental global route takes only the nets whose connections
# changed. One pin of a net routed again is connected again, so that the
# net gets fresh guides as well as losing its wires.
proc mark_for_route {net} {
  set iterm [lindex [$net getITerms] 0]
  if {$iterm ne ""} {
    $iterm disconnect
    $iterm connect $net
  }
}

# Nets whose pins span at most span um, width and height together
proc short_nets {nets span} {
  set limit [ord::microns_to_dbu $span]
  set found {}
  foreach net $nets {
    set x0 ""
    foreach term [concat [$net getITerms] [$net getBTerms]] {
      set box [$term getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
    if {$x0 ne "" && ($x1 - $x0) + ($y1 - $y0) <= $limit} {
      lappend found $net
    }
  }
  return $found
}

# On a routed database the router can stop with DRT-1231 on a pin of a
# cell that did not move, whose untouched wires reach it where it has no
# access point any more (R21's touch-up, u_frame_control.coh_cycles[28]
# RESET_B). The router is wrapped so that the nets on such pins lose their
# wires and the route runs again, up to ROUTE_ACCESS_RETRIES times.
if {[info commands ::detailed_route_once] eq ""} {
  rename ::detailed_route ::detailed_route_once
  proc ::detailed_route {args} {
    set block [ord::get_db_block]
    for {set attempt 0} {1} {incr attempt} {
      utl::redirectStringBegin
      set failed [catch {::detailed_route_once {*}$args} message]
      set output [utl::redirectStringEnd]
      puts -nonewline $output
      if {!$failed} {
        return
      }
      set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
      if {![string match *DRT-1231* $message] || [llength $pins] == 0 ||
          $attempt >= $::env(ROUTE_ACCESS_RETRIES)} {
        error $message
      }
      foreach {line pin} $pins {
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
          error "no cell for pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        puts "Pin $pin without access point: [$net getName] loses its wires"
      }
    }
  }
}

# The nets named in the router's markers lose their wires and are routed
# again, up to REROUTE_RETRIES times while markers are left. A bounded
# round of route_timing.tcl in trial T14c stopped at one marker after 24
# passes. Returns the router violations left.
proc reroute_marked {drc_report iterations} {
  set block [ord::get_db_block]
  set left [llength [drc_markers $drc_report]]
  for {set retry 1} {$left > 0 && $retry <= $::env(REROUTE_RETRIES)} {incr retry} {
    set names {}
    foreach marker [drc_markers $drc_report] {
      lappend names {*}[lindex $marker 0]
    }
    global_route -start_incremental
    set count 0
    foreach name [lsort -unique $names] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
      mark_for_route $net
    }
    global_route -end_incremental -allow_congestion
    detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1
    set left [llength [drc_markers $drc_report]]
    puts "Retry $retry: $count nets at the markers routed again, $left router violations left"
  }
  return $left
}
