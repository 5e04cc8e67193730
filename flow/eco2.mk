# ECO 2 (release 1.3): CFG_DONE and CFG_IRQ_EN, made in metal alone
# The patch in eco/ applies after ECO 1's to a copy of the released RTL, bench and model, which
# synthesis turns into the reference netlist. Each revision's routed release 1.2 database then
# takes the change on its spare cells (flow/eco2*.tcl), with no cell added, moved or resized.

ECO2_DIR = $(BUILD)/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCHES = eco/eco1.patch eco/eco2.patch
ECO2_DESIGN = $(ECO2_DIR)/design.json

.PHONY: eco2-src eco2-synth
eco2-src: $(ECO2_DESIGN)

$(ECO2_DIR)/src.sha: FORCE
	$(call stage_hash,$@,$(ECO1_COPIED) $(ECO2_PATCHES) scripts/eco_design.py,)

$(ECO2_DESIGN): $(ECO2_DIR)/src.sha
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp --parents $(ECO1_COPIED) $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SRC) < $$patch || exit 1; done
	$(PYTHON) scripts/eco_design.py $(ECO2_SRC) > $@.new
	mv $@.new $@

# Reference netlist of the patched RTL, with the release's synthesis script and settings
ECO2_SYNTH_DIR = $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST = $(ECO2_SYNTH_DIR)/$(DESIGN_TOP).v
ECO2_RTL = $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
eco2-synth: $(ECO2_SYNTH_NETLIST)

$(ECO2_SYNTH_DIR)/inputs.sha: FORCE | $(ECO2_DESIGN)
	$(call stage_hash,$@,$(ECO2_RTL) tools/synth.tcl tools/tools.mk $(FUNC_SDC),$(SYNTH_SETTINGS) DISP_RANGE)

$(ECO2_SYNTH_NETLIST): $(ECO2_SYNTH_DIR)/inputs.sha
	RTL_FILES="$(ECO2_RTL)" SYNTH_DIR=$(@D) DISP_RANGE=$(DISP_RANGE) SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_LIB_FILES="$(LIB_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	  $(call synth_run,$(@D)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# Release 1.2's final DEF of a revision must equal its recorded sum before the stage reads it
define eco2_release_sum
	cd $(BUILD) && grep -F '  $(patsubst $(BUILD)/%,%,$(1))' $(RELEASE_SUMS) | sha256sum --strict -c --quiet \
	  || { echo "$(1) differs from release 1.2's recorded sum"; exit 1; }
endef

# The nets that the patch takes from each revision, and one spare assignment for both
ECO2_FUNCTIONS = eco/eco2_functions.txt
ECO2_CELLS = eco/eco2_cells.txt
ECO2_ASSIGNMENT = eco/eco2_assignment.csv
ECO2_PATCH_SCRIPTS = scripts/eco2_patch.py scripts/eco2_nets.py scripts/design_files.py
ECO2_SETTINGS = ECO2_CHAIN_AFTER ECO2_CLOCK LIB_FILES SCAN_FLOP

# The stage on one revision, in folder $(1), from release 1.2's final stage in $(2)
define eco2_revision
$(1)/resolve/inputs.sha: FORCE | $(2)/final/$(DESIGN_TOP).def
	$$(call stage_hash,$$@,$(2)/final/$(DESIGN_TOP).def $(ECO2_FUNCTIONS) $(ECO2_CELLS) $(ECO2_PATCH_SCRIPTS),$(ECO2_SETTINGS))

$(1)/resolve/resolved.json: $(1)/resolve/inputs.sha
	$$(call eco2_release_sum,$(2)/final/$(DESIGN_TOP).def)
	$(PYTHON) scripts/eco2_patch.py resolve $(2)/final/$(DESIGN_TOP).def --functions $(ECO2_FUNCTIONS) --cells $(ECO2_CELLS) \
	  -o $$@.new > $$(@D)/resolve.log 2>&1 || { cat $$(@D)/resolve.log; exit 1; }
	mv $$@.new $$@

$(1)/logic/edits.txt: $(1)/resolve/resolved.json $(ECO2_ASSIGNMENT) $(ECO2_CELLS) scripts/eco2_patch.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/eco2_patch.py edits $$< --cells $(ECO2_CELLS) --assignment $(ECO2_ASSIGNMENT) -o $$@

