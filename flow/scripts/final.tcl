# ==============================================================================
# final.tcl
# Filler cells, metal fill and the final DEF
# ==============================================================================

source [file join [file dirname [info script]] open.tcl]
open_stage $::env(FINAL_SOURCE)

filler_placement $::env(FILL_CELLS)
check_placement -verbose

# Metal fill is left to the chip, whose fill sees the neighbours' density.
global_connect

write_def $::env(BUILD_DIR)/final.def
save_stage final
