# Sign-off of stereo_occ_fast, release 2.0: the 1.65 GHz grade in revision A's outline and pins
include = "signoff/stereo_occ_fast.limits.toml"
design = "$build/fast/design.json"
name = "stereo_occ_fast"

# The build folder, the grade's build folder, the spare stage's folder and the search range of the
# synthesized netlist
[vars]
build = "build"
fast = "$build/fast"
release = "$fast/release"
disp_range = "96"

# The function is release 1.3's, so its patched sources (ECO 1, then ECO 2) are the design. The
# grade is synthesized and laid out anew, and its final layout carries the spare groups.
[files]
synth = "$fast/synth/d$disp_range/stereo_occ.v"
def = "$release/final/stereo_occ.def"
gds = "$release/final/stereo_occ.gds"

# The design description keeps the bench's periods (core 0.6734 ns, hclk 1.6835 ns), since the
# bench derives hclk from the core period. The workload's run stretches the core clock alone to
# 606.1 ps, so that both clocks run at their function-mode periods.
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
