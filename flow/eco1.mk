# ECO 1 (release 1.1): CTRL.ERR_IRQ_EN
# The patch in eco/ applies to a copy of the released RTL, bench and model, which synthesis
# turns into the reference netlist. Each revision's release 1.0 database then takes the
# changed cones by script (flow/eco1_*.tcl).

ECO1_DIR = $(BUILD)/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCH = eco/eco1.patch
ECO1_DESIGN = $(ECO1_DIR)/design.json
ECO1_COPIED = $(RTL_FILES) $(sort $(wildcard tb/*.sv model/*.py)) design.json

.PHONY: eco1-src eco1-synth
eco1-src: $(ECO1_DESIGN)

$(ECO1_DIR)/src.sha: FORCE
	$(call stage_hash,$@,$(ECO1_COPIED) $(ECO1_PATCH) scripts/eco_design.py,)

$(ECO1_DESIGN): $(ECO1_DIR)/src.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_COPIED) $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) < $(ECO1_PATCH)
	$(PYTHON) scripts/eco_design.py $(ECO1_SRC) > $@.new
	mv $@.new $@

# Reference netlist of the patched RTL, with the release's synthesis script and settings
ECO1_SYNTH_DIR = $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST = $(ECO1_SYNTH_DIR)/$(DESIGN_TOP).v
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
eco1-synth: $(ECO1_SYNTH_NETLIST)

$(ECO1_SYNTH_DIR)/inputs.sha: FORCE | $(ECO1_DESIGN)
	$(call stage_hash,$@,$(ECO1_RTL) tools/synth.tcl tools/tools.mk $(FUNC_SDC),$(SYNTH_SETTINGS) DISP_RANGE)

$(ECO1_SYNTH_NETLIST): $(ECO1_SYNTH_DIR)/inputs.sha
	RTL_FILES="$(ECO1_RTL)" SYNTH_DIR=$(@D) DISP_RANGE=$(DISP_RANGE) SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_LIB_FILES="$(LIB_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	  $(call synth_run,$(@D)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# The changed cones
ECO1_CONES = $(ECO1_DIR)/cones/cones.tcl
$(ECO1_DIR)/cones/inputs.sha: FORCE | $(ECO1_SYNTH_NETLIST)
	$(call stage_hash,$@,$(ECO1_SYNTH_NETLIST) tools/tools.mk flow/eco1_cones.tcl,ECO1_REGISTERS ECO1_OUTPUTS LIB_FILES)

$(ECO1_CONES): $(ECO1_DIR)/cones/inputs.sha
	ECO1_NETLIST=$(ECO1_SYNTH_NETLIST) ECO1_CONES=$@ $(LAYOUT_RUN) flow/eco1_cones.tcl > $(@D)/cones.log 2>&1 \
	  || { tail -20 $(@D)/cones.log; exit 1; }
	@tail -1 $(@D)/cones.log

# The ECO on one revision's release 1.0 database, in folder $(1), from the stages in $(2)
ECO1_SETTINGS = ECO1_REGISTERS ECO1_OUTPUTS ECO1_CHAIN_AFTER SCAN_FLOP TIMING_CORNERS SS_LIB_FILES FF_LIB_FILES \
  FILL_CELLS SLEW_MARGIN CAP_MARGIN HOLD_CELLS ECO_SETUP_MARGIN ECO_HOLD_MARGIN
ECO1_SCRIPTS = tools/tools.mk flow/load.tcl flow/eco1.tcl flow/timing_report.tcl
define eco1_revision
# Cones, sweep, placement and repair
$(1)/logic/inputs.sha: FORCE | $(2)/eco/$(DESIGN_TOP).odb $(ECO1_CONES)
	$$(call stage_hash,$$@,$(2)/eco/$(DESIGN_TOP).odb $(2)/eco/$(DESIGN_TOP).spef $(ECO1_CONES) $(ECO1_SCRIPTS) $(FUNC_SDC),$(ECO1_SETTINGS))

$(1)/logic/patched.def: $(1)/logic/inputs.sha
	TIMING_CORNERS="$(TIMING_CORNERS)" STAGE_DIR=$$(@D) INPUT_DB=$(2)/eco/$(DESIGN_TOP).odb \
	  RELEASE_SPEF=$(2)/eco/$(DESIGN_TOP).spef ECO1_CONES=$(ECO1_CONES) \
	  $(LAYOUT_RUN) flow/eco1.tcl > $$(@D)/eco1.log 2>&1 || { tail -20 $$(@D)/eco1.log; exit 1; }
	@grep "^eco1:" $$(@D)/eco1.log

$(1)/logic/rerouted.txt $(1)/logic/swept.txt $(1)/logic/added.txt: $(1)/logic/patched.def

# Routing of the changed nets alone, spliced into the patched DEF
$(1)/route/inputs.sha: FORCE | $(1)/logic/patched.def
	$$(call stage_hash,$$@,$(1)/logic/patched.def $(1)/logic/rerouted.txt tools/tools.mk flow/eco1_route.tcl \
	  scripts/def_splice.py,MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_TRUNK_LAYERS)

$(1)/route/spliced.def: $(1)/route/inputs.sha
	STAGE_DIR=$$(@D) PATCHED_DEF=$(1)/logic/patched.def REROUTED_NETS=$(1)/logic/rerouted.txt \
	  $(LAYOUT_RUN) flow/eco1_route.tcl > $$(@D)/route.log 2>&1 || { tail -20 $$(@D)/route.log; exit 1; }
	@grep "^eco1 route:" $$(@D)/route.log
	$(PYTHON) scripts/def_splice.py $(1)/logic/patched.def $$(@D)/routed.def $(1)/logic/rerouted.txt $$@

# Final views
$(1)/final/inputs.sha: FORCE | $(1)/route/spliced.def
	$$(call stage_hash,$$@,$(1)/route/spliced.def tools/tools.mk flow/eco1_final.tcl flow/timing_report.tcl \
	  flow/clock_report.tcl flow/port_report.tcl $(FUNC_SDC),TIMING_CORNERS SS_LIB_FILES FF_LIB_FILES RCX_RULES PHYSICAL_CELLS)

$(1)/final/$(DESIGN_TOP).def: $(1)/final/inputs.sha
	TIMING_CORNERS="$(TIMING_CORNERS)" STAGE_DIR=$$(@D) SPLICED_DEF=$(1)/route/spliced.def PHYSICAL_CELLS="$(PHYSICAL_CELLS)" \
	  $(LAYOUT_RUN) flow/eco1_final.tcl > $$(@D)/final.log 2>&1 || { tail -20 $$(@D)/final.log; exit 1; }
	@grep "^eco1 final:" $$(@D)/final.log

$(1)/final/$(DESIGN_TOP).odb $(1)/final/$(DESIGN_TOP).v $(1)/final/$(DESIGN_TOP).spef: $(1)/final/$(DESIGN_TOP).def

$(1)/final/$(DESIGN_TOP).gds: $(1)/final/$(DESIGN_TOP).def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$$< -rd gds_file=$$@ -rd tech_file=$(LAYOUT_TECH) \
	  -rd lef_files="$(abspath $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS))" -rd cell_gds="$(CELL_GDS)" \
	  > $$(@D)/gds.log 2>&1 || { tail -20 $$(@D)/gds.log; exit 1; }
endef
$(REVB_BUILD)/eco/$(DESIGN_TOP).odb: | $(PLACE_DIR)/scan.v
	+$(REVB_MAKE) eco

$(eval $(call eco1_revision,$(ECO1_DIR)/a,$(BUILD)))
$(eval $(call eco1_revision,$(ECO1_DIR)/b,$(BUILD)/revb))

.PHONY: eco1 eco1-a eco1-b
eco1: eco1-a eco1-b
eco1-a: $(ECO1_DIR)/a/final/$(DESIGN_TOP).gds $(ECO1_DIR)/a/final/$(DESIGN_TOP).png
eco1-b: $(ECO1_DIR)/b/final/$(DESIGN_TOP).gds $(ECO1_DIR)/b/final/$(DESIGN_TOP).png

# Checks of release 1.1 on each revision's ECO layout, in $(ECO1_DIR)/checks
ECO1_CHECK_DIR = $(ECO1_DIR)/checks
ECO1_REVISIONS = a b
.PHONY: $(foreach check,scan-shift equivalence check-floorplan check-clock check-vt,$(addprefix eco1-$(check)-,$(ECO1_REVISIONS))) \
  eco1-chains eco1-kept-pins eco1-check-config

$(addprefix eco1-scan-shift-,$(ECO1_REVISIONS)): eco1-scan-shift-%:
	+$(MAKE) --no-print-directory scan-shift SCAN_DB=$(ECO1_DIR)/$*/final/$(DESIGN_TOP).odb SCAN_DIR=$(ECO1_CHECK_DIR)/$*/scan

$(addprefix eco1-equivalence-,$(ECO1_REVISIONS)): eco1-equivalence-%:
	@test -f $(ECO1_DIR)/$*/final/$(DESIGN_TOP).v || { echo "missing $(ECO1_DIR)/$*/final/$(DESIGN_TOP).v"; exit 1; }
	+$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(ECO1_DIR)/$*/final/$(DESIGN_TOP).v EQ_SCAN=1 EQ_CLONED_GATES=1 \
	  EQ_DESIGN=$(ECO1_DESIGN) EQ_STAGES=$(ECO1_SYNTH_DIR)/stages EQ_DIR=$(abspath $(ECO1_CHECK_DIR))/$*/equivalence

# Placement is frozen, so the utilization, which the placed design sets, is not judged again.
eco1-check-floorplan-a:
	$(PYTHON) scripts/check_floorplan.py $(ECO1_DIR)/a/final/$(DESIGN_TOP).def --revision a --routed
eco1-check-floorplan-b:
	$(PYTHON) scripts/check_floorplan.py $(ECO1_DIR)/b/final/$(DESIGN_TOP).def --revision b --routed \
	  --kept-from $(PLACE_DIR)/$(DESIGN_TOP).def

$(addprefix eco1-check-clock-,$(ECO1_REVISIONS)): eco1-check-clock-%:
	+$(MAKE) --no-print-directory check-clock CLOCK_DB=$(ECO1_DIR)/$*/final/$(DESIGN_TOP).odb \
	  CLOCK_SPEF=$(ECO1_DIR)/$*/final/$(DESIGN_TOP).spef CLOCK_DIR=$(ECO1_CHECK_DIR)/$*/clock

$(addprefix eco1-check-vt-,$(ECO1_REVISIONS)): eco1-check-vt-%:
	$(PYTHON) scripts/check_vt.py $(ECO1_DIR)/$*/final/$(DESIGN_TOP).def

# Revision B keeps revision A's chains, pins and memories
eco1-chains:
	$(PYTHON) scripts/compare_chains.py $(ECO1_DIR)/a/final/$(DESIGN_TOP).v $(ECO1_DIR)/b/final/$(DESIGN_TOP).v

eco1-kept-pins:
	$(PYTHON) scripts/check_kept_pins.py $(ECO1_DIR)/a/final/$(DESIGN_TOP).def $(ECO1_DIR)/b/final/$(DESIGN_TOP).def

# Release 1.1's sign-off configurations repeat release 1.0's shared entries
eco1-check-config:
	$(PYTHON) scripts/check_revb_config.py signoff/stereo_occ.toml signoff/stereo_occ_eco1.toml
	$(PYTHON) scripts/check_revb_config.py signoff/stereo_occ.toml signoff/stereo_occ_revb_eco1.toml

# Release 1.0 against release 1.1, one table for each revision. The clock tree check runs on each
# release's own database into a folder of its own, and the sign-off folders can be pointed at
# another run.
ECO1_COMPARE_DIR ?= $(CHECKS_DIR)/eco1-compare
ECO1_COMPARE_OUT ?= $(ECO1_DIR)
RELEASE_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN_TOP)
ECO1_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN_TOP)-eco1
RELEASE_SIGNOFF_REVB ?= $(BUILD)/signoff/$(DESIGN_TOP)-revb
ECO1_SIGNOFF_REVB ?= $(BUILD)/signoff/$(DESIGN_TOP)-revb-eco1

