# ==============================================================================
# eco.mk
# Zone-width ECO revision from patches on the frozen sources
# ==============================================================================

ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_FROZEN  := $(wildcard rtl/*.sv tb/*.sv tb/*.sh tb/models/*.v model/*.py)

.PHONY: eco-src eco-model eco-cases eco-bench eco-synth

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The frozen folders are copied and patched whole, so the base build never
# sees a changed file. Fuzz 0 stops on any drift of the frozen sources.
eco-src: $(ECO_SRC)/patched.stamp

$(ECO_SRC)/patched.stamp: $(ECO_PATCHES) $(ECO_FROZEN)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	rm -rf $(ECO_SRC)/model/__pycache__
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

# ------------------------------------------------------------------------------
# Model and cases
# ------------------------------------------------------------------------------

# Model checks of the revision, and the zone-width cases held to the model
eco-model: $(ECO_SRC)/patched.stamp
	python3 $(ECO_SRC)/model/test_model.py
	python3 eco/make_cases.py --check

eco-cases: $(ECO_SRC)/patched.stamp
	python3 eco/make_cases.py

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

eco-bench: $(ECO_SRC)/patched.stamp
	eco/run_bench.sh

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The base settings in flow/config.mk, with the patched sources in place of
# the frozen ones
ECO_SYNTH_WORK    = $(ECO_BUILD)/orfs
ECO_SYNTH_RESULTS = $(ECO_SYNTH_WORK)/results/sky130hd/nakusp_tfm/eco
ECO_SYNTH_REPORTS = $(ECO_SYNTH_WORK)/reports/sky130hd/nakusp_tfm/eco
ECO_SYNTH_NETLIST = $(ECO_BUILD)/synth/1_synth.v
ECO_SOURCES       = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_SRC)/patched.stamp eco/design.json flow/config.mk $(SRAM_VIEWS)
	TMPDIR=/tmp $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	    WORK_HOME=$(ECO_SYNTH_WORK) FLOW_VARIANT=eco VERILOG_FILES="$(ECO_SOURCES)" \
	    $(if $(THREADS),NUM_CORES=$(THREADS)) synth
	mkdir -p $(@D)
	cp $(ECO_SYNTH_RESULTS)/1_2_yosys.v $@
	cp $(ECO_SYNTH_REPORTS)/synth_stat.txt $(@D)/synth_stat.txt
include eco/layout.mk
