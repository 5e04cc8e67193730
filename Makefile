# stereo_occ build

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
THREADS ?= 8
SYNTH_THREADS ?= 4
PYTHON ?= python3

.DEFAULT_GOAL := all

include flow/settings.mk
include tools/tools.mk
-include tools/sim.mk
-include tools/checks.mk
-include tools/equivalence.mk
-include tools/spares_checks.mk
-include tools/eco2_checks.mk
-include tools/fast_checks.mk
-include tools/grade_irq.mk
-include tools/fast_revb_checks.mk

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
DISP_RANGES ?= 64 80 96 112 128 144

SYNTH_DIR = $(BUILD)/synth/d$(DISP_RANGE)
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN_TOP).v
FLOORPLAN_DIR = $(BUILD)/floorplan
PLACE_DIR = $(BUILD)/place
CTS_DIR = $(BUILD)/cts
ROUTE_DIR = $(BUILD)/route
FINAL_DIR = $(BUILD)/final

# Revision A starts from the synthesized netlist. Revision B (flow/revb.mk) starts from revision
# A's scan netlist, whose flops are swapped, chains stitched and ports buffered (SCAN_INSERTED).
REVISION ?= A
FLOORPLAN_NETLIST ?= $(SYNTH_NETLIST)
export SCAN_INSERTED ?= 0
include flow/revb.mk

export RTL_FILES SYNTH_NETLIST

.PHONY: all synth synth-ranges size floorplan place cts route eco final image readme-image versions ci signoff signoff-all FORCE
all: final

# Continuous integration, and the whole sign-off from the sources (scripts/ci.sh lists the steps):
# signoff signs off release 1.3, and signoff-all releases 1.0 to 1.2 as well
ci:
	scripts/ci.sh ci

signoff:
	scripts/ci.sh signoff

signoff-all:
	scripts/ci.sh signoff-all

# Stage hashes
# A stage is redone when the content of its inputs or settings changes, not their dates. Each
# stage keeps inputs.sha, which is rewritten only when the hash differs.
define stage_hash
	@mkdir -p "$$(readlink -m $(dir $(1)))"
	@{ sha256sum $(2) | cut -c1-64; $(foreach name,$(3),echo '$(name)=$($(name))';) } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# Synthesis, one folder for each DISP_RANGE
SYNTH_SETTINGS = DESIGN_TOP LIB_FILES MACRO_LIB_FILES DONT_USE_CELLS
synth: $(SYNTH_NETLIST)
synth-ranges: $(foreach range,$(DISP_RANGES),$(BUILD)/synth/d$(range)/$(DESIGN_TOP).v)

$(BUILD)/synth/d%/inputs.sha: FORCE
	$(call stage_hash,$@,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(FUNC_SDC),$(SYNTH_SETTINGS))

$(BUILD)/synth/d%/$(DESIGN_TOP).v: $(BUILD)/synth/d%/inputs.sha
	SYNTH_DIR=$(@D) DISP_RANGE=$* SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DONT_USE="$(DONT_USE_CELLS)" \
	  SYNTH_LIB_FILES="$(LIB_FILES)" SYNTH_SDC=$(FUNC_SDC) $(call synth_run,$(@D)) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

# The outline from the scan netlist, which the placement stage writes as scan.def
size: $(SYNTH_NETLIST) $(PLACE_DIR)/$(DESIGN_TOP).odb
	$(PYTHON) flow/floorplan.py --netlist $< --lib $(LIB_FILES) --macro-lef $(MACRO_LEFS) \
	  --scan-def $(PLACE_DIR)/scan.def --lef $(TECH_LEF) $(SC_LEF)

# Floorplan
FLOORPLAN_SETTINGS = REVISION SCAN_INSERTED CORE_WIDTH CORE_HEIGHT REVB_CORE_WIDTH CORE_MARGIN WEST_STRIP PIN_CHANNEL \
  MACRO_HALO EAST_CLEARANCE MIN_ARRAY_ZONE PIN_PITCH CLOCK_PIN_OFFSET TAP_CELL TAP_DISTANCE PDN_M5_WIDTH \
  PDN_M5_PITCH PDN_MEMORY_M5_PITCH PDN_M6_WIDTH PDN_M6_PITCH PDN_MESH_WIDTH PDN_MESH_PITCH SCAN_FLOP SCAN_SOURCE_FLOP \
  DONT_USE_CELLS
