# ==============================================================================
# Makefile
# Nakusp-TFM build from synthesis to placed database
# ==============================================================================

SHELL       := /bin/bash
DESIGN      := nakusp_tfm
BUILD_DIR   := build/$(DESIGN)
# Every stage, synthesis included, runs at one thread count, since the
# placer and the repairs give different results at another.
THREADS     := 8
OPENROAD    ?= openroad
SIGNOFF     ?= signoff

export DESIGN BUILD_DIR THREADS
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

.DEFAULT_GOAL := place
.PHONY: synth floorplan place cts global-route route final early check-floorplan scan-sim reset-xsim picture \
        routed-picture clock-report macro-pin-report signoff clean-layout ci FORCE

include flow/synth.mk
include flow/layout.mk
include flow/views.mk

export NETLIST    = $(SYNTH_NETLIST)
export SDC_FILE   = constraints/flow.sdc
export REPORT_SDC = constraints/func.sdc
# The timing models' SDC is read by the view sessions alone.
CONSTRAINTS      := $(filter-out $(MODEL_SDC),$(wildcard constraints/*.sdc constraints/*.tcl))

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Each stage reads the previous stage's database and writes its own. A stage's
# stamp holds the hash of its script, its inputs and its settings, and chains
# the previous stamp, so a change reruns that stage and every later one.
STAGE_SCRIPTS := flow/scripts/open.tcl flow/scripts/stamp.sh

define stage
$(BUILD_DIR)/$(1).stamp: flow/scripts/$(1).tcl $(STAGE_SCRIPTS) $(2) FORCE
	@flow/scripts/stamp.sh $$@ $$(filter-out FORCE,$$^) -- $$(foreach v,$(3),$$(v)='$$($$(v))')

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).stamp
	@mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	$(OPENROAD) -no_init -no_splash -exit flow/scripts/$(1).tcl 2>&1 | tee $(BUILD_DIR)/logs/$(1).log; \
	  test $$$${PIPESTATUS[0]} -eq 0 -a -f $$@ -a $$@ -nt $$<
endef

$(eval $(call stage,floorplan,$(NETLIST) $(MACRO_LEF) $(MACRO_LIB),$(FLOORPLAN_SETTINGS)))
$(eval $(call stage,macros,$(BUILD_DIR)/floorplan.stamp,$(MACROS_SETTINGS)))
$(eval $(call stage,pins,$(BUILD_DIR)/macros.stamp,$(PINS_SETTINGS)))
$(eval $(call stage,tap,$(BUILD_DIR)/pins.stamp,$(TAP_SETTINGS)))
$(eval $(call stage,pdn,$(BUILD_DIR)/tap.stamp,$(PDN_SETTINGS)))
$(eval $(call stage,scan_replace,$(BUILD_DIR)/pdn.stamp,$(SCAN_SETTINGS)))
$(eval $(call stage,global_place,$(BUILD_DIR)/scan_replace.stamp $(CONSTRAINTS),$(GLOBAL_PLACE_SETTINGS)))
$(eval $(call stage,scan_stitch,$(BUILD_DIR)/global_place.stamp,$(SCAN_STITCH_SETTINGS)))
$(eval $(call stage,repair,$(BUILD_DIR)/scan_stitch.stamp $(CONSTRAINTS),$(REPAIR_SETTINGS)))
$(eval $(call stage,detail_place,$(BUILD_DIR)/repair.stamp $(CONSTRAINTS),$(DETAIL_PLACE_SETTINGS)))
$(eval $(call stage,cts,$(BUILD_DIR)/detail_place.stamp $(CONSTRAINTS),$(CTS_SETTINGS)))
$(eval $(call stage,hold,$(BUILD_DIR)/cts.stamp $(CONSTRAINTS),$(HOLD_SETTINGS)))
$(eval $(call stage,global_route,$(BUILD_DIR)/hold.stamp $(CONSTRAINTS),$(GLOBAL_ROUTE_SETTINGS)))
$(eval $(call stage,detail_route,$(BUILD_DIR)/global_route.stamp $(CONSTRAINTS),$(DETAIL_ROUTE_SETTINGS)))
$(eval $(call stage,route_setup,$(BUILD_DIR)/detail_route.stamp flow/scripts/route_repair.tcl flow/scripts/route_clean.tcl flow/scripts/extract.tcl $(CONSTRAINTS),$(ROUTE_REPAIR_SETTINGS)))
$(eval $(call stage,route_hold,$(BUILD_DIR)/$(HOLD_INPUT).stamp flow/scripts/route_repair.tcl flow/scripts/route_clean.tcl flow/scripts/extract.tcl $(CONSTRAINTS),$(ROUTE_REPAIR_SETTINGS) HOLD_INPUT))
$(eval $(call stage,route_touchup,$(BUILD_DIR)/$(TOUCHUP_INPUT).stamp flow/scripts/route_clean.tcl flow/scripts/guides.tcl flow/scripts/extract.tcl $(CONSTRAINTS),$(TOUCHUP_SETTINGS)))
$(eval $(call stage,route_electrical,$(BUILD_DIR)/$(ELECTRICAL_INPUT).stamp flow/scripts/route_clean.tcl flow/scripts/diodes.tcl flow/scripts/guides.tcl flow/scripts/extract.tcl $(CONSTRAINTS),$(ELECTRICAL_SETTINGS)))
$(eval $(call stage,route_antennas,$(BUILD_DIR)/$(ANTENNA_INPUT).stamp flow/scripts/route_clean.tcl flow/scripts/diodes.tcl flow/scripts/guides.tcl $(CONSTRAINTS),$(ROUTE_ANTENNA_SETTINGS)))
$(eval $(call stage,route_timing,$(BUILD_DIR)/$(TIMING_INPUT).stamp flow/scripts/route_clean.tcl flow/scripts/guides.tcl flow/scripts/extract.tcl $(CONSTRAINTS),$(TIMING_SETTINGS)))
$(eval $(call stage,route_closing,$(BUILD_DIR)/$(CLOSING_INPUT).stamp flow/scripts/route_clean.tcl flow/scripts/guides.tcl flow/scripts/extract.tcl $(CONSTRAINTS),$(CLOSING_SETTINGS)))
$(eval $(call stage,final,$(BUILD_DIR)/$(FINAL_SOURCE).stamp flow/scripts/stream.sh,$(FINAL_SETTINGS)))

# Stages run in order through the stamps, never through database dates.
$(BUILD_DIR)/macros.stamp:       | $(BUILD_DIR)/floorplan.odb
$(BUILD_DIR)/pins.stamp:         | $(BUILD_DIR)/macros.odb
$(BUILD_DIR)/tap.stamp:          | $(BUILD_DIR)/pins.odb
$(BUILD_DIR)/pdn.stamp:          | $(BUILD_DIR)/tap.odb
$(BUILD_DIR)/scan_replace.stamp: | $(BUILD_DIR)/pdn.odb
$(BUILD_DIR)/global_place.stamp: | $(BUILD_DIR)/scan_replace.odb
$(BUILD_DIR)/scan_stitch.stamp:  | $(BUILD_DIR)/global_place.odb
$(BUILD_DIR)/repair.stamp:       | $(BUILD_DIR)/scan_stitch.odb
$(BUILD_DIR)/detail_place.stamp: | $(BUILD_DIR)/repair.odb
$(BUILD_DIR)/cts.stamp:          | $(BUILD_DIR)/detail_place.odb
$(BUILD_DIR)/hold.stamp:         | $(BUILD_DIR)/cts.odb
$(BUILD_DIR)/global_route.stamp: | $(BUILD_DIR)/hold.odb
$(BUILD_DIR)/detail_route.stamp: | $(BUILD_DIR)/global_route.odb
$(BUILD_DIR)/route_setup.stamp:  | $(BUILD_DIR)/detail_route.odb
$(BUILD_DIR)/route_hold.stamp:   | $(BUILD_DIR)/$(HOLD_INPUT).odb
$(BUILD_DIR)/route_touchup.stamp: | $(BUILD_DIR)/$(TOUCHUP_INPUT).odb
$(BUILD_DIR)/route_electrical.stamp: | $(BUILD_DIR)/$(ELECTRICAL_INPUT).odb
$(BUILD_DIR)/route_antennas.stamp: | $(BUILD_DIR)/$(ANTENNA_INPUT).odb
$(BUILD_DIR)/route_timing.stamp: | $(BUILD_DIR)/$(TIMING_INPUT).odb
$(BUILD_DIR)/route_closing.stamp: | $(BUILD_DIR)/$(CLOSING_INPUT).odb
$(BUILD_DIR)/final.stamp:        | $(BUILD_DIR)/$(FINAL_SOURCE).odb

PLACED_DB ?= $(BUILD_DIR)/detail_place.odb
CLOCK_STAGE ?= cts

floorplan: $(BUILD_DIR)/pdn.odb

place: $(BUILD_DIR)/reports/place.txt

cts: $(BUILD_DIR)/cts.odb

global-route: $(BUILD_DIR)/global_route.odb

route: $(BUILD_DIR)/detail_route.odb

final: $(BUILD_DIR)/$(DESIGN).gds

# Area, functional-mode timing and a global-route congestion estimate
$(BUILD_DIR)/reports/place.txt: $(PLACED_DB) flow/scripts/report_place.tcl flow/layout.mk $(CONSTRAINTS)
	@mkdir -p $(@D)
	$(OPENROAD) -no_init -no_splash -exit flow/scripts/report_place.tcl > $@.log 2>&1; \
	  status=$$?; grep -v '^\[INFO ODB' $@.log > $@.part; rm $@.log; \
	  test $$status -eq 0 && mv $@.part $@

# Insertion delay and skew of the built tree by sink group, at either stage
clock-report: $(BUILD_DIR)/$(CLOCK_STAGE).odb scripts/report_clock_groups.tcl
	@mkdir -p $(BUILD_DIR)/reports
	rm -f $(BUILD_DIR)/reports/clocks_$(CLOCK_STAGE).txt.part
	for corner in slow fast; do \
	  CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$$corner $(OPENROAD) -no_init -no_splash -exit \
	    scripts/report_clock_groups.tcl > $(BUILD_DIR)/reports/clocks.log 2>&1 || exit 1; \
	  grep -v '^\[INFO ODB' $(BUILD_DIR)/reports/clocks.log >> $(BUILD_DIR)/reports/clocks_$(CLOCK_STAGE).txt.part; \
	done
	mv $(BUILD_DIR)/reports/clocks_$(CLOCK_STAGE).txt.part $(BUILD_DIR)/reports/clocks_$(CLOCK_STAGE).txt
	grep -A16 '^== Clock groups' $(BUILD_DIR)/reports/clocks_$(CLOCK_STAGE).txt

macro-pin-report: $(FINAL_DB) $(SPEF_VIEW) scripts/report_macro_pins.tcl
	@mkdir -p $(BUILD_DIR)/reports
	PINS_STAGE=final SPEF_FILE=$(SPEF_VIEW) SRAM_PIN_SLEW=$(SRAM_PIN_SLEW) $(OPENROAD) -no_init -no_splash -exit \
	  scripts/report_macro_pins.tcl > $(BUILD_DIR)/reports/macro_pins.log 2>&1
	grep -A12 '^== SRAM pin slew' $(BUILD_DIR)/reports/macro_pins.log | tee $(BUILD_DIR)/reports/macro_pins.txt

# The stream is written by KLayout from the final DEF, with fill
$(BUILD_DIR)/$(DESIGN).gds: $(BUILD_DIR)/final.odb flow/scripts/stream.sh
	flow/scripts/stream.sh $(BUILD_DIR)/final.def $@

# ------------------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------------------

check-floorplan: $(PLACED_DB)
	FLOORPLAN_DB=$(BUILD_DIR)/tap.odb PLACED_DB=$(PLACED_DB) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

# Shift through every chain, and reset from X, on the placed netlist
scan-sim: $(PLACED_DB)
	scripts/scan_shift_sim.sh

reset-xsim: $(PLACED_DB)
	scripts/reset_xsim.sh

early: $(PLACED_DB)
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(PLACED_DB) --out build/signoff/early

picture: $(BUILD_DIR)/placed.png

$(BUILD_DIR)/placed.png: $(PLACED_DB) flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PLACED_DB=$(PLACED_DB) \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/picture.tcl
	test -s $@

routed-picture: $(BUILD_DIR)/routed.png

$(BUILD_DIR)/routed.png: $(BUILD_DIR)/final.odb flow/scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ PLACED_DB=$(BUILD_DIR)/final.odb SHOW_ROUTING=1 \
	  $(OPENROAD) -no_init -no_splash -exit flow/scripts/picture.tcl
	test -s $@

# Every stage to GDS, the views, the sign-off command and the own checks
signoff:
	scripts/signoff.sh

ci:
	scripts/ci.sh

clean-layout:
	rm -rf $(BUILD_DIR)/*.odb $(BUILD_DIR)/*.stamp $(BUILD_DIR)/logs $(BUILD_DIR)/reports

FORCE:
include eco/eco.mk
include scripts/cycles.mk
