# Project checks of the layout: floorplan, threshold voltages, clock tree and scan shift

CHECKS_DIR ?= $(BUILD)/checks
CHECK_REVISION ?= a
CHECK_DEF ?= $(BUILD)/place/$(DESIGN_TOP).def
CHECK_SPARE_GROUPS ?= 0
VT_INPUTS ?= $(SYNTH_NETLIST) $(CHECK_DEF)
CHECK_THREADS ?= 4

.PHONY: check-floorplan check-vt check-clock slack-gap scan-shift scan-models check-cases scan-case

CHECK_ROUTED ?= 0
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(CHECK_DEF) --revision $(CHECK_REVISION) --spare-groups $(CHECK_SPARE_GROUPS) \
	  $(if $(filter 1,$(CHECK_ROUTED)),--routed)

check-vt:
	$(PYTHON) scripts/check_vt.py $(VT_INPUTS)

# Clock trees of core_clk and hclk, one timing run for each clock and corner, on extracted
# parasitics where the stage wrote them. The stage defaults to the clock tree's. The placed database, with no tree yet, can be measured
# with CLOCK_STAGE=place, and the routed one with CLOCK_STAGE=route.
CLOCK_STAGE ?= cts
CLOCK_DB ?= $(BUILD)/$(CLOCK_STAGE)/$(DESIGN_TOP).odb
CLOCK_DIR ?= $(CHECKS_DIR)/clock
CLOCK_SPEF ?= $(wildcard $(dir $(CLOCK_DB))$(DESIGN_TOP).spef)

