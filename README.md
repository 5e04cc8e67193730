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

Routed layout of revision A, 389.3 x 196.8 um, drawn by `make readme-image` from the run route-4
(commit 1a7810e). Line buffers are in the west group, the match arrays in
the middle, warp, alignment and median memories in the east group, and revision B's strip is the
empty part east of the memories.

## Targets and results

Revision A, run route-4 (commit 1a7810e) and the whole sign-off run signoff-3 on it. SRAM timing
rests on typical-only views, so figures through the memories are estimates.

| target | limit | result | from |
|---|---|---|---|
| core clock | 673.4 ps (1.485 GHz) | met, SS setup WNS +12.5 ps | route-4, flow timing |
| hold, SS and FF | 0 ps, 8 ps uncertainty | +27.2 ps SS, +8.8 ps FF | route-4, flow timing |
| setup and hold, every mode and corner | not negative | setup +9.7 ps, hold +6.2 ps | signoff-3 |
| throughput | 1.0 pair per cycle | 1.000 | bench run `workload` |
| latency | 3W + 2D + 40 positions | 3W + D + 48 at D = 96 | bench assertion on every pixel |
| cells | about 80,000 | 80,552 synthesized, 107,912 routed | synthesis d96, route-4 |
| utilization, revision A | 52% | 51.3% (scan netlist) | `make check-floorplan`, route-4 |
| clock gate stage, SS | at most 50 ps | 42.8 ps | `make check-clock`, route-4 |
| core insertion delay, SS / FF | at most 380 ps | 351.2 / 218.3 ps | `make check-clock`, route-4 |
| core clock skew, SS / FF | at most 60 ps | 37.3 / 30.4 ps | `make check-clock`, route-4 |
| SLVT share | at most 32% | 0% | `make check-vt`, route-4 |
| static IR drop | at most 3% per rail | VDD 3.74%, VSS 3.83% (open) | signoff-3 |
| power at the workload | (estimate) | 226.7 mW | signoff-3 |
| router DRC, overflow | none | 0 markers, 0 overflow | route-4 |
| equivalence, final netlist with RTL | proved | EQUIVALENT, clock gate copies joined | `make eqcheck-final`, route-4 |
| scan shift, 17 chains | every chain flushes | pass | `make scan-shift`, route-4's placement |
| coverage | 90% lines and branches | 100% lines (735), 99.3% branches (285 of 287) | signoff-3 |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | signoff-3 |

## Closed and open

The design is not signed off. The whole sign-off run signoff-3 (47 minutes, commit 1a7810e)
passed 26 checks, among them bench, coverage, mutants, gatesim, equiv, rtl, structure, crossings,
placement, macros, grid, routing, drc, lvs, parasitics, corners, slack (both modes, SS and FF),
clocks, sdc, constrained, exceptions and power, and failed two, which stand in
[signoff/pending](signoff/pending) with their figures:

- electrical: two clock gate copies' test enable pins reach 0.339 ns of slew at SS against
  0.32 ns, in both modes.
- ir: the static drop is 3.74% on VDD and 3.83% on VSS against 3%, worst in the narrow channels
  between the warp and alignment memories.

The DRC deck ran on 156 of the die's 780 windows, as sign-off draws them, and ASAP7 has no LVS
deck, so lvs traced the GDS's metal and vias to the cells' pins. Timing, power and IR figures
through the SRAMs rest on their typical-only views and are estimates. Excerpts of the report are
in [runs/005_first_signoff.rst](runs/005_first_signoff.rst), and its figures in
[runs/signoff.csv](runs/signoff.csv).

Also open: the placed design of the current RTL misses setup by 142.5 ps on the `frame_sync`
port path before the clock tree stage repairs it (the placement stage has no setup repair; the
frozen RTL placed at -15.4 ps), and both clock gate copy faults above are the next flow changes.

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