FLOORPLAN_SCRIPTS = tools/tools.mk flow/load.tcl flow/save.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl \
  flow/outline.py $(FROZEN_NETLIST_TCL)
floorplan: $(FLOORPLAN_DIR)/$(DESIGN_TOP).odb

$(FLOORPLAN_DIR)/inputs.sha: FORCE | $(FLOORPLAN_NETLIST)
	$(call stage_hash,$@,$(FLOORPLAN_NETLIST) $(FLOORPLAN_SCRIPTS) $(FUNC_SDC),$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_DIR)/$(DESIGN_TOP).odb: $(FLOORPLAN_DIR)/inputs.sha $(FLOORPLAN_NETLIST)
	$(PYTHON) flow/outline.py --revision $(REVISION) > $(@D)/outline.tcl
	STAGE_DIR=$(@D) OUTLINE_TCL=$(@D)/outline.tcl SYNTH_NETLIST=$(FLOORPLAN_NETLIST) $(LAYOUT_RUN) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	  || { tail -20 $(@D)/floorplan.log; exit 1; }

$(FLOORPLAN_DIR)/$(DESIGN_TOP).def: $(FLOORPLAN_DIR)/$(DESIGN_TOP).odb

# Placement
PLACE_SETTINGS = SCAN_INSERTED PLACE_DENSITY PLACE_SETUP_REPAIR SETUP_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER SLEW_MARGIN CAP_MARGIN PORT_BUFFER \
  SCAN_CORE_CHAINS ASYNC_INPUTS SCAN_ENABLE_BUFFER SCAN_ENABLE_FANOUT
PLACE_SCRIPTS = tools/tools.mk flow/load.tcl flow/save.tcl flow/place.tcl flow/scan_stitch.tcl flow/port_buffers.tcl \
  flow/port_registers.tcl flow/port_place.tcl flow/report.tcl $(POST_PLACE_TCL)
place: $(PLACE_DIR)/$(DESIGN_TOP).odb

$(PLACE_DIR)/inputs.sha: FORCE | $(FLOORPLAN_DIR)/$(DESIGN_TOP).odb
	$(call stage_hash,$@,$(FLOORPLAN_DIR)/$(DESIGN_TOP).odb $(PLACE_SCRIPTS) $(FUNC_SDC),$(PLACE_SETTINGS))

$(PLACE_DIR)/$(DESIGN_TOP).odb: $(PLACE_DIR)/inputs.sha $(FLOORPLAN_DIR)/$(DESIGN_TOP).odb
	STAGE_DIR=$(@D) INPUT_DB=$(FLOORPLAN_DIR)/$(DESIGN_TOP).odb $(LAYOUT_RUN) flow/place.tcl > $(@D)/place.log 2>&1 \
	  || { tail -20 $(@D)/place.log; exit 1; }

$(PLACE_DIR)/$(DESIGN_TOP).def: $(PLACE_DIR)/$(DESIGN_TOP).odb

# Clock tree, with timing repair at both corners
CTS_SETTINGS = TIMING_CORNERS SS_LIB_FILES FF_LIB_FILES CLOCK_TRUNK_PLACES CLOCK_TRUNK_BUFFER CLOCK_TREE_BUFFERS \
  CLOCK_TRUNK_LAYERS CLOCK_WIRE_LAYER CLOCK_NDR_WIDTH CLOCK_NDR_SPACING CLOCK_GATE_PATTERN CLOCK_GATE_SPAN CLOCK_GATE_GAP CLOCK_GATE_SMALLEST CLOCK_GATE_LARGEST CLOCK_MAX_SKEW \
  CTS_TOOL_ARGS CTS_GATED_TOOL_ARGS CLOCK_GATED_MAX_SLEW HOLD_CELLS SLEW_MARGIN CAP_MARGIN SETUP_MARGIN HOLD_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
  PORT_BUFFER