# Clock tree check on database $(1)/$(DESIGN_TOP).odb into folder $(2). Its verdict is kept in
# verdict.txt and read by the comparison, so that a release beyond the clock limits is still compared.
define eco1_compare_clock
	@test -f $(1)/$(DESIGN_TOP).odb -a -f $(1)/$(DESIGN_TOP).spef || { echo "missing $(1)/$(DESIGN_TOP).odb or .spef"; exit 1; }
	@mkdir -p $(2)
	-$(MAKE) --no-print-directory check-clock CLOCK_DB=$(1)/$(DESIGN_TOP).odb CLOCK_SPEF=$(1)/$(DESIGN_TOP).spef \
	  CLOCK_DIR=$(2) > $(2)/verdict.txt 2>&1
	@tail -1 $(2)/verdict.txt
endef

# Revision $(1): release 1.0 in build $(2), release 1.1 in $(3), sign-off folders $(4) and $(5)
# The flow writes its clock and port class reports at routing, before the ECO stage of release
# 1.0 repairs; flow/release_reports.tcl writes them again from release 1.0's final database and
# SPEF, as ECO 1's final stage writes its own.
define eco1_compare
eco1-compare-$(1):
	$$(call eco1_compare_clock,$(2)/eco,$(ECO1_COMPARE_DIR)/$(1)/release)
	$$(call eco1_compare_clock,$(3)/final,$(ECO1_COMPARE_DIR)/$(1)/eco1)
	@mkdir -p $(ECO1_COMPARE_DIR)/$(1)/release/flow
	TIMING_CORNERS="$(TIMING_CORNERS)" STAGE_DIR=$(ECO1_COMPARE_DIR)/$(1)/release/flow INPUT_DB=$(2)/eco/$(DESIGN_TOP).odb \
	  SPEF_FILE=$(2)/eco/$(DESIGN_TOP).spef $(LAYOUT_RUN) flow/release_reports.tcl \
	  > $(ECO1_COMPARE_DIR)/$(1)/release/flow/reports.log 2>&1 \
	  || { tail -20 $(ECO1_COMPARE_DIR)/$(1)/release/flow/reports.log; exit 1; }
	@mkdir -p $(ECO1_COMPARE_OUT)
	$(PYTHON) scripts/release_compare.py --revision $(1) \
	  --clock $(ECO1_COMPARE_DIR)/$(1)/release $(ECO1_COMPARE_DIR)/$(1)/eco1 \
	  --flow-clock $(ECO1_COMPARE_DIR)/$(1)/release/flow/clock_tree.rpt $(3)/final/clock_tree.rpt \
	  --ports $(ECO1_COMPARE_DIR)/$(1)/release/flow/port_classes.rpt $(3)/final/port_classes.rpt \
	  --summary $(2)/final/summary.rpt $(3)/final/summary.rpt \
	  --signoff $(4)/report.json $(5)/report.json > $(ECO1_COMPARE_OUT)/compare_$(1).rst.new
	@mv $(ECO1_COMPARE_OUT)/compare_$(1).rst.new $(ECO1_COMPARE_OUT)/compare_$(1).rst
	@cat $(ECO1_COMPARE_OUT)/compare_$(1).rst
