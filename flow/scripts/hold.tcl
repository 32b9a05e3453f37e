# ==============================================================================
# hold.tcl
# Hold repair at the fast corner
# ==============================================================================

# Only the fast corner is loaded. With the slow one beside it, cfg_clk takes
# the slow latency up to its divider and shows hold misses on u_reg_block of
# about 4 ns that do not exist.
set session_corners {fast}
source [file join [file dirname [info script]] open.tcl]
open_stage cts
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

puts "== Before repair"
report_worst_slack -min
report_tns -min

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

repair_timing -hold -hold_margin $::env(HOLD_MARGIN) \
  -max_buffer_percent $::env(MAX_BUFFER_PERCENT)

set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $::env(TIE_CELL_PADDING) \
  -right $::env(TIE_CELL_PADDING)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts "== After repair"
report_worst_slack -min
report_tns -min
report_design_area

save_stage hold
