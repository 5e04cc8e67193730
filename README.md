# stereo_occ, stereo occlusion classifier

`stereo_occ` sits between the rectifier and the multiview renderer of a 3D display processor. It takes
one rectified luma pair per cycle, finds a disparity for every pixel of both views with a 5x5 census,
two match arrays over 96 disparities and winner-take-all, warps each view's disparities onto the other
view, marks every pixel visible, occluded or disoccluded, and sends median-filtered disparities and
classes to the renderer. Software sets it up and reads per-frame occlusion counts over AHB-Lite. The
core runs at 1.485 GHz and the bus at 594 MHz on ASAP7, with 20 SRAMs. The plan is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst).

![Routed layout of revision A](doc/images/stereo_occ.png)

Routed layout of revision A, 389.3 x 196.8 um, drawn by `make readme-image` from the run route-5
(commit ada2e52). Line buffers are in the west group, the match arrays in
the middle, warp, alignment and median memories in the east group, and revision B's strip is the
empty part east of the memories.

## Targets and results

Revision A, run route-5 (commit ada2e52) and the whole sign-off run signoff-4 on it. SRAM timing
rests on typical-only views, so figures through the memories are estimates.

| target | limit | result | from |
|---|---|---|---|
| core clock | 673.4 ps (1.485 GHz) | SS setup WNS +2.2 ps | route-5, flow timing |
| hold, SS and FF | 0 ps, 8 ps uncertainty | +32.9 ps SS, +11.8 ps FF | route-5, flow timing |
| setup and hold, every mode and corner | not negative | setup -3.9 ps at SS in func (open), hold +10.5 ps | signoff-4 |
| placed WNS at SS in func | at least -34 ps | -19.5 ps | route-5's placement |
| throughput | 1.0 pair per cycle | 1.000 | bench run `workload` |
| latency | 3W + 2D + 40 positions | 3W + D + 48 at D = 96 | bench assertion on every pixel |
| cells | about 80,000 | 80,552 synthesized, 107,307 routed | synthesis d96, route-5 |
| utilization, revision A | 52% | 51.4% (scan netlist) | `make check-floorplan`, route-5 |
| clock gate stage, SS | at most 50 ps | 41.1 ps | `make check-clock`, route-5 |
| core insertion delay, SS / FF | at most 380 ps | 373.3 / 233.6 ps | `make check-clock`, route-5 |
| core clock skew, SS / FF | at most 60 ps | 49.9 / 38.7 ps | `make check-clock`, route-5 |
| SLVT share | at most 32% | 0% | `make check-vt`, route-5 |
| static IR drop | at most 3% per rail | VDD 2.88%, VSS 2.79% | signoff-4 |
| power at the workload | (estimate) | 227.2 mW | signoff-4 |
| router DRC, overflow | none | 0 markers, 0 overflow | route-5 |
| equivalence, final netlist with RTL | proved | EQUIVALENT, clock gate copies joined | `make equivalence-final`, route-5 |
| scan shift, 17 chains | every chain flushes | pass | `make scan-shift`, route-5's placement |
| coverage | 90% lines and branches | 100% lines (735), 99.3% branches (285 of 287) | signoff-4 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | signoff-4 |

## Closed and open

The design is not signed off. The whole sign-off run signoff-4 (52 minutes, on a build equal to
commit ada2e52) passed every check but one: setup at SS in function mode misses by 3.9 ps on the
`frame_sync` port path (13 endpoints), which stands in [signoff/pending](signoff/pending) with its
figure and cause. The checks that passed include bench, coverage, mutants, gatesim, equiv, rtl,
structure, crossings, placement, macros, grid, routing, drc, lvs, parasitics, corners, clocks,
electrical, sdc, constrained, exceptions, power and ir, and slack in shift mode and at TT and FF.

The DRC deck ran on 156 of the die's 780 windows, as sign-off draws them, and ASAP7 has no LVS
deck, so lvs traced the GDS's metal and vias to the cells' pins. Timing, power and IR figures
through the SRAMs rest on their typical-only views and are estimates. Excerpts of the reports are
in [runs/005_first_signoff.rst](runs/005_first_signoff.rst), and the figures of signoff-4 in
[runs/signoff.csv](runs/signoff.csv). Two of the 30 mutants survive; neither changes anything that
the ports can show ([runs/003_bench_and_mutants.rst](runs/003_bench_and_mutants.rst)).

Revision B is not built yet. `make handoff` writes the views of revision A (GDS, netlist, SPEF,
SDC, abstract LEF and a timing model for each corner); the models leave out path exceptions with
-through or -to, so they may be too tight, and no check has read them yet.

## RTL freeze

The RTL is frozen at commit 9cf6cda with the outline of revision A: die 389.340 x 196.830 um, core
385.020 x 192.510 um at (2.16, 2.16), 51.3% utilized by the frozen scan netlist. Revision B keeps the
height and narrows the core to 350.622 um. A later RTL change needs a reason from a report, a review
or a failing test. One has been made since: commit 7f1e7d5 makes the warp window entries registers
of their own, because sign-off's rtl check could not read the window as a memory with a write
clock for each segment (runs/005_first_signoff.rst).

## Building and testing

The tools are the installed sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst), OpenROAD for
pictures, KLayout for the GDS merge, Verilator, and Python 3 with NumPy and pytest. The ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7` (`FLOW_HOME` defaults to `/opt/orfs/flow`).

| command | what it does |
|---|---|
| `make` | synthesis, floorplan, placement, clock tree, routing and the final DEF, GDS, netlist and picture in `build/` |
| `make ci` | the test command: model tests, sign-off's function checks, the flow to the GDS, the early sign-off on the placed DEF, and every own check (`scripts/ci.sh`) |
| `make signoff` | rebuilds everything from the sources, runs the project's own checks and the whole sign-off with `--record` |
| `make bench-verilator` | the testbench's runs on the RTL |
| `make check-flow` | the flow checks on the routed database against `signoff/pending` |
| `make handoff` | the hand-off views of the routed design in `build/handoff/` |

Each stage keeps its database and DEF under `build/<stage>/`, and a stage is redone only when the
content of its inputs or settings changes. `runs/README.rst` lists the runs that decided something,
with their records.
