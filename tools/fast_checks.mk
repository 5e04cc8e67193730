# Checks of release 2.0, the 1.65 GHz grade, on its stages in $(BUILD)/fast, and their bad inputs.
# Each wrapper runs the grade's own make (FAST_MAKE, flow/fast.mk), so the checks read the grade's
# settings and folders. No stage is started from here.

.PHONY: fast-check-floorplan fast-check-vt fast-scan-shift fast-pins fast-check-cases fast-release-floorplan \
  fast-release-spares fast-release-scan-shift fast-release-list fast-equivalence

# Floorplan, utilization, chains, sequential cells and clock gates of the placed design
fast-check-floorplan:
	+$(FAST_MAKE) check-floorplan

# SLVT share after synthesis and on the DEF of placement, clock tree, routing and final views
fast-check-vt:
	+$(FAST_MAKE) check-vt

# Scan shift on the placed database, with the SLVT models beside the LVT ones
fast-scan-shift:
	+$(FAST_MAKE) scan-shift

# Every pin as revision A has it in release 1.0
FAST_PINS_DEF ?= $(FAST_BUILD)/release/final/$(DESIGN_TOP).def
PINS_REFERENCE ?= $(FINAL_DIR)/$(DESIGN_TOP).def
fast-pins:
	$(PYTHON) scripts/check_pins.py $(PINS_REFERENCE) $(FAST_PINS_DEF)

# The final layout with its spare groups: floorplan and chains with the spare flops apart, whole
# groups and their reach, scan shift, the spare list and equivalence with release 1.3's RTL
FAST_RELEASE_LAYOUT = $(FAST_BUILD)/release/final/$(DESIGN_TOP)
fast-release-floorplan:
	+$(FAST_MAKE) check-floorplan CHECK_DEF=$(FAST_RELEASE_LAYOUT).def CHECK_SPARE_GROUPS=$(SPARE_GROUPS_A) CHECK_ROUTED=1

fast-release-spares:
	$(PYTHON) scripts/check_spares.py $(FAST_RELEASE_LAYOUT).def --groups $(SPARE_GROUPS_A)

fast-release-scan-shift:
	+$(FAST_MAKE) scan-shift SCAN_DB=$(FAST_RELEASE_LAYOUT).odb SCAN_SPARE_GROUPS=$(SPARE_GROUPS_A) \
	  SCAN_DIR=$(FAST_BUILD)/checks/release/scan

fast-release-list:
	$(PYTHON) scripts/spare_list.py $(FAST_RELEASE_LAYOUT).def $(FAST_BUILD)/release/final/spares.csv

fast-equivalence:
	@test -f $(FAST_RELEASE_LAYOUT).v || { echo "missing $(FAST_RELEASE_LAYOUT).v"; exit 1; }
	+$(FAST_MAKE) equivalence EQ_NETLIST=$(FAST_RELEASE_LAYOUT).v EQ_SCAN=1 EQ_CLONED_GATES=1 EQ_DESIGN=$(ECO2_DESIGN) \
	  EQ_DIR=$(abspath $(FAST_BUILD))/checks/release/equivalence

# The grade's make has a FINAL_DIR of its own, so it is given release 1.0's DEF
fast-check-cases:
	+$(FAST_MAKE) grade-check-cases PINS_REFERENCE=$(PINS_REFERENCE)

