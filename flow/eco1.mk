# ECO 1 (release 1.1): CTRL.ERR_IRQ_EN
# The patch in eco/ applies to a copy of the released RTL, bench and model, which synthesis
# turns into the reference netlist. Each revision's release 1.0 database then takes the
# changed cones by script (flow/eco1_*.tcl).

ECO1_DIR = $(BUILD)/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCH = eco/eco1.patch
ECO1_DESIGN = $(ECO1_DIR)/design.json
ECO1_COPIED = $(RTL_FILES) $(sort $(wildcard tb/*.sv model/*.py)) design.json

.PHONY: eco1-src eco1-synth
eco1-src: $(ECO1_DESIGN)

$(ECO1_DIR)/src.sha: FORCE
	$(call stage_hash,$@,$(ECO1_COPIED) $(ECO1_PATCH) scripts/eco_design.py,)

$(ECO1_DESIGN): $(ECO1_DIR)/src.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp --parents $(ECO1_COPIED) $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) < $(ECO1_PATCH)
	$(PYTHON) scripts/eco_design.py $(ECO1_SRC) > $@.new
	mv $@.new $@

# Reference netlist of the patched RTL, with the release's synthesis script and settings
ECO1_SYNTH_DIR = $(ECO1_DIR)/synth
ECO1_SYNTH_NETLIST = $(ECO1_SYNTH_DIR)/$(DESIGN_TOP).v
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
eco1-synth: $(ECO1_SYNTH_NETLIST)

$(ECO1_SYNTH_DIR)/inputs.sha: FORCE | $(ECO1_DESIGN)
	$(call stage_hash,$@,$(ECO1_RTL) tools/synth.tcl tools/tools.mk $(FUNC_SDC),$(SYNTH_SETTINGS) DISP_RANGE)

$(ECO1_SYNTH_NETLIST): $(ECO1_SYNTH_DIR)/inputs.sha
	RTL_FILES="$(ECO1_RTL)" SYNTH_DIR=$(@D) DISP_RANGE=$(DISP_RANGE) SYNTH_THREADS=$(SYNTH_THREADS) \
	  SYNTH_DONT_USE="$(DONT_USE_CELLS)" SYNTH_LIB_FILES="$(LIB_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	  $(call synth_run,$(@D)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
