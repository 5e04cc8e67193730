# Release 1.2: spare cell groups on each revision's routed release 1.1 database. Nothing is
# synthesized, placed, clocked or routed again but the groups and their tie nets.

SPARES_DIR ?= $(BUILD)/spares
# A trial may place a single group (SPARE_ONLY=spare_05_03, say) in a folder of its own
SPARE_ONLY ?=
export SPARE_ONLY
SPARES_SETTINGS = SPARE_CELLS SPARE_PITCH SPARE_CONTROL SPARE_ONLY MACRO_HALO FILL_CELLS
SPARES_SCRIPTS = tools/tools.mk flow/load.tcl flow/spares.tcl

# The stage on one revision, in folder $(1), from release 1.1's final stage in $(2)
define spares_revision
$(1)/place/inputs.sha: FORCE | $(2)/final/$(DESIGN_TOP).odb
	$$(call stage_hash,$$@,$(2)/final/$(DESIGN_TOP).odb $(SPARES_SCRIPTS) $(FUNC_SDC),$(SPARES_SETTINGS))

$(1)/place/patched.def: $(1)/place/inputs.sha
	STAGE_DIR=$$(@D) INPUT_DB=$(2)/final/$(DESIGN_TOP).odb $(LAYOUT_RUN) flow/spares.tcl > $$(@D)/spares.log 2>&1 \
	  || { tail -20 $$(@D)/spares.log; exit 1; }
	@grep "^spares: [0-9]" $$(@D)/spares.log

$(1)/place/rerouted.txt $(1)/place/added.txt: $(1)/place/patched.def

# Routing of the tie nets alone, with every other net held, as in ECO 1
$(1)/route/inputs.sha: FORCE | $(1)/place/patched.def
	$$(call stage_hash,$$@,$(1)/place/patched.def $(1)/place/rerouted.txt tools/tools.mk flow/eco1_route.tcl \
	  scripts/def_splice.py,MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_TRUNK_LAYERS)

$(1)/route/spliced.def: $(1)/route/inputs.sha
	STAGE_DIR=$$(@D) PATCHED_DEF=$(1)/place/patched.def REROUTED_NETS=$(1)/place/rerouted.txt \
	  $(LAYOUT_RUN) flow/eco1_route.tcl > $$(@D)/route.log 2>&1 || { tail -20 $$(@D)/route.log; exit 1; }
	@grep "^eco1 route:" $$(@D)/route.log
	$(PYTHON) scripts/def_splice.py $(1)/place/patched.def $$(@D)/routed.def $(1)/place/rerouted.txt $$@

# Final views
$(1)/final/inputs.sha: FORCE | $(1)/route/spliced.def
	$$(call stage_hash,$$@,$(1)/route/spliced.def tools/tools.mk flow/eco1_final.tcl flow/timing_report.tcl \
	  flow/clock_report.tcl flow/port_report.tcl $(FUNC_SDC),TIMING_CORNERS SS_LIB_FILES FF_LIB_FILES RCX_RULES PHYSICAL_CELLS)

$(1)/final/$(DESIGN_TOP).def: $(1)/final/inputs.sha
	TIMING_CORNERS="$(TIMING_CORNERS)" STAGE_DIR=$$(@D) SPLICED_DEF=$(1)/route/spliced.def PHYSICAL_CELLS="$(PHYSICAL_CELLS)" \
	  DONT_TOUCH="spare_*" $(LAYOUT_RUN) flow/eco1_final.tcl > $$(@D)/final.log 2>&1 || { tail -20 $$(@D)/final.log; exit 1; }
	@grep "^eco1 final:" $$(@D)/final.log

$(1)/final/$(DESIGN_TOP).odb $(1)/final/$(DESIGN_TOP).v $(1)/final/$(DESIGN_TOP).spef: $(1)/final/$(DESIGN_TOP).def

$(1)/final/$(DESIGN_TOP).gds: $(1)/final/$(DESIGN_TOP).def flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$$< -rd gds_file=$$@ -rd tech_file=$(LAYOUT_TECH) \
	  -rd lef_files="$(abspath $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS))" -rd cell_gds="$(CELL_GDS)" \
	  > $$(@D)/gds.log 2>&1 || { tail -20 $$(@D)/gds.log; exit 1; }
endef

$(eval $(call spares_revision,$(SPARES_DIR)/a,$(ECO1_DIR)/a))
$(eval $(call spares_revision,$(SPARES_DIR)/b,$(ECO1_DIR)/b))

.PHONY: spares spares-a spares-b
spares: spares-a spares-b
spares-a: $(SPARES_DIR)/a/final/$(DESIGN_TOP).gds
spares-b: $(SPARES_DIR)/b/final/$(DESIGN_TOP).gds

# Checks of release 1.2 on each revision's layout, in $(SPARES_DIR)/checks
SPARES_CHECK_DIR = $(SPARES_DIR)/checks
SPARES_REVISIONS = a b
spare_groups = $(SPARE_GROUPS_$(call uc,$(1)))
uc = $(subst a,A,$(subst b,B,$(1)))
.PHONY: $(foreach check,scan-shift equivalence check-floorplan check-clock check-vt,$(addprefix spares-$(check)-,$(SPARES_REVISIONS))) \
  spares-chains spares-kept-pins spares-check-config check-release-defs

$(addprefix spares-scan-shift-,$(SPARES_REVISIONS)): spares-scan-shift-%:
	+$(MAKE) --no-print-directory scan-shift SCAN_DB=$(SPARES_DIR)/$*/final/$(DESIGN_TOP).odb \
	  SCAN_DIR=$(SPARES_CHECK_DIR)/$*/scan SCAN_SPARE_GROUPS=$(call spare_groups,$*)

$(addprefix spares-equivalence-,$(SPARES_REVISIONS)): spares-equivalence-%:
	@test -f $(SPARES_DIR)/$*/final/$(DESIGN_TOP).v || { echo "missing $(SPARES_DIR)/$*/final/$(DESIGN_TOP).v"; exit 1; }
	+$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(SPARES_DIR)/$*/final/$(DESIGN_TOP).v EQ_SCAN=1 EQ_CLONED_GATES=1 \
	  EQ_DESIGN=$(ECO1_DESIGN) EQ_STAGES=$(ECO1_SYNTH_DIR)/stages EQ_DIR=$(abspath $(SPARES_CHECK_DIR))/$*/equivalence

# Placement is frozen, so the utilization, which the placed design sets, is not judged again.
spares-check-floorplan-a:
	$(PYTHON) scripts/check_floorplan.py $(SPARES_DIR)/a/final/$(DESIGN_TOP).def --revision a --routed \
	  --spare-groups $(SPARE_GROUPS_A)
spares-check-floorplan-b:
	$(PYTHON) scripts/check_floorplan.py $(SPARES_DIR)/b/final/$(DESIGN_TOP).def --revision b --routed \
	  --spare-groups $(SPARE_GROUPS_B) --kept-from $(PLACE_DIR)/$(DESIGN_TOP).def

$(addprefix spares-check-clock-,$(SPARES_REVISIONS)): spares-check-clock-%:
	+$(MAKE) --no-print-directory check-clock CLOCK_DB=$(SPARES_DIR)/$*/final/$(DESIGN_TOP).odb \
	  CLOCK_SPEF=$(SPARES_DIR)/$*/final/$(DESIGN_TOP).spef CLOCK_DIR=$(SPARES_CHECK_DIR)/$*/clock

$(addprefix spares-check-vt-,$(SPARES_REVISIONS)): spares-check-vt-%:
	$(PYTHON) scripts/check_vt.py $(SPARES_DIR)/$*/final/$(DESIGN_TOP).def

# Revision B keeps revision A's chains, pins and memories
spares-chains:
	$(PYTHON) scripts/compare_chains.py $(SPARES_DIR)/a/final/$(DESIGN_TOP).v $(SPARES_DIR)/b/final/$(DESIGN_TOP).v

spares-kept-pins:
	$(PYTHON) scripts/check_kept_pins.py $(SPARES_DIR)/a/final/$(DESIGN_TOP).def $(SPARES_DIR)/b/final/$(DESIGN_TOP).def

spares-check-config:
	$(PYTHON) scripts/check_revb_config.py signoff/stereo_occ.toml signoff/stereo_occ_spares.toml
	$(PYTHON) scripts/check_revb_config.py signoff/stereo_occ.toml signoff/stereo_occ_revb_spares.toml

# Releases 1.0 and 1.1 must rebuild byte for byte: their final DEFs against the recorded sums,
# whose paths are inside the build folder
RELEASE_SUMS ?= $(abspath runs/release_defs.sha256)
check-release-defs:
	cd $(BUILD) && sha256sum --strict -c $(RELEASE_SUMS)

