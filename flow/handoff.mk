# Hand-off views of revision A (from $(BUILD)) or B (from $(BUILD)/revb), of release 1.0, 1.1, 1.2
# or 1.3, or of release 2.0 or 2.1 (revision A's or B's outline at the 1.65 GHz grade, from
# $(BUILD)/fast or $(BUILD)/fast/revb), and their readback

# Release 2.1 has revision B only, so it needs no HANDOFF_REVISION
HANDOFF_REVISION ?= $(if $(filter b B,$(REVISION))$(filter 2.1,$(HANDOFF_RELEASE)),b,a)
# In the make of the grade, $(BUILD) is already the revision's folder
HANDOFF_BUILD ?= $(if $(filter b,$(HANDOFF_REVISION)),$(if $(filter fast,$(GRADE)),$(BUILD),$(BUILD)/revb),$(BUILD))
HANDOFF_ROOT ?= $(BUILD)/handoff
# Release 1.0 (the routed layout of the flow), 1.1 (ECO 1 on it, flow/eco1.mk), 1.2 (spare
# cells on release 1.1, flow/spares.mk), 1.3 (ECO 2 on release 1.2's spares, flow/eco2.mk), 2.0
# (the 1.65 GHz grade, flow/fast.mk) or 2.1 (the grade in revision B's outline, flow/fast_revb.mk)
HANDOFF_RELEASE ?= 1.0
HANDOFF_FAST_GRADE = $(filter 2.0 2.1,$(HANDOFF_RELEASE))
HANDOFF_FAST_REVISION = $(if $(filter 2.1,$(HANDOFF_RELEASE)),b,a)
HANDOFF_LATER = $(filter 1.1 1.2 1.3 2.0 2.1,$(HANDOFF_RELEASE))
# The layout of release 2.0 or 2.1 is the spare stage's on its final stage (release), or the final
# stage's without spare groups (final), which serves trials until the spare stage has run.
HANDOFF_FAST_LAYOUT ?= release
HANDOFF_FAST_SPARES = $(if $(filter release,$(HANDOFF_FAST_LAYOUT)),$(HANDOFF_FAST_GRADE))
HANDOFF_SPARES = $(filter 1.2 1.3,$(HANDOFF_RELEASE))$(HANDOFF_FAST_SPARES)
HANDOFF_TAG = $(if $(HANDOFF_LATER),$(HANDOFF_RELEASE)/,)$(HANDOFF_REVISION)
HANDOFF_DIR = $(HANDOFF_ROOT)/$(HANDOFF_TAG)
HANDOFF_LOGS = $(HANDOFF_ROOT)/logs/$(HANDOFF_TAG)
# Folders of the layout's database, SPEF and DEF, and of its GDS, netlist and DEF: release 1.0
# takes the ECO stage's database and the final stage's files, releases 1.1 to 1.3 the final stage
# of ECO 1, of the spare stage and of ECO 2. Releases 2.0 and 2.1 are read in the make of their
# grade and revision, where $(BUILD) is that revision's folder of the grade: its spare stage's
# final folder, or else its ECO and final stages as for release 1.0.
HANDOFF_LATER_DIR = $(if $(filter 1.3,$(HANDOFF_RELEASE)),$(ECO2_DIR),$(if $(filter 1.2,$(HANDOFF_RELEASE)),$(SPARES_DIR),$(ECO1_DIR)))/$(HANDOFF_REVISION)/final
HANDOFF_OWN_LAYOUT = $(if $(HANDOFF_FAST_GRADE),$(HANDOFF_FAST_SPARES),$(HANDOFF_LATER))
HANDOFF_LAYOUT_DIR = $(if $(HANDOFF_FAST_GRADE),$(BUILD)/release/final,$(HANDOFF_LATER_DIR))
HANDOFF_DB_DIR = $(if $(HANDOFF_OWN_LAYOUT),$(HANDOFF_LAYOUT_DIR),$(HANDOFF_BUILD)/eco)
HANDOFF_FINAL_DIR = $(if $(HANDOFF_OWN_LAYOUT),$(HANDOFF_LAYOUT_DIR),$(HANDOFF_BUILD)/final)
HANDOFF_THREADS ?= 4
HANDOFF_MODE_THREADS ?= 2
HANDOFF_MODES = func shift
# Committed constraints of each mode. The grade's function mode has its own period.
HANDOFF_MODE_SDC = $(if $(HANDOFF_FAST_GRADE),$$([ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC)),constraints/$$mode.sdc)
# Later releases keep the pins of their revision's release 1.0. The grade's make is given them,
# since its own $(BUILD) is the grade's folder.
HANDOFF_PIN_DEF ?= $(HANDOFF_BUILD)/final/$(DESIGN_TOP).def

