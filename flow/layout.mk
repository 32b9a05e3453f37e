# ==============================================================================
# layout.mk
# Layout settings from floorplan to detailed placement
# ==============================================================================

# ------------------------------------------------------------------------------
# Kit and macro views
# ------------------------------------------------------------------------------

export PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/sky130hd
export LIBERTY_DIR   ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export TECH_LEF      = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF      = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export MACRO_LEF     = build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export SLOW_LIB      = $(LIBERTY_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB      = $(LIBERTY_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export MACRO_LIB     = build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
export RC_SCRIPT     = $(PLATFORM_DIR)/setRC.tcl
export TRACK_SCRIPT  = $(PLATFORM_DIR)/make_tracks.tcl
export SITE          = unithd

# Probe cells carry shapes on every layer, and the low-power cells need
# supplies that this block does not have.
export DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* \
                        sky130_fd_sc_hd__lpflow_*

KIT_SETTINGS = TECH_LEF CELL_LEF SLOW_LIB FAST_LIB RC_SCRIPT TRACK_SCRIPT SITE DONT_USE_CELLS

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Utilization counts cells, taps and macros over the L-shaped core.
export CORE_UTILIZATION      = 45
export UTILIZATION_TOLERANCE = 1
export DIE_ASPECT            = 1.5
export CORE_MARGIN           = 10
export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLOCK_LAYER       = met3
export SUPPLY_LAYER          = met5

FLOORPLAN_SETTINGS = $(KIT_SETTINGS) CORE_UTILIZATION DIE_ASPECT CORE_MARGIN \
                     MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER TAP_CELL TAP_DISTANCE

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

export MACRO_EDGE_MARGIN  = 40
export MACRO_SPACING      = 60
export CLUSTER_CHANNEL    = 60
export CLUSTER_ARM        = 380
export MACRO_TOP_PITCH    = 6.9
export MACRO_TOP_OFFSET   = 0.8
export CHANNEL_BLOCKAGE   = 100
export ECO_ROOM_SIZE      = 150
export ECO_ROOM_DENSITY   = 30
export MACRO_ORIENTATIONS = R0 MX MY R180

MACROS_SETTINGS = MACRO_EDGE_MARGIN MACRO_SPACING CLUSTER_CHANNEL CLUSTER_ARM \
                  MACRO_TOP_PITCH MACRO_TOP_OFFSET CHANNEL_BLOCKAGE ECO_ROOM_SIZE \
                  ECO_ROOM_DENSITY TOP_PIN_CENTRE

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Each port belongs to exactly one edge group.
export TOP_PINS         = scan_in* scan_out* scan_en test_mode core_rst_n acq_rst_n cfg_rst_n \
                          core_clk acq_clk s_axil_aclk s_axil_*
export LEFT_PINS        = m_img_*
export NOTCH_PINS       = s_acq_*
export NOTCH_PIN_REACH  = 600
export TOP_PIN_CENTRE   = 0.25
export TOP_PIN_PITCH    = 5.06
export LEFT_PIN_PITCH   = 8.16
export NOTCH_PIN_PITCH  = 8.16
export PIN_LENGTH       = 1.0

PINS_SETTINGS = TOP_PINS LEFT_PINS NOTCH_PINS NOTCH_PIN_REACH TOP_PIN_CENTRE \
                TOP_PIN_PITCH LEFT_PIN_PITCH NOTCH_PIN_PITCH PIN_LENGTH

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

export TAP_CELL       = sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE   = 14
export MACRO_HALO     = 10
export ROW_MIN_WIDTH  = 14

TAP_SETTINGS = TAP_CELL TAP_DISTANCE MACRO_HALO ROW_MIN_WIDTH

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

export POWER_NET         = VDD
export GROUND_NET        = VSS
export RAIL_WIDTH        = 0.48
export MET4_STRAP_WIDTH  = 4.8
export MET4_STRAP_PITCH  = 40.48
export MET5_STRAP_WIDTH  = 3.2
export MET5_STRAP_PITCH  = 54.4
export TRUNK_WIDTH       = 20

PDN_SETTINGS = POWER_NET GROUND_NET RAIL_WIDTH MET4_STRAP_WIDTH MET4_STRAP_PITCH \
               MET5_STRAP_WIDTH MET5_STRAP_PITCH TRUNK_WIDTH SUPPLY_LAYER

# ------------------------------------------------------------------------------
# Scan replacement
# ------------------------------------------------------------------------------

export CLOCK_GATE_CELLS  = sky130_fd_sc_hd__sdlclkp_* sky130_fd_sc_hd__dlclkp_*
export SCAN_MASTER_SWAPS = sky130_fd_sc_hd__sdfrbp_1  sky130_fd_sc_hd__sdfrtp_1 \
                           sky130_fd_sc_hd__sedfxbp_1 sky130_fd_sc_hd__sedfxtp_1

SCAN_SETTINGS = CLOCK_GATE_CELLS SCAN_MASTER_SWAPS

# ------------------------------------------------------------------------------
# Scan stitching
# ------------------------------------------------------------------------------

# Chains 0 to 5 take the core_clk registers, 6 those on the divider's gate and
# 7 those on acq_clk.
export CORE_SCAN_CHAINS  = 6
export CFG_CLOCK_GATE    = u_clock_divider.u_gate.u_gate
export SYNC_FIRST_STAGES = *sync.stage_1*

SCAN_STITCH_SETTINGS = CLOCK_GATE_CELLS CORE_SCAN_CHAINS CFG_CLOCK_GATE SYNC_FIRST_STAGES

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY   = 0.60
export PLACE_PADDING   = 1
export PORT_GAP        = 2
export TIE_SEPARATION  = 2

GLOBAL_PLACE_SETTINGS = PLACE_DENSITY PLACE_PADDING TIE_CELL_PADDING TIE_SEPARATION \
                        PORT_GAP MACRO_HALO

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Legalization after repair moved the worst paths by about 0.05 ns and raised
# a few slews to 0.82 ns against the limit of 0.75 ns.
export SETUP_MARGIN       = 0.1
export SLEW_MARGIN        = 15
export PORT_BUFFER        = sky130_fd_sc_hd__buf_4
export MAX_BUFFER_PERCENT = 10

# A met1 wire of 800 um (0.7 kohm, 0.14 pF) adds about 0.3 ns to the edge
# at its far end, which leaves a buf_4 inside the 0.75 ns limit at ss.
export MAX_WIRE_LENGTH    = 800

REPAIR_SETTINGS = SETUP_MARGIN SLEW_MARGIN PORT_BUFFER MAX_BUFFER_PERCENT MAX_WIRE_LENGTH

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

export TIE_CELL_PADDING = 1

DETAIL_PLACE_SETTINGS = PLACE_PADDING TIE_CELL_PADDING

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

export CTS_ROOT_BUFFER       = sky130_fd_sc_hd__clkbuf_16
export CTS_LEAF_BUFFER       = sky130_fd_sc_hd__clkbuf_8
export CTS_BUFFERS           = sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_LEAF_SIZE         = 16
export CTS_NET_LOAD          = 0.35
export CTS_LEAF_LOAD         = 0.045
export CTS_LEAF_SPLIT        = 0.09
export CTS_WIRE_CAP          = 0.000215
export CTS_STAGE_DELAY       = 0.5
export CTS_GATE_DELAY        = 0.5
export CTS_TRUNK_STEP        = 1000
export CTS_BALANCE_PASSES    = 3
export CTS_BALANCE_TOLERANCE = 0.15
export CTS_BALANCE_QUANTILE  = 0.5
export CTS_BALANCE_ALL       = 1
export CTS_RAISE_BUFFERS     = 0
export CTS_RAISE_REACH       = 1000
export CTS_DELAY_BUFFER      = sky130_fd_sc_hd__clkbuf_2
export CTS_DELAY_STEP        = 0.3
export CTS_DELAY_LIMIT       = 2
export CTS_PORT_WINDOW       = 0.3
export CTS_PORT_SKIP         = scan_en test_mode core_rst_n acq_rst_n cfg_rst_n
export CTS_RAISE_FANOUT      = 8
export CTS_GATE_MOVE_SINKS   = 100

CTS_SETTINGS = CTS_ROOT_BUFFER CTS_LEAF_BUFFER CTS_BUFFERS CTS_LEAF_SIZE CTS_NET_LOAD CTS_LEAF_LOAD CTS_LEAF_SPLIT CTS_WIRE_CAP CTS_STAGE_DELAY CTS_GATE_DELAY \
               CTS_TRUNK_STEP CTS_BALANCE_PASSES CTS_BALANCE_TOLERANCE CTS_BALANCE_QUANTILE CTS_BALANCE_ALL CTS_RAISE_BUFFERS CTS_RAISE_REACH \
               CTS_DELAY_BUFFER \
               CTS_DELAY_STEP CTS_DELAY_LIMIT CTS_PORT_WINDOW CTS_PORT_SKIP CTS_RAISE_FANOUT CTS_GATE_MOVE_SINKS CLOCK_GATE_CELLS SETUP_MARGIN \
               MAX_BUFFER_PERCENT PLACE_PADDING TIE_CELL_PADDING MACRO_HALO PORT_GAP

# ------------------------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------------------------

# The fast corner alone is loaded, so the margin also covers the slower
# routed parasitics that come later.
export HOLD_MARGIN = 0.1

HOLD_SETTINGS = HOLD_MARGIN MAX_BUFFER_PERCENT PLACE_PADDING TIE_CELL_PADDING

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Capacity kept back on met1 to met4, in that order. With 0.6, 0.45, 0.2 and
# 0.15 the routes overflowed by 1,408 at the pins of the sign-bank cluster.
# With 0.45 and 0.35 on met1 and met2, the placement of the frozen RTL with
# its clock trunks and hold buffers overflowed by 857 at the edges of the
# upper sign banks and in the centre arm between them.
export ROUTE_ADJUSTMENTS  = 0.3 0.25 0.1 0.1

# A buf_8 at ss into 0.05 pF with a 0.22 ns input edge gives 0.144 ns, so
# each SRAM address and mask pin is held to 0.15 ns behind one.
export SRAM_PIN_BUFFER    = sky130_fd_sc_hd__buf_8
export SRAM_PIN_SLEW      = 0.15
export DIODE_CELL         = sky130_fd_sc_hd__diode_2
export ANTENNA_ITERATIONS = 5
export ANTENNA_MARGIN     = 30

GLOBAL_ROUTE_SETTINGS = ROUTE_ADJUSTMENTS SRAM_PIN_BUFFER SRAM_PIN_SLEW MACRO_HALO PORT_GAP DIODE_CELL ANTENNA_ITERATIONS ANTENNA_MARGIN \
                        SETUP_MARGIN HOLD_MARGIN MAX_BUFFER_PERCENT PLACE_PADDING TIE_CELL_PADDING

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

export ROUTE_ITERATIONS          = 64
export ROUTE_REPORT_STEP         = 5
export ROUTE_REROUTE_ITERATIONS  = 24
# Routes again after DRT-1231 (a pin without access point) on routed databases
export ROUTE_ACCESS_RETRIES      = 3

DETAIL_ROUTE_SETTINGS = ROUTE_ITERATIONS ROUTE_REPORT_STEP ROUTE_REROUTE_ITERATIONS DIODE_CELL ANTENNA_ITERATIONS \
                        ANTENNA_MARGIN SLEW_MARGIN SETUP_MARGIN MAX_BUFFER_PERCENT ROUTE_REPAIR_SCOPE FINAL_INPUT

# ------------------------------------------------------------------------------
# Repair on the routed database
# ------------------------------------------------------------------------------

# The kit's extraction rules at its three RC corners. Sign-off reads the
# maximum at ss, the minimum at ff and the nominal at tt, and so do the
# routed repairs and the views. In R04, the nominal rules scaled by 1.11 in
# resistance and capacitance alike (1.23 on each wire's RC) read -1.40 ns
# before repair, and the repair sent 1,704 nets back to the router.
RCX_DIR                   = $(PDK_ROOT)/sky130A/libs.tech/openlane
export RCX_RULES_MAX      = $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
export RCX_RULES_MIN      = $(RCX_DIR)/rules.openrcx.sky130A.min.calibre
export RCX_RULES_NOM      = $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
export ROUTE_SETUP_MARGIN = 0.05
# Whole-block route after each repair round, and the capacity that its
# global route keeps back on met1 to met4 (see route_repair.tcl)
export ROUTE_REPAIR_SCOPE  ?= all
export REROUTE_ADJUSTMENTS  = 0.15 0.1 0.05 0.05
export ROUTE_HOLD_MARGIN  = 0.05
export ROUTE_REPAIR_DONT_USE = sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__buf_2 \
                               sky130_fd_sc_hd__clkbuf_2
# Router passes for the wires of the diodes that the routed database's last
# antenna round puts in. R05c's round went 3,413, 792, 644, 63 and 14 in its
# first five passes and then held at 14 (route_clean.tcl).
export ROUTE_ANTENNA_ITERATIONS = 10

# Both rounds run. In R03, which stopped after the slow-corner round, hold
# missed by 0.09 ns at tt and ff on 29 and 65 endpoints.
export FINAL_INPUT ?= route_hold

# After the fast-corner round come the electrical stage, the last timing
# stage (route_timing.tcl) and the antenna stage (route_antennas.tcl), which
# feeds the fill cells. Trial T15a ran the antenna stage first
# (ANTENNA_INPUT = route_hold, ELECTRICAL_INPUT = route_antennas), and the
# timing stage's own antenna round left 2 nets. TIMING_STAGE = 0 leaves the
# timing stage out, as in R13c (ANTENNA_INPUT = route_electrical).
export TIMING_STAGE ?= 1
export CLOSING_INPUT = $(if $(filter route_hold,$(FINAL_INPUT)),$(if $(filter 1,$(TIMING_STAGE)),$(if $(filter route_timing,$(ANTENNA_INPUT)),route_antennas,route_timing),route_antennas),$(FINAL_INPUT))
export ANTENNA_INPUT ?= route_timing

# Closing ECO on the last routed stage's database (route_closing.tcl):
# drivers of nets over the slew limit sized up, a buffer halfway along a
# net whose driver is the largest of its family, larger drivers for clock
# nets whose registers see more than TOUCHUP_CLOCK_SLEW, setup repaired by
# sizing and pin swaps alone, the changed cells' nets routed again and the
# antenna rule repaired once more. In R15 the antenna stage's diodes, last, left 23 slew
# pins and setup -0.083 ns at sign-off. CLOSING_STAGE = 0 leaves it out.
export CLOSING_STAGE ?= 1
export CLOSING_SETUP_MARGIN ?= 0.1
export FINAL_SOURCE = $(if $(filter 1,$(CLOSING_STAGE)),route_closing,$(CLOSING_INPUT))
CLOSING_SETTINGS = ROUTE_ACCESS_RETRIES CLOSING_INPUT CLOSING_SETUP_MARGIN TOUCHUP_CLOCK_SLEW CLOCK_GATE_CELLS RCX_RULES_MAX ROUTE_REPAIR_DONT_USE DONT_USE_CELLS PLACE_PADDING \
                   TIE_CELL_PADDING ROUTE_REROUTE_ITERATIONS ELECTRICAL_GUIDE_SPAN ELECTRICAL_GUIDE_PITCH DIODE_CELL \
                   ANTENNA_ITERATIONS ANTENNA_MARGIN ROUTE_ANTENNA_ITERATIONS

# Slew and capacitance repair on the extracted fast round's database
# (route_electrical.tcl): SRAM output nets routed again on their own, other
# long data nets buffered every ELECTRICAL_WIRE_LENGTH um, clock nets routed
# again with ELECTRICAL_CLOCK_NETS = 1 or split among twin drivers with 2.
# Nets whose pins span at most ELECTRICAL_GUIDE_SPAN um (0 for none) are
# routed last on guides of their own; REROUTE_RETRIES routes the nets at
# router markers again. R13c ran ELECTRICAL_CLOCK_NETS = 0,
# ELECTRICAL_GUIDE_SPAN = 0, ELECTRICAL_ROUNDS = 1 and REROUTE_RETRIES = 0.
export ELECTRICAL_INPUT       ?= route_hold
export ELECTRICAL_WIRE_LENGTH ?= 400
export ELECTRICAL_CLOCK_NETS  ?= 2
export ELECTRICAL_CLOCK_FANOUT ?= 8
export ELECTRICAL_GUIDE_PITCH ?= 6.9
export ELECTRICAL_GUIDE_SPAN  ?= 60
export ELECTRICAL_DETOUR_SPAN ?= 400
export ELECTRICAL_ROUNDS      ?= 3
export REROUTE_RETRIES        ?= 2
ELECTRICAL_SETTINGS = ROUTE_ACCESS_RETRIES ELECTRICAL_INPUT ELECTRICAL_WIRE_LENGTH ELECTRICAL_CLOCK_NETS ELECTRICAL_CLOCK_FANOUT ELECTRICAL_GUIDE_PITCH ELECTRICAL_GUIDE_SPAN ELECTRICAL_DETOUR_SPAN ELECTRICAL_ROUNDS REROUTE_RETRIES RCX_RULES_MAX ROUTE_REPAIR_DONT_USE \
                      SLEW_MARGIN TOUCHUP_CAP_MARGIN PLACE_PADDING TIE_CELL_PADDING ROUTE_REROUTE_ITERATIONS DIODE_CELL

# The touch-up (route_touchup.tcl) runs between the slow-corner round and the
# fast-corner round, which reads its database (HOLD_INPUT); HOLD_INPUT =
# route_setup leaves it out, as in R09. In R10 it ran after the fast-corner
# round, with the wrong target for the port registers and a slew repair on
# stale wires, and made setup, hold, port skew and antennas worse (R10
# record).
export HOLD_INPUT ?= route_touchup
# Antenna rounds in that stage: each after the first routes the nets left
# again without their diodes and repairs them once more.
export ANTENNA_ROUNDS ?= 4
# Router passes of each antenna round (10 in R13c)
export ANTENNA_STAGE_ITERATIONS ?= 20
ROUTE_ANTENNA_SETTINGS = ROUTE_ACCESS_RETRIES ANTENNA_INPUT DIODE_CELL ANTENNA_ITERATIONS ANTENNA_MARGIN ANTENNA_STAGE_ITERATIONS ANTENNA_ROUNDS

# Last setup and hold repair at ss, then hold repair at ff, on the electrical
# stage's database (route_timing.tcl), each on extracted parasitics of its
# corner
export TIMING_INPUT        ?= route_electrical
export TIMING_SETUP_MARGIN ?= 0.05
export TIMING_HOLD_MARGIN  ?= 0.05
TIMING_SETTINGS = ROUTE_ACCESS_RETRIES TIMING_INPUT TIMING_SETUP_MARGIN TIMING_HOLD_MARGIN RCX_RULES_MAX RCX_RULES_MIN ROUTE_REPAIR_DONT_USE \
                  MAX_BUFFER_PERCENT PLACE_PADDING TIE_CELL_PADDING ROUTE_REROUTE_ITERATIONS DIODE_CELL ANTENNA_ITERATIONS \
                  ANTENNA_MARGIN ROUTE_ANTENNA_ITERATIONS ELECTRICAL_GUIDE_PITCH ELECTRICAL_GUIDE_SPAN REROUTE_RETRIES ANTENNA_INPUT

# Touch-up on extracted parasitics (route_touchup.tcl). Port registers of the
# clocks named that arrive more than the window after the mean of every
# register of their clock get a tap fed from up to TOUCHUP_RAISE_LEVELS nets
# higher in their branch, aimed at that mean plus the bias (the tap's own
# wires are not extracted in the session); those more than the window
# before it get delay cells. Sign-off allows 0.5 ns for core_clk. The slew
# bound at ss stands for sign-off's 150 ps at tt.
export TOUCHUP_INPUT         = route_setup
export TOUCHUP_PORT_CLOCKS   = core_clk
export TOUCHUP_PORT_SKIP     = $(CTS_PORT_SKIP)
export TOUCHUP_PORT_WINDOW   = 0.25
export TOUCHUP_RAISE_LEVELS  = 3
export TOUCHUP_RAISE_BIAS    = 0.1
export TOUCHUP_TAP_CELLS     = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export TOUCHUP_DELAY_CELLS   = sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s15_1 \
                               sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1
export TOUCHUP_CLOCK_SLEW    = 0.22
export TOUCHUP_REPAIR_DESIGN = 0
export TOUCHUP_CAP_MARGIN    = 10
export TOUCHUP_HOLD_MARGIN   = 0.1
TOUCHUP_SETTINGS = ROUTE_ACCESS_RETRIES ROUTE_REPAIR_SCOPE HOLD_INPUT TOUCHUP_INPUT TOUCHUP_PORT_CLOCKS TOUCHUP_PORT_SKIP TOUCHUP_PORT_WINDOW TOUCHUP_RAISE_LEVELS \
                   TOUCHUP_RAISE_BIAS TOUCHUP_TAP_CELLS TOUCHUP_DELAY_CELLS TOUCHUP_REPAIR_DESIGN \
                   TOUCHUP_CLOCK_SLEW TOUCHUP_CAP_MARGIN TOUCHUP_HOLD_MARGIN RCX_RULES_MAX RCX_RULES_MIN ROUTE_REPAIR_DONT_USE SLEW_MARGIN \
                   ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN MAX_BUFFER_PERCENT PLACE_PADDING TIE_CELL_PADDING \
                   ROUTE_REROUTE_ITERATIONS DIODE_CELL

ROUTE_REPAIR_SETTINGS = RCX_RULES_MAX RCX_RULES_MIN ROUTE_REPAIR_SCOPE ROUTE_REPAIR_DONT_USE ROUTE_ANTENNA_ITERATIONS FINAL_INPUT REROUTE_ADJUSTMENTS ROUTE_SETUP_MARGIN ROUTE_HOLD_MARGIN SLEW_MARGIN MAX_BUFFER_PERCENT ROUTE_REROUTE_ITERATIONS \
                        PLACE_PADDING TIE_CELL_PADDING ROUTE_ITERATIONS DIODE_CELL \
                        ANTENNA_ITERATIONS ANTENNA_MARGIN

# ------------------------------------------------------------------------------
# Fill and stream
# ------------------------------------------------------------------------------

export FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 \
                    sky130_fd_sc_hd__fill_8

FINAL_SETTINGS = FILL_CELLS FINAL_INPUT FINAL_SOURCE

# ------------------------------------------------------------------------------
# Placement reports
# ------------------------------------------------------------------------------

export REFETCH_CELLS   = u_coherence_unit.u_refetch_decision.*
export ESTIMATE_FANOUT = 500

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------

# A register whose data inputs these ports reach through logic alone takes
# a synchronous reset.
export RESET_PORTS = core_rst_n acq_rst_n cfg_rst_n
