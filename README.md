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

Both revisions are signed off: one `make signoff`, run as one command on a fresh clone of commit
d883af7 with an empty `build/`, rebuilt both from the RTL, passed every own check and gave
SIGNOFF PASS for each (signoff-5 for revision A, signoff-revb-1 for revision B). Its routed DEFs
equal those of runs route-7 and revb-5 (flow of commit 10f5823), so the flow figures below are
theirs. SRAM timing, power and IR drop rest on typical-only views and fixed powers, so figures
through the memories are estimates.

| target | limit | revision A | revision B | from |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks | signoff-5, signoff-revb-1 |
| setup, every mode and corner | not negative | +29.4 ps | +3.9 ps | sign-off slack |
| hold, every mode and corner | not negative | +6.8 ps | +5.2 ps | sign-off slack |
| throughput | 1.0 pair per cycle | 1.000 | same netlist | bench run `workload` |
| latency | 3W + 2D + 40 positions | 3W + D + 48 at D = 96 | same netlist | bench assertion on every pixel |
| cells | about 80,000 | 80,611 synthesized, 108,108 routed | 105,339 routed | sign-off size, route-7, revb-5 |
| utilization | 52% A, 57% B | 52.20% | 57.20% | `make check-floorplan`, placed |
| die area | at most 75,800 um2 A, 68,920 um2 B | 75,464 um2 | 68,920 um2 | sign-off goals |
| core insertion delay, SS | at most 380 ps | 365.9 ps | 367.4 ps | route stage's clock report |
| core clock skew, SS | at most 60 ps | 45.6 ps | 51.5 ps | route stage's clock report |
| clock gate stage, SS | at most 50 ps | 32.8 ps | 33.7 ps | route stage's clock report |
| SLVT share | at most 32% | 0% | 0% | `make check-vt` |
| static IR drop | at most 3% per rail | VDD 1.56%, VSS 1.43% | VDD 1.56%, VSS 1.42% | sign-off ir |
| power at the workload | (estimate) | 225.6 mW | 225.0 mW | sign-off power |
| router DRC, overflow | none | 0 markers, 0 overflow | 0 markers, 0 overflow | route-7, revb-5 |
| kept pins and memories | identical to revision A | | identical | `make check-kept-pins` |
| frozen netlist | only sizing, buffering | | no logic change | sign-off frozen |
| equivalence, final netlist with RTL | proved | EQUIVALENT | EQUIVALENT | `make equivalence-final` |
| scan shift, 17 chains | every chain flushes | pass | pass | `make scan-shift` |
| coverage | 90% lines and branches | 100% lines (734), 99.3% branches (285 of 287) | same RTL | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | same RTL | sign-off mutants |

## Closed and open

Closed: sign-off of both revisions (runs/011), the `frame_sync` port path that signoff-4 missed
(runs/006), the outline at 52% and revision B's at 57% (runs/006, runs/009), IR drop at the
visibility SRAMs (runs/006), the port registers beside their pins and at the mean clock arrival
(runs/008), and the hand-off views of both revisions, read back within their bounds (runs/010).
signoff/pending is empty.

Open, and what the checks left out: the clock tree's insertion delay at SS is 366 to 367 ps
against an aim of about 360 ps, and revision B's skew with the SRAMs is 51.5 ps against about 45
ps, inside the specification's limits (runs/007). Revision B's setup margin is +3.9 ps, on a path
from `u_res_out.last_taken` to `u_stream.ready` that crosses the die. The DRC deck ran on 156 of
the die's 780 windows, as sign-off draws them, and ASAP7 has no LVS deck, so lvs traced the
GDS's metal and vias to the cells' pins. Sign-off's rtl check rests 2,641 of 72,664 compare
points on random cycles. Two of the 30 mutants survive; neither changes anything that the ports
can show (runs/003).

## Release 1.0

Release 1.0 (tag `v1.0`) delivers both revisions as signed off in signoff-5 and signoff-revb-1.
No view is committed: `make signoff` rebuilds the layouts, and `make handoff-all` then writes
each revision's GDS, netlist, SPEF for SS and FF, abstract LEF, Liberty models for SS and FF, and
stand-alone SDCs for function and shift mode, which `make handoff-check-all` reads back. What
the chip team needs to place the block is in [doc/integration.rst](doc/integration.rst).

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