# Spares rewired, the flops clocked and stitched, and the changed nets listed
$(1)/logic/inputs.sha: FORCE | $(1)/logic/edits.txt $(2)/final/$(DESIGN_TOP).odb
	$$(call stage_hash,$$@,$(2)/final/$(DESIGN_TOP).odb $(1)/logic/edits.txt tools/tools.mk flow/load.tcl flow/eco2.tcl $(FUNC_SDC),)

$(1)/logic/patched.def: $(1)/logic/inputs.sha
	$$(call eco2_release_sum,$(2)/final/$(DESIGN_TOP).def)
	STAGE_DIR=$$(@D) INPUT_DB=$(2)/final/$(DESIGN_TOP).odb ECO2_EDITS=$(1)/logic/edits.txt \
	  $(LAYOUT_RUN) flow/eco2.tcl > $$(@D)/eco2.log 2>&1 || { tail -20 $$(@D)/eco2.log; exit 1; }
	@grep "^eco2:" $$(@D)/eco2.log

$(1)/logic/rerouted.txt: $(1)/logic/patched.def

# Routing of the changed nets alone, with every other net held, as in ECO 1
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
	  DONT_TOUCH="spare_*" $(LAYOUT_RUN) flow/eco1_final.tcl > $$(@D)/final.log 2>&1 || { tail -20 $$(@D)/final.log; exit 1; }
	@grep "^eco1 final:" $$(@D)/final.log

$(1)/final/$(DESIGN_TOP).odb $(1)/final/$(DESIGN_TOP).v $(1)/final/$(DESIGN_TOP).spef: $(1)/final/$(DESIGN_TOP).def

# The used flops and the changed ends in both modes, and the chosen clock leaves
$(1)/final/eco2_timing.rpt: $(1)/final/$(DESIGN_TOP).def flow/eco2_report.tcl flow/clock_report.tcl
	TIMING_CORNERS="$(TIMING_CORNERS)" STAGE_DIR=$$(@D) INPUT_DB=$(1)/final/$(DESIGN_TOP).odb \
	  SPEF_FILE=$(1)/final/$(DESIGN_TOP).spef CLOCK_LEAVES=$(1)/logic/clock_leaves.txt \
	  $(LAYOUT_RUN) flow/eco2_report.tcl > $$(@D)/eco2_report.log 2>&1 || { tail -20 $$(@D)/eco2_report.log; exit 1; }
	@cat $$@

$(1)/final/$(DESIGN_TOP).gds: $(1)/final/$(DESIGN_TOP).def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$$< -rd gds_file=$$@ -rd tech_file=$(LAYOUT_TECH) \
	  -rd lef_files="$(abspath $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS))" -rd cell_gds="$(CELL_GDS)" \
	  > $$(@D)/gds.log 2>&1 || { tail -20 $$(@D)/gds.log; exit 1; }
endef

$(eval $(call eco2_revision,$(ECO2_DIR)/a,$(SPARES_DIR)/a))
$(eval $(call eco2_revision,$(ECO2_DIR)/b,$(SPARES_DIR)/b))

# The assignment's generator, run by hand when the patch or release 1.2 changes; the table is
# committed, and the stage only reads it
.PHONY: eco2 eco2-a eco2-b eco2-assignment
eco2: eco2-a eco2-b
eco2-a: $(ECO2_DIR)/a/final/$(DESIGN_TOP).gds $(ECO2_DIR)/a/final/eco2_timing.rpt
eco2-b: $(ECO2_DIR)/b/final/$(DESIGN_TOP).gds $(ECO2_DIR)/b/final/eco2_timing.rpt

eco2-assignment: $(ECO2_DIR)/a/resolve/resolved.json $(ECO2_DIR)/b/resolve/resolved.json
	$(PYTHON) scripts/eco2_patch.py assign --layouts $(SPARES_DIR)/a/final/$(DESIGN_TOP).def \
	  $(SPARES_DIR)/b/final/$(DESIGN_TOP).def --resolved $^ --cells $(ECO2_CELLS) -o $(ECO2_ASSIGNMENT)

