# Implementation settings of stereo_occ, by stage

# Design
export DESIGN_TOP = stereo_occ
# 96 gives the synthesized count nearest 80,000 cells (64 to 144 tried in steps of 16)
export DISP_RANGE ?= 96

# Kit
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export LIB_FILES = $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
export FAST_LIB_FILES = $(LIB_DIR)/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz \
                        $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz \
                        $(LIB_DIR)/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz \
                        $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib \
                        $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz
export MACRO_LIB_FILES = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib
export SITE = asap7sc7p5t

# Synthesis
# Every flop is a DFFHQNx1, the only plain flop with a scan twin (SDFHx1) of the same drive.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFHQNx2_ASAP7* DFFHQNx3_ASAP7* \
                        DFFL* DFFASR* DHL* DLL* SDF* ICG*
export FUNC_SDC = constraints/func.sdc

# Floorplan outline
# CORE_WIDTH and CORE_HEIGHT come from flow/floorplan.py on the scan netlist at 52%. Revision B
# keeps the height and is narrowed to 57%.
export CORE_WIDTH ?= 385.020
export CORE_HEIGHT ?= 192.51
export REVB_CORE_WIDTH ?= 350.622
export CORE_MARGIN = 2.16

# Floorplan memories
export WEST_STRIP = 15.12
export PIN_CHANNEL = 12.0
export MACRO_HALO = 2.0
export EAST_CLEARANCE = 22.0
export MIN_ARRAY_ZONE = 100

# Floorplan pins
export PIN_PITCH = 0.96
export CLOCK_PIN_OFFSET = 3.0

# Floorplan taps
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25

# Power grid
export PDN_M5_WIDTH = 0.12
export PDN_M5_PITCH = 5.4
export PDN_M6_WIDTH = 0.288
export PDN_M6_PITCH = 5.4
export PDN_MESH_WIDTH = 1.6
export PDN_MESH_PITCH = 21.6

# Scan
export SCAN_FLOP = SDFHx1_ASAP7_75t_L
export SCAN_SOURCE_FLOP = DFFHQNx1_ASAP7_75t_L
export SCAN_CORE_CHAINS = 16
export ASYNC_INPUTS = core_rst_n
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_FANOUT = 24

# Placement
export PLACE_DENSITY = 0.62
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
