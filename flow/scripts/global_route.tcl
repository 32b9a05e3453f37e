# ==============================================================================
# global_route.tcl
# Global route, antenna repair and timing repair on routes
# ==============================================================================

# The slow corner alone is loaded: setup, slews and slow-corner hold are
# repaired here, and the fast-corner hold was repaired after the tree.
set session_corners {slow}
source [file join [file dirname [info script]] open.tcl]
open_stage hold
set ::clock_tree_built 1
read_constraints

set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $::env(TIE_CELL_PADDING) \
  -right $::env(TIE_CELL_PADDING)

# ------------------------------------------------------------------------------
# Layer adjustments
# ------------------------------------------------------------------------------

# Set here and not before placement, which reads them too and would inflate
# the cells. The low layers carry most pin access, so they give up the most.
foreach layer {met1 met2 met3 met4} adjustment $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

global_route -verbose -congestion_report_file $::env(BUILD_DIR)/reports/congestion_route.rpt
estimate_parasitics -global_routing

puts "== After global route"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# ------------------------------------------------------------------------------
# Design rules and setup on routed parasitics
# ------------------------------------------------------------------------------

# The incremental router stopped during timing repair with GRT-0228 (an edge
# usage of 65535), so the repaired netlist is routed again whole. Hold at the
# slow corner missed by 0.83 ns on routed parasitics, so it is repaired here
# too, where setup is seen.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) \
  -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
detailed_placement
global_route -verbose -congestion_report_file $::env(BUILD_DIR)/reports/congestion_repair.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) \
  -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose

# The second route and the diodes left 1,422 pins over the slew limit, on
# long nets with diodes along them, so the design rules are repaired again
# and only the nets that change are routed again.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental
check_placement -verbose
check_antennas -report_file $::env(BUILD_DIR)/reports/antennas_route.rpt

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
puts "== Final"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_design_area
puts "Slew violations         [sta::max_slew_violation_count]"
puts "Capacitance violations  [sta::max_capacitance_violation_count]"

save_stage global_route
