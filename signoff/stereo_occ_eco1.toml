# Sign-off of stereo_occ, revision A, release 1.1 (ECO 1)
include = "signoff/stereo_occ.limits.toml"
design = "$build/eco1/design.json"
name = "stereo_occ-eco1"

# The build folder and the search range of the synthesized netlist
[vars]
build = "build"
disp_range = "96"

[files]
synth = "$build/eco1/synth/stereo_occ.v"
def = "$build/eco1/a/final/stereo_occ.def"
gds = "$build/eco1/a/final/stereo_occ.gds"

# Release 1.1 is ECO 1 on release 1.0's routed database. Ports, pins, outline, placement and
# the clock tree stay as released, but for the gates that the ECO sweeps and the new flop,
# which is a new sink of the fabric clock's tree.
[frozen]
start = "$build/final/stereo_occ.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_142676_", "_090381_", "remap7419", "_090378_", "remap7418", "_090379_", "remap7417", "u_regs.err_irq_enable$_SDFF_PP0_"]
reason = "ECO 1 sweeps the gates that its new cones leave without loads, and adds the flop of CTRL.ERR_IRQ_EN to the fabric clock"

# Goals of ECO 1, set from the cones before its first sign-off run. The patched netlist's cones of
# the three changed ends (the new flop, irq and hrdata[3]) hold 52 gates and read 33 leaf nets,
# and the released netlist's cones of irq and hrdata[3] hold 41 gates reading 26 leaf nets
# (make eco1-synth, flow/eco1_cones.tcl on both netlists).
# cells_added: the 52 gates if none is found in the database, the flop, and up to four repair
# cells on the new logic (57). cells_removed: at most the 41 released gates. nets_rerouted: the
# new cones' 85 nets, the released cones' 67, the flop's clock, scan enable and scan input nets,
# and the four repair cells' outputs (159). No released cell moves or changes size.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 57

[[goal]]
figure = "cells_removed"
max = 41

[[goal]]
figure = "nets_rerouted"
max = 159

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
