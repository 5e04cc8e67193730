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

## Releases

| release | commit | flow and sign-off | what it is |
|---|---|---|---|
| 1.0 | 20c7360 | flow of d883af7; signoff-5 (A) and signoff-revb-1 (B), [Sign-off of both revisions from one make signoff](runs/011_signoff_both_revisions.rst) | both revisions from the RTL |
| 1.1 | 7b8ec04 (tag `v1.1`) | flow of e956ac1; signoff-eco1-1 (A) and signoff-revb-eco1-1 (B), [ECO 1 on both revisions: release 1.1](runs/012_eco1.rst) | ECO 1 on each revision's routed release 1.0 database |
| 1.2 | b937e17 (tag `v1.2`) | flow of d05d624; signoff-spares-1 (A) and signoff-revb-spares-1 (B), [Spare cells: release 1.2](runs/014_spares.rst) | spare cell groups on each revision's routed release 1.1 database |
| 1.3 | c017ee4 (tag `v1.3`) | flow of 7d22a08; signoff-eco2-1 (A) and signoff-revb-eco2-1 (B), [ECO 2 on spare cells: release 1.3](runs/015_eco2.rst) | ECO 2 in metal alone on the spare cells of each revision's routed release 1.2 database |

Release 1.3 is c017ee4 with the flow of 7d22a08; the commits between them change
only documents and run records. A tag (`v1.0` to `v1.3`) does not travel with every copy of the repository, so releases
are named by their commits. Releases 1.0 to 1.2 still build from the sources as they are: `make`,
`make revb-final`, `make eco1` and `make spares` rebuild their six final DEFs byte for byte, and
`make check-release-defs` compares them with the sums in
[runs/release_defs.sha256](runs/release_defs.sha256). Each ECO 2 stage also checks its release
1.2 DEF against its sum before it reads the database. No view is committed: `make signoff`
rebuilds the layouts, and `make handoff-all` then writes each revision's GDS, netlist, SPEF for
SS and FF, abstract LEF, Liberty models for SS and FF, and stand-alone SDCs for function and
shift mode, for all four releases (with a list of spare cells for releases 1.2 and 1.3), which
`make handoff-check-all` reads back. What each earlier release added, and its targets table as it
was signed off, are in the release history, [doc/releases.md](doc/releases.md).

## What release 1.3 added

IRQ_STATUS bit 1, CFG_DONE, is set when a committed configuration has reached the core and no
further transfer is outstanding (when CTRL.COMMIT falls to 0), and CTRL bit 4, CFG_IRQ_EN, lets it
raise `irq`; with the enable at 0, `irq` is as in release 1.1 ([doc/interface.rst](doc/interface.rst)).
The change is a patch, [eco/eco2.patch](eco/eco2.patch), applied after ECO 1's to a copy of the
released RTL, bench and design description. In the layout it is made in metal alone: 22 spare
gates and two spare flops of release 1.2 take the patch, mapped by hand onto the spare types
([eco/eco2_cells.txt](eco/eco2_cells.txt)). Every signal that the patch reads comes from a net of
release 1.2 that a truth table proves equal to it on each revision, and one assignment by
instance name serves both revisions ([eco/eco2_assignment.csv](eco/eco2_assignment.csv)). A
script rewires the spares on each revision's routed release 1.2 database, clocks both flops from
the nearest ungated `hclk` leaf, stitches them into scan chain 16 after `u_regs.err_irq_enable`,
and routes only the 48 nets whose connections changed, with every other net held
([flow/eco2.mk](flow/eco2.mk); specification, "ECO 2 (release 1.3)"). No cell, fill included, is
added, removed, moved or resized.

![ECO 2 in revision A](doc/images/eco2_a.png)

ECO 2 in revision A, drawn by `make eco2-readme-images` on build e4, whose release 1.3 DEFs equal
those of the `make signoff` run at 7d22a08 (SHA-256 81771667... for A, 9ae54953... for B): only the
24 used spare cells and the wires of the 48 nets routed again are drawn, beside the AHB-Lite
registers under the north pins; the olive bars are M9 supply straps. Revision B's picture is
[doc/images/eco2_b.png](doc/images/eco2_b.png).

## Targets and results of release 1.3

