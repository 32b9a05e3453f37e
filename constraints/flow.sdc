# ============================================================================
# flow.sdc
# Implementation flow constraints
# ============================================================================

# ORFS copies this file into its results folder before reading it, so the
# constraint files are named from the project root, where every step runs.
set constraints_folder constraints

source $constraints_folder/clocks_func.tcl

# test_mode and scan_en are left free, unlike in the functional mode, so that
# the flow also repairs hold on the scan shift paths that sign-off times in
# the shift mode. The reset pins' bound then covers the test-mode bypass too.

source $constraints_folder/derates.tcl
source $constraints_folder/macros.tcl
source $constraints_folder/ports_drive.tcl

# ============================================================================
# Ports
# ============================================================================

source /opt/signoff/sdc.tcl

source $constraints_folder/ports_acq.tcl
source $constraints_folder/ports_img.tcl
source $constraints_folder/ports_axil.tcl
source $constraints_folder/ports_test.tcl

# scan_en and test_mode change only with the 40 ns test clocks, so their
# setup is checked over three periods of the capturing clock. Their hold
# stays on the launch edge, also into cfg_clk and acq_clk. For test_mode
# this covers its path through the reset bypass into every register's reset
# pin, which missed recovery by 4.7 ns at 12.5 ns.
set_multicycle_path -setup 3 -end -from [get_ports {scan_en test_mode}]
set_multicycle_path -hold 2 -end -from [get_ports {scan_en test_mode}]

# ============================================================================
# Resets and crossings
# ============================================================================

source $constraints_folder/resets.tcl

# With test_mode at 1 the tester drives each reset pin against its domain's
# clock, through the bypass to every register of the domain, and the shift
# mode times its removal from the earliest input delay that the port
# constraints of that mode give. The flow takes the same earliest delay, so
# that its hold repair covers those paths; into the synchronizers' first
# stages the check is kept too, where it costs at most a delay cell.
set_input_delay -min 0.0 {*}[at_mean_arrival core_clk] [get_ports core_rst_n]
set_input_delay -min 0.0 {*}[at_mean_arrival acq_clk]  [get_ports acq_rst_n]
set_input_delay -min 0.0 {*}[at_mean_arrival cfg_clk]  [get_ports cfg_rst_n]
source $constraints_folder/crossings.tcl