# Inputs from the finished layout
HANDOFF_DEF = $(HANDOFF_FINAL_DIR)/$(DESIGN_TOP).def
HANDOFF_ECO_DEF = $(HANDOFF_DB_DIR)/$(DESIGN_TOP).def
HANDOFF_INPUTS = $(HANDOFF_FINAL_DIR)/$(DESIGN_TOP).gds $(HANDOFF_FINAL_DIR)/$(DESIGN_TOP).v $(HANDOFF_DEF) \
  $(HANDOFF_DB_DIR)/$(DESIGN_TOP).odb $(HANDOFF_DB_DIR)/$(DESIGN_TOP).spef $(HANDOFF_ECO_DEF)

# The final stage writes the ECO's database out unchanged, so its DEF equals the ECO's own. A
# final stage left from an earlier layout would pair its DEF, GDS and netlist with another
# layout's database and SPEF.
define handoff_same_layout
	@cmp -s $(HANDOFF_ECO_DEF) $(HANDOFF_DEF) || { echo "$(1) $(HANDOFF_DEF) is not the layout of $(HANDOFF_ECO_DEF) (make final first)"; exit 1; }
endef

HANDOFF_VIEWS = $(DESIGN_TOP).gds $(DESIGN_TOP).v $(DESIGN_TOP).lef integration.rst pins.rst \
  $(foreach corner,$(TIMING_CORNERS),$(DESIGN_TOP)_$(corner).spef $(DESIGN_TOP)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(DESIGN_TOP)_$(mode).sdc) $(if $(HANDOFF_SPARES),spares.csv)

# core_clk period of releases 1.0 to 1.3, and of releases 2.0 and 2.1 (FAST_CORE_PERIOD), in ps
RELEASE1_CORE_PERIOD = 673.4
handoff_release_period = $(if $(filter 2.0 2.1,$(1)),$(FAST_CORE_PERIOD),$(RELEASE1_CORE_PERIOD))
HANDOFF_CORE_PERIOD = $(call handoff_release_period,$(HANDOFF_RELEASE))

# Core period of the views in folder $(1), with logs in $(2), against $(3) ps. The timing models
# hold no period, only the shortest one that the block's own paths allow, so the check reads the
# SDC that they were written from as well.
handoff_period = $(PYTHON) scripts/handoff_readback.py period --clock core_clk --period $(3) \
  --sdc $(1)/$(DESIGN_TOP)_func.sdc --sdc $(2)/views.sdc $(foreach corner,$(TIMING_CORNERS),--liberty $(1)/$(DESIGN_TOP)_$(corner).lib)

# A model may be this much more optimistic than the flat block, and this much more pessimistic
# beyond the reference pin's early to late spread, which flat timing partly credits back (ps).
HANDOFF_BOUND ?= 5

# Sessions of plain OpenROAD on the routed DEF, one for each mode at once
define handoff_modes
	pids=""; for mode in $(HANDOFF_MODES); do \
	  TIMING_CORNERS="$(TIMING_CORNERS)" DEF_FILE=$(HANDOFF_DEF) SPEF_FILE=$(HANDOFF_DB_DIR)/$(DESIGN_TOP).spef $(1) \
	    openroad -no_splash -no_init -exit -threads $(HANDOFF_MODE_THREADS) $(2) > $(HANDOFF_LOGS)/$(3)$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -n 5 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LOGS)/$(3)$(mode).log); exit 1; fi
endef

.PHONY: handoff handoff-all handoff-check handoff-check-all handoff-fast handoff-check-fast handoff-period-case \
  handoff-period-case-2.1

