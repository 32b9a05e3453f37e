# ============================================================================
# shift.sdc
# Scan shift mode constraints
# ============================================================================

set constraints_folder [file dirname [info script]]

source $constraints_folder/clocks_shift.tcl

# Scan shift holds test_mode and scan_en high. Every clock gate is open and
# each reset comes straight from its pin.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The reset pins are left free. With test_mode at 1 each one reaches the
# reset pins of its domain's registers through the bypass, and the tester
# drives it against the test clocks in capture, so this mode times its
# recovery and removal from the input delays of the port constraints.

source $constraints_folder/derates.tcl
source $constraints_folder/macros.tcl
source $constraints_folder/ports_drive.tcl

# ============================================================================
# Ports
# ============================================================================

source /opt/signoff/sdc.tcl

source $constraints_folder/ports_shift.tcl
source $constraints_folder/ports_test.tcl

# ============================================================================
# Crossings
# ============================================================================

source $constraints_folder/crossings.tcl
