# Equivalence of a netlist with the RTL (make equivalence EQ_NETLIST=... [EQ_SCAN=1])
#
# The checker refuses inputs behind a symbolic link and inputs in its working folder, so the job
# runs in the real path of the build folder with its inputs one folder below. control_rule is off
# because there are two clocks; glitches and crossings are left to the crossing check.

EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_SCAN ?= 0
# The clock tree stage copies clock gates, so the final netlist is compared with copies allowed.
EQ_CLONED_GATES ?= 0
EQ_THREADS ?= 4
EQ_DIR ?= $(shell mkdir -p $(BUILD) && readlink -f $(BUILD))/eqcheck
# The design description whose RTL the netlist is compared with (a patched copy's for an ECO)
EQ_DESIGN ?= design.json
EQ_RTL = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(EQ_DESIGN)'))['files']))")
# Synthesis stages that give the proof its hints
EQ_STAGES ?= $(SYNTH_DIR)/stages
EQ_LIBS = $(LIB_FILES) $(MACRO_LIB_FILES)
# A file of INSTANCE=REGISTER lines: spare flops that stand for registers are named as the
# registers in the copy
EQ_RENAME ?=

.PHONY: equivalence

equivalence: $(EQ_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(SYNTH_TOOL) ref --top $(DESIGN_TOP) $(addprefix --lib ,$(EQ_LIBS)) -G DISP_RANGE=$(DISP_RANGE) \
	  $(if $(filter 1,$(EQ_SCAN)),--remove-port scan_out) -o $(EQ_DIR)/in/ref.v \
	  --findings $(EQ_DIR)/in/findings.txt $(abspath $(EQ_RTL)) > $(EQ_DIR)/ref.log 2>&1 \
	  || { tail -5 $(EQ_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck_job.py --netlist $(EQ_NETLIST) --stages $(EQ_STAGES) --folder $(EQ_DIR) \
	  $(addprefix --lib ,$(abspath $(EQ_LIBS))) --threads $(EQ_THREADS) $(if $(filter 1,$(EQ_SCAN)),--scan) \
	  $(if $(filter 1,$(EQ_CLONED_GATES)),--cloned-gates) $(if $(EQ_RENAME),--rename-file $(EQ_RENAME))
	cd $(EQ_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -m1 'Verdict' $(EQ_DIR)/run.log || tail -5 $(EQ_DIR)/run.log; exit $$status

# The last netlist of the flow, with its scan chains
.PHONY: equivalence-final

equivalence-final:
	@test -f $(FINAL_DIR)/$(DESIGN_TOP).v || { echo "missing $(FINAL_DIR)/$(DESIGN_TOP).v"; exit 1; }
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(FINAL_DIR)/$(DESIGN_TOP).v EQ_SCAN=1 EQ_CLONED_GATES=1
