# ==============================================================================
# route_hold.tcl
# Hold repair on the routed database
# ==============================================================================

set repair_corner fast
# The touch-up's database (HOLD_INPUT = route_touchup), or the slow-corner
# round's with HOLD_INPUT = route_setup
set repair_input  $::env(HOLD_INPUT)
set repair_output route_hold
source [file join [file dirname [info script]] route_repair.tcl]