endef

.PHONY: eco1-compare eco1-compare-a eco1-compare-b
eco1-compare: eco1-compare-a eco1-compare-b
$(eval $(call eco1_compare,a,$(BUILD),$(ECO1_DIR)/a,$(RELEASE_SIGNOFF),$(ECO1_SIGNOFF)))
$(eval $(call eco1_compare,b,$(REVB_BUILD),$(ECO1_DIR)/b,$(RELEASE_SIGNOFF_REVB),$(ECO1_SIGNOFF_REVB)))

# Pictures of what ECO 1 changed in each revision: its added cells and the wires of the nets
# routed again, for the README (doc/images/eco1_a.png and eco1_b.png)
.PHONY: eco1-readme-images
eco1-readme-images: $(foreach revision,$(ECO1_REVISIONS),$(ECO1_DIR)/$(revision)/final/$(DESIGN_TOP).def)
	@mkdir -p $(dir $(README_IMAGE))
	for revision in $(ECO1_REVISIONS); do \
	  QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO1_DIR)/$$revision/final/$(DESIGN_TOP).def \
	    ADDED_FILE=$(ECO1_DIR)/$$revision/logic/added.txt NETS_FILE=$(ECO1_DIR)/$$revision/logic/rerouted.txt \
	    IMAGE_MARGIN=12 IMAGE_WIDTH=800 IMAGE_FILE=$(dir $(README_IMAGE))eco1_$$revision.png \
	    openroad -no_splash -no_init -exit flow/eco1_image.tcl > $(ECO1_DIR)/$$revision/final/eco1_image.log 2>&1 \
	    || { tail -20 $(ECO1_DIR)/$$revision/final/eco1_image.log; exit 1; }; \
	done
