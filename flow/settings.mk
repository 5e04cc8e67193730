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
export SHIFT_SDC = constraints/shift.sdc

# Floorplan outline
# CORE_WIDTH and CORE_HEIGHT come from flow/floorplan.py (make size) on the scan netlist at 52%,
# twice as wide as tall. Revision B keeps the height and is narrowed to 57%.
export CORE_WIDTH ?= 381.726
export CORE_HEIGHT ?= 191.16
export REVB_CORE_WIDTH ?= 348.246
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
# At 5.4 um the cells in the 8 um channels between the warp and alignment memories, fed by one
# pair of straps, dropped 3.7% (VDD) and 3.8% (VSS) in sign-off's static analysis.
export PDN_M5_PITCH = 2.7
# Straps across each memory onto its M4 supply pins. At 2.7 um a 256x32 memory had two supply
# straps, fed at four stacks from M8, and dropped 21.4 mV (3.06%) in sign-off's analysis of
# route-6, against 7 mV at the 256x128 memories and 10 mV at the worst cell.
export PDN_MEMORY_M5_PITCH = 1.35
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
# Setup repair with ideal clocks in the placement stage (1) or none (0)
export PLACE_SETUP_REPAIR = 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PORT_BUFFER = BUFx2_ASAP7_75t_L

# Timing corners from the clock tree on
TIMING_CORNERS = ss ff
export SS_LIB_FILES = $(LIB_FILES)
export FF_LIB_FILES = $(FAST_LIB_FILES)

# Clock tree
# The trunk has a buffer beside the clock pin and one where the west strip meets the channel
# between the memory rows. From there a wide M6 wire runs east along the channel to the tree's
# root buffer. Its row lies in the gap between the M6 straps at 94.5 and 99.9 um, which no via
# stack from M5 to M8 crosses (those at 89 to 93 um turned the wire aside every 5.4 um).
export CLOCK_TRUNK_PLACES = {6.0 3.0} {9.0 97.2}
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
# BUFx4f and BUFx6f made slow stages (55 ps, 75 ps slew) on the latest branches and doubled the skew.
export CLOCK_TREE_BUFFERS = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CLOCK_TRUNK_LAYERS = M6-M7
export CLOCK_WIRE_LAYER = M5
export CLOCK_NDR_WIDTH = M6:M7 0.16
export CLOCK_NDR_SPACING = M6:M7 0.064
export CLOCK_GATE_PATTERN = ICG*
# Largest span of the registers below one clock gate (um), and the fewest and most registers
# that one gate or copy may take
export CLOCK_GATE_SPAN = 60
export CLOCK_GATE_SMALLEST = 8
export CLOCK_GATE_LARGEST = 320
# Widest gap between the registers of one group (um), below the width of a memory and its halos
# (20.7 um)
export CLOCK_GATE_GAP = 15
# Skew that the tree builder may spend on timing (ps)
export CLOCK_MAX_SKEW = 30
# Slew aim of the trees below the clock gates, in ps. The tree builder's default of about 33 ps
# gave the gated trees three or four levels and 110 to 165 ps, and the routed insertion delay
# reached 398 ps at the slow corner.
export CLOCK_GATED_MAX_SLEW = 45
# Delay cells that only hold repair may use
export HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Repair after the clock tree, in ps
export SETUP_MARGIN = 10
export HOLD_MARGIN = 15
export ROUTE_HOLD_MARGIN = 10
# Hold repair on the extracted routes keeps this much at the fast corner, for the sign-off's own
# extraction. A margin of 20 ps at global routing took 18,800 hold cells, 10 ps took 1,400.
export ROUTED_HOLD_MARGIN = 6

# ECO on the routed database, in ps
# A path is repaired when it passes the flow's extraction by less than the gap to sign-off's on
# the same layout (make slack-gap). On route-6, among the endpoints within 20 ps of sign-off's
# worst, the flow read setup at most 2.9 ps (SS) and 3.7 ps (FF) better than sign-off, and
# hold at FF at most 6.7 ps better, at memory write data pins.
export ECO_SETUP_MARGIN = 4
export ECO_HOLD_MARGIN = 7

# Routing
export FILL_CELLS = DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
                    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# ECO 1 (release 1.1)
# The registers and outputs whose logic the patch changes. Their cones are copied from the
# patched netlist into each revision's release 1.0 database.
export ECO1_REGISTERS = u_regs.err_irq_enable u_regs.irq
export ECO1_OUTPUTS = hrdata[3]
# The new flop joins the fabric chain (chain 16) after this flop, in both revisions
export ECO1_CHAIN_AFTER = u_regs.irq_enable$$_SDFF_PP0_

# Spare cells (release 1.2)
# One group: a tie cell whose output holds every input of the others, the flop's clock included
export SPARE_CELLS = tie:TIELOx1_ASAP7_75t_L nand2_0:NAND2x1_ASAP7_75t_L nand2_1:NAND2x1_ASAP7_75t_L \
                     nor2_0:NOR2x1_ASAP7_75t_L nor2_1:NOR2x1_ASAP7_75t_L inv_0:INVx1_ASAP7_75t_L \
                     inv_1:INVx1_ASAP7_75t_L aoi22:AOI22x1_ASAP7_75t_L oai22:OAI22x1_ASAP7_75t_L \
                     xor2:XOR2x1_ASAP7_75t_L buf:BUFx4_ASAP7_75t_L flop:SDFHx1_ASAP7_75t_L
# Grid pitch from the core's south-west corner (um)
export SPARE_PITCH = 24
# Extra groups inside the placed bounding boxes of the control units, where late changes fall
export SPARE_CONTROL = u_regs:2 u_cfg_sync:1 u_stats_sync:1 u_stream:2 u_stats:2
# Groups of each revision, and the farthest any standard-cell site may lie from a complete group (um)
export SPARE_GROUPS_A = 124
export SPARE_GROUPS_B = 110
export SPARE_DISTANCE = 20

# ECO 2 (release 1.3)
# The spare flops join chain 16 after this flop, in both revisions, and take their clock from an
# ungated leaf net of this clock
export ECO2_CHAIN_AFTER = u_regs.err_irq_enable$$_SDFF_PP0_
export ECO2_CLOCK = hclk
# The five groups that the patch uses are no longer whole, so release 1.3's farthest site from a
# whole group is judged against a wider bound than release 1.2's (um)
export ECO2_SPARE_DISTANCE = 30
# The registers of the patched RTL that the patch's two flops stand for
export ECO2_REGISTERS = cfg_done:u_regs.cfg_done cfg_irq_enable:u_regs.cfg_irq_enable

# Release 2.0, the 1.65 GHz grade, has a settings layer of its own (flow/fast_settings.mk), which
# only the make that builds it reads (GRADE=fast, from flow/fast.mk). The settings above stay as
# releases 1.0 to 1.3 read them.
ifeq ($(GRADE),fast)
include flow/fast_settings.mk
ifeq ($(REVISION),B)
include flow/fast_revb_settings.mk
endif
endif
