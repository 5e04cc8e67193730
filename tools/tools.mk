# Command lines of the synthesis and layout tools

SYNTH_TOOL = gatesyn
LAYOUT_TOOL = laypnr

# Synthesis into folder $(1), settings in the environment
synth_run = $(SYNTH_TOOL) --run-record $(1)/run.json tools/synth.tcl

# Layout stages, one Tcl script each
LAYOUT_RUN = $(LAYOUT_TOOL) -exit -threads $(THREADS)

# The tree builder spends up to a tenth of the period on skew unless it is bounded.
export CTS_TOOL_ARGS = -max_skew $(CLOCK_MAX_SKEW)
# Below the clock gates the leaves may aim at a softer slew, which takes a level out of the
# larger gated trees, and the tree from the root is balanced against a shorter delay.
export CTS_GATED_TOOL_ARGS = -max_skew $(CLOCK_MAX_SKEW) -max_slew $(CLOCK_GATED_MAX_SLEW)

# Steps of the layout tool's own, sourced at the end of a stage
export POST_PLACE_TCL = tools/hooks/post_place.tcl
export POST_DETAILED_ROUTE_TCL = tools/hooks/post_detailed_route.tcl
# Sourced by the floorplan of a scan netlist that only sizing and buffering may change (revision B)
export FROZEN_NETLIST_TCL = tools/hooks/frozen_netlist.tcl

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; poppy --version; eqcheck --version

# Every tool that the build and the checks call must be on PATH.
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) poppy eqcheck signoff openroad verilator klayout; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
