# Hand-off views of revision A (from $(BUILD)) or B (from $(BUILD)/revb), of release 1.0, 1.1, 1.2
# or 1.3, or of release 2.0 (revision A's outline at the 1.65 GHz grade, from $(BUILD)/fast), and
# their readback

HANDOFF_REVISION ?= $(if $(filter b B,$(REVISION)),b,a)
HANDOFF_BUILD ?= $(if $(filter b,$(HANDOFF_REVISION)),$(BUILD)/revb,$(BUILD))
HANDOFF_ROOT ?= $(BUILD)/handoff
# Release 1.0 (the routed layout of the flow), 1.1 (ECO 1 on it, flow/eco1.mk), 1.2 (spare
# cells on release 1.1, flow/spares.mk), 1.3 (ECO 2 on release 1.2's spares, flow/eco2.mk) or 2.0
# (the 1.65 GHz grade, flow/fast.mk)
HANDOFF_RELEASE ?= 1.0
HANDOFF_FAST_GRADE = $(filter 2.0,$(HANDOFF_RELEASE))
HANDOFF_LATER = $(filter 1.1 1.2 1.3 2.0,$(HANDOFF_RELEASE))
# Release 2.0's layout is the spare stage's on its final stage (release), or the final stage's
# without spare groups (final), which serves trials until the spare stage has run.
HANDOFF_FAST_LAYOUT ?= release
HANDOFF_FAST_SPARES = $(if $(filter release,$(HANDOFF_FAST_LAYOUT)),$(HANDOFF_FAST_GRADE))
HANDOFF_SPARES = $(filter 1.2 1.3,$(HANDOFF_RELEASE))$(HANDOFF_FAST_SPARES)
HANDOFF_TAG = $(if $(HANDOFF_LATER),$(HANDOFF_RELEASE)/,)$(HANDOFF_REVISION)
HANDOFF_DIR = $(HANDOFF_ROOT)/$(HANDOFF_TAG)
HANDOFF_LOGS = $(HANDOFF_ROOT)/logs/$(HANDOFF_TAG)
# Folders of the layout's database, SPEF and DEF, and of its GDS, netlist and DEF: release 1.0
# takes the ECO stage's database and the final stage's files, releases 1.1 to 1.3 the final stage
# of ECO 1, of the spare stage and of ECO 2. Release 2.0 is read in the make of its grade, where
# $(BUILD) is the grade's folder: its spare stage's final folder, or else its ECO and final stages
# as for release 1.0.
HANDOFF_LATER_DIR = $(if $(filter 1.3,$(HANDOFF_RELEASE)),$(ECO2_DIR),$(if $(filter 1.2,$(HANDOFF_RELEASE)),$(SPARES_DIR),$(ECO1_DIR)))/$(HANDOFF_REVISION)/final
HANDOFF_OWN_LAYOUT = $(if $(HANDOFF_FAST_GRADE),$(HANDOFF_FAST_SPARES),$(HANDOFF_LATER))
HANDOFF_LAYOUT_DIR = $(if $(HANDOFF_FAST_GRADE),$(BUILD)/release/final,$(HANDOFF_LATER_DIR))
HANDOFF_DB_DIR = $(if $(HANDOFF_OWN_LAYOUT),$(HANDOFF_LAYOUT_DIR),$(HANDOFF_BUILD)/eco)
HANDOFF_FINAL_DIR = $(if $(HANDOFF_OWN_LAYOUT),$(HANDOFF_LAYOUT_DIR),$(HANDOFF_BUILD)/final)
HANDOFF_THREADS ?= 4
HANDOFF_MODE_THREADS ?= 2
HANDOFF_MODES = func shift
# Committed constraints of each mode. Release 2.0's function mode has its grade's period.
HANDOFF_MODE_SDC = $(if $(HANDOFF_FAST_GRADE),$$([ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC)),constraints/$$mode.sdc)
# Later releases keep the pins of their revision's release 1.0. Release 2.0's make is given
# revision A's, since its own $(BUILD) is the grade's folder.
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

# core_clk period of releases 1.0 to 1.3, and of release 2.0 (FAST_CORE_PERIOD), in ps
RELEASE1_CORE_PERIOD = 673.4
HANDOFF_CORE_PERIOD = $(if $(HANDOFF_FAST_GRADE),$(FAST_CORE_PERIOD),$(RELEASE1_CORE_PERIOD))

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

.PHONY: handoff handoff-all handoff-check handoff-check-all handoff-fast handoff-check-fast handoff-period-case

# Release 2.0 takes its cells, libraries and function SDC from its grade's settings, so its views
# are written and read back in the make of flow/fast.mk. Its views and logs stay beside the
# others in $(HANDOFF_ROOT).
ifneq ($(filter handoff handoff-check,$(MAKECMDGOALS)),)
ifeq ($(GRADE)$(HANDOFF_FAST_GRADE),fast)
$(error handoff: release $(HANDOFF_RELEASE) is not of the fast grade (make handoff HANDOFF_RELEASE=2.0, without GRADE))
endif
ifneq ($(HANDOFF_FAST_GRADE),)
ifneq ($(HANDOFF_REVISION),a)
$(error handoff: release 2.0 has revision A only)
endif
ifeq ($(filter release final,$(HANDOFF_FAST_LAYOUT)),)
$(error handoff: HANDOFF_FAST_LAYOUT is $(HANDOFF_FAST_LAYOUT), not release or final)
endif
endif
endif