# Each corner of TIMING_CORNERS is timed alone, with its own libraries (SS_LIB_FILES and so on).
check-clock:
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_DIR)/*.rpt
	@for corner in $(TIMING_CORNERS); do \
	  eval libs=\"\$$$$(echo $$corner | tr a-z A-Z)_LIB_FILES\"; \
	  if [ -z "$$libs" ]; then echo "corner $$corner: no libraries in the flow's settings"; continue; fi; \
	  for clock in core_clk hclk; do \
	    name=$$corner$$([ $$clock = core_clk ] || echo _$$clock); \
	    env -u TIMING_CORNERS INPUT_DB=$(CLOCK_DB) SPEF_FILE=$(CLOCK_SPEF) LIB_FILES="$$libs" CLOCK_CORNER=$$corner \
	      CLOCK_NAME=$$clock CLOCK_REPORT=$(CLOCK_DIR)/$$name.rpt $(LAYOUT_TOOL) -exit -threads $(CHECK_THREADS) \
	      scripts/clock_tree.tcl > $(CLOCK_DIR)/$$name.log 2>&1 \
	      || { echo "$$name: the timing run failed, see $(CLOCK_DIR)/$$name.log"; tail -3 $(CLOCK_DIR)/$$name.log; }; \
	  done; \
	done
	$(PYTHON) scripts/check_clock.py $(CLOCK_DIR)/*.rpt

# Slack of the worst endpoints in the flow's extraction against a sign-off run's (SIGNOFF_OUT)
# of the same layout, the gap that the ECO margins answer for. SLACK_DB defaults to revision A's
# release 1.0 database; SLACK_SPEF_BY_CORNER=1 reads its SPEF once for each corner rather than
# once for both.
SLACK_DIR ?= $(CHECKS_DIR)/slacks
SIGNOFF_OUT ?= $(BUILD)/signoff/slack
SLACK_DB ?= $(BUILD)/eco/$(DESIGN_TOP).odb
SLACK_SPEF_BY_CORNER ?= 0
slack-gap:
	@mkdir -p $(SLACK_DIR)
	@test -f $(SLACK_DB) || { echo "slack-gap: missing $(SLACK_DB)"; exit 1; }
	TIMING_CORNERS="$(TIMING_CORNERS)" INPUT_DB=$(SLACK_DB) SPEF_FILE=$(dir $(SLACK_DB))$(DESIGN_TOP).spef \
	  SPEF_BY_CORNER=$(SLACK_SPEF_BY_CORNER) ENDPOINT_COUNT=2000 SLACK_DIR=$(SLACK_DIR) \
	  $(LAYOUT_TOOL) -exit -threads $(CHECK_THREADS) flow/endpoint_slacks.tcl \
	  > $(SLACK_DIR)/slacks.log 2>&1 || { tail -3 $(SLACK_DIR)/slacks.log; exit 1; }
	$(PYTHON) scripts/slack_gap.py $(SLACK_DIR) $(SIGNOFF_OUT)

# Scan shift on the placed netlist, in the simulator with the kit's cell models. The cells are
# renamed to the _L flavour of the netlist, and the SRAM models write the word as given
# instead of ORing it into the old one.
SCAN_DIR ?= $(CHECKS_DIR)/scan
SCAN_DB ?= $(BUILD)/place/$(DESIGN_TOP).odb
SCAN_SPARE_GROUPS ?= 0
# An ECO's table of the spare cells it uses, whose flops are chain flops
SCAN_USED ?=
SCAN_MODELS = $(CHECKS_DIR)/kit/models.f
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog

scan-models: $(SCAN_MODELS)

# Release 2.0 (GRADE=fast) has SLVT cells beside the LVT ones, simulated with the same RVT models
# renamed to _SL. The other releases keep their models as they are.
ifeq ($(GRADE),fast)
define scan_models_slvt
	for file in $(KIT_VERILOG)/stdcell/asap7sc7p5t_*_RVT_*.v $(KIT_VERILOG)/stdcell/empty.v; do \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$file > $(1)/$$(basename $$file .v | sed 's/_RVT_/_SLVT_/; s/^empty$$/empty_SLVT/').v; \
	done
endef
endif

$(SCAN_MODELS):
	rm -rf $(@D)
	mkdir -p $(@D)
	for file in $(KIT_VERILOG)/stdcell/asap7sc7p5t_*_RVT_*.v $(KIT_VERILOG)/stdcell/empty.v; do \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$file > $(@D)/$$(basename $$file | sed 's/_RVT_/_LVT_/'); \
	done
	$(call scan_models_slvt,$(@D))
	for name in fakeram_256x128 fakeram7_256x32; do \
	  sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $(KIT_VERILOG)/$$name.v > $(@D)/$$name.v; \
	  grep -q 'mem\[addr_in\] <= wd_in;' $(@D)/$$name.v || { echo "$$name: write not replaced"; exit 1; }; \
	done
	ls $(@D)/*.v | sed 's/^/-v /' > $@

# Testbench for netlist $(1) in folder $(2), simulation and verdict
define scan_run
	$(PYTHON) scripts/scan_shift.py generate $(1) $(2) --spare-groups $(SCAN_SPARE_GROUPS)$(if $(SCAN_USED), --used $(SCAN_USED))
	{ cat $(SCAN_MODELS); echo $(1); echo $(2)/scan_shift_tb.sv; } > $(2)/files.f
	$(call scan_sim,$(2)) > $(2)/sim.log 2>&1; echo "simulator exit $$?" >> $(2)/sim.log
	$(PYTHON) scripts/scan_shift.py check $(2) $(2)/sim.log
endef

scan_sim = poppy sim -f $(1)/files.f --top scan_shift_tb -nospecify --timescale 1ns/1ps \
  --cache $(1)/poppy --build-threads $(CHECK_THREADS) --threads 1

# The netlist is written afresh from the placed database on every run, and the placement stage
# is never started from here.
scan-shift: $(SCAN_MODELS)
	@test -f $(SCAN_DB) || { echo "missing $(SCAN_DB)"; exit 1; }
	@mkdir -p $(SCAN_DIR)
	INPUT_DB=$(SCAN_DB) NETLIST_FILE=$(SCAN_DIR)/$(DESIGN_TOP).v $(LAYOUT_TOOL) -exit scripts/write_netlist.tcl \
	  > $(SCAN_DIR)/netlist.log 2>&1 || { tail -5 $(SCAN_DIR)/netlist.log; exit 1; }
	$(call scan_run,$(SCAN_DIR)/$(DESIGN_TOP).v,$(SCAN_DIR))

# Bad inputs. Each check must fail on its case and print the fault named after it. The cases
# that corrupt a copy of the placed design need the placement stage's DEF and database.
CASES_DIR = $(CHECKS_DIR)/cases

define expect_failure
	@echo "case $(1)"
	@$(2) > $(CASES_DIR)/$(1).log 2>&1; status=$$?; grep -v '^ *$$' $(CASES_DIR)/$(1).log | tail -4 | sed 's/^/  /'; \
	  if [ $$status -eq 0 ]; then echo "case $(1): the check passed its bad input"; exit 1; fi; \
	  grep -q -E '$(3)' $(CASES_DIR)/$(1).log || { echo "case $(1): failed without '$(3)'"; exit 1; }
endef

# Release comparison, the same release on both sides but for a sign-off report without its slack check
COMPARE_CASE = tests/cases/release_compare
COMPARE_CASE_ARGS = --revision a --clock $(COMPARE_CASE) $(COMPARE_CASE) \
  --flow-clock $(COMPARE_CASE)/clock_tree.rpt $(COMPARE_CASE)/clock_tree.rpt \
  --ports $(COMPARE_CASE)/port_classes.rpt $(COMPARE_CASE)/port_classes.rpt \
  --summary $(COMPARE_CASE)/summary.rpt $(COMPARE_CASE)/summary.rpt \
  --signoff $(COMPARE_CASE)/report.json $(COMPARE_CASE)/no_slack.json

check-cases: $(SCAN_MODELS)
	@mkdir -p $(CASES_DIR)/scan
	$(call expect_failure,floorplan-fragment,$(PYTHON) scripts/check_floorplan.py tests/cases/floorplan_faults.def,ends on the synchronizer first stage)
	@grep -q 'memory orientation: u_lb_left' $(CASES_DIR)/floorplan-fragment.log
	@grep -q 'pin east limit: irq' $(CASES_DIR)/floorplan-fragment.log
	@grep -q 'pin side: pix_left\[0\] is on the north edge' $(CASES_DIR)/floorplan-fragment.log
	@grep -q 'memory halo: 1 cells' $(CASES_DIR)/floorplan-fragment.log
	@grep -q 'memory pins: u_lb_left.u_line_1.u_ram has its pins on the west edge facing 5.000 um' $(CASES_DIR)/floorplan-fragment.log
	@grep -q 'layers: signal wires on M8' $(CASES_DIR)/floorplan-fragment.log
	sed -e 's/^\(    - u_lb_left.u_line_0.u_ram fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) [A-Z]* ;/\1 E ;/' \
	  -e '/^    - irq + NET irq /,/;/ s/FIXED ( [0-9]* /FIXED ( 320004 /' $(CHECK_DEF) > $(CASES_DIR)/turned.def
	$(call expect_failure,floorplan-turned,$(PYTHON) scripts/check_floorplan.py $(CASES_DIR)/turned.def --kept-from $(CHECK_DEF),memory orientation: u_lb_left.u_line_0.u_ram is R270)
	@grep -q 'pin east limit: irq reaches 320.016' $(CASES_DIR)/floorplan-turned.log
	@grep -q 'kept from revision A: pin irq' $(CASES_DIR)/floorplan-turned.log
	head -c 20000000 $(CHECK_DEF) > $(CASES_DIR)/cut.def
	$(call expect_failure,floorplan-cut,$(PYTHON) scripts/check_floorplan.py $(CASES_DIR)/cut.def,no END DESIGN)
	awk '/^DIEAREA/ { $$7 += 7776 } { print }' $(CHECK_DEF) > $(CASES_DIR)/wide.def
	$(call expect_failure,floorplan-wide,env CORE_WIDTH=$(shell awk 'BEGIN { printf "%.3f", $(CORE_WIDTH) + 7.776 }') \
	  $(PYTHON) scripts/check_floorplan.py $(CASES_DIR)/wide.def,utilization: [0-9.]+% does not round to 52%)
	@mkdir -p $(CASES_DIR)/slacks
	printf 'Endpoint Slack\n' > $(CASES_DIR)/slacks/ss.max.txt
	$(call expect_failure,slack-gap-empty,$(PYTHON) scripts/slack_gap.py $(CASES_DIR)/slacks $(CASES_DIR),holds no endpoint)
	awk '/^    - hwrite \+ NET hwrite / { pin = 1 } pin && /FIXED/ { $$4 += 1; pin = 0 } \
	  /^    - u_lb_left.u_line_0.u_ram / { $$(NF - 1) = "E" } { print }' $(FINAL_DIR)/$(DESIGN_TOP).def \
	  | sed -e 's/^    - res_sof + NET res_sof /    - res_held + NET res_held /' \
	  -e 's/^    - res_eol + NET res_eol /    - res_sof + NET res_sof /' \
	  -e 's/^    - res_held + NET res_held /    - res_eol + NET res_eol /' > $(CASES_DIR)/kept_moved.def
	$(call expect_failure,kept-pins,$(PYTHON) scripts/check_kept_pins.py $(FINAL_DIR)/$(DESIGN_TOP).def \
	  $(CASES_DIR)/kept_moved.def,pin hwrite moved from)
	@grep -q 'memory u_lb_left.u_line_0.u_ram turned from [A-Z]* to E' $(CASES_DIR)/kept-pins.log
	@grep -q 'east pins: order differs' $(CASES_DIR)/kept-pins.log
	sed 's/^reason = "counts request, core to fabric"/reason = "counts request"/' signoff/stereo_occ_revb.toml \
	  > $(CASES_DIR)/revb_drifted.toml
	$(call expect_failure,revb-config,$(PYTHON) scripts/check_revb_config.py signoff/stereo_occ.toml \
	  $(CASES_DIR)/revb_drifted.toml,crossing 4 differs in reason)
	$(call expect_failure,vt-slvt,$(PYTHON) scripts/check_vt.py tests/cases/vt_slvt.v,SLVT share 50.00% is above 32%)
	$(call expect_failure,clock-late,$(PYTHON) scripts/check_clock.py tests/cases/clock_ss_late.rpt tests/cases/clock_ff_unbuffered.rpt,ss: skew 74.7 ps is above 60 ps)
	@grep -q 'ss: insertion delay 395.2 ps is above 380 ps' $(CASES_DIR)/clock-late.log
	@grep -q 'ss: clock gate stage 52.5 ps is above 50 ps' $(CASES_DIR)/clock-late.log
	@grep -q 'ff: no clock tree' $(CASES_DIR)/clock-late.log
	@grep -q 'ss hclk: no report' $(CASES_DIR)/clock-late.log
	sed 's/^tree buffers/tree cells/' tests/cases/clock_ss_late.rpt > $(CASES_DIR)/clock_unread.rpt
	$(call expect_failure,clock-unread,$(PYTHON) scripts/check_clock.py $(CASES_DIR)/clock_unread.rpt tests/cases/clock_ff_unbuffered.rpt,can.t read .tree cells)
	INPUT_DB=$(SCAN_DB) NETLIST_FILE=$(CASES_DIR)/scan/placed.v $(LAYOUT_TOOL) -exit scripts/write_netlist.tcl \
	  > $(CASES_DIR)/scan/netlist.log 2>&1 || { tail -5 $(CASES_DIR)/scan/netlist.log; exit 1; }
	awk '/^ SDFHx1_/ && !done { found = 1 } found && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(1\047b0)"); found = 0; done = 1 } { print }' \
	  $(CASES_DIR)/scan/placed.v > $(CASES_DIR)/scan/se_low.v
	$(call expect_failure,scan-se-low,$(MAKE) --no-print-directory scan-case,chain [0-9]+: [0-9]+ mismatches and)
	INPUT_DB=$(SCAN_DB) FAULT_DB=$(CASES_DIR)/flow_faults.odb $(LAYOUT_TOOL) -exit tests/cases/flow_faults.tcl \
	  > $(CASES_DIR)/flow_faults.log 2>&1 || { tail -5 $(CASES_DIR)/flow_faults.log; exit 1; }
	$(call flow_check,$(CASES_DIR)/flow_faults.odb,tests/cases/flow_unmatched.sdc,1,$(CASES_DIR)/flow.rpt)
	sed 's/^ss_setup_wns_ps .*/ss_setup_wns_ps -12.5/; s/^router_markers .*/router_markers 3/' $(FLOW_SUMMARY) \
	  > $(CASES_DIR)/summary.rpt
	$(call expect_failure,flow-faults,$(PYTHON) scripts/check_flow.py --layout $(CASES_DIR)/flow.rpt \
	  --summary $(CASES_DIR)/summary.rpt --corners $(TIMING_CORNERS) --pending /dev/null,FLOW CHECK FAIL)
	@for fault in 'unmatched_constraints 1' 'unconstrained_endpoints [0-9]' 'is R90' 'is NONE' \
	  'supply_faults [0-9]' 'unrouted_nets [0-9]' 'router_markers 3' 'ss setup_wns_ps -12.5'; do \
	  grep -q "FAULT: .*$$fault" $(CASES_DIR)/flow-faults.log || { echo "case flow-faults: no fault '$$fault'"; exit 1; }; \
	done
	@mkdir -p $(CASES_DIR)/gate_copies/in
	sed '0,/_copy_1  (.ENA(/s/_copy_1  (.ENA([^)]*)/_copy_1  (.ENA(test_mode)/' $(FINAL_DIR)/$(DESIGN_TOP).v \
	  > $(CASES_DIR)/gate_copies/wrong_enable.v
	$(call expect_failure,gate-copies,$(PYTHON) tools/eqcheck_job.py --netlist $(CASES_DIR)/gate_copies/wrong_enable.v \
	  --stages $(SYNTH_DIR)/stages --folder $(CASES_DIR)/gate_copies $(addprefix --lib ,$(LIB_FILES)) --scan --cloned-gates,_copy_1: ENA is test_mode)
	printf 'unmatched_constraints 0\nunconstrained_endpoints 0\nmemory_faults 0\nsupply_faults 0\nunrouted_nets zero\n' \
	  > $(CASES_DIR)/flow_unread.rpt
	$(call expect_failure,flow-unread,$(PYTHON) scripts/check_flow.py --layout $(CASES_DIR)/flow_unread.rpt \
	  --summary $(FLOW_SUMMARY) --corners $(TIMING_CORNERS),can.t read .unrouted_nets zero)
	$(call expect_failure,port-scene,env -u TIMING_CORNERS PORT_CASE=scene INPUT_DB=$(SCAN_DB) STAGE_DIR=$(CASES_DIR) \
	  $(LAYOUT_TOOL) -exit -threads $(CHECK_THREADS) tests/cases/port_classes.tcl,scene ss is not loaded)
	$(call expect_failure,port-reset,env -u TIMING_CORNERS PORT_CASE=reset INPUT_DB=$(SCAN_DB) \
	  $(LAYOUT_TOOL) -exit -threads $(CHECK_THREADS) tests/cases/port_classes.tcl,port class reset: no register found)
	$(call expect_failure,abstract-faults,$(PYTHON) scripts/check_abstract.py tests/cases/abstract_faults.lef \
	  tests/cases/abstract_faults.def,missing pin: core_clk is in the DEF only)
	@for fault in 'extra pin: pix_ready' 'pin shapes: frame_sync' 'pin layers: irq is on M5' 'supply: VSS is on M8'; do \
	  grep -q "FAULT: $$fault" $(CASES_DIR)/abstract-faults.log || { echo "case abstract-faults: no fault '$$fault'"; exit 1; }; \
	done
	head -n 20 tests/cases/abstract_faults.def > $(CASES_DIR)/abstract_cut.def
	$(call expect_failure,abstract-cut,$(PYTHON) scripts/check_abstract.py tests/cases/abstract_faults.lef \
	  $(CASES_DIR)/abstract_cut.def,die area or whole PINS section)
	$(call expect_failure,readback-models,$(PYTHON) scripts/handoff_readback.py models --flat tests/cases/readback_flat.slack \
	  --model tests/cases/readback_model.slack --latency tests/cases/readback.latency --bound 5 \
	  --report $(CASES_DIR)/readback.rpt,frame_sync ss max: the model differs by \+9.0 ps)
	@grep -q "pix_ready ss min: can't be timed in the model" $(CASES_DIR)/readback-models.log
	sed 's/^irq ss max .*/irq ss max 640.000/' tests/cases/readback_flat.slack > $(CASES_DIR)/readback_delivered.slack
	$(call expect_failure,readback-sdc,$(PYTHON) scripts/handoff_readback.py sdc --committed tests/cases/readback_flat.slack \
	  --delivered $(CASES_DIR)/readback_delivered.slack,1 port slacks of .* differ)
	$(call expect_failure,readback-missing,$(MAKE) --no-print-directory handoff-check HANDOFF_ROOT=$(CASES_DIR)/no_views,READBACK FAIL: missing view)
	$(call expect_failure,compare-no-slack,$(PYTHON) scripts/release_compare.py $(COMPARE_CASE_ARGS),no_slack.json: no slack check)
	@test $$(grep -c '^error:' $(CASES_DIR)/compare-no-slack.log) -eq 1 || { echo "case compare-no-slack: more than the slack check failed"; exit 1; }
	@echo "every check failed on its bad input"

