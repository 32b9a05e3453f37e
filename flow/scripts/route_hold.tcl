# ==============================================================================
# route_hold.tcl
# Hold repair on the routed database
# ==============================================================================

set repair_corner fast
set repair_input  route_setup
set repair_output route_hold
source [file join [file dirname [info script]] route_repair.tcl]