# Releases 2.0 and 2.1 take their cells, libraries and function SDC from the grade's settings, so
# their views are written and read back in the grade's make, of flow/fast.mk for release 2.0 and
# of flow/fast_revb.mk for release 2.1. Their views and logs stay beside the others in
# $(HANDOFF_ROOT).
ifneq ($(filter handoff handoff-check,$(MAKECMDGOALS)),)
ifeq ($(GRADE)$(HANDOFF_FAST_GRADE),fast)
$(error handoff: release $(HANDOFF_RELEASE) is not of the fast grade (make handoff HANDOFF_RELEASE=2.0 or 2.1, without GRADE))
endif
ifneq ($(HANDOFF_FAST_GRADE),)
ifneq ($(HANDOFF_REVISION),$(HANDOFF_FAST_REVISION))
$(error handoff: release $(HANDOFF_RELEASE) has revision $(if $(filter b,$(HANDOFF_FAST_REVISION)),B,A) only)
endif
# The grade's make of the other revision would read the other release's layout.
ifeq ($(GRADE),fast)
ifneq ($(if $(filter B,$(REVISION)),b,a),$(HANDOFF_FAST_REVISION))
$(error handoff: release $(HANDOFF_RELEASE) is read in the grade's make of revision $(if $(filter b,$(HANDOFF_FAST_REVISION)),B,A), not $(REVISION))
endif
endif
ifeq ($(filter release final,$(HANDOFF_FAST_LAYOUT)),)
$(error handoff: HANDOFF_FAST_LAYOUT is $(HANDOFF_FAST_LAYOUT), not release or final)
endif
endif
endif

# Releases 2.0 and 2.1 called from the project's own make, which hands them on
HANDOFF_GRADE_CALL = $(filter 2.0 2.1,$(HANDOFF_FAST_GRADE)$(GRADE))
HANDOFF_GRADE_MAKE = $(if $(filter 2.1,$(HANDOFF_RELEASE)),$(FASTB_MAKE),$(FAST_MAKE))

ifneq ($(HANDOFF_GRADE_CALL),)
handoff handoff-check:
	+$(HANDOFF_GRADE_MAKE) $@ HANDOFF_ROOT=$(HANDOFF_ROOT) HANDOFF_PIN_DEF=$(HANDOFF_PIN_DEF)
endif

handoff-fast:
	+$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=2.0

handoff-check-fast:
	+$(MAKE) --no-print-directory handoff-check HANDOFF_RELEASE=2.0

ifeq ($(HANDOFF_GRADE_CALL),)
# The views are taken from a finished layout and never start a stage, so that one target
# serves either revision and a build that is only read.
handoff:
	@for file in $(HANDOFF_INPUTS); do test -f $$file || { echo "handoff: missing $$file (make final first)"; exit 1; }; done
	$(call handoff_same_layout,handoff:)
	rm -rf $(HANDOFF_DIR) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	cp $(HANDOFF_FINAL_DIR)/$(DESIGN_TOP).gds $(HANDOFF_FINAL_DIR)/$(DESIGN_TOP).v $(HANDOFF_DIR)/
	for corner in $(TIMING_CORNERS); do cp $(HANDOFF_DB_DIR)/$(DESIGN_TOP).spef $(HANDOFF_DIR)/$(DESIGN_TOP)_$$corner.spef; done
	cp doc/integration.rst doc/pins.rst $(HANDOFF_DIR)/
	$(if $(HANDOFF_SPARES),$(PYTHON) scripts/spare_list.py $(HANDOFF_DEF) $(HANDOFF_DIR)/spares.csv \
	  $(if $(filter 1.3,$(HANDOFF_RELEASE)),--used $(ECO2_ASSIGNMENT)))
	$(call handoff_modes,SDC_FILE=$(HANDOFF_MODE_SDC) OUTPUT_SDC=$(HANDOFF_DIR)/$(DESIGN_TOP)_$$mode.sdc \
	  SLACK_FILE=$(HANDOFF_LOGS)/committed_$$mode.slack,flow/handoff_sdc.tcl,sdc_)
	sed '/^set_driving_cell/d' $(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc > $(HANDOFF_LOGS)/views.sdc
	for corner in $(TIMING_CORNERS); do \
	  eval libs=\"\$$$$(echo $$corner | tr a-z A-Z)_LIB_FILES\"; \
	  env -u TIMING_CORNERS LIB_FILES="$$libs" INPUT_DB=$(HANDOFF_DB_DIR)/$(DESIGN_TOP).odb \
	    SPEF_FILE=$(HANDOFF_DB_DIR)/$(DESIGN_TOP).spef VIEW_SDC=$(HANDOFF_LOGS)/views.sdc VIEW_DIR=$(HANDOFF_DIR) \
	    VIEW_CORNER=$$corner VIEW_CORNERS="$(TIMING_CORNERS)" $(LAYOUT_TOOL) -exit -threads $(HANDOFF_THREADS) flow/handoff.tcl \
	    > $(HANDOFF_LOGS)/view_$$corner.log 2>&1 || { tail -n 5 $(HANDOFF_LOGS)/view_$$corner.log; exit 1; }; \
	done
	@for view in $(HANDOFF_VIEWS); do test -s $(HANDOFF_DIR)/$$view || { echo "handoff: $$view was not written"; exit 1; }; done
	ls -l $(HANDOFF_DIR)
endif

handoff-all:
	$(MAKE) --no-print-directory handoff HANDOFF_REVISION=a
	$(MAKE) --no-print-directory handoff HANDOFF_REVISION=b
	$(MAKE) --no-print-directory handoff HANDOFF_REVISION=a HANDOFF_RELEASE=1.1
	$(MAKE) --no-print-directory handoff HANDOFF_REVISION=b HANDOFF_RELEASE=1.1
	$(MAKE) --no-print-directory handoff HANDOFF_REVISION=a HANDOFF_RELEASE=1.2
	$(MAKE) --no-print-directory handoff HANDOFF_REVISION=b HANDOFF_RELEASE=1.2
	$(MAKE) --no-print-directory handoff HANDOFF_REVISION=a HANDOFF_RELEASE=1.3
	$(MAKE) --no-print-directory handoff HANDOFF_REVISION=b HANDOFF_RELEASE=1.3

# Readback: the core period of the views, the abstract's pins against the routed DEF, the delivered
# SDC against the committed one in a plain session, and the block from its abstract and models
# against its flat timing
ifeq ($(HANDOFF_GRADE_CALL),)
handoff-check:
	@for view in $(HANDOFF_VIEWS); do test -s $(HANDOFF_DIR)/$$view || { echo "READBACK FAIL: missing view $(HANDOFF_DIR)/$$view"; exit 1; }; done
	@for file in $(HANDOFF_DEF) $(HANDOFF_ECO_DEF); do test -f $$file || { echo "READBACK FAIL: missing $$file"; exit 1; }; done
	$(call handoff_same_layout,READBACK FAIL:)
	@mkdir -p $(HANDOFF_LOGS)
	$(call handoff_period,$(HANDOFF_DIR),$(HANDOFF_LOGS),$(HANDOFF_CORE_PERIOD))
	$(PYTHON) scripts/check_abstract.py $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_DEF)
	$(if $(HANDOFF_LATER),@echo "release $(HANDOFF_RELEASE)'s abstract against release 1.0's routed DEF ($(HANDOFF_PIN_DEF))"; \
	  $(PYTHON) scripts/check_abstract.py $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_PIN_DEF))
	$(call handoff_modes,SDC_FILE=$(HANDOFF_DIR)/$(DESIGN_TOP)_$$mode.sdc SLACK_FILE=$(HANDOFF_LOGS)/delivered_$$mode.slack \
	  LATENCY_FILE=$(HANDOFF_LOGS)/latency_$$mode.txt,scripts/handoff_sdc_check.tcl,check_)
	for mode in $(HANDOFF_MODES); do \
	  $(PYTHON) scripts/handoff_readback.py sdc --committed $(HANDOFF_LOGS)/committed_$$mode.slack \
	    --delivered $(HANDOFF_LOGS)/delivered_$$mode.slack || exit 1; \
	done
	$(PYTHON) scripts/handoff_readback.py wrapper --lef $(HANDOFF_DIR)/$(DESIGN_TOP).lef \
	  --liberty $(HANDOFF_DIR)/$(DESIGN_TOP)_$(firstword $(TIMING_CORNERS)).lib --verilog $(HANDOFF_LOGS)/wrapper.v
	for corner in $(TIMING_CORNERS); do \
	  $(PYTHON) scripts/handoff_readback.py top-sdc --sdc $(HANDOFF_DIR)/$(DESIGN_TOP)_func.sdc \
	    --latency $(HANDOFF_LOGS)/latency_func.txt --corner $$corner --output $(HANDOFF_LOGS)/wrapper_$$corner.sdc || exit 1; \
	  TIMING_CORNERS=$$corner BLOCK_LEF=$(HANDOFF_DIR)/$(DESIGN_TOP).lef BLOCK_LIB=$(HANDOFF_DIR)/$(DESIGN_TOP)_$$corner.lib \
	    WRAPPER=$(HANDOFF_LOGS)/wrapper.v WRAPPER_TOP=$(DESIGN_TOP)_wrapper SDC_FILE=$(HANDOFF_LOGS)/wrapper_$$corner.sdc \
	    SLACK_FILE=$(HANDOFF_LOGS)/model_$$corner.slack openroad -no_splash -no_init -exit scripts/handoff_model.tcl \
	    > $(HANDOFF_LOGS)/model_$$corner.log 2>&1 || { tail -n 5 $(HANDOFF_LOGS)/model_$$corner.log; exit 1; }; \
	done
	$(PYTHON) scripts/handoff_readback.py models --flat $(HANDOFF_LOGS)/delivered_func.slack --bound $(HANDOFF_BOUND) \
	  --latency $(HANDOFF_LOGS)/latency_func.txt \
	  $(foreach corner,$(TIMING_CORNERS),--model $(HANDOFF_LOGS)/model_$(corner).slack) --report $(HANDOFF_LOGS)/readback.rpt
	$(handoff_swapped_case)