# Bad input: a recorded sum with one digit changed must fail
.PHONY: release-defs-case
release-defs-case:
	@mkdir -p $(SPARES_DIR)/cases
	awk 'NR == 1 { $$1 = ($$1 ~ /^0/ ? "1" : "0") substr($$1, 2) } { print $$1 "  " $$2 }' runs/release_defs.sha256 \
	  > $(abspath $(SPARES_DIR))/cases/release_defs.sha256
	@if $(MAKE) --no-print-directory check-release-defs RELEASE_SUMS=$(abspath $(SPARES_DIR))/cases/release_defs.sha256 \
	  > $(SPARES_DIR)/cases/release_defs.log 2>&1; then echo "check-release-defs passed a changed sum"; exit 1; fi
	@grep -q 'final/$(DESIGN_TOP).def: FAILED' $(SPARES_DIR)/cases/release_defs.log
	@echo "check-release-defs failed on a changed sum, as it should"

# Pictures of each revision with only the spare groups, their tie wires and the memories, for the
# README (doc/images/spares_a.png and spares_b.png). The script needs KLayout's Python module.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python)
.PHONY: spares-readme-images
spares-readme-images: $(foreach revision,$(SPARES_REVISIONS),$(SPARES_DIR)/$(revision)/final/$(DESIGN_TOP).def)
	@mkdir -p $(dir $(README_IMAGE))
	for revision in $(SPARES_REVISIONS); do \
	  QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) flow/spares_image.py $(SPARES_DIR)/$$revision/final/$(DESIGN_TOP).def \
	    $(dir $(README_IMAGE))spares_$$revision.png --lef $(SC_LEF) $(MACRO_LEFS) || exit 1; \
	done

# Release 1.1 against release 1.2, one table for each revision. The sign-off folders default to
# whole runs of both releases and can be pointed at runs that hold the slack, placement, power and
# ir checks alone.
SPARES_COMPARE_DIR ?= $(CHECKS_DIR)/spares-compare
SPARES_COMPARE_OUT ?= $(SPARES_DIR)
ECO1_SIGNOFF_FIGURES ?= $(BUILD)/signoff/$(DESIGN_TOP)-eco1
ECO1_SIGNOFF_FIGURES_REVB ?= $(BUILD)/signoff/$(DESIGN_TOP)-revb-eco1
SPARES_SIGNOFF ?= $(BUILD)/signoff/$(DESIGN_TOP)-spares
SPARES_SIGNOFF_REVB ?= $(BUILD)/signoff/$(DESIGN_TOP)-revb-spares

# Revision $(1): release 1.1 in $(2), release 1.2 in $(3), sign-off folders $(4) and $(5)
define spares_compare
spares-compare-$(1):
	$$(call eco1_compare_clock,$(2),$(SPARES_COMPARE_DIR)/$(1)/eco1)
	$$(call eco1_compare_clock,$(3),$(SPARES_COMPARE_DIR)/$(1)/spares)
	@mkdir -p $(SPARES_COMPARE_OUT)
	$(PYTHON) scripts/release_compare.py --revision $(1) --releases 1.1 1.2 --spares $(3)/$(DESIGN_TOP).def \
	  --clock $(SPARES_COMPARE_DIR)/$(1)/eco1 $(SPARES_COMPARE_DIR)/$(1)/spares \
	  --flow-clock $(2)/clock_tree.rpt $(3)/clock_tree.rpt \
	  --ports $(2)/port_classes.rpt $(3)/port_classes.rpt \
	  --summary $(2)/summary.rpt $(3)/summary.rpt \
	  --signoff $(4)/report.json $(5)/report.json > $(SPARES_COMPARE_OUT)/compare_$(1).rst.new
	@mv $(SPARES_COMPARE_OUT)/compare_$(1).rst.new $(SPARES_COMPARE_OUT)/compare_$(1).rst
	@cat $(SPARES_COMPARE_OUT)/compare_$(1).rst
endef

.PHONY: spares-compare spares-compare-a spares-compare-b
spares-compare: spares-compare-a spares-compare-b
$(eval $(call spares_compare,a,$(ECO1_DIR)/a/final,$(SPARES_DIR)/a/final,$(ECO1_SIGNOFF_FIGURES),$(SPARES_SIGNOFF)))
$(eval $(call spares_compare,b,$(ECO1_DIR)/b/final,$(SPARES_DIR)/b/final,$(ECO1_SIGNOFF_FIGURES_REVB),$(SPARES_SIGNOFF_REVB)))