CTS_SCRIPTS = tools/tools.mk flow/load.tcl flow/save.tcl flow/cts.tcl flow/port_buffers.tcl flow/clock_report.tcl \
  flow/timing_report.tcl flow/port_registers.tcl flow/port_clock.tcl flow/port_report.tcl
cts: $(CTS_DIR)/$(DESIGN_TOP).odb

$(CTS_DIR)/inputs.sha: FORCE | $(PLACE_DIR)/$(DESIGN_TOP).odb
	$(call stage_hash,$@,$(PLACE_DIR)/$(DESIGN_TOP).odb $(CTS_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC),$(CTS_SETTINGS))

$(CTS_DIR)/$(DESIGN_TOP).odb: $(CTS_DIR)/inputs.sha $(PLACE_DIR)/$(DESIGN_TOP).odb
	TIMING_CORNERS="$(TIMING_CORNERS)" STAGE_DIR=$(@D) INPUT_DB=$(PLACE_DIR)/$(DESIGN_TOP).odb \
	  $(LAYOUT_RUN) flow/cts.tcl > $(@D)/cts.log 2>&1 || { tail -20 $(@D)/cts.log; exit 1; }

$(CTS_DIR)/$(DESIGN_TOP).def: $(CTS_DIR)/$(DESIGN_TOP).odb

# Routing, with timing from extracted parasitics
ROUTE_SETTINGS = TIMING_CORNERS SS_LIB_FILES FF_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_TRUNK_LAYERS \
  FILL_CELLS RCX_RULES SLEW_MARGIN CAP_MARGIN SETUP_MARGIN HOLD_CELLS ROUTE_HOLD_MARGIN ROUTED_HOLD_MARGIN
ROUTE_SCRIPTS = tools/tools.mk flow/load.tcl flow/save.tcl flow/route.tcl flow/clock_report.tcl flow/timing_report.tcl \
  flow/port_registers.tcl flow/port_report.tcl $(POST_DETAILED_ROUTE_TCL)
route: $(ROUTE_DIR)/$(DESIGN_TOP).odb

$(ROUTE_DIR)/inputs.sha: FORCE | $(CTS_DIR)/$(DESIGN_TOP).odb
	$(call stage_hash,$@,$(CTS_DIR)/$(DESIGN_TOP).odb $(ROUTE_SCRIPTS) $(FUNC_SDC),$(ROUTE_SETTINGS))

$(ROUTE_DIR)/$(DESIGN_TOP).odb: $(ROUTE_DIR)/inputs.sha $(CTS_DIR)/$(DESIGN_TOP).odb
	TIMING_CORNERS="$(TIMING_CORNERS)" STAGE_DIR=$(@D) INPUT_DB=$(CTS_DIR)/$(DESIGN_TOP).odb \
	  $(LAYOUT_RUN) flow/route.tcl > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }

$(ROUTE_DIR)/$(DESIGN_TOP).def $(ROUTE_DIR)/$(DESIGN_TOP).spef: $(ROUTE_DIR)/$(DESIGN_TOP).odb

# Timing ECO on the routed database, against the margins of the gap to sign-off's extraction
ECO_DIR = $(BUILD)/eco
ECO_SETTINGS = TIMING_CORNERS SS_LIB_FILES FF_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_TRUNK_LAYERS \
  FILL_CELLS RCX_RULES SLEW_MARGIN CAP_MARGIN HOLD_CELLS ECO_SETUP_MARGIN ECO_HOLD_MARGIN
ECO_SCRIPTS = tools/tools.mk flow/load.tcl flow/save.tcl flow/eco.tcl flow/timing_report.tcl
eco: $(ECO_DIR)/$(DESIGN_TOP).odb

$(ECO_DIR)/inputs.sha: FORCE | $(ROUTE_DIR)/$(DESIGN_TOP).odb
	$(call stage_hash,$@,$(ROUTE_DIR)/$(DESIGN_TOP).odb $(ROUTE_DIR)/route_drc.rpt $(ECO_SCRIPTS) $(FUNC_SDC),$(ECO_SETTINGS))

$(ECO_DIR)/$(DESIGN_TOP).odb: $(ECO_DIR)/inputs.sha $(ROUTE_DIR)/$(DESIGN_TOP).odb
	TIMING_CORNERS="$(TIMING_CORNERS)" STAGE_DIR=$(@D) INPUT_DB=$(ROUTE_DIR)/$(DESIGN_TOP).odb ROUTE_DIR=$(ROUTE_DIR) \
	  $(LAYOUT_RUN) flow/eco.tcl > $(@D)/eco.log 2>&1 || { tail -20 $(@D)/eco.log; exit 1; }

$(ECO_DIR)/$(DESIGN_TOP).def $(ECO_DIR)/$(DESIGN_TOP).spef: $(ECO_DIR)/$(DESIGN_TOP).odb

# Final views: DEF, GDS, netlist, summary and picture
PHYSICAL_CELLS = TAPCELL* FILLER* DECAP*
FINAL_SCRIPTS = tools/tools.mk flow/load.tcl flow/final.tcl flow/timing_report.tcl flow/gds.py
CELL_GDS ?= $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
LAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
final: $(FINAL_DIR)/$(DESIGN_TOP).gds $(FINAL_DIR)/$(DESIGN_TOP).png

$(FINAL_DIR)/inputs.sha: FORCE | $(ECO_DIR)/$(DESIGN_TOP).odb
	$(call stage_hash,$@,$(ECO_DIR)/$(DESIGN_TOP).odb $(ECO_DIR)/$(DESIGN_TOP).spef $(FINAL_SCRIPTS) \
	  $(FUNC_SDC),TIMING_CORNERS PHYSICAL_CELLS CELL_GDS LAYOUT_TECH)

$(FINAL_DIR)/$(DESIGN_TOP).def: $(FINAL_DIR)/inputs.sha $(ECO_DIR)/$(DESIGN_TOP).odb
	TIMING_CORNERS="$(TIMING_CORNERS)" STAGE_DIR=$(@D) INPUT_DB=$(ECO_DIR)/$(DESIGN_TOP).odb ROUTE_DIR=$(ROUTE_DIR) ECO_DIR=$(ECO_DIR) \
	  PHYSICAL_CELLS="$(PHYSICAL_CELLS)" $(LAYOUT_RUN) flow/final.tcl > $(@D)/final.log 2>&1 \
	  || { tail -20 $(@D)/final.log; exit 1; }

$(FINAL_DIR)/$(DESIGN_TOP).v $(FINAL_DIR)/summary.rpt: $(FINAL_DIR)/$(DESIGN_TOP).def

# The memories have no drawn layout in the kit, so they stay as their LEF abstracts.
$(FINAL_DIR)/$(DESIGN_TOP).gds: $(FINAL_DIR)/$(DESIGN_TOP).def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ -rd tech_file=$(LAYOUT_TECH) \
	  -rd lef_files="$(abspath $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS))" -rd cell_gds="$(CELL_GDS)" \
	  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

include flow/handoff.mk
include flow/eco1.mk
include flow/spares.mk
include flow/eco2.mk
include flow/fast.mk
include flow/fast_revb.mk

# Pictures, drawn by OpenROAD from a stage's DEF (make image draws the routed layout)
image: $(FINAL_DIR)/$(DESIGN_TOP).png

%.png: %.def flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ \
	  openroad -no_splash -no_init -exit flow/image.tcl > $*.image.log 2>&1 \
	  || { tail -20 $*.image.log; exit 1; }

# The README's picture of the routed layout
README_IMAGE = doc/images/$(DESIGN_TOP).png
readme-image: $(FINAL_DIR)/$(DESIGN_TOP).def flow/image.tcl
	@mkdir -p $(dir $(README_IMAGE))
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$(README_IMAGE) IMAGE_WIDTH=800 \
	  openroad -no_splash -no_init -exit flow/image.tcl > $(FINAL_DIR)/readme-image.log 2>&1 \
	  || { tail -20 $(FINAL_DIR)/readme-image.log; exit 1; }

versions:
	@$(TOOL_VERSIONS)

FORCE:

.SECONDARY:

# Expected results of the bench, from the reference model
vectors:
	$(PYTHON) model/vectors.py tests/cases/frames.json tb/vectors --disp-range $(DISP_RANGE)

.PHONY: vectors