ifeq ($(HANDOFF_FAST_GRADE)$(GRADE),2.0)
handoff handoff-check:
	+$(FAST_MAKE) $@ HANDOFF_ROOT=$(HANDOFF_ROOT) HANDOFF_PIN_DEF=$(HANDOFF_PIN_DEF)
endif

handoff-fast:
	+$(MAKE) --no-print-directory handoff HANDOFF_RELEASE=2.0

handoff-check-fast:
	+$(MAKE) --no-print-directory handoff-check HANDOFF_RELEASE=2.0

ifneq ($(HANDOFF_FAST_GRADE)$(GRADE),2.0)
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
ifneq ($(HANDOFF_FAST_GRADE)$(GRADE),2.0)
handoff-check:
	@for view in $(HANDOFF_VIEWS); do test -s $(HANDOFF_DIR)/$$view || { echo "READBACK FAIL: missing view $(HANDOFF_DIR)/$$view"; exit 1; }; done
	@for file in $(HANDOFF_DEF) $(HANDOFF_ECO_DEF); do test -f $$file || { echo "READBACK FAIL: missing $$file"; exit 1; }; done
	$(call handoff_same_layout,READBACK FAIL:)
	@mkdir -p $(HANDOFF_LOGS)
	$(call handoff_period,$(HANDOFF_DIR),$(HANDOFF_LOGS),$(HANDOFF_CORE_PERIOD))
	$(PYTHON) scripts/check_abstract.py $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_DEF)
	$(if $(HANDOFF_LATER),@echo "release $(HANDOFF_RELEASE)'s abstract against release 1.0's routed DEF"; \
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

# Bad input for the period check: release 1.3's views, at 1.485 GHz, read as release 2.0's. Every
# other readback compares views with each other and passes them. The check must fail on the
# function SDC and on the SDC that the models were written from, naming the period.
HANDOFF_PERIOD_CASE_DIR = $(HANDOFF_ROOT)/1.3/a
HANDOFF_PERIOD_CASE_LOGS = $(HANDOFF_ROOT)/logs/1.3/a
HANDOFF_PERIOD_CASE_LOG = $(HANDOFF_ROOT)/logs/cases/period.log
handoff-period-case:
	@mkdir -p $(dir $(HANDOFF_PERIOD_CASE_LOG))
	@echo "case: release 1.3's views read as release 2.0's"
	@$(call handoff_period,$(HANDOFF_PERIOD_CASE_DIR),$(HANDOFF_PERIOD_CASE_LOGS),$(FAST_CORE_PERIOD)) \
	  > $(HANDOFF_PERIOD_CASE_LOG) 2>&1; status=$$?; grep '^FAULT' $(HANDOFF_PERIOD_CASE_LOG) | sed 's/^/  /'; \
	  if [ $$status -eq 0 ]; then echo "READBACK FAIL: the period check passed release 1.3's views as release 2.0's"; exit 1; fi; \
	  for sdc in $(DESIGN_TOP)_func.sdc views.sdc; do \
	    grep -q "^FAULT: $$sdc: core_clk has a period of $(RELEASE1_CORE_PERIOD) ps, not $(FAST_CORE_PERIOD) ps" $(HANDOFF_PERIOD_CASE_LOG) || \
	      { echo "READBACK FAIL: the period check failed without naming the period of $$sdc"; tail -n 3 $(HANDOFF_PERIOD_CASE_LOG); exit 1; }; \
	  done
	@echo "case: failed as it should, on $$(grep -c '^FAULT' $(HANDOFF_PERIOD_CASE_LOG)) faults"

handoff-check-all:
	$(MAKE) --no-print-directory handoff-check HANDOFF_REVISION=a
	$(MAKE) --no-print-directory handoff-check HANDOFF_REVISION=b
	$(MAKE) --no-print-directory handoff-check HANDOFF_REVISION=a HANDOFF_RELEASE=1.1
	$(MAKE) --no-print-directory handoff-check HANDOFF_REVISION=b HANDOFF_RELEASE=1.1
	$(MAKE) --no-print-directory handoff-check HANDOFF_REVISION=a HANDOFF_RELEASE=1.2
	$(MAKE) --no-print-directory handoff-check HANDOFF_REVISION=b HANDOFF_RELEASE=1.2
	$(MAKE) --no-print-directory handoff-check HANDOFF_REVISION=a HANDOFF_RELEASE=1.3
	$(MAKE) --no-print-directory handoff-check HANDOFF_REVISION=b HANDOFF_RELEASE=1.3
