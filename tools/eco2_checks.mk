# Checks of release 1.3 (ECO 2) on each revision's layout, with the spare cells that the change uses
# named in its assignment table, and their bad inputs. No stage is started from here.

ECO2_LAYOUTS ?= $(BUILD)/eco2
ECO2_ASSIGNMENT ?= eco/eco2_assignment.csv
# Farthest a site may lie from a whole group in release 1.3 (flow/settings.mk)
ECO2_SPARE_BOUND ?= $(ECO2_SPARE_DISTANCE)
ECO2_REVISIONS = a b
ECO2_GROUPS_a = $(SPARE_GROUPS_A)
ECO2_GROUPS_b = $(SPARE_GROUPS_B)
ECO2_KEPT_b = --kept-from $(PLACE_DIR)/$(DESIGN_TOP).def
ECO2_LAYOUT = $(ECO2_LAYOUTS)/$(1)/final/$(DESIGN_TOP)

.PHONY: $(foreach check,scan-shift check-floorplan check-spares list,$(addprefix eco2-$(check)-,$(ECO2_REVISIONS))) \
  eco2-scan-netlist eco2-used-checks eco2-check-cases

# Scan shift through every chain of the final netlist, the used spare flops on theirs
$(addprefix eco2-scan-shift-,$(ECO2_REVISIONS)): eco2-scan-shift-%:
	+$(MAKE) --no-print-directory eco2-scan-netlist ECO2_SCAN_NETLIST=$(call ECO2_LAYOUT,$*).v \
	  ECO2_SCAN_DIR=$(ECO2_LAYOUTS)/checks/$*/scan SCAN_SPARE_GROUPS=$(ECO2_GROUPS_$*) SCAN_USED=$(ECO2_ASSIGNMENT)

eco2-scan-netlist: $(SCAN_MODELS)
	@test -f $(ECO2_SCAN_NETLIST) || { echo "missing $(ECO2_SCAN_NETLIST)"; exit 1; }
	@mkdir -p $(ECO2_SCAN_DIR)
	$(call scan_run,$(ECO2_SCAN_NETLIST),$(ECO2_SCAN_DIR))

# Placement is frozen, so the utilization is not judged
$(addprefix eco2-check-floorplan-,$(ECO2_REVISIONS)): eco2-check-floorplan-%:
	$(PYTHON) scripts/check_floorplan.py $(call ECO2_LAYOUT,$*).def --revision $* --routed \
	  --spare-groups $(ECO2_GROUPS_$*) --used $(ECO2_ASSIGNMENT) $(ECO2_KEPT_$*)

# The table against the layout, the groups that the change leaves whole, and the distance from
# every site to the nearest of them
$(addprefix eco2-check-spares-,$(ECO2_REVISIONS)): eco2-check-spares-%:
	$(PYTHON) scripts/check_spares.py $(call ECO2_LAYOUT,$*).def --groups $(ECO2_GROUPS_$*) \
	  --used $(ECO2_ASSIGNMENT) --bound $(ECO2_SPARE_BOUND)

# Table of the spare cells for the chip team, each used one with its patch cell
$(addprefix eco2-list-,$(ECO2_REVISIONS)): eco2-list-%:
	$(PYTHON) scripts/spare_list.py $(call ECO2_LAYOUT,$*).def $(ECO2_LAYOUTS)/$*/final/spares.csv \
	  --used $(ECO2_ASSIGNMENT)

# A plausible release 1.3 of both revisions, made from release 1.2 by tests/cases/spares_used.py
# with the cells of ECO2_USED_TABLE: two flops stitched into chain 16 after ECO2_USED_AFTER, four
# gates on patch nets. The release 1.2 layouts are read, never made, from here.
ECO2_CASES_DIR ?= $(BUILD)/cases/eco2
ECO2_USED_TABLE = tests/cases/eco2_used.csv
ECO2_USED_AFTER = u_regs.occ_left[15]$$_SDFFE_PP0P_
ECO2_USED = $(PYTHON) tests/cases/spares_used.py --after '$(ECO2_USED_AFTER)' $(ECO2_USED_TABLE)
ECO2_USED_LAYOUT = $(ECO2_CASES_DIR)/used/$(1)/final/$(DESIGN_TOP)

$(ECO2_CASES_DIR)/used/%: $(ECO2_USED_TABLE) tests/cases/spares_used.py tests/cases/spares_faults.py
	@mkdir -p $(@D)
	$(ECO2_USED) $(SPARES_DIR)/$* $@

eco2-used-checks: $(foreach revision,$(ECO2_REVISIONS),$(addprefix $(call ECO2_USED_LAYOUT,$(revision)),.def .v))
	+$(MAKE) --no-print-directory $(foreach check,check-spares check-floorplan list scan-shift,$(addprefix eco2-$(check)-,$(ECO2_REVISIONS))) \
	  ECO2_LAYOUTS=$(ECO2_CASES_DIR)/used ECO2_ASSIGNMENT=$(ECO2_USED_TABLE)

