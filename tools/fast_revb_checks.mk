# Checks of release 2.1, the 1.65 GHz grade in revision B's outline, on its stages in
# $(FASTB_BUILD) (flow/fast_revb.mk), and their bad inputs. No stage is started from here.

FASTB_GRADE = GRADE=fast FAST_SOURCES=$(ECO2_SRC) REVISION=B
FASTB_LAYOUT = $(FASTB_BUILD)/release/final/$(DESIGN_TOP)
FAST_LAYOUT = $(FAST_BUILD)/release/final/$(DESIGN_TOP)
FASTB_CHECKS_DIR = $(FASTB_BUILD)/checks
FASTB_PINS_REFERENCE = $(REVB_BUILD)/final/$(DESIGN_TOP).def

.PHONY: fastb-check-floorplan fastb-release-floorplan fastb-release-spares fastb-release-scan-shift fastb-release-list \
  fastb-equivalence fastb-pins fastb-kept-pins fastb-chains fastb-check-cases fastb-layout-cases

# Placed design: revision B's outline and utilization, and release 2.0's memories and kept pins
fastb-check-floorplan:
	$(FASTB_GRADE) $(PYTHON) scripts/check_floorplan.py $(FASTB_BUILD)/place/$(DESIGN_TOP).def --revision b \
	  --kept-from $(FAST_BUILD)/place/$(DESIGN_TOP).def

# The final layout with its spare groups
fastb-release-floorplan:
	$(FASTB_GRADE) $(PYTHON) scripts/check_floorplan.py $(FASTB_LAYOUT).def --revision b --routed \
	  --spare-groups $(SPARE_GROUPS_B) --kept-from $(FAST_LAYOUT).def

fastb-release-spares:
	$(FASTB_GRADE) $(PYTHON) scripts/check_spares.py $(FASTB_LAYOUT).def --groups $(SPARE_GROUPS_B)

fastb-release-scan-shift:
	+$(FASTB_MAKE) scan-shift SCAN_DB=$(FASTB_LAYOUT).odb SCAN_SPARE_GROUPS=$(SPARE_GROUPS_B) \
	  SCAN_DIR=$(FASTB_CHECKS_DIR)/release/scan

fastb-release-list:
	$(PYTHON) scripts/spare_list.py $(FASTB_LAYOUT).def $(FASTB_BUILD)/release/final/spares.csv

fastb-equivalence:
	@test -f $(FASTB_LAYOUT).v || { echo "missing $(FASTB_LAYOUT).v"; exit 1; }
	+$(FASTB_MAKE) equivalence EQ_NETLIST=$(FASTB_LAYOUT).v EQ_SCAN=1 EQ_CLONED_GATES=1 EQ_DESIGN=$(ECO2_DESIGN) \
	  EQ_DIR=$(abspath $(FASTB_CHECKS_DIR))/release/equivalence

# Every pin as revision B has it in release 1.0, and release 2.0's pins and memories kept
fastb-pins:
	$(PYTHON) scripts/check_pins.py $(FASTB_PINS_REFERENCE) $(FASTB_LAYOUT).def

fastb-kept-pins:
	$(FASTB_GRADE) $(PYTHON) scripts/check_kept_pins.py $(FAST_LAYOUT).def $(FASTB_LAYOUT).def

# Release 2.0's chains, flop for flop in the same order
fastb-chains:
	$(PYTHON) scripts/compare_chains.py $(FAST_LAYOUT).v $(FASTB_LAYOUT).v

# Bad inputs: release 2.0's checks of the grade on revision B's placed design and pins, and
# revision B's own
fastb-check-cases: fastb-layout-cases
	+$(FASTB_MAKE) grade-check-cases PINS_REFERENCE=$(FASTB_PINS_REFERENCE)

# A memory moved by a site in the placed DEF; release 2.0's revision A layout judged as revision B;
# a kept pin moved by a track and two result pins swapped in the final DEF; chain 16 one flop
# short; a spare group taken out.
fastb-layout-cases: CASES_DIR = $(FASTB_CHECKS_DIR)/cases
fastb-layout-cases:
	@mkdir -p $(CASES_DIR)
	awk '!done && $$1 == "-" && $$2 == "u_warp_lr.u_zbuf.u_ram" { $$7 += 54; done = 1 } { print }' \
	  $(FASTB_BUILD)/place/$(DESIGN_TOP).def > $(CASES_DIR)/memory_moved.def
	$(call expect_failure,fastb-floorplan-memory,$(FASTB_GRADE) $(PYTHON) scripts/check_floorplan.py \
	  $(CASES_DIR)/memory_moved.def --revision b --kept-from $(FAST_BUILD)/place/$(DESIGN_TOP).def,kept from revision A: memory u_warp_lr.u_zbuf.u_ram)
	$(call expect_failure,fastb-floorplan-outline,$(FASTB_GRADE) $(PYTHON) scripts/check_floorplan.py \
	  $(FAST_BUILD)/place/$(DESIGN_TOP).def --revision b,utilization: [0-9.]+% does not round to 57%)
	awk '/^PINS / { pins = 1 } /^END PINS/ { pins = 0 } pins && $$1 == "-" && $$2 == "hwrite" { pin = 1 } \
	  pin && $$2 == "FIXED" { $$4 += 1; pin = 0 } { print }' $(FASTB_LAYOUT).def \
	  | sed -e 's/^    - res_sof + NET res_sof /    - res_held + NET res_held /' \
	  -e 's/^    - res_eol + NET res_eol /    - res_sof + NET res_sof /' \
	  -e 's/^    - res_held + NET res_held /    - res_eol + NET res_eol /' > $(CASES_DIR)/pins_moved.def
	$(call expect_failure,fastb-kept-pins,$(FASTB_GRADE) $(PYTHON) scripts/check_kept_pins.py $(FAST_LAYOUT).def \
	  $(CASES_DIR)/pins_moved.def,pin hwrite moved from)
	@grep -q 'east pins: order differs' $(CASES_DIR)/fastb-kept-pins.log
	$(call expect_failure,fastb-pins-swapped,$(PYTHON) scripts/check_pins.py $(FASTB_PINS_REFERENCE) \
	  $(CASES_DIR)/pins_moved.def,pin res_sof moved from)
	$(PYTHON) tests/cases/spares_faults.py bypass $(FASTB_LAYOUT).v $(CASES_DIR)/bypassed.v
	$(call expect_failure,fastb-chains,$(PYTHON) scripts/compare_chains.py $(FAST_LAYOUT).v $(CASES_DIR)/bypassed.v,chain [0-9]+)
	$(PYTHON) tests/cases/spares_faults.py drop $(FASTB_LAYOUT).def $(CASES_DIR)/dropped.def
	$(call expect_failure,fastb-spares-dropped,$(FASTB_GRADE) $(PYTHON) scripts/check_spares.py $(CASES_DIR)/dropped.def \
	  --groups $(SPARE_GROUPS_B),[0-9]+ spare groups. [0-9]+ expected|sites lie farther than)
	@echo "every check of release 2.1 failed on its bad input"