endif

# A bad input for the model comparison, on every readback: the slow view read as the fast one,
# as a view written with several corners loaded would be (sign-off's notes, "closing", asap7 at
# size). The comparison must fail on the fast corner's classes.
HANDOFF_SLOW = $(firstword $(TIMING_CORNERS))
HANDOFF_FAST = $(lastword $(TIMING_CORNERS))
define handoff_swapped_case
	@echo "case: the $(HANDOFF_SLOW) view read as the $(HANDOFF_FAST) one"
	@TIMING_CORNERS=$(HANDOFF_FAST) BLOCK_LEF=$(HANDOFF_DIR)/$(DESIGN_TOP).lef BLOCK_LIB=$(HANDOFF_DIR)/$(DESIGN_TOP)_$(HANDOFF_SLOW).lib \
	  WRAPPER=$(HANDOFF_LOGS)/wrapper.v WRAPPER_TOP=$(DESIGN_TOP)_wrapper SDC_FILE=$(HANDOFF_LOGS)/wrapper_$(HANDOFF_FAST).sdc \
	  SLACK_FILE=$(HANDOFF_LOGS)/case_swapped.slack openroad -no_splash -no_init -exit scripts/handoff_model.tcl \
	  > $(HANDOFF_LOGS)/case_swapped_model.log 2>&1 || { tail -n 5 $(HANDOFF_LOGS)/case_swapped_model.log; exit 1; }
	@$(PYTHON) scripts/handoff_readback.py models --flat $(HANDOFF_LOGS)/delivered_func.slack --bound $(HANDOFF_BOUND) \
	  --latency $(HANDOFF_LOGS)/latency_func.txt --model $(HANDOFF_LOGS)/model_$(HANDOFF_SLOW).slack \
	  --model $(HANDOFF_LOGS)/case_swapped.slack --report $(HANDOFF_LOGS)/case_swapped.rpt \
	  > $(HANDOFF_LOGS)/case_swapped.log 2>&1; status=$$?; grep '^FAULT' $(HANDOFF_LOGS)/case_swapped.log | head -n 3 | sed 's/^/  /'; \
	  if [ $$status -eq 0 ]; then echo "READBACK FAIL: the comparison passed the $(HANDOFF_SLOW) view read as the $(HANDOFF_FAST) one"; exit 1; fi; \
	  grep -q -E '^FAULT: class .* $(HANDOFF_FAST) (max|min): the model differs' $(HANDOFF_LOGS)/case_swapped.log || \
	    { echo "READBACK FAIL: the swapped views failed without a fault at $(HANDOFF_FAST)"; tail -n 3 $(HANDOFF_LOGS)/case_swapped.log; exit 1; }; \
	  if grep -q -E '^FAULT: class .* $(HANDOFF_SLOW) ' $(HANDOFF_LOGS)/case_swapped.log; then \
	    echo "READBACK FAIL: the swapped views failed at $(HANDOFF_SLOW) too"; exit 1; fi
	@echo "case: failed as it should, on $$(grep -c '^FAULT' $(HANDOFF_LOGS)/case_swapped.log) faults at $(HANDOFF_FAST)"
