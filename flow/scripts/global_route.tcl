# ==============================================================================
# global_route.tcl
# Global route, antenna repair and timing repair on routes
# ==============================================================================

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

# Hold is left to the tree stage. With both corners in one session, cfg_clk
# takes the slow latency up to its divider at the fast corner too, and hold
# repair ground for minutes on 658 misses of u_reg_block that a session of the
# fast corner alone does not have (hold +0.02 ns after the tree).

# The incremental router stopped during timing repair with GRT-0228 (an edge
# usage of 65535), so the repaired netlist is routed again whole.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
detailed_placement
global_route -verbose -congestion_report_file $::env(BUILD_DIR)/reports/congestion_repair.rpt

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The slews that the jumpers and the second route leave are repaired on the
# routed database (route_setup.tcl). Repaired here, after the diodes went
# in, the parasitics were left inconsistent (EST-0104).
repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) \
  -ratio_margin $::env(ANTENNA_MARGIN)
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