One `make signoff`, run as one command on a fresh clone of commit 7d22a08 with an empty `build/`
and an empty HOME, rebuilt releases 1.0 to 1.2 of both revisions with their six recorded DEF sums,
ran ECO 2 on both, passed every own check of release 1.3, and gave SIGNOFF PASS for both release
1.3 configurations, then again with the release bars (run record
[ECO 2 on spare cells: release 1.3](runs/015_eco2.rst)). Every figure below comes from that run:
sign-off's from signoff-eco2-1 (A) and signoff-revb-eco2-1 (B), the flow's and the own checks'
from the same build. Release 1.2's figure in brackets is from the same run's checks of release 1.2
(slack, placement, power, ir, frozen). SRAM timing, power and IR drop rest on typical-only views
and fixed powers, so figures through the memories are estimates.

| target | limit | revision A, release 1.3 | revision B, release 1.3 | from |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | signoff-eco2-1, signoff-revb-eco2-1 |
| setup, every mode and corner | not negative | +27.4 ps (1.2: +27.4) | +3.9 ps (1.2: +3.9) | sign-off slack |
| hold, every mode and corner | not negative | +6.9 ps (1.2: +7.9) | +5.2 ps (1.2: +5.2) | sign-off slack |
| throughput | 1.0 pair per cycle | 1.000 | same netlist | sign-off bench, run `workload` |
| cells | about 80,000 | 80,876 synthesized, 109,630 routed | 106,689 routed | sign-off size, ECO 2's final summary |
| die area | at most 75,800 um2 A, 68,920 um2 B | 75,464 um2 | 68,920 um2 | sign-off goals |
| cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 | 0, 0, 0, 0 | sign-off frozen and goals |
| nets routed again | at most 48 | 48 | 48 | sign-off goals |
| kept: ports, pins, pin order, outline, placement, base layers, clock tree | unchanged from 1.2 | 0 changes (the two used flops excepted) | 0 changes (the same) | sign-off frozen |
| spare cells used, left | | 24 (2 flops), 1,464 | 24 (2 flops), 1,296 | `make eco2-check-spares-a`, `-b` |
| farthest site from a whole group | at most 30 um (1.2: 20 um) | 29.27 um (1.2: 19.37) | 20.31 um (1.2: 19.71) | `make eco2-check-spares-a`, `-b` |
| scan shift, 17 chains | every chain flushes | pass, chain 16 220 flops, non-inverting | pass, the same | `make eco2-scan-shift-a`, `-b` |
| new flops' hold at FF, both modes | at least the ECO margin, 7 ps | +15.6 ps | +18.8 ps | ECO 2's timing report (flow) |
| core insertion delay, SS | at most 380 ps | 365.9 ps | 367.5 ps | `make eco2-check-clock-a`, `-b` |
| core clock skew, SS | at most 60 ps | 45.6 ps | 51.6 ps | `make eco2-check-clock-a`, `-b` |
| `hclk` skew, SS | (1.2: 5.2 ps A, 3.1 ps B) | 5.9 ps | 5.1 ps | flow clock report, `make eco2-compare` |
| SLVT share | at most 32% | 0% | 0% | `make eco2-check-vt-a`, `-b` |
| static IR drop | at most 3% per rail | VDD 1.56%, VSS 1.43% | VDD 1.56%, VSS 1.42% | sign-off ir |
| power at the workload, leakage | (estimate) | 225.6 mW, 2.694 mW | 225.0 mW, 2.692 mW | sign-off power |
| router DRC | none | 0 markers | 0 markers | ECO 2 route stage, sign-off routing |
| equivalence with the patched RTL | proved | proved | proved | `make eco2-equivalence-a`, `-b`; sign-off rtl and equiv |
| chains and kept pins of B | equal to A's | | equal | `make eco2-chains`, `make eco2-kept-pins` |
| faults in ECO 2's logic | every one caught | 26 of 26 | same RTL | `make eco2-faults` |
| coverage, mutants | 90%; 85% of 30, 70% of 20 in control | 100% lines (743), 99.3% branches (289 of 291); 28 of 30, 20 of 20 | same RTL | sign-off coverage and mutants |

## Closed and open

Closed:

