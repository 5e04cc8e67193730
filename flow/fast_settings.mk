# Settings of release 2.0, the 1.65 GHz grade, read over flow/settings.mk when GRADE=fast.
# The design is release 1.3's (the released RTL with ECO 1's and ECO 2's patches), built anew in
# revision A's outline and pins with SLVT cells beside the LVT ones.

# Sources: the patched copy that release 1.3's synthesis reads, in FAST_SOURCES (flow/fast.mk)
RTL_FILES := $(addprefix $(FAST_SOURCES)/,$(sort $(wildcard rtl/*.sv)))

# Function-mode constraints at 606.1 ps; shift mode stays as it is (constraints/shift.sdc)
export FUNC_SDC = constraints/func_fast.sdc

# SLVT views beside the LVT ones: cell LEF, Liberty at both corners, and cell layouts
SLVT_LIB_FILES = $(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
                 $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
                 $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
SLVT_FAST_LIB_FILES = $(subst _SS_,_FF_,$(SLVT_LIB_FILES))
export SC_LEF := $(SC_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export LIB_FILES := $(LIB_FILES) $(SLVT_LIB_FILES)
export FAST_LIB_FILES := $(FAST_LIB_FILES) $(SLVT_FAST_LIB_FILES)
CELL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# Every flop stays the LVT scan flop and every clock gate the LVT one that the RTL names, so the
# scan swap, the chain trace and the spare flops are unchanged: SLVT and RVT sequential cells and
# clock gates are never used. Combinational cells and clock buffers may be SLVT.
SEQUENTIAL_FAMILIES = DFF* DHL* DLL* SDF* ICG*
export DONT_USE_CELLS := $(DONT_USE_CELLS) $(foreach family,$(SEQUENTIAL_FAMILIES),$(family)_ASAP7_75t_SL $(family)_ASAP7_75t_R)

# Fill beside an SLVT cell must carry its implant, so fillers and decaps come in both flavours
export FILL_CELLS := $(FILL_CELLS) $(patsubst %_L,%_SL,$(FILL_CELLS))

# Clock tree
# A memory whose clock stays this early (ps, estimated) at its best level gets a second buffer.
# The nets above the leaves route faster than they are estimated, so two line buffer memories
# that the estimate put 18 ps early came 36 ps early at SS after routing, and the skew 61 ps.
export CLOCK_MEMORY_EARLY = 15
