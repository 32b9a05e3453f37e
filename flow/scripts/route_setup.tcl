# ==============================================================================
# route_setup.tcl
# Setup, slew and slow-corner hold repair on the routed database
# ==============================================================================

set repair_corner slow
set repair_input  detail_route
set repair_output route_setup
source [file join [file dirname [info script]] route_repair.tcl]
