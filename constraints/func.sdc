# ============================================================================
# func.sdc
# Functional mode constraints
# ============================================================================

set constraints_folder [file dirname [info script]]

source $constraints_folder/clocks_func.tcl

# Functional use holds both test inputs low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# ============================================================================
# Resets and crossings
# ============================================================================

source $constraints_folder/resets.tcl

# With test_mode at 0 a reset pin reaches only its synchronizers' first
# stages, where a hold check has no meaning for an asynchronous input.
set_false_path -hold -from [get_ports {core_rst_n acq_rst_n cfg_rst_n}]
source $constraints_folder/crossings.tcl
