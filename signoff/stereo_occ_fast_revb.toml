# Sign-off of stereo_occ_fast-revb, release 2.1: the 1.65 GHz grade in revision B's outline and pins
# Modes, workload, memories, scan, allowances and crossings are those of release 2.0
# (signoff/stereo_occ_fast.toml), repeated unchanged.
include = "signoff/stereo_occ_fast.limits.toml"
design = "$build/fast/design.json"
name = "stereo_occ_fast-revb"

# The build folder, release 2.0's (which holds the synthesized and the scan netlist), revision B's
# folder of the grade and its spare stage's folder
[vars]
build = "build"
fast = "$build/fast"
revb = "$fast/revb"
release = "$revb/release"
disp_range = "96"

# The function is release 1.3's, as in release 2.0. Revision B of the grade is not synthesized
# again: it lays out release 2.0's scan netlist, and its final layout carries the spare groups.
[files]
synth = "$fast/synth/d$disp_range/stereo_occ.v"
def = "$release/final/stereo_occ.def"
gds = "$release/final/stereo_occ.gds"

# Revision B starts from release 2.0's scan netlist, written by its placement with the flops
# swapped, the chains stitched and the ports buffered, before any repair. Only repair may change it.
[frozen]
start = "$fast/place/scan.def"
keep = ["ports", "logic", "pins", "pin_order"]
except = ["res_*", "spare_*"]
reason = "the result pins move with the east edge to revision B's narrower die, in the same order and at the same pitch; the spare groups (tied gates and a tied scan flop on no chain, whose outputs drive nothing) are added to the final layout after routing, as in release 1.2"

# The die of 352.566 x 195.48 um is 68,919.6 um2.
[[goal]]
figure = "die_area_um2"
max = 68920

[power]
workload = "test=workload +slow_core=0.9"

[[mode]]
name = "func"
sdc = ["constraints/func_fast.sdc"]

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