- Release 1.3 of both revisions, signed off from one `make signoff` on a fresh clone of 7d22a08
  (run record [ECO 2 on spare cells: release 1.3](runs/015_eco2.rst)): SIGNOFF PASS for
  stereo_occ-eco2 and stereo_occ-revb-eco2, and again with `--release` (30 checks each,
  record 19 of 19). The goals stated
  before the first whole run held (no cell added, removed, moved or resized, 48 nets routed
  again), with no change to release 1.2's ports, pins, pin order, outline, placement, base layers
  or clock tree but the two used spare flops. Revision B keeps +3.9 ps setup and +5.2 ps hold.
- The first `make signoff` of release 1.3, at eccdfae, passed every layout and own-check step and
  gave the same DEFs and figures, but both sign-offs failed sign-off's design check: the new bench
  run made 13, and sign-off takes 12. The patched bench now runs the new test after ECO 1's in
  one run (7d22a08).
- The trial on revision A before any whole run (`--only logic,timing`): sign-off's equivalence
  paired the spare flops with their RTL registers unaided, and the frozen check saw no change to
  placement or base layers and the two flops as the only clock tree changes.
- The project's own checks of release 1.3, each seen to fail on a bad input: the nets that the
  patch reads proved by truth table on each revision, the assignment table, scan shift and the
  floorplan check with the used flops on chain 16, whole spare groups and their distance, the
  spare list, equivalence of both netlists with the patched RTL, and the 26 faults in the
  patch's lines. Releases 1.0 to 1.2 rebuild with their six recorded DEF sums.
