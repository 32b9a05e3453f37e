# ==============================================================================
# eco_guides.tcl
# Global route of the zone-width ECO's patched nets on their own
# ==============================================================================

# The patched database with the patched nets' wires taken off. Every other
# net loses its wires here and is made special, so that the global router
# takes the patched nets alone and routes them on the block's own capacity:
# left in place, the other nets' wires count as obstacles, and through the
# coherence terms, which fill the channels between the sign banks, that
# route went round the banks (a two-pin net of 0.36 mm took guides across
# 1.1 x 0.8 mm in E15). The guides go to a file for the route session,
# which keeps every wire; this session writes no database.
source [file join [file dirname [info script]] open.tcl]
set folder $::env(BUILD_DIR)
read_db $folder/unrouted.odb
set block [ord::get_db_block]

set patched 0
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr patched
    continue
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "Nets routed globally: $patched; nets held out of the route: $held"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_ROUTE_TOP_LAYER) \
                   -clock  $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
if {$::env(ECO_ROUTE_ADJUSTMENT) ne "default"} {
  foreach layer {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $layer $::env(ECO_ROUTE_ADJUSTMENT)
  }
}
global_route -allow_congestion -verbose -congestion_report_file $folder/reports/eco_congestion.rpt
write_guides $folder/patch/eco_guides.txt
