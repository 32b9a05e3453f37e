# Nakusp-TFM sign-off limits, from the specification

kind = "block"
kit  = "sky130hd"

# planned 36,000 cells as placed; the ceiling is twice that
cells = 72000

[limits]
ir_drop_pct = 3.0

# Clocks: functional mode
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 12.5
uncertainty_ns = [0.05, 0.375]

# divided by two from core_clk, and its forwarded copy
[[timing.clock]]
name           = ["cfg_clk", "s_axil_aclk"]
modes          = ["func"]
period_ns      = 25.0
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name           = ["acq_clk"]
modes          = ["func"]
period_ns      = 25.0
uncertainty_ns = [0.05, 0.375]

# Clocks: scan shift at 25 MHz
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.375]

# Ports: test access, every mode
[[timing.port]]
name      = ["scan_*", "test_mode"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# Ports: functional mode
[[timing.port]]
name      = ["s_acq_*"]
modes     = ["func"]
input_ns  = [0.0, 8.75]
output_ns = [0.0, 8.75]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

[[timing.port]]
name      = ["m_img_*"]
modes     = ["func"]
input_ns  = [0.0, 6.8]
output_ns = [0.0, 6.8]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = ["s_axil_*"]
modes     = ["func"]
input_ns  = [0.0, 11.25]
output_ns = [0.0, 11.25]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# Ports: scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 10

# clocks and resets
[[timing.port]]
name    = ["*"]
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# Throughput: 4 cycles per pixel per transmit over 1,536 pixels
[[goal]]
figure = "bench_amplitude_cycles"
max    = 6144

# Throughput: 64 fetches per lane group, 1,536 / LANES groups, refetches aside
[[goal]]
figure = "coherence_fetch_lane_cycles"
value  = "(bench_coherence_cycles - bench_coherence_refetches) * bench_lanes"
max    = 98304

# Outline fixed at RTL freeze: 3833.64 x 2556.80 um bounding box, 3:2,
# lower-right quarter notched (the figure counts the bounding box)
[[goal]]
figure = "die_area_um2"
min    = 9801850
max    = 9801851