endef

# Bad inputs for the period check: release 1.3's views, at 1.485 GHz, read as those of the grade,
# revision A's as release 2.0's and revision B's as release 2.1's. Every other readback compares
# views with each other and passes them. The check must fail on the function SDC and on the SDC
# that the models were written from, naming the period that the release's readback expects.
HANDOFF_PERIOD_CASE_REVISION_2.0 = a
HANDOFF_PERIOD_CASE_REVISION_2.1 = b
HANDOFF_PERIOD_CASE_VIEWS_2.0 = release 1.3's views
HANDOFF_PERIOD_CASE_VIEWS_2.1 = release 1.3's views of revision B
HANDOFF_PERIOD_CASE_LOG_2.0 = $(HANDOFF_ROOT)/logs/cases/period.log
HANDOFF_PERIOD_CASE_LOG_2.1 = $(HANDOFF_ROOT)/logs/cases/period_2.1.log

define handoff_period_case
	@mkdir -p $(dir $(HANDOFF_PERIOD_CASE_LOG_$(1)))
	@echo "case: $(HANDOFF_PERIOD_CASE_VIEWS_$(1)) read as release $(1)'s"
	@$(call handoff_period,$(HANDOFF_ROOT)/1.3/$(HANDOFF_PERIOD_CASE_REVISION_$(1)),$(HANDOFF_ROOT)/logs/1.3/$(HANDOFF_PERIOD_CASE_REVISION_$(1)),$(call handoff_release_period,$(1))) \
	  > $(HANDOFF_PERIOD_CASE_LOG_$(1)) 2>&1; status=$$?; grep '^FAULT' $(HANDOFF_PERIOD_CASE_LOG_$(1)) | sed 's/^/  /'; \
	  if [ $$status -eq 0 ]; then echo "READBACK FAIL: the period check passed $(HANDOFF_PERIOD_CASE_VIEWS_$(1)) as release $(1)'s"; exit 1; fi; \
	  for sdc in $(DESIGN_TOP)_func.sdc views.sdc; do \
	    grep -q "^FAULT: $$sdc: core_clk has a period of $(RELEASE1_CORE_PERIOD) ps, not $(call handoff_release_period,$(1)) ps" $(HANDOFF_PERIOD_CASE_LOG_$(1)) || \
	      { echo "READBACK FAIL: the period check failed without naming the period of $$sdc"; tail -n 3 $(HANDOFF_PERIOD_CASE_LOG_$(1)); exit 1; }; \
	  done
	@echo "case: failed as it should, on $$(grep -c '^FAULT' $(HANDOFF_PERIOD_CASE_LOG_$(1))) faults"
endef

handoff-period-case:
	$(call handoff_period_case,2.0)

# Release 1.3's revision B views are written by make handoff HANDOFF_RELEASE=1.3 HANDOFF_REVISION=b
handoff-period-case-2.1:
	$(call handoff_period_case,2.1)

handoff-check-all:
	$(MAKE) --no-print-directory handoff-check HANDOFF_REVISION=a
	$(MAKE) --no-print-directory handoff-check HANDOFF_REVISION=b
	$(MAKE) --no-print-directory handoff-check HANDOFF_REVISION=a HANDOFF_RELEASE=1.1
	$(MAKE) --no-print-directory handoff-check HANDOFF_REVISION=b HANDOFF_RELEASE=1.1
	$(MAKE) --no-print-directory handoff-check HANDOFF_REVISION=a HANDOFF_RELEASE=1.2
	$(MAKE) --no-print-directory handoff-check HANDOFF_REVISION=b HANDOFF_RELEASE=1.2
	$(MAKE) --no-print-directory handoff-check HANDOFF_REVISION=a HANDOFF_RELEASE=1.3
	$(MAKE) --no-print-directory handoff-check HANDOFF_REVISION=b HANDOFF_RELEASE=1.3
