# ============================================================================
# resets.tcl
# Asynchronous reset pins in functional mode
# ============================================================================

set reset_pins [get_ports {core_rst_n acq_rst_n cfg_rst_n}]

# Each reset pin is asynchronous and enters only the first stages of its
# two-stage synchronizers. Bound it to one core_clk period.
set_max_delay 12.5 -ignore_clock_latency -from $reset_pins
