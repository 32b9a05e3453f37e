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
source [file join [file dirname [info script]] eco_guide_file.tcl]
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
  # Only the nets without wires take the new guides
  set names {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  set boxes [read_net_guides $folder/patch/eco_guides.txt $names]
  puts "Guides of the patched nets: $boxes boxes on [llength $names] nets"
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
