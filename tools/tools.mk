# Command lines of the synthesis and layout tools

SYNTH_TOOL = gatesyn
LAYOUT_TOOL = laypnr

# Synthesis into folder $(1), settings in the environment
synth_run = $(SYNTH_TOOL) --run-record $(1)/run.json tools/synth.tcl

# Layout stages, one Tcl script each
LAYOUT_RUN = $(LAYOUT_TOOL) -exit -threads $(THREADS)

# Steps of the layout tool's own, sourced at the end of a stage
export POST_PLACE_TCL = tools/hooks/post_place.tcl

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; poppy --version; eqcheck --version