# Pictures of what ECO 2 changed in each revision: the used spares and the wires of the nets
# routed again, for the README (doc/images/eco2_a.png and eco2_b.png)
ECO2_REVISIONS = a b
.PHONY: eco2-readme-images
eco2-readme-images: $(foreach revision,$(ECO2_REVISIONS),$(ECO2_DIR)/$(revision)/final/$(DESIGN_TOP).def)
	@mkdir -p $(dir $(README_IMAGE))
	for revision in $(ECO2_REVISIONS); do \
	  QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO2_DIR)/$$revision/final/$(DESIGN_TOP).def \
	    ADDED_FILE=$(ECO2_DIR)/$$revision/logic/used.txt NETS_FILE=$(ECO2_DIR)/$$revision/logic/rerouted.txt \
	    IMAGE_MARGIN=12 IMAGE_WIDTH=800 IMAGE_FILE=$(dir $(README_IMAGE))eco2_$$revision.png \
	    openroad -no_splash -no_init -exit flow/eco1_image.tcl > $(ECO2_DIR)/$$revision/final/eco2_image.log 2>&1 \
	    || { tail -20 $(ECO2_DIR)/$$revision/final/eco2_image.log; exit 1; }; \
	done

# Checks of release 1.3 on each revision's layout, in $(ECO2_DIR)/checks; the spare and scan
# checks stand with the other own checks
ECO2_CHECK_DIR = $(ECO2_DIR)/checks
.PHONY: $(foreach check,equivalence check-clock check-vt,$(addprefix eco2-$(check)-,$(ECO2_REVISIONS))) \
  eco2-chains eco2-kept-pins eco2-check-config

$(addprefix eco2-equivalence-,$(ECO2_REVISIONS)): eco2-equivalence-%:
	@test -f $(ECO2_DIR)/$*/final/$(DESIGN_TOP).v || { echo "missing $(ECO2_DIR)/$*/final/$(DESIGN_TOP).v"; exit 1; }
	@mkdir -p $(ECO2_CHECK_DIR)/$*
	$(PYTHON) scripts/eco2_patch.py registers $(ECO2_SYNTH_NETLIST) $(ECO2_REGISTERS) --assignment $(ECO2_ASSIGNMENT) \
	  > $(ECO2_CHECK_DIR)/$*/registers.txt
	+$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(ECO2_DIR)/$*/final/$(DESIGN_TOP).v EQ_SCAN=1 EQ_CLONED_GATES=1 \
	  EQ_DESIGN=$(ECO2_DESIGN) EQ_STAGES=$(ECO2_SYNTH_DIR)/stages EQ_DIR=$(abspath $(ECO2_CHECK_DIR))/$*/equivalence \
	  EQ_RENAME=$(abspath $(ECO2_CHECK_DIR))/$*/registers.txt

$(addprefix eco2-check-clock-,$(ECO2_REVISIONS)): eco2-check-clock-%:
	+$(MAKE) --no-print-directory check-clock CLOCK_DB=$(ECO2_DIR)/$*/final/$(DESIGN_TOP).odb \
	  CLOCK_SPEF=$(ECO2_DIR)/$*/final/$(DESIGN_TOP).spef CLOCK_DIR=$(ECO2_CHECK_DIR)/$*/clock

$(addprefix eco2-check-vt-,$(ECO2_REVISIONS)): eco2-check-vt-%:
	$(PYTHON) scripts/check_vt.py $(ECO2_DIR)/$*/final/$(DESIGN_TOP).def

# Revision B keeps revision A's chains, pins and memories
eco2-chains:
	$(PYTHON) scripts/compare_chains.py $(ECO2_DIR)/a/final/$(DESIGN_TOP).v $(ECO2_DIR)/b/final/$(DESIGN_TOP).v

eco2-kept-pins:
	$(PYTHON) scripts/check_kept_pins.py $(ECO2_DIR)/a/final/$(DESIGN_TOP).def $(ECO2_DIR)/b/final/$(DESIGN_TOP).def

eco2-check-config:
	$(PYTHON) scripts/check_revb_config.py signoff/stereo_occ.toml signoff/stereo_occ_eco2.toml
	$(PYTHON) scripts/check_revb_config.py signoff/stereo_occ.toml signoff/stereo_occ_revb_eco2.toml