ifeq ($(GRADE),fast)
VT_INPUTS = $(SYNTH_NETLIST) $(foreach folder,$(PLACE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(FINAL_DIR) $(BUILD)/release/final,$(folder)/$(DESIGN_TOP).def)

# Bad inputs, made from the grade's placed design and synthesized netlist and from release 1.0's
# final DEF: one flop turned SLVT in the DEF and in the netlist, one SLVT clock gate, SLVT cells
# past the share, a stage's DEF that is missing, and one pin moved by a track.
CASE_FLOP = DFFHQNx1_ASAP7_75t_SL
CASE_GATE = ICGx1_ASAP7_75t_L
CASE_PIN = frame_sync
CASE_PIN_LAYER = M4

.PHONY: grade-check-cases grade-scan-case
grade-check-cases: $(SCAN_MODELS)
	@mkdir -p $(CASES_DIR)/scan
	awk '!done && $$1 == "-" && $$3 == "$(SCAN_FLOP)" { sub(/ $(SCAN_FLOP) /, " $(CASE_FLOP) "); done = 1 } { print }' \
	  $(CHECK_DEF) > $(CASES_DIR)/slvt_flop.def
	$(call expect_failure,fast-floorplan-slvt-flop,$(PYTHON) scripts/check_floorplan.py $(CASES_DIR)/slvt_flop.def --revision $(CHECK_REVISION),sequential cells: [^ ]+ \($(CASE_FLOP)\) is on no chain)
	@grep -q 'scan: chain [0-9]* broken after' $(CASES_DIR)/fast-floorplan-slvt-flop.log
	awk '!done && $$1 == "-" && $$3 == "$(CASE_GATE)" { sub(/ $(CASE_GATE) /, " $(CASE_GATE:_L=_SL) "); done = 1 } { print }' \
	  $(CHECK_DEF) > $(CASES_DIR)/slvt_gate.def
	$(call expect_failure,fast-floorplan-slvt-gate,$(PYTHON) scripts/check_floorplan.py $(CASES_DIR)/slvt_gate.def --revision $(CHECK_REVISION),clock gates: [^ ]+ is an SLVT clock gate \($(CASE_GATE:_L=_SL)\))
	@test $$(awk '/LVT allowed only$$/ { faults = 1; next } /^FLOORPLAN/ { faults = 0 } faults' \
	  $(CASES_DIR)/fast-floorplan-slvt-gate.log | wc -l) -eq 1 || { echo "case fast-floorplan-slvt-gate: more than the clock gate failed"; exit 1; }
	INPUT_DB=$(SCAN_DB) NETLIST_FILE=$(CASES_DIR)/scan/placed.v $(LAYOUT_TOOL) -exit scripts/write_netlist.tcl \
	  > $(CASES_DIR)/scan/netlist.log 2>&1 || { tail -5 $(CASES_DIR)/scan/netlist.log; exit 1; }
	awk '!done && $$1 == "$(SCAN_FLOP)" { sub(/$(SCAN_FLOP)/, "$(CASE_FLOP)"); done = 1 } { print }' \
	  $(CASES_DIR)/scan/placed.v > $(CASES_DIR)/scan/slvt_flop.v
	$(call expect_failure,fast-scan-slvt-flop,$(MAKE) --no-print-directory grade-scan-case,sequential cell [^ ]+ \($(CASE_FLOP)\) is on no chain)
	awk -v share=33 -f tests/cases/slvt_share.awk $(SYNTH_NETLIST) $(SYNTH_NETLIST) > $(CASES_DIR)/vt_over.v
	$(call expect_failure,fast-vt-over,$(PYTHON) scripts/check_vt.py $(CASES_DIR)/vt_over.v,SLVT share 33\.0[0-9]% is above 32%)
	$(call expect_failure,fast-vt-missing,$(PYTHON) scripts/check_vt.py $(CASES_DIR)/no_stage.def $(SYNTH_NETLIST),no_stage.def: error: missing file)
	awk '$$1 == "TRACKS" && $$2 == "Y" && $$9 == "$(CASE_PIN_LAYER)" { step = $$7 } /^PINS / { pins = 1 } /^END PINS/ { pins = 0 } \
	  pins && $$1 == "-" && $$2 == "$(CASE_PIN)" { pin = 1 } pin && $$2 == "FIXED" { $$5 += step; pin = 0 } { print }' \
	  $(PINS_REFERENCE) > $(CASES_DIR)/pin_moved.def
	$(call expect_failure,fast-pins-moved,$(PYTHON) scripts/check_pins.py $(PINS_REFERENCE) $(CASES_DIR)/pin_moved.def,pin $(CASE_PIN) moved from FIXED \([0-9]+. [0-9]+\) N in release 1.0 to FIXED)
	@test $$(grep -c '^pin ' $(CASES_DIR)/fast-pins-moved.log) -eq 1 || { echo "case fast-pins-moved: more than one pin differs"; exit 1; }
	@echo "every check of the grade failed on its bad input"

grade-scan-case:
	$(call scan_run,$(CASES_DIR)/scan/slvt_flop.v,$(CASES_DIR)/scan)
endif
