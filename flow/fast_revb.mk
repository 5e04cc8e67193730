# Release 2.1: the 1.65 GHz grade in revision B's outline and pins, in $(FAST_BUILD)/revb.
# It is not synthesized again. Its floorplan reads release 2.0's scan netlist as release 2.0's
# placement writes it before repair ($(FAST_BUILD)/place/scan.v), skips the flop swap, keeps the
# chains in release 2.0's order and keeps the logic (no rebuilding), so that sizing (threshold
# voltage included) and buffering are all that change the netlist. The grade's settings layer
# (flow/fast_settings.mk) and revision B's settings (REVISION=B, SCAN_INSERTED=1) are both read.

FASTB_BUILD = $(FAST_BUILD)/revb
FASTB_MAKE = $(MAKE) --no-print-directory BUILD=$(FASTB_BUILD) GRADE=fast FAST_SOURCES=$(ECO2_SRC) REVISION=B \
  SCAN_INSERTED=1 SYNTH_DIR=$(FAST_BUILD)/synth/d$(DISP_RANGE) FLOORPLAN_NETLIST=$(FAST_BUILD)/place/scan.v \
  CHECK_REVISION=b $(FASTB_SETTINGS)

# Settings of revision B of the grade alone, given on the grade's command line. Empty in the
# trial, which runs release 2.0's settings layer and revision B's as they are.
FASTB_SETTINGS ?=

$(FAST_BUILD)/place/scan.v $(FAST_BUILD)/place/scan.def: $(FAST_BUILD)/place/$(DESIGN_TOP).odb

$(FAST_BUILD)/place/$(DESIGN_TOP).odb: $(ECO2_DESIGN) $(FAST_DESIGN)
	+$(FAST_MAKE) place

# Stages. The release stage adds the spare groups as release 1.2 places them in revision B.
FASTB_STAGES = floorplan place cts route eco final release
.PHONY: fastb $(addprefix fastb-,$(FASTB_STAGES))
fastb: fastb-release

$(addprefix fastb-,$(FASTB_STAGES)): fastb-%: $(FAST_BUILD)/place/scan.v $(ECO2_DESIGN) $(FAST_DESIGN)
	+$(FASTB_MAKE) $*

# Path classes of a stage (PATH_CLASS_STAGE=place, cts, route or eco)
.PHONY: fastb-path-classes
fastb-path-classes: $(ECO2_DESIGN)
	+$(FASTB_MAKE) path-classes

# Checks on the build of revision B of the grade that start no stage
FASTB_CHECKS = check-clock check-flow check-vt scan-shift slack-gap
.PHONY: $(addprefix fastb-,$(FASTB_CHECKS))
$(addprefix fastb-,$(FASTB_CHECKS)): fastb-%:
	+$(FASTB_MAKE) $*

# README picture of release 2.1 with its SLVT cells, drawn as release 2.0's
.PHONY: fastb-readme-image
fastb-readme-image:
	+$(FASTB_MAKE) slvt-readme-image FAST_README_IMAGE=$(dir $(README_IMAGE))$(DESIGN_TOP)_fast_revb.png

# Clock figures after the tree, on placement parasitics, kept with the clock check's verdict in
# $(FASTB_BUILD)/checks/clock_estimate/verdict.txt. The limits are judged after routing
# (fastb-check-clock CLOCK_STAGE=route); this fails only where a report is missing.
FASTB_CLOCK_ESTIMATE = $(FASTB_BUILD)/checks/clock_estimate
.PHONY: fastb-clock-estimate
fastb-clock-estimate:
	@mkdir -p $(FASTB_CLOCK_ESTIMATE)
	-+$(FASTB_MAKE) check-clock CLOCK_STAGE=cts CLOCK_DIR=$(FASTB_CLOCK_ESTIMATE) > $(FASTB_CLOCK_ESTIMATE)/verdict.txt 2>&1
	@grep -E '^(ss|ff)( hclk)?: insertion delay mean' $(FASTB_CLOCK_ESTIMATE)/verdict.txt || true
	@test $$(grep -cE '^(ss|ff)( hclk)?: insertion delay mean' $(FASTB_CLOCK_ESTIMATE)/verdict.txt) -eq 4 \
	  || { echo "fastb-clock-estimate: a clock report is missing"; exit 1; }
	@grep -h "^CLOCK " $(FASTB_CLOCK_ESTIMATE)/verdict.txt || echo "the clock check gave no verdict"

# Bad input: no clock report written (the grade's make replaced by one that writes none)
.PHONY: fastb-clock-estimate-case
fastb-clock-estimate-case:
	@if $(MAKE) --no-print-directory fastb-clock-estimate FASTB_MAKE=true FASTB_CLOCK_ESTIMATE=$(FASTB_BUILD)/checks/cases/clock_estimate \
	  > $(FASTB_BUILD)/checks/clock_estimate_case.log 2>&1; then echo "fastb-clock-estimate passed without reports"; exit 1; fi
	@grep -q 'fastb-clock-estimate: a clock report is missing' $(FASTB_BUILD)/checks/clock_estimate_case.log
	@echo "fastb-clock-estimate failed without reports, as it should"