scan-case:
	$(call scan_run,$(CASES_DIR)/scan/se_low.v,$(CASES_DIR)/scan)

# Flow checks on the routed database, one timing run for each mode, then the verdict against
# signoff/pending. The routing stage is never started from here.
FLOW_CHECK_DIR ?= $(CHECKS_DIR)/flow
FLOW_CHECK_DB ?= $(BUILD)/route/$(DESIGN_TOP).odb
FLOW_SUMMARY ?= $(BUILD)/final/summary.rpt

define flow_check
	INPUT_DB=$(1) CHECK_SDC=$(2) CHECK_LAYOUT=$(3) CHECK_REPORT=$(4) $(LAYOUT_TOOL) -exit -threads $(CHECK_THREADS) \
	  flow/check_flow.tcl > $(4:.rpt=.log) 2>&1 || { tail -5 $(4:.rpt=.log); exit 1; }
endef

.PHONY: check-flow

check-flow:
	@test -f $(FLOW_CHECK_DB) || { echo "missing $(FLOW_CHECK_DB)"; exit 1; }
	@test -f $(FLOW_SUMMARY) || { echo "missing $(FLOW_SUMMARY)"; exit 1; }
	@rm -rf $(FLOW_CHECK_DIR)
	@mkdir -p $(FLOW_CHECK_DIR)
	$(call flow_check,$(FLOW_CHECK_DB),$(FUNC_SDC),1,$(FLOW_CHECK_DIR)/func.rpt)
	$(call flow_check,$(FLOW_CHECK_DB),$(SHIFT_SDC),0,$(FLOW_CHECK_DIR)/shift.rpt)
	$(PYTHON) scripts/check_flow.py --mode $(FLOW_CHECK_DIR)/shift.rpt --layout $(FLOW_CHECK_DIR)/func.rpt \
	  --summary $(FLOW_SUMMARY) --corners $(TIMING_CORNERS)