# Bad inputs: copies of revision A's release 1.2 netlist and layout with the used cells, where the
# last used flop keeps its CLK on its tie net or stays off its chain, and tables that assign a
# spare twice, name a missing spare, a spare of another master and one whose inputs stay tied, or
# give a distance that is no number
eco2-check-cases: CASES_DIR = $(ECO2_CASES_DIR)
eco2-check-cases: $(SCAN_MODELS) $(call ECO2_USED_LAYOUT,a).def
	@mkdir -p $(ECO2_CASES_DIR)/scan
	$(ECO2_USED) --fault tied $(call SPARES_LAYOUT,a).v $(ECO2_CASES_DIR)/tied.v
	$(call expect_failure,eco2-scan-tied,$(MAKE) --no-print-directory eco2-scan-netlist ECO2_SCAN_NETLIST=$(ECO2_CASES_DIR)/tied.v \
	  ECO2_SCAN_DIR=$(ECO2_CASES_DIR)/scan SCAN_SPARE_GROUPS=$(SPARE_GROUPS_A) SCAN_USED=$(ECO2_USED_TABLE),used spare flop spare_[0-9_c]+_flop CLK is on the tie net)
	$(ECO2_USED) --fault unchained $(call SPARES_LAYOUT,a).v $(ECO2_CASES_DIR)/unchained.v
	$(call expect_failure,eco2-scan-unchained,$(MAKE) --no-print-directory eco2-scan-netlist ECO2_SCAN_NETLIST=$(ECO2_CASES_DIR)/unchained.v \
	  ECO2_SCAN_DIR=$(ECO2_CASES_DIR)/scan SCAN_SPARE_GROUPS=$(SPARE_GROUPS_A) SCAN_USED=$(ECO2_USED_TABLE),used spare flop spare_[0-9_c]+_flop is on no chain)
	$(ECO2_USED) --fault tied $(call SPARES_LAYOUT,a).def $(ECO2_CASES_DIR)/tied.def
	$(call expect_failure,eco2-floorplan-tied,$(PYTHON) scripts/check_floorplan.py $(ECO2_CASES_DIR)/tied.def --routed \
	  --spare-groups $(SPARE_GROUPS_A) --used $(ECO2_USED_TABLE),used spare flops: used spare flop spare_[0-9_c]+_flop CLK is on the tie net)
	$(ECO2_USED) --fault unchained $(call SPARES_LAYOUT,a).def $(ECO2_CASES_DIR)/unchained.def
	$(call expect_failure,eco2-floorplan-unchained,$(PYTHON) scripts/check_floorplan.py $(ECO2_CASES_DIR)/unchained.def --routed \
	  --spare-groups $(SPARE_GROUPS_A) --used $(ECO2_USED_TABLE),used spare flops: used spare flop spare_[0-9_c]+_flop is on no chain)
	$(call expect_failure,eco2-assigned-twice,$(PYTHON) scripts/check_spares.py $(call ECO2_USED_LAYOUT,a).def \
	  --groups $(SPARE_GROUPS_A) --used tests/cases/eco2_assigned_twice.csv --bound $(ECO2_SPARE_BOUND),table: spare_06_07c_nand2_0 assigned twice)
	$(call expect_failure,eco2-table-faults,$(PYTHON) scripts/check_spares.py $(call ECO2_USED_LAYOUT,a).def \
	  --groups $(SPARE_GROUPS_A) --used tests/cases/eco2_table_faults.csv --bound $(ECO2_SPARE_BOUND),table: spare_99_99_nand2_0 is not in the layout)
	@grep -q 'table: spare_06_07c_xor2 is a XOR2x1_ASAP7_75t_L, the table gives NAND2x1_ASAP7_75t_L' $(CASES_DIR)/eco2-table-faults.log
	@grep -q 'spare_06_07c: spare_06_07c_aoi22, used by patch_9, has every input on the tie net' $(CASES_DIR)/eco2-table-faults.log
	sed 's/^patch_2,\(.*\),2\.64,/patch_2,\1,2.64 um,/' $(ECO2_USED_TABLE) > $(ECO2_CASES_DIR)/unread.csv
	$(call expect_failure,eco2-table-unread,$(PYTHON) scripts/check_spares.py $(call ECO2_USED_LAYOUT,a).def \
	  --groups $(SPARE_GROUPS_A) --used $(ECO2_CASES_DIR)/unread.csv --bound $(ECO2_SPARE_BOUND),unread.csv:3: distance .2.64 um.)
	$(call expect_failure,eco2-list-twice,$(PYTHON) scripts/spare_list.py $(call ECO2_USED_LAYOUT,a).def \
	  $(ECO2_CASES_DIR)/spares_twice.csv --used tests/cases/eco2_assigned_twice.csv,spare_06_07c_nand2_0 assigned twice)
	@echo "every release 1.3 check failed on its bad input"
