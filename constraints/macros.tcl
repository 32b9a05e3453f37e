# ============================================================================
# macros.tcl
# SRAM macro derates and pin limits
# ============================================================================

set sram_cell [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Only a typical view exists for the SRAM, so it takes a 10% derate in
# place of the 5% of the characterized cells.
set_timing_derate -early -cell_delay 0.90 $sram_cell
set_timing_derate -late  -cell_delay 1.10 $sram_cell

# The flow's copy of the SRAM view replaces the 0.04 ns limit on addr0,
# addr1 and wmask0, the edge of the characterization table that no cell
# meets at the slow corner, by 0.15 ns, which a buf_8 beside the pin meets.
# Sign-off reads the kit's view, so the design-wide limit holds those pins.
set_max_transition 0.75 [current_design]
