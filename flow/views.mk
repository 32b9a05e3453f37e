# ==============================================================================
# views.mk
# Hand-off views of the routed block
# ==============================================================================

VIEWS_DIR   = $(BUILD_DIR)/views
VIEWS_LOGS  = $(BUILD_DIR)/logs
FINAL_DB    = $(BUILD_DIR)/final.odb

# Corner names as the kit spells them (ss_100C_1v60, ff_n40C_1v95)
SLOW_CORNER    = $(patsubst sky130_fd_sc_hd__%.lib,%,$(notdir $(SLOW_LIB)))
FAST_CORNER    = $(patsubst sky130_fd_sc_hd__%.lib,%,$(notdir $(FAST_LIB)))
TYPICAL_CORNER = tt_025C_1v80

# Extraction rules of each timing corner, as sign-off pairs them
RCX_RULES_$(SLOW_CORNER)    = $(RCX_RULES_MAX)
RCX_RULES_$(FAST_CORNER)    = $(RCX_RULES_MIN)
RCX_RULES_$(TYPICAL_CORNER) = $(RCX_RULES_NOM)

ABSTRACT_VIEW = $(VIEWS_DIR)/$(DESIGN).lef
NETLIST_VIEW  = $(VIEWS_DIR)/$(DESIGN).v
SPEF_VIEWS    = $(VIEWS_DIR)/$(DESIGN)__$(SLOW_CORNER).spef \
                $(VIEWS_DIR)/$(DESIGN)__$(FAST_CORNER).spef \
                $(VIEWS_DIR)/$(DESIGN)__$(TYPICAL_CORNER).spef
SPEF_VIEW     = $(VIEWS_DIR)/$(DESIGN)__$(SLOW_CORNER).spef
SDC_VIEW      = $(VIEWS_DIR)/$(DESIGN).sdc
SHIFT_VIEW    = $(VIEWS_DIR)/$(DESIGN)__shift.sdc
TIMING_VIEWS  = $(VIEWS_DIR)/$(DESIGN)__$(SLOW_CORNER).lib \
                $(VIEWS_DIR)/$(DESIGN)__$(FAST_CORNER).lib

.PHONY: views
views: $(ABSTRACT_VIEW) $(NETLIST_VIEW) $(SPEF_VIEWS) $(SDC_VIEW) $(SHIFT_VIEW) $(TIMING_VIEWS)

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------

# Arguments are the script, the log name and any settings for the session.
# An exit status, an [ERROR] line in the log or a missing or empty output
# fails the step and deletes the output, so that no later run takes a broken
# view as up to date.
define view_session
@mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)
@rm -f $@
@start=$$(date +%s); \
  VIEW_FILE=$@ VIEW_DB=$(FINAL_DB) $(3) $(OPENROAD) -no_init -no_splash -exit flow/scripts/$(1).tcl 2>&1 \
    | tee $(VIEWS_LOGS)/$(2).log; \
  status=$${PIPESTATUS[0]}; \
  echo "$(2): $$(( $$(date +%s) - start )) s"; \
  if [ $$status -ne 0 ] || grep -q '^\[ERROR' $(VIEWS_LOGS)/$(2).log || [ ! -s $@ ]; then \
    echo "$(2): failed, see $(VIEWS_LOGS)/$(2).log" >&2; rm -f $@; exit 1; \
  fi
endef

VIEW_SCRIPTS     = flow/scripts/open.tcl flow/views.mk
VIEW_CONSTRAINTS = $(wildcard constraints/*.sdc constraints/*.tcl)

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

$(ABSTRACT_VIEW): $(FINAL_DB) flow/scripts/views_abstract.tcl $(VIEW_SCRIPTS)
	$(call view_session,views_abstract,views_abstract)

# ------------------------------------------------------------------------------
# Netlist and parasitics
# ------------------------------------------------------------------------------

$(NETLIST_VIEW): $(FINAL_DB) flow/scripts/views_netlist.tcl $(VIEW_SCRIPTS)
	$(call view_session,views_netlist,views_netlist)

# One SPEF for each timing corner, from the kit's rules of its RC corner
$(VIEWS_DIR)/$(DESIGN)__%.spef: $(FINAL_DB) flow/scripts/views_spef.tcl $(VIEW_SCRIPTS)
	$(call view_session,views_spef,views_spef_$*,SPEF_RULES=$(RCX_RULES_$*))

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

$(SDC_VIEW): $(FINAL_DB) $(SPEF_VIEW) flow/scripts/views_sdc.tcl $(VIEW_SCRIPTS) $(VIEW_CONSTRAINTS)
	$(call view_session,views_sdc,views_sdc,SPEF_FILE=$(SPEF_VIEW))

$(SHIFT_VIEW): $(FINAL_DB) $(SPEF_VIEW) flow/scripts/views_sdc.tcl $(VIEW_SCRIPTS) $(VIEW_CONSTRAINTS)
	$(call view_session,views_sdc,views_sdc_shift,SPEF_FILE=$(SPEF_VIEW) REPORT_SDC=constraints/shift.sdc)

# Named apart from the route_timing stage's TIMING_SETTINGS (flow/layout.mk),
# whose stamp took this list while the two shared a name.
MODEL_SDC            = constraints/views.sdc
VIEW_TIMING_SETTINGS = SPEF_FILE=$(VIEWS_DIR)/$(DESIGN)__$*.spef VIEW_CORNER=$* CORNER_LIB=$(LIBERTY_DIR)/sky130_fd_sc_hd__$*.lib \
                       MODEL_SDC=$(MODEL_SDC)

# Every other port must carry an arc. The supplies, the test inputs (held at
# 0 in the functional mode), the byte address bits of the word-addressed
# AXI4-Lite registers and the response bit that is 0 in OKAY and SLVERR have
# none.
UNTIMED_PORTS = VDD VSS scan_en test_mode s_axil_awaddr[0] s_axil_awaddr[1] \
                s_axil_araddr[0] s_axil_araddr[1] s_axil_bresp[0] s_axil_rresp[0]

$(VIEWS_DIR)/$(DESIGN)__%.lib: $(FINAL_DB) $(VIEWS_DIR)/$(DESIGN)__%.spef $(LIBERTY_DIR)/sky130_fd_sc_hd__%.lib \
                               flow/scripts/views_timing.tcl scripts/check_timing_model.py \
                               $(VIEW_SCRIPTS) $(VIEW_CONSTRAINTS)
	$(call view_session,views_timing,views_timing_$*,$(VIEW_TIMING_SETTINGS))
	@python3 scripts/check_timing_model.py $@ '$(UNTIMED_PORTS)' > $(VIEWS_LOGS)/views_arcs_$*.log; \
	  status=$$?; grep -v '^note' $(VIEWS_LOGS)/views_arcs_$*.log; \
	  if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi
