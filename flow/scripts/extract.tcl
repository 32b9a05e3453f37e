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

# A missing rules file crashes the extractor rather than stopping it
if {![file readable $::env(EXTRACT_RULES)]} {
  error "no extraction rules at $::env(EXTRACT_RULES)"
}

# The caller names the kit's rules of the corner that it repairs: maximum
# RC at the slow corner and minimum at the fast, as sign-off reads them.
define_process_corner -ext_model_index 0 [file tail $::env(EXTRACT_RULES)]
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
