# Hand-off views of revision A (from $(BUILD)) or B (from $(BUILD)/revb), of release 1.0, 1.1, 1.2
# or 1.3, and their readback

HANDOFF_REVISION ?= $(if $(filter b B,$(REVISION)),b,a)
HANDOFF_BUILD ?= $(if $(filter b,$(HANDOFF_REVISION)),$(BUILD)/revb,$(BUILD))
HANDOFF_ROOT ?= $(BUILD)/handoff
# Release 1.0 (the routed layout of the flow), 1.1 (ECO 1 on it, flow/eco1.mk), 1.2 (spare
# cells on release 1.1, flow/spares.mk) or 1.3 (ECO 2 on release 1.2's spares, flow/eco2.mk)
HANDOFF_RELEASE ?= 1.0
HANDOFF_LATER = $(filter 1.1 1.2 1.3,$(HANDOFF_RELEASE))
HANDOFF_SPARES = $(filter 1.2 1.3,$(HANDOFF_RELEASE))
HANDOFF_TAG = $(if $(HANDOFF_LATER),$(HANDOFF_RELEASE)/,)$(HANDOFF_REVISION)
HANDOFF_DIR = $(HANDOFF_ROOT)/$(HANDOFF_TAG)
HANDOFF_LOGS = $(HANDOFF_ROOT)/logs/$(HANDOFF_TAG)
# Folders of the layout's database, SPEF and DEF, and of its GDS, netlist and DEF: release 1.0
# takes the ECO stage's database and the final stage's files, releases 1.1 to 1.3 the final stage
# of ECO 1, of the spare stage and of ECO 2.
HANDOFF_LATER_DIR = $(if $(filter 1.3,$(HANDOFF_RELEASE)),$(ECO2_DIR),$(if $(filter 1.2,$(HANDOFF_RELEASE)),$(SPARES_DIR),$(ECO1_DIR)))/$(HANDOFF_REVISION)/final
HANDOFF_DB_DIR = $(if $(HANDOFF_LATER),$(HANDOFF_LATER_DIR),$(HANDOFF_BUILD)/eco)
HANDOFF_FINAL_DIR = $(if $(HANDOFF_LATER),$(HANDOFF_LATER_DIR),$(HANDOFF_BUILD)/final)
HANDOFF_THREADS ?= 4
HANDOFF_MODES = func shift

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

# A model may be this much more optimistic than the flat block, and this much more pessimistic
# beyond the reference pin's early to late spread, which flat timing partly credits back (ps).
HANDOFF_BOUND ?= 5

# Sessions of plain OpenROAD on the routed DEF, one for each mode at once
define handoff_modes
	pids=""; for mode in $(HANDOFF_MODES); do \
	  TIMING_CORNERS="$(TIMING_CORNERS)" DEF_FILE=$(HANDOFF_DEF) SPEF_FILE=$(HANDOFF_DB_DIR)/$(DESIGN_TOP).spef $(1) \
	    openroad -no_splash -no_init -exit -threads 2 $(2) > $(HANDOFF_LOGS)/$(3)$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -n 5 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LOGS)/$(3)$(mode).log); exit 1; fi
endef

.PHONY: handoff handoff-all handoff-check handoff-check-all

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
	$(call handoff_modes,SDC_FILE=constraints/$$mode.sdc OUTPUT_SDC=$(HANDOFF_DIR)/$(DESIGN_TOP)_$$mode.sdc \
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

handoff-all:
	$(MAKE) --no-print-directory handoff HANDOFF_REVISION=a
	$(MAKE) --no-print-directory handoff HANDOFF_REVISION=b
	$(MAKE) --no-print-directory handoff HANDOFF_REVISION=a HANDOFF_RELEASE=1.1
	$(MAKE) --no-print-directory handoff HANDOFF_REVISION=b HANDOFF_RELEASE=1.1
	$(MAKE) --no-print-directory handoff HANDOFF_REVISION=a HANDOFF_RELEASE=1.2
	$(MAKE) --no-print-directory handoff HANDOFF_REVISION=b HANDOFF_RELEASE=1.2
	$(MAKE) --no-print-directory handoff HANDOFF_REVISION=a HANDOFF_RELEASE=1.3
	$(MAKE) --no-print-directory handoff HANDOFF_REVISION=b HANDOFF_RELEASE=1.3

# Readback: the abstract's pins against the routed DEF, the delivered SDC against the committed
# one in a plain session, and the block from its abstract and models against its flat timing
handoff-check:
	@for view in $(HANDOFF_VIEWS); do test -s $(HANDOFF_DIR)/$$view || { echo "READBACK FAIL: missing view $(HANDOFF_DIR)/$$view"; exit 1; }; done
	@for file in $(HANDOFF_DEF) $(HANDOFF_ECO_DEF); do test -f $$file || { echo "READBACK FAIL: missing $$file"; exit 1; }; done
	$(call handoff_same_layout,READBACK FAIL:)
	@mkdir -p $(HANDOFF_LOGS)
	$(PYTHON) scripts/check_abstract.py $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_DEF)
	$(if $(HANDOFF_LATER),@echo "release $(HANDOFF_RELEASE)'s abstract against release 1.0's routed DEF"; \
	  $(PYTHON) scripts/check_abstract.py $(HANDOFF_DIR)/$(DESIGN_TOP).lef $(HANDOFF_BUILD)/final/$(DESIGN_TOP).def)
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

handoff-check-all:
	$(MAKE) --no-print-directory handoff-check HANDOFF_REVISION=a
	$(MAKE) --no-print-directory handoff-check HANDOFF_REVISION=b
	$(MAKE) --no-print-directory handoff-check HANDOFF_REVISION=a HANDOFF_RELEASE=1.1
	$(MAKE) --no-print-directory handoff-check HANDOFF_REVISION=b HANDOFF_RELEASE=1.1
	$(MAKE) --no-print-directory handoff-check HANDOFF_REVISION=a HANDOFF_RELEASE=1.2
	$(MAKE) --no-print-directory handoff-check HANDOFF_REVISION=b HANDOFF_RELEASE=1.2
	$(MAKE) --no-print-directory handoff-check HANDOFF_REVISION=a HANDOFF_RELEASE=1.3
	$(MAKE) --no-print-directory handoff-check HANDOFF_REVISION=b HANDOFF_RELEASE=1.3
