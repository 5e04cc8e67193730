# Sign-off of stereo_occ, revision A, release 1.2 (spare cells)
include = "signoff/stereo_occ.limits.toml"
design = "$build/eco1/design.json"
name = "stereo_occ-spares"

# The build folder, the spare stage's folder and the search range of the synthesized netlist
[vars]
build = "build"
spares = "$build/spares/a"
disp_range = "96"

# The function is release 1.1's, so its patched sources and synthesized netlist are the design.
[files]
synth = "$build/eco1/synth/stereo_occ.v"
def = "$spares/final/stereo_occ.def"
gds = "$spares/final/stereo_occ.gds"

# Release 1.2 adds spare groups to release 1.1's routed database and routes only their tie nets.
# Every other cell, the clock tree and the logic stay as released.
[frozen]
start = "$build/eco1/a/final/stereo_occ.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["spare_*"]
reason = "spare groups for later metal-only changes: tied gates and a tied scan flop on no chain, whose outputs drive nothing"

# Goals of the spare stage, set from its placement before the first whole run. The stage adds
# 124 groups of 12 cells in revision A (flow/spares.tcl prints the count, and the specification's
# section on spare cells derives it), 1,488 cells, and routes only their 124 tie nets. No released
# cell is removed, moved or resized. Fill is not counted by the frozen check.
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
min = 1488
max = 1488

[[goal]]
figure = "nets_rerouted"
max = 124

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