# Release 1.2 against release 1.3, one table for each revision. The sign-off folders default to
# whole runs of both releases and can be pointed at runs that hold the figure checks alone.
ECO2_COMPARE_DIR ?= $(CHECKS_DIR)/eco2-compare
ECO2_COMPARE_OUT ?= $(ECO2_DIR)
SPARES_SIGNOFF_FIGURES ?= $(BUILD)/signoff/$(DESIGN_TOP)-spares
SPARES_SIGNOFF_FIGURES_REVB ?= $(BUILD)/signoff/$(DESIGN_TOP)-revb-spares
ECO2_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN_TOP)-eco2
ECO2_SIGNOFF_REVB ?= $(BUILD)/signoff/$(DESIGN_TOP)-revb-eco2

# Revision $(1): release 1.2 in $(2), release 1.3 in $(3), sign-off folders $(4) and $(5)
define eco2_compare
eco2-compare-$(1):
	$$(call eco1_compare_clock,$(2),$(ECO2_COMPARE_DIR)/$(1)/spares)
	$$(call eco1_compare_clock,$(3),$(ECO2_COMPARE_DIR)/$(1)/eco2)
	@mkdir -p $(ECO2_COMPARE_OUT)
	$(PYTHON) scripts/release_compare.py --revision $(1) --releases 1.2 1.3 --spares $(3)/$(DESIGN_TOP).def \
	  --used $(ECO2_ASSIGNMENT) --clock $(ECO2_COMPARE_DIR)/$(1)/spares $(ECO2_COMPARE_DIR)/$(1)/eco2 \
	  --flow-clock $(2)/clock_tree.rpt $(3)/clock_tree.rpt \
	  --ports $(2)/port_classes.rpt $(3)/port_classes.rpt \
	  --summary $(2)/summary.rpt $(3)/summary.rpt \
	  --signoff $(4)/report.json $(5)/report.json > $(ECO2_COMPARE_OUT)/compare_$(1).rst.new
	@mv $(ECO2_COMPARE_OUT)/compare_$(1).rst.new $(ECO2_COMPARE_OUT)/compare_$(1).rst
	@cat $(ECO2_COMPARE_OUT)/compare_$(1).rst
endef

.PHONY: eco2-compare eco2-compare-a eco2-compare-b
eco2-compare: eco2-compare-a eco2-compare-b
$(eval $(call eco2_compare,a,$(SPARES_DIR)/a/final,$(ECO2_DIR)/a/final,$(SPARES_SIGNOFF_FIGURES),$(ECO2_SIGNOFF)))
$(eval $(call eco2_compare,b,$(SPARES_DIR)/b/final,$(ECO2_DIR)/b/final,$(SPARES_SIGNOFF_FIGURES_REVB),$(ECO2_SIGNOFF_REVB)))

# Bad inputs of the patch's own steps: a function that no net of release 1.2 equals, and an
# assignment that gives one spare to two patch cells
.PHONY: eco2-patch-cases
eco2-check-cases: eco2-patch-cases
eco2-patch-cases: CASES_DIR = $(ECO2_DIR)/cases
eco2-patch-cases: $(ECO2_DIR)/a/resolve/resolved.json
	@mkdir -p $(CASES_DIR)
	$(call expect_failure,eco2-function-unmatched,$(PYTHON) scripts/eco2_patch.py resolve $(SPARES_DIR)/a/final/$(DESIGN_TOP).def \
	  --functions tests/cases/eco2_functions_wrong.txt --cells $(ECO2_CELLS) -o $(CASES_DIR)/resolved.json,no net equals write_ctrl)
	awk -F, '$$1 == "set_n" { $$3 = "spare_05_07_nand2_0" } 1' OFS=, $(ECO2_ASSIGNMENT) > $(CASES_DIR)/assigned_twice.csv
	$(call expect_failure,eco2-edits-twice,$(PYTHON) scripts/eco2_patch.py edits $< --cells $(ECO2_CELLS) \
	  --assignment $(CASES_DIR)/assigned_twice.csv -o $(CASES_DIR)/edits.txt,a spare is assigned twice)
	@echo "the patch's own steps failed on their bad inputs"
