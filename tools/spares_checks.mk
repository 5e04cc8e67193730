# Checks of release 1.2's spare groups on each revision's layout, and their bad inputs. No stage
# is started from here.

SPARES_DIR ?= $(BUILD)/spares
SPARES_REVISIONS ?= a b
SPARES_GROUPS_a = $(SPARE_GROUPS_A)
SPARES_GROUPS_b = $(SPARE_GROUPS_B)
SPARES_LAYOUT = $(SPARES_DIR)/$(1)/final/$(DESIGN_TOP)

.PHONY: $(foreach check,check list,$(addprefix spares-$(check)-,$(SPARES_REVISIONS))) spares-check-cases spares-scan-case

# Whole groups, their count, and the distance from every site to the nearest (SPARE_DISTANCE)
$(addprefix spares-check-,$(SPARES_REVISIONS)): spares-check-%:
	$(PYTHON) scripts/check_spares.py $(call SPARES_LAYOUT,$*).def --groups $(SPARES_GROUPS_$*)

# Table of the spare cells for the chip team
$(addprefix spares-list-,$(SPARES_REVISIONS)): spares-list-%:
	$(PYTHON) scripts/spare_list.py $(call SPARES_LAYOUT,$*).def $(SPARES_DIR)/$*/final/spares.csv

# Bad inputs: a small layout whose worst site is known, and copies of revision A's layout and
# netlist with one fault each (tests/cases/spares_faults.py): a spare flop's pin moved off its tie
# net, a released flop taken off its chain, and a group taken out. The copy without a group fails on
# its count or its distance; it proves the check only where spares-check-a passes.
SPARES_CASES_DIR = $(CASES_DIR)/spares
SPARES_FAULTS = $(PYTHON) tests/cases/spares_faults.py
SPARES_SCAN_NETLIST ?= $(SPARES_CASES_DIR)/untied.v

spares-check-cases: $(SCAN_MODELS)
	@mkdir -p $(SPARES_CASES_DIR)/scan
	$(call expect_failure,spares-reach,$(PYTHON) scripts/check_spares.py tests/cases/spares_reach.def --groups 2 --bound 18,the worst 37.775 um at .37.773)
	@grep -q '^734 sites lie farther than 18 um' $(CASES_DIR)/spares-reach.log
	@grep -q 'spare_01_00c: no cell spare_01_00c_xor2' $(CASES_DIR)/spares-reach.log
	@grep -q 'spare_01_00c: spare_01_00c_flop SE is on stray' $(CASES_DIR)/spares-reach.log
	$(SPARES_FAULTS) untie --pin CLK $(call SPARES_LAYOUT,a).v $(SPARES_CASES_DIR)/untied.v
	$(call expect_failure,spares-scan-untied,$(MAKE) --no-print-directory spares-scan-case \
	  SPARES_SCAN_NETLIST=$(SPARES_CASES_DIR)/untied.v SCAN_SPARE_GROUPS=$(SPARE_GROUPS_A),_flop CLK is on [^ ]+. not on spare_)
	$(SPARES_FAULTS) bypass $(call SPARES_LAYOUT,a).v $(SPARES_CASES_DIR)/bypassed.v
	$(call expect_failure,spares-scan-bypassed,$(MAKE) --no-print-directory spares-scan-case \
	  SPARES_SCAN_NETLIST=$(SPARES_CASES_DIR)/bypassed.v SCAN_SPARE_GROUPS=$(SPARE_GROUPS_A),1 of [0-9]+ scan flops are on no chain)
	$(SPARES_FAULTS) untie --pin D $(call SPARES_LAYOUT,a).def $(SPARES_CASES_DIR)/untied.def
	$(call expect_failure,spares-floorplan-untied,$(PYTHON) scripts/check_floorplan.py $(SPARES_CASES_DIR)/untied.def \
	  --routed --spare-groups $(SPARE_GROUPS_A),spare flops: spare_[0-9_c]+_flop D is on [^ ]+. not on spare_)
	$(SPARES_FAULTS) bypass $(call SPARES_LAYOUT,a).def $(SPARES_CASES_DIR)/bypassed.def
	$(call expect_failure,spares-floorplan-bypassed,$(PYTHON) scripts/check_floorplan.py $(SPARES_CASES_DIR)/bypassed.def \
	  --routed --spare-groups $(SPARE_GROUPS_A),scan: 1 scan flops on no chain)
	$(call expect_failure,spares-untied,$(PYTHON) scripts/check_spares.py $(SPARES_CASES_DIR)/untied.def \
	  --groups $(SPARE_GROUPS_A),spare_[0-9_c]+: spare_[0-9_c]+_flop D is on [^ ]+. not on the tie net)
	$(SPARES_FAULTS) drop $(call SPARES_LAYOUT,a).def $(SPARES_CASES_DIR)/dropped.def
	$(call expect_failure,spares-dropped,$(PYTHON) scripts/check_spares.py $(SPARES_CASES_DIR)/dropped.def \
	  --groups $(SPARE_GROUPS_A),[0-9]+ spare groups. [0-9]+ expected|sites lie farther than)
	@echo "every spare check failed on its bad input"

spares-scan-case:
	$(call scan_run,$(SPARES_SCAN_NETLIST),$(SPARES_CASES_DIR)/scan)