# Bad inputs of ECO 1's own checks: release A's chains against its ECO's (chain 16 is one flop
# longer), a fault list whose change alters no logic, and one whose text is not in the sources.
# They need revision A's ECO netlist and release A's final netlist.
.PHONY: eco1-check-cases
eco1-check-cases:
	@mkdir -p $(CASES_DIR)
	$(call expect_failure,eco1-chains,$(PYTHON) scripts/compare_chains.py $(FINAL_DIR)/$(DESIGN_TOP).v \
	  $(ECO1_DIR)/a/final/$(DESIGN_TOP).v,chain 16 differs at position)
	$(call expect_failure,eco1-fault-survives,$(MAKE) --no-print-directory eco1-faults ECO1_FAULTS=tests/cases/eco1_faults_harmless.txt \
	  ECO1_FAULT_DIR=$(CASES_DIR)/eco1-faults,fault comment-only: SURVIVED)
	$(call expect_failure,eco1-fault-unmatched,$(MAKE) --no-print-directory eco1-faults ECO1_FAULTS=tests/cases/eco1_faults_unmatched.txt \
	  ECO1_FAULT_DIR=$(CASES_DIR)/eco1-faults,stands 0 times)
	@echo "every ECO 1 check failed on its bad input"

# Bad inputs of ECO 2's fault list: one whose change alters no logic and one whose text is not
# in the sources. Their logs go with the faults, under ECO 2's own folder. The layout checks of
# release 1.3 (tools/eco2_checks.mk) give eco2-check-cases its recipe and their own cases.
.PHONY: eco2-check-cases eco2-fault-cases
eco2-check-cases: eco2-fault-cases
eco2-fault-cases: CASES_DIR = $(ECO2_FAULT_DIR)/cases
eco2-fault-cases:
	@mkdir -p $(CASES_DIR)
	$(call expect_failure,eco2-fault-survives,$(MAKE) --no-print-directory eco2-faults ECO2_FAULTS=tests/cases/eco2_faults_harmless.txt \
	  ECO2_FAULT_DIR=$(CASES_DIR)/eco2-faults,fault comment-only: SURVIVED)
	$(call expect_failure,eco2-fault-unmatched,$(MAKE) --no-print-directory eco2-faults ECO2_FAULTS=tests/cases/eco2_faults_unmatched.txt \
	  ECO2_FAULT_DIR=$(CASES_DIR)/eco2-faults,stands 0 times)
	@echo "every ECO 2 check failed on its bad input"

# Bad input of the equivalence job's renaming: a spare flop that the netlist lacks
.PHONY: equivalence-rename-case
eco2-check-cases: equivalence-rename-case
equivalence-rename-case: CASES_DIR = $(BUILD)/eco2/cases
equivalence-rename-case:
	@mkdir -p $(CASES_DIR)/rename/in
	echo 'spare_99_99_flop=u_regs.cfg_done$$_SDFF_PP0_' > $(CASES_DIR)/rename.txt
	$(call expect_failure,equivalence-rename,$(PYTHON) tools/eqcheck_job.py --netlist $(SPARES_DIR)/a/final/$(DESIGN_TOP).v \
	  --stages $(ECO2_SYNTH_DIR)/stages --folder $(CASES_DIR)/rename --lib $(firstword $(LIB_FILES)) --scan \
	  --rename-file $(CASES_DIR)/rename.txt,spare_99_99_flop: stands 0 times as an instance)
