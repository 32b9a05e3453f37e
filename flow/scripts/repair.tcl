# ==============================================================================
# repair.tcl
# Design rule and setup repair at the slow corner
# ==============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage scan_stitch
read_constraints
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Slew, capacitance and fanout
# ------------------------------------------------------------------------------

# The margin covers the wires that legalization lengthens afterwards. Long
# nets are buffered now, so that antenna diodes later land on short nets
# and do not add to a slow edge.
repair_design -slew_margin $::env(SLEW_MARGIN) -max_wire_length $::env(MAX_WIRE_LENGTH)

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------

# The clocks are still ideal, so hold waits for the clock tree.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(MAX_BUFFER_PERCENT)

report_worst_slack -max
report_tns
report_design_area

save_stage repair
