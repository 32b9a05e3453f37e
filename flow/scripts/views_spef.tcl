# ==============================================================================
# views_spef.tcl
# Extracted parasitics of the routed block at one corner
# ==============================================================================

source [file join [file dirname [info script]] open.tcl]
read_db $::env(VIEW_DB)

# A missing rules file crashes the extractor rather than stopping it
if {![file readable $::env(SPEF_RULES)]} {
  error "no extraction rules at '$::env(SPEF_RULES)'"
}

# One corner a session, from the kit's rules of that RC corner: maximum for
# ss, minimum for ff and nominal for tt, as sign-off reads them.
define_process_corner -ext_model_index 0 [file tail $::env(SPEF_RULES)]
extract_parasitics -ext_model_file $::env(SPEF_RULES)
write_spef $::env(VIEW_FILE)
