# ============================================================================
# views.sdc
# Functional mode for the Liberty timing models
# ============================================================================

# write_timing_model hangs each arc on the source pins of its clock and
# drops it when they are not ports of the block. cfg_clk starts at the
# divider's gate and s_axil_aclk at an output, so under func.sdc the
# AXI4-Lite ports and scan chain 6 came out without arcs. Both clocks are
# left out here, so that core_clk reaches the cfg_clk registers through the
# gate and their arcs refer to core_clk. The gate passes every second
# core_clk rising edge, so the AXI4-Lite paths take two periods for setup.
# The writer sets every port delay aside while it works, so the delays below
# shape only the session's slack report.

set constraints_folder [file dirname [info script]]

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 12.5 [get_ports core_clk]
create_clock -name acq_clk  -period 25.0 [get_ports acq_clk]

set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints_folder/derates.tcl
source $constraints_folder/macros.tcl
# The loads of ports_drive.tcl, without its driving cell: the model writer
# counts a clock port's driving cell into every arc, which would make hold
# at the chip's top read better than on the flat netlist. The chip's own
# drivers come in at the top.
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports m_img_*]

# ============================================================================
# Ports
# ============================================================================

source /opt/signoff/sdc.tcl

source $constraints_folder/ports_acq.tcl
source $constraints_folder/ports_img.tcl

# AXI4-Lite, against core_clk as it arrives at the forwarded clock's pin,
# which is where func.sdc measures s_axil_aclk
set axil_outside [list -clock core_clk -reference_pin [get_ports s_axil_aclk]]
set axil_inputs  [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                             s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                             s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]

set_input_delay  {*}$axil_outside -max 11.25 $axil_inputs
set_input_delay  {*}$axil_outside -min 0.0   $axil_inputs
set_output_delay {*}$axil_outside -max 11.25 $axil_outputs
set_output_delay {*}$axil_outside -min 0.0   $axil_outputs

set_multicycle_path -setup 2 -from $axil_inputs
set_multicycle_path -hold  1 -from $axil_inputs
set_multicycle_path -setup 2 -to   $axil_outputs
set_multicycle_path -hold  1 -to   $axil_outputs

# Scan and test. Chain 6 is measured from the register nearest the mean
# arrival behind the divider's gate, as in func.sdc, so cfg_clk is made for
# that measure alone and removed again.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} \
    [get_pins u_clock_divider.u_gate.u_gate/GCLK]
set cfg_outside [list -clock core_clk {*}[lrange [at_mean_arrival cfg_clk] 2 end]]
delete_generated_clock [get_clocks cfg_clk]

set core_outside [at_mean_arrival core_clk]
set acq_outside  [at_mean_arrival acq_clk]
set core_test_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                  scan_en test_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

set_input_delay  {*}$core_outside -max 5.0 $core_test_inputs
set_input_delay  {*}$core_outside -min 0.0 $core_test_inputs
set_output_delay {*}$core_outside -max 5.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay  {*}$cfg_outside  -max 5.0 [get_ports {scan_in[6]}]
set_input_delay  {*}$cfg_outside  -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$cfg_outside  -max 5.0 [get_ports {scan_out[6]}]
set_output_delay {*}$cfg_outside  -min 0.0 [get_ports {scan_out[6]}]
set_input_delay  {*}$acq_outside  -max 5.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$acq_outside  -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$acq_outside  -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$acq_outside  -min 0.0 [get_ports {scan_out[7]}]

# ============================================================================
# Resets and crossings
# ============================================================================

source $constraints_folder/resets.tcl

# test_mode is held at 0 above, so a reset pin reaches only its
# synchronizers' first stages, where a hold check has no meaning for an
# asynchronous input.
set_false_path -hold -from [get_ports {core_rst_n acq_rst_n cfg_rst_n}]
source $constraints_folder/crossings.tcl
