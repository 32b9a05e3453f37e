# ==============================================================================
# cycles.mk
# Beat cycles of both revisions against the workload trace
# ==============================================================================

.PHONY: cycle-compare

# The Makefile exports NETLIST for the flow, so only a NETLIST given on the
# command line names a netlist to simulate here.
CYCLE_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST))

cycle-compare: $(ECO_SRC)/patched.stamp
	NETLIST='$(CYCLE_NETLIST)' ECO_NETLIST='$(ECO_NETLIST)' scripts/compare_cycles.sh
