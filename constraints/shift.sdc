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

# The scan protocol holds every reset inactive through shift, so that no
# chain is cleared while it loads. Resets are pulsed only in capture, which
# the functional constraints time.
set_case_analysis 1 [get_ports {core_rst_n acq_rst_n cfg_rst_n}]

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
