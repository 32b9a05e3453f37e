# ==============================================================================
# detail_route.tcl
# Detailed route and antenna check
# ==============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage global_route
set ::clock_tree_built 1
read_constraints

if {![grt::have_routes]} {
  error "the global-route database holds no routes"
}

# ------------------------------------------------------------------------------
# Design rules after the diodes
# ------------------------------------------------------------------------------

# The second route and the diodes left 1,422 pins over the slew limit, on
# long nets with diodes along them, so the design rules are repaired again
# and only the nets that change are routed again. In the global-route
# session itself the estimate after the diodes stops with EST-0104.
estimate_parasitics -global_routing
puts "Slew violations before repair  [sta::max_slew_violation_count]"
global_route -start_incremental

# The SRAM pin buffers carry dont_touch, which stops repair_design with
# RSZ-3006 when it buffers the net in front of one (R03), so the hold is
# lifted for the repair.
set pin_buffers [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] pinbuf_*]
foreach name $pin_buffers {
  [[ord::get_db_block] findInst $name] setDoNotTouch 0
}
repair_design -slew_margin $::env(SLEW_MARGIN)

# Setup is repaired again on the routes of this incremental session. In R04
# the global-route stage ended at -0.43 ns after its diodes and second
# route, and every nanosecond left here went to the routed repair, whose
# router rounds then took hours.
puts "== Before setup repair"
report_worst_slack -max
report_tns -max
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(MAX_BUFFER_PERCENT)
foreach name $pin_buffers {
  [[ord::get_db_block] findInst $name] setDoNotTouch 1
}
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $::env(TIE_CELL_PADDING) \
  -right $::env(TIE_CELL_PADDING)
detailed_placement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
puts "Slew violations after repair   [sta::max_slew_violation_count]"
puts "== After setup repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# The iteration log names each pass's violation count, and a DRC report is
# written every few passes.
detailed_route \
  -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt \
  -drc_report_iter_step $::env(ROUTE_REPORT_STEP) \
  -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -verbose 1

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# A repair reroutes only the nets it touched. In the release pass R02 this
# round stalled at 245 violations from its ninth iteration on, at up to
# three minutes an iteration, so it is bounded, and what it leaves is routed
# again by the repair round on the routed database.
#
# When the next round routes the whole block again (ROUTE_REPAIR_SCOPE=all),
# its global route repairs antennas and this round is left out: in R06 it
# started from 158 nets and went 6,769, 1,847, 1,600, 556, 405, 356 and 356
# in its first passes, for wires that the next round takes off.
set antenna_nets [check_antennas -report_file $::env(BUILD_DIR)/reports/antennas_detail.rpt]
if {$antenna_nets && $::env(ROUTE_REPAIR_SCOPE) eq "all" && $::env(FINAL_INPUT) ne "detail_route"} {
  puts "Antenna nets after the router: $antenna_nets, left to the whole-block route of the next round"
} elseif {$antenna_nets} {
  repair_antennas $::env(DIODE_CELL) -iterations $::env(ANTENNA_ITERATIONS) \
    -ratio_margin $::env(ANTENNA_MARGIN)
  detailed_route \
    -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt \
    -droute_end_iter $::env(ROUTE_REROUTE_ITERATIONS) \
    -verbose 1
  check_antennas -report_file $::env(BUILD_DIR)/reports/antennas_detail.rpt
}

if {![design_is_routed]} {
  error "nets left unrouted"
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area

save_stage detail_route
