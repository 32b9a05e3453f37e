# ============================================================================
# nakusp_tfm.toml
# Sign-off configuration of nakusp_tfm
# ============================================================================

include = "signoff/nakusp_tfm.limits.toml"
design  = "design.json"

# The routed database and its stream may come from another build folder
# (signoff run -D layout=build/NAME).
[vars]
layout = "build/nakusp_tfm"

[files]
synth = "build/nakusp_tfm/synth/1_synth.v"
odb   = "$layout/final.odb"
gds   = "$layout/nakusp_tfm.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

# The LEF is the flow's run-time copy with gate area on every input
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name   = ["*.macro/addr0", "*.macro/addr1", "*.macro/wmask0"]
reason = "the SRAM view limits these inputs to 0.04 ns, the edge of its characterization table, which no cell meets at the slow corner"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_acq_fifo.wr_gray", "u_acq_fifo.rd_gray"]
reason = "Gray-coded acquisition FIFO pointers, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_acq_fifo.storage"]
reason = "acquisition FIFO words, read only once the write pointer that covers them has passed its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "acq_rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into the two-stage synchronizers of the domains it resets"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "the register map ignores bits 1:0 of an AXI4-Lite address"

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "every response is OKAY or SLVERR, both of which have bit 0 low"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched by the flow after synthesis"

# ============================================================================
# Power
# ============================================================================

[power]
workload = "test=workload"
