# ==============================================================================
# layout.mk
# Zone-width ECO on the routed base database
# ==============================================================================

ECO_LAYOUT_DIR := build/nakusp_tfm_eco

# The base's final database as make builds it. Another routed database can
# stand in for trials (make eco ECO_START=build/NAME/final.odb).
export ECO_START            ?= $(BUILD_DIR)/final.odb
export ECO_SYNTH             = $(ECO_SYNTH_NETLIST)
export ECO_CELL_BUDGET       = 300
export ECO_REPAIR           ?= 1
export ECO_SETUP_MARGIN     ?= 0.1
export ECO_SLEW_TARGET       = 0.5
export ECO_ROOM_REACH        = 100
export ECO_PLACE_ROUNDS      = 30
export ECO_PADDING           = 4
export ECO_ROUTE            ?= 1
export ECO_ROUTE_ITERATIONS  = 20
export ECO_ROUTE_SCOPE      ?= changed
export ECO_BOX_GUIDES       ?= 1
export ECO_ALONE_GUIDES     ?= 0
export ECO_MARKER_REACH      = 10
export ECO_DIODE_MARGIN      = 1.15
export ECO_DIODES_PER_GATE   = 10
export ECO_ANTENNA_ROUNDS    = 3
export ECO_ANTENNA_ATTEMPTS  = 2
export ECO_ANTENNA_ROUTE_ITERATIONS = 3
export ECO_ROUTE_TOP_LAYER  ?= met4
export ECO_ROUTE_GUIDES     ?= incremental
export ECO_ROUTE_ADJUSTMENT ?= default

# Clock leaves: a new flop farther than ECO_CLOCK_REACH from every pin of
# its domain's leaves is placed at the nearest, and joins a leaf whose
# predicted clock-pin slew at the typical corner stays within the target,
# 10 ps under the clocks check's 150 ps. The wire figures are per um of the
# branch to the flop. With 0.13 fF the prediction came 1.6 to 6.7 ps above
# the slews that sign-off read on R22b's four leaves with new flops (R23
# record); 0.15 fF keeps a margin. The resistance is met1's in the kit's RC
# table.
export ECO_CLOCK_REACH       = 25
export ECO_TYPICAL_LIB       = $(LIBERTY_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib
export ECO_CLOCK_SLEW_TARGET = 0.140
export ECO_CLOCK_WIRE_CAP    = 0.00015
export ECO_CLOCK_WIRE_RES    = 0.000893

ECO_SCRIPTS := flow/scripts/eco.tcl flow/scripts/eco_leaves.tcl flow/scripts/eco_leaves.py flow/scripts/extract.tcl flow/scripts/eco_route.tcl flow/scripts/eco_guides.tcl flow/scripts/eco_guide_file.tcl flow/scripts/eco_antennas.tcl flow/scripts/eco_antenna_rounds.tcl flow/scripts/eco_finish.tcl flow/scripts/route_clean.tcl flow/scripts/guides.tcl flow/scripts/eco_patch.py \
               $(STAGE_SCRIPTS)

.PHONY: eco eco-views

eco: $(ECO_LAYOUT_DIR)/$(DESIGN).gds

# ------------------------------------------------------------------------------
# Patch, placement and route
# ------------------------------------------------------------------------------

$(ECO_LAYOUT_DIR)/final.odb: $(ECO_START) $(ECO_SYNTH) $(ECO_SCRIPTS) $(CONSTRAINTS)
	@mkdir -p $(ECO_LAYOUT_DIR)/logs $(ECO_LAYOUT_DIR)/reports
	BUILD_DIR=$(ECO_LAYOUT_DIR) $(OPENROAD) -no_init -no_splash -exit flow/scripts/eco.tcl 2>&1 \
	  | tee $(ECO_LAYOUT_DIR)/logs/eco.log; \
	  test $${PIPESTATUS[0]} -eq 0 -a -f $@ -a $@ -nt $(ECO_START)
	grep -E 'DRT-0195|DRT-0199' $(ECO_LAYOUT_DIR)/logs/eco.log \
	  > $(ECO_LAYOUT_DIR)/reports/eco_route_iterations.txt || true

# ------------------------------------------------------------------------------
# Stream
# ------------------------------------------------------------------------------

$(ECO_LAYOUT_DIR)/$(DESIGN).gds: $(ECO_LAYOUT_DIR)/final.odb flow/scripts/stream.sh
	flow/scripts/stream.sh $(ECO_LAYOUT_DIR)/final.def $@

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The base's chain is taken as built (-o), as make eco has just used it.
eco-views: $(ECO_LAYOUT_DIR)/final.odb
	$(MAKE) -o $(ECO_START) views FINAL_DB=$(ECO_LAYOUT_DIR)/final.odb VIEWS_DIR=$(ECO_LAYOUT_DIR)/views \
	  VIEWS_LOGS=$(ECO_LAYOUT_DIR)/logs
