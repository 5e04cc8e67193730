# stereo_occ, stereo occlusion classifier

`stereo_occ` sits between the rectifier and the multiview renderer of a 3D display processor. It takes
one rectified luma pair per cycle, finds a disparity for every pixel of both views with a 5x5 census,
two match arrays over 96 disparities and winner-take-all, warps each view's disparities onto the other
view, marks every pixel visible, occluded or disoccluded, and sends median-filtered disparities and
classes to the renderer. Software sets it up and reads per-frame occlusion counts over AHB-Lite. The
core runs at 1.485 GHz and the bus at 594 MHz on ASAP7, with 20 SRAMs. The plan is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and the notes for the chip team that places the
block in [doc/integration.rst](doc/integration.rst).

![Routed layout of revision A](doc/images/stereo_occ.png)

Routed layout of revision A, 386.0 x 195.5 um, drawn by `make readme-image` from run route-7
(commit 10f5823). Line buffers are in the west group, the match arrays in the middle, warp,
alignment and median memories in the east group, and revision B cedes the strip east of the
memories. Revision B is the same scan netlist in a die 352.6 um wide.

## Targets and results

Revision A is run route-7 and revision B run revb-5, both on the flow of commit 10f5823, with
sign-off runs of some checks on each (`--only`, see "Closed and open"). SRAM timing rests on
typical-only views, so figures through the memories are estimates.

| target | limit | revision A | revision B | from |
|---|---|---|---|---|
| setup, every mode and corner | not negative | +29.4 ps | +3.9 ps | sign-off slack |
| hold, every mode and corner | not negative | +6.8 ps | +5.2 ps | sign-off slack |
| SS setup WNS, flow | | +28.1 ps | +6.3 ps | route-7, revb-5 |
| throughput | 1.0 pair per cycle | 1.000 | same netlist | bench run `workload` |
| latency | 3W + 2D + 40 positions | 3W + D + 48 at D = 96 | same netlist | bench assertion on every pixel |
| cells | about 80,000 | 80,532 synthesized, 108,108 routed | 105,339 routed | synthesis d96, route-7, revb-5 |
| utilization | 52% A, 57% B | 52.20% | 57.20% | `make check-floorplan`, placed |
| die area | at most 75,800 um2 A, 68,920 um2 B | 75,464 um2 | 68,920 um2 | outline |
| core insertion delay, SS | at most 380 ps | 365.9 ps | 367.4 ps | route stage's clock report |
| core clock skew, SS | at most 60 ps | 45.6 ps | 51.5 ps | route stage's clock report |
| clock gate stage, SS | at most 50 ps | 32.8 ps | 33.7 ps | route stage's clock report |
| static IR drop | at most 3% per rail | VDD 1.56%, VSS 1.43% | VDD 1.56%, VSS 1.42% | sign-off ir |
| router DRC, overflow | none | 0 markers, 0 overflow | 0 markers, 0 overflow | route-7, revb-5 |
| frozen netlist | logic, ports and kept pins | | no logic change | sign-off frozen |

## Closed and open

Neither revision is signed off yet: no whole sign-off run has been made on the current outline.
On route-7, sign-off's slack, electrical, clocks, ir, routing and lvs checks passed, and on revb-5
its frozen, slack, electrical, clocks and ir checks passed (runs/006, runs/009). signoff/pending
is empty. The last whole run, signoff-4 on route-5 (the previous outline, commit ada2e52), failed
only slack on the `frame_sync` port path, which the RTL change a3491aa removed (runs/006).

Open: the clock tree's insertion delay at SS is 366 to 367 ps against an aim of about 360 ps, and
revision B's skew with the SRAMs is 51.5 ps against an aim of about 45 ps (runs/007). Two of the 30
mutants survive; neither changes anything that the ports can show (runs/003).

## RTL freeze

The RTL was frozen at commit 9cf6cda. Two changes followed, each with its reason:
7f1e7d5 stores the warp window's entries as registers, because sign-off's rtl check could not read
the window as a memory, and a3491aa keeps `frame_sync` off the stream controller's row count,
whose load enable missed the port budget in signoff-4. The outline was resized at f050a84 to 52%
of the scan netlist. Revision B reuses revision A's scan netlist unchanged but for sizing and
buffering.

## Building and testing

The tools are the installed sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst), OpenROAD for
pictures, KLayout for the GDS merge, Verilator, and Python 3 with NumPy and pytest. The ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7` (`FLOW_HOME` defaults to `/opt/orfs/flow`).

| command | what it does |
|---|---|
| `make` | synthesis, floorplan, placement, clock tree, routing, the ECO stage and the final DEF, GDS, netlist and picture of revision A in `build/` |
| `make revb-final` | revision B from revision A's scan netlist, in `build/revb/` |
| `make ci` | the test command: model tests, sign-off's function checks, both flows to the GDS, the early sign-off on each placed DEF, and every own check (`scripts/ci.sh`) |
| `make signoff` | rebuilds both revisions from the sources, runs the project's own checks and the whole sign-off of each with `--record` |
| `make handoff-all` | the hand-off views of both revisions in `build/handoff/a` and `b`; `make handoff-check-all` reads them back |
| `make bench-verilator` | the testbench's runs on the RTL |

Each stage keeps its database and DEF under `build/<stage>/`, and a stage is redone only when the
content of its inputs or settings changes. `runs/README.rst` lists the runs that decided something,
with their records.
