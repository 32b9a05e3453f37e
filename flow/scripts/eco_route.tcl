# ==============================================================================
# eco_route.tcl
# Route of the zone-width ECO's patched nets on guides of their own
# ==============================================================================

# The patched database with the patched nets' wires taken off; every other
# net keeps its wires and the guides of the base's route, and the detailed
# router moves those wires to make room, as it does in the closing stage. It
# then retries the nets in its markers. The patched nets' guides come from:
#
#   held   a global route in this session, which takes only the nets without
#          wires and counts the other nets' wires as obstacles; E15, with
#          the router's default layer adjustments, took 226 mm of wire for
#          pins 86 mm apart (2.6 times), and converged
#   alone  a global route of the patched nets alone (eco_guides.tcl), in a
#          session where the other nets have no wires; E16 took guides close
#          to the pins' span, but the detailed router still held 1,211
#          violations after seven passes, met1 and met2 shorts among the
#          new cells below the sign bank of bank 3, and was stopped
#
# ECO_ROUTE_ADJUSTMENT is the global router's adjustment on every routing
# layer, or "default" for the router's own (about 0.2, 0.15, 0.12 and 0.18 on
# met1 to met4 on this database).
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] route_clean.tcl]
source [file join [file dirname [info script]] guides.tcl]
set folder $::env(BUILD_DIR)
set mode $::env(ECO_ROUTE_GUIDES)

proc set_adjustment {} {
  if {$::env(ECO_ROUTE_ADJUSTMENT) ne "default"} {
    foreach layer {met1 met2 met3 met4} {
      set_global_routing_layer_adjustment $layer $::env(ECO_ROUTE_ADJUSTMENT)
    }
  }
}

if {$mode eq "alone"} {
  exec openroad -no_init -no_splash -exit [file join [file dirname [info script]] eco_guides.tcl] \
    >@ stdout 2>@ stderr
}
read_db $folder/unrouted.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_ROUTE_TOP_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

if {$mode eq "held"} {
  set_adjustment
  global_route -allow_congestion -verbose -congestion_report_file $folder/reports/eco_congestion.rpt
} elseif {$mode eq "alone"} {
  # Guide file: a net's name, then "(", a line "x1 y1 x2 y2 layer" for each
  # box, and ")". Only the nets without wires take the new guides.
  set file [open $folder/patch/eco_guides.txt]
  set net ""
  set boxes 0
  set nets 0
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "(" || $line eq ""} {
      continue
    }
    if {$line eq ")"} {
      set net ""
      continue
    }
    if {$net eq ""} {
      set net [$block findNet $line]
      if {$net eq "NULL"} {
        error "guide file names no net of the database: $line"
      }
      # The file holds every net's guides; a net with wires keeps its own
      if {[$net getWire] ne "NULL"} {
        set net "skip"
        continue
      }
      $net clearGuides
      incr nets
      continue
    }
    if {$net eq "skip"} {
      continue
    }
    lassign $line x1 y1 x2 y2 layer_name
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || ![string is integer -strict $x1] || ![string is integer -strict $y2]} {
      error "guide line not understood: $line"
    }
    set box [odb::Rect]
    $box init $x1 $y1 $x2 $y2
    odb::dbGuide_create $net $layer $layer $box 0
    incr boxes
  }
  close $file
  puts "Guides of the patched nets: $boxes boxes on $nets nets"
} else {
  error "ECO_ROUTE_GUIDES is '$mode', not held or alone"
}

set drc_report $folder/reports/eco_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -drc_report_iter_step $::env(ROUTE_REPORT_STEP) \
  -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
  -verbose 1
set left [llength [drc_markers $drc_report]]
puts "Router violations left: $left"
if {$left > 0} {
  set left [reroute_marked $drc_report $::env(ROUTE_REROUTE_ITERATIONS)]
  puts "Router violations left after the retries: $left"
}
if {![design_is_routed -verbose]} {
  error "nets left unrouted"
}
write_db $folder/routed_bare.odb
