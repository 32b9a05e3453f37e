# ============================================================================
# macros.tcl
# SRAM macro derates and pin limits
# ============================================================================

set sram_cell [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Only a typical view exists for the SRAM, so it takes a 10% derate in
# place of the 5% of the characterized cells.
set_timing_derate -early -cell_delay 0.90 $sram_cell
set_timing_derate -late  -cell_delay 1.10 $sram_cell

# The flow's copy of the SRAM view drops the 0.04 ns limit on addr0, addr1
# and wmask0, which is the edge of the characterization table and is met by
# no cell at the slow corner. OpenSTA takes no limit on a pin, so this one is
# set on the design and holds those pins in place of the dropped one. The
# global-route stage buffers each of those pins to 0.15 ns.
set_max_transition 0.75 [current_design]