- The hand-off views of all four releases of both revisions, read back within their bounds, with
  each later release's abstract equal to release 1.0's routed pins (`make handoff-all` and
  `make handoff-check-all` on build e4, whose release 1.3 DEFs equal the `make signoff` run's);
  release 1.3's `spares.csv` marks the 24 used cells.
- CI (`.ci/run` on a fresh clone with an empty HOME): 78 steps passed in 30.1 minutes at 7d22a08,
  beside the `make signoff` run on the same machine.
- Releases 1.0, 1.1 and 1.2, each signed off from its own `make signoff` (release history in
  [doc/releases.md](doc/releases.md) and the run records it names), and rebuilt byte for byte by
  release 1.3's run. signoff/pending is empty.

Open, and what the checks left out:

- Releases 1.0 to 1.2 were rebuilt but not signed off again in release 1.3's run; `make
  signoff-all` does that, and has not been run since release 1.2 (1.2 last signed off at d05d624,
  1.0 and 1.1 at 3a603a1).
- Five spare groups beside `u_regs` are no longer whole, so the farthest site from a whole group
  is 29.27 um in revision A (20.31 um in B) against release 1.2's bound of 20 um; release 1.3 is
  judged against 30 um. Nine NAND2 gates need five groups, so no assignment leaves more whole.
- Hold repair with spare BUFx4 or INV pairs is untried: the new paths' worst hold at FF was
  +15.6 ps (A) and +18.8 ps (B) in the flow, over the 7 ps ECO margin, so none was needed.
- Revision A's worst hold reads +6.9 ps against release 1.2's +7.9, and its FF setup 1.0 ps
  lower, on the `core_rst_n` and `frame_sync` port paths whose cells and delays are unchanged:
  sign-off counts a port's budget from the register nearest the mean clock arrival, and a
  register 0.9 ps earlier became that reference, as in releases 1.1 and 1.2. Nothing was repaired.
- The patch adds an inverter and a NAND2 to the `hrdata[1]` and `hrdata[4]` paths and loads the
  read decodes, so the AHB-Lite ports' worst setup slack in the flow fell by 76 ps (A) and 96 ps
  (B), to +271 and +202 ps. Routing the two `hclk` leaves again moved `hclk`'s skew by 0.7 ps (A)
  and 2.0 ps (B).
- A COMMIT write whose data phase falls in the cycle in which a transfer ends sets CFG_DONE while
  COMMIT then reads 1 for the next transfer (interface document). The bench's `cfg_done` test runs
  only at the function-mode clock ratio, and a commit taken exactly as a transfer ends looks the
  same at the ports as one a cycle earlier. One fault (CFG_DONE without its reset) is caught only
  by the four-state simulator, not by a two-state one.
- The own equivalence check finds the used spare flops' partners only when they carry their
  registers' names in its copy; with spare names it ended inconclusive after 12 minutes.
- The scan checks require the used flops on a chain, not on chain 16 by number, and print chain
  16's length and polarity without comparing them with release 1.2's. A used gate whose output
  drives nothing is not flagged by the spare check (the equivalence would not pass with one).
- The DRC deck ran on sign-off's sample of windows, ASAP7 has no LVS deck, and sign-off judges no
  antenna rules on this kit, so the rerouted nets were not checked for antennas.
- The clock tree's insertion delay at SS is 366 to 368 ps against an aim of about 360 ps, inside
  the limit. Revision B's setup margin is +3.9 ps, on a path from `u_res_out.last_taken` to
  `u_stream.ready`, and its hold +5.2 ps, which a flat top may read 4 to 6 ps worse (no flat top
  has been timed).
- Two of the 30 mutants survive, as in release 1.0; neither changes anything that the ports can
  show (run record [Bench, coverage and mutants](runs/003_bench_and_mutants.rst)). Sign-off's
  mutants drew none in ECO 2's lines, which the 26 listed faults cover instead.
- SRAM timing, power and IR drop rest on typical-only views, so those figures are estimates.

## RTL freeze

The RTL was frozen at commit 9cf6cda. Two changes followed, each with its reason:
7f1e7d5 stores the warp window's entries as registers, because sign-off's rtl check could not read
the window as a memory, and a3491aa keeps `frame_sync` off the stream controller's row count,
whose load enable missed the port budget in signoff-4. The outline was resized at f050a84 to 52%
of the scan netlist. Revision B reuses revision A's scan netlist unchanged but for sizing and
buffering. Release 1.1 leaves `rtl/` and `tb/` as released and carries its change in
`eco/eco1.patch`; release 1.2 changes no RTL, and release 1.3 carries its change in
`eco/eco2.patch`, applied after ECO 1's.

## Building and testing

The tools are the installed sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst), OpenROAD for
pictures, KLayout for the GDS merge, Verilator, and Python 3 with NumPy and pytest. The ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7` (`FLOW_HOME` defaults to `/opt/orfs/flow`).

| command | what it does |
|---|---|
| `make` | synthesis, floorplan, placement, clock tree, routing, the ECO stage and the final DEF, GDS, netlist and picture of revision A in `build/` |
| `make revb-final` | revision B from revision A's scan netlist, in `build/revb/` |
| `make eco1` | release 1.1: ECO 1 on both revisions' routed databases, in `build/eco1/a` and `b` (`make eco1-bench` runs the patched bench) |
| `make ci` | the test command: model tests, sign-off's function checks, both flows to the GDS, the early sign-off on each placed DEF, the patched bench and its faults, both ECO 1 stages, both spare stages, the ECO 2 bench, faults and stages, and every own check (`scripts/ci.sh`) |
| `make spares` | release 1.2: spare groups on both revisions' release 1.1 databases, in `build/spares/a` and `b` (`make spares-readme-images` draws them) |
| `make eco2` | release 1.3: ECO 2 on both revisions' spare cells, in `build/eco2/a` and `b` (`make eco2-bench` runs the patched bench, `make eco2-readme-images` draws the change, `make eco2-assignment` writes the spare assignment again) |
| `make signoff` | rebuilds releases 1.0 to 1.2 of both revisions and checks their DEFs against the recorded sums, runs ECO 2 and every own check, signs off both release 1.3 configurations with `--record`, compares them with release 1.2's figures (`make eco2-compare`), and signs them off again with `--release` |
| `make signoff-all` | the same, and the whole sign-off of releases 1.0 to 1.2 with their comparisons and release bars |
| `make handoff-all` | the hand-off views of both revisions of the four releases in `build/handoff/a`, `b`, `1.1/a` and so on to `1.3/b`; `make handoff-check-all` reads them back |
| `make bench-verilator` | the testbench's runs on the RTL |
| `make slack-gap SLACK_DB=... SIGNOFF_OUT=...` | the flow's timing of a routed database (revision A's release 1.0 by default) against a sign-off run of the same layout, near the worst endpoints |

Each stage keeps its database and DEF under `build/<stage>/`, and a stage is redone only when the
content of its inputs or settings changes. `runs/README.rst` lists the runs that decided something,
with their records.
