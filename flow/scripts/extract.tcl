# ==============================================================================
# extract.tcl
# Parasitics of a routed stage, for the repair stages
# ==============================================================================

# Run in a session of its own, because the extraction dropped the router's
# patches and left non-orthogonal wires that the detailed router then
# refused (DRT-1010).
set session_corners {slow}
source [file join [file dirname [info script]] open.tcl]
open_stage $::env(EXTRACT_STAGE)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
