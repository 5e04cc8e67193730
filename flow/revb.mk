# Revision B, in $(BUILD)/revb
# Revision B is not synthesized again. Its floorplan reads the scan netlist that revision A's
# placement writes (place/scan.v), skips the flop swap, and keeps the chains in revision A's
# order, so that repair (sizing and buffering) is all that changes the netlist.

REVB_BUILD = $(BUILD)/revb
REVB_MAKE = $(MAKE) --no-print-directory BUILD=$(REVB_BUILD) REVISION=B SCAN_INSERTED=1 SYNTH_DIR=$(SYNTH_DIR) \
  FLOORPLAN_NETLIST=$(PLACE_DIR)/scan.v CHECK_REVISION=b

$(PLACE_DIR)/scan.v $(PLACE_DIR)/scan.def: $(PLACE_DIR)/$(DESIGN_TOP).odb

# Stages
REVB_STAGES = floorplan place cts route final image
.PHONY: revb $(addprefix revb-,$(REVB_STAGES))
revb: revb-final

$(addprefix revb-,$(REVB_STAGES)): revb-%: $(PLACE_DIR)/scan.v
	+$(REVB_MAKE) $*

# The same without revision A's stages as prerequisites, for a caller that has built revision A's
# placement and runs revision A's later stages beside it. Through revb-final, a second make would
# also hash revision A's synthesis and placement inputs at the same moment as the first.
REVB_ALONE = $(addprefix revb-alone-,$(REVB_STAGES))
.PHONY: $(REVB_ALONE)
$(REVB_ALONE): revb-alone-%:
	@test -f $(PLACE_DIR)/scan.v || { echo "missing $(PLACE_DIR)/scan.v: build revision A's placement first"; exit 1; }
	+$(REVB_MAKE) $*

# Checks on revision B's build, which start no stage
REVB_CHECKS = check-flow check-clock check-vt scan-shift equivalence-final
.PHONY: $(addprefix revb-,$(REVB_CHECKS)) revb-check-floorplan check-kept-pins

$(addprefix revb-,$(REVB_CHECKS)): revb-%:
	+$(REVB_MAKE) $*

revb-check-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(REVB_BUILD)/place/$(DESIGN_TOP).def --revision b \
	  --kept-from $(PLACE_DIR)/$(DESIGN_TOP).def

# Pins and memories that revision B keeps, on both routed layouts
check-kept-pins:
	$(PYTHON) scripts/check_kept_pins.py $(FINAL_DIR)/$(DESIGN_TOP).def $(REVB_BUILD)/final/$(DESIGN_TOP).def

# Revision B's sign-off configuration repeats revision A's shared entries
.PHONY: check-revb-config
check-revb-config:
	$(PYTHON) scripts/check_revb_config.py signoff/stereo_occ.toml signoff/stereo_occ_revb.toml
