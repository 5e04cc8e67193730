# Sign-off of stereo_occ, revision A, release 1.3 (ECO 2 on spare cells)
include = "signoff/stereo_occ.limits.toml"
design = "$build/eco2/design.json"
name = "stereo_occ-eco2"

# The build folder, the ECO 2 stage's folder and the search range of the synthesized netlist
[vars]
build = "build"
eco2 = "$build/eco2/a"
disp_range = "96"

# The function is release 1.3's, so its patched sources (ECO 1, then ECO 2) and their synthesized
# netlist are the design.
[files]
synth = "$build/eco2/synth/stereo_occ.v"
def = "$eco2/final/stereo_occ.def"
gds = "$eco2/final/stereo_occ.gds"

# Release 1.3 makes ECO 2 in metal alone on release 1.2's routed database: spare cells are
# rewired and routed, and every cell, fill included, stays where release 1.2 placed it.
[frozen]
start = "$build/spares/a/final/stereo_occ.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_05_07c_flop", "spare_05_07_flop"]
reason = "ECO 2 clocks two spare flops, which hold CFG_DONE and CFG_IRQ_EN, from leaf nets of the fabric clock; they are the only new sinks of its tree"

# Goals of ECO 2, set from the stage's netlist difference before the first whole run. No cell is
# added, removed, moved or resized: the patch uses 24 spare cells where release 1.2 placed them
# (eco/eco2_assignment.csv). The stage changes the connections of 48 nets (rerouted.txt of
# make eco2): the 24 outputs of the used spares, the 12 released nets that the patch reads (the
# proved functions of eco/eco2_functions.txt), the three released nets that it takes off a pin (the
# irq flop's D and the inputs of the hrdata[1] and hrdata[4] port buffers), the two clock leaves
# of the flops, the scan enable and the chain link after u_regs.err_irq_enable, and the tie nets of
# the five groups whose cells it uses.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 48

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after the first placement"

# Bus bits that the register map leaves unused
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "the slave takes SEQ and NONSEQ alike, so only htrans[1] marks a transfer; no writable register field lies above bit 15"

[[allow]]
what = "constant_output"
names = ["hrdata[25]", "hrdata[26]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[30]", "hrdata[31]"]
reason = "a frame has at most 4096 x 4096 results, so a count needs 25 bits and bits 31 to 25 of the count registers always read 0"

# Clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.request"]
to = ["u_cfg_sync.u_request_sync.*"]
reason = "configuration request, fabric to core"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.u_request_sync.q"]
to = ["u_cfg_sync.u_acknowledge_sync.*"]
reason = "configuration acknowledge, core to fabric"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.held"]
to = ["u_cfg_sync.u_held_sync.*"]
reason = "the core holds a configuration, read by the fabric as a status bit"

[[crossing]]
scheme = "synchroniser"
from = ["u_stats_sync.request"]
to = ["u_stats_sync.u_request_sync.*"]
reason = "counts request, core to fabric"

[[crossing]]
scheme = "synchroniser"
from = ["u_stats_sync.request_seen"]
to = ["u_stats_sync.u_acknowledge_sync.*"]
reason = "counts acknowledge, fabric to core"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset is asynchronous and reaches only the reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.hold_*"]
reason = "configuration hold register, stable while its request crosses; the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_stats_sync.arr_*"]
reason = "counts hold register, never written while its request is outstanding; the fabric loads it on the synchronized request"
