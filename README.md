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

Release 1.0 is 20c7360 with the flow of d883af7, release 1.1 is 7b8ec04 with the flow of
e956ac1, and release 1.2 is b937e17 with the flow of d05d624. A tag (`v1.0`, `v1.1`, `v1.2`) does
not travel with every copy of the repository, so releases are named by their commits. Releases 1.0
and 1.1 still build from the sources as they are: `make`, `make revb-final` and `make eco1` rebuild
their four final DEFs byte for byte, and `make check-release-defs` compares them with the sums in
[runs/release_defs.sha256](runs/release_defs.sha256), which `make signoff` does first.
No view is committed: `make signoff` rebuilds the layouts, and `make handoff-all` then writes
each revision's GDS, netlist, SPEF for SS and FF, abstract LEF, Liberty models for SS and FF, and
stand-alone SDCs for function and shift mode, for all three releases (with a list of spare cells
for release 1.2), which `make handoff-check-all` reads back.

## What release 1.2 added

Spare cells, so that a later fix can be made in the metal layers alone. Each group holds a
TIELOx1, two NAND2x1, two NOR2x1, two INVx1, an AOI22x1, an OAI22x1, an XOR2x1, a BUFx4 and the
design's scan flop, named `spare_<column>_<row>_<cell>`, every input (the flop's clock included)
on the group's tie net, outputs open, dont_touch, and the flop on no chain. Groups come from a
24 um grid from the core's south-west corner, with points under a memory moved into the memory
channels and close ones merged, and eight more sit among the control units: 124 groups (1,488
cells, 175 um2) in revision A and 110 (1,320 cells) in B, every standard-cell site within 20 um
of a whole group ([doc/specification.rst](doc/specification.rst), "Spare cells and metal-only
changes (release 1.2)"). A script places them on each revision's routed release 1.1 database on
fill-only sites whose pins can be reached without moving a held wire, takes out only the fill
under them, fills again and routes only the tie nets ([flow/spares.mk](flow/spares.mk)). Apart
from fill, no released cell, wire, pin or clock tree cell moves.

![Spare groups and tie wires of revision A](doc/images/spares_a.png)

Spare cells (green) and their tie wires, drawn wider than they are, among the memories (grey) of
revision A, drawn by `make spares-readme-images` on a build whose release 1.2 DEFs equal those of
the `make signoff` run at d05d624 (SHA-256 5ffc8540... for A, c9b26827... for B); revision B's is
[doc/images/spares_b.png](doc/images/spares_b.png).

## What ECO 1 changed

CTRL bit 3, ERR_IRQ_EN, lets STATUS.ERROR and STATUS.OVERRUN raise `irq` beside
IRQ_STATUS.FRAME ([doc/interface.rst](doc/interface.rst), "Counts and interrupt"). The change is a
patch, [eco/eco1.patch](eco/eco1.patch), on a copy of the released RTL, bench and design
description, since `rtl/` and `tb/` stay as released. Its synthesized netlist is the reference;
a script copies the changed cones into each revision's routed release 1.0 database, sweeps the
gates left without loads, places the new cells with every released cell locked, repairs only
them, and routes only the nets whose pins changed with every other net held
([flow/eco1.mk](flow/eco1.mk)). No port, pin, memory, outline, strap or clock tree cell moves.
The new flop joins scan chain 16 after `u_regs.irq_enable` in both revisions, so chain 16 holds
218 flops and no longer inverts ([doc/integration.rst](doc/integration.rst), "Release 1.1 (ECO 1)").

![ECO 1 in revision A](doc/images/eco1_a.png)

ECO 1 in revision A, about 45 um wide at the north edge, drawn by `make eco1-readme-images` from
the ECO DEF of the `make signoff` run on commit e956ac1: only its 41 added cells and the wires of
the 89 nets that it routed again are drawn, near the AHB-Lite registers under the north pins; the
olive bars are M9 supply straps. Revision B's picture is
[doc/images/eco1_b.png](doc/images/eco1_b.png).

## Targets and results of release 1.2

One `make signoff`, run as one command on a fresh clone of commit d05d624 with an empty `build/`
and an empty HOME, rebuilt releases 1.0 and 1.1 of both revisions with their recorded DEF sums,
ran the spare stage on both, passed every own check of release 1.2, and gave SIGNOFF PASS for
both release 1.2 configurations, then again with the release bars (run record
[Spare cells: release 1.2](runs/014_spares.rst)). Every figure below comes from that run:
sign-off's from signoff-spares-1 (A) and signoff-revb-spares-1 (B), the flow's and the own
checks' from the same build. Release 1.1's figure in brackets is from the same run's checks of
release 1.1 (slack, placement, power, ir). SRAM timing, power and IR drop rest on typical-only
views and fixed powers, so figures through the memories are estimates.

| target | limit | revision A, release 1.2 | revision B, release 1.2 | from |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | signoff-spares-1, signoff-revb-spares-1 |
| setup, every mode and corner | not negative | +27.4 ps (1.1: +27.4) | +3.9 ps (1.1: +3.9) | sign-off slack |
| hold, every mode and corner | not negative | +7.9 ps (1.1: +6.4) | +5.2 ps (1.1: +5.2) | sign-off slack |
| throughput | 1.0 pair per cycle | 1.000 | same netlist | sign-off bench, run `workload` |
| cells | about 80,000 | 80,933 synthesized, 109,630 routed | 106,689 routed | sign-off size, spare stage's final summary |
| die area | at most 75,800 um2 A, 68,920 um2 B | 75,464 um2 | 68,920 um2 | sign-off goals |
| cells moved, resized, removed | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | sign-off frozen and goals |
| cells added | exactly the spare count | 1,488 (124 groups) | 1,320 (110 groups) | sign-off goals |
| nets routed again | at most one a group | 124 | 110 | sign-off goals |
| kept: ports, pins, pin order, outline, placement, clock tree, logic | unchanged from 1.1 | 0 changes | 0 changes | sign-off frozen |
| farthest site from a whole group | at most 20 um | 19.37 um | 19.71 um | `make spares-check-a`, `-b` |
| spare flops off the chains, tied | the group count | 124 | 110 | `make spares-scan-shift-a`, `-b`; `make spares-check-floorplan-a`, `-b` |
| scan shift, 17 chains | every chain flushes | pass, 23,404 flops | pass | `make spares-scan-shift-a`, `-b` |
| core insertion delay, SS | at most 380 ps | 365.9 ps | 367.5 ps | `make spares-check-clock-a`, `-b` |
| core clock skew, SS | at most 60 ps | 45.6 ps | 51.6 ps | `make spares-check-clock-a`, `-b` |
| clock gate stage, SS | at most 50 ps | 32.8 ps | 33.7 ps | `make spares-check-clock-a`, `-b` |
| SLVT share | at most 32% | 0% | 0% | `make spares-check-vt-a`, `-b` |
| static IR drop | at most 3% per rail | VDD 1.56%, VSS 1.43% | VDD 1.56%, VSS 1.42% | sign-off ir |
| power at the workload, leakage | (estimate) | 225.6 mW, 2.694 mW (1.1: 2.692) | 225.0 mW, 2.692 mW | sign-off power |
| utilization with, without spares | (placement frozen) | 54.57%, 54.33% | 59.49%, 59.25% | sign-off placement |
| router DRC | none | 0 markers | 0 markers | spare route stage, sign-off routing |
| equivalence with the patched RTL | proved | proved | proved | `make spares-equivalence-a`, `-b`; sign-off rtl and equiv |
| chains and kept pins of B | equal to A's | | equal | `make spares-chains`, `make spares-kept-pins` |
| coverage, mutants | 90%; 85% of 30, 70% of 20 in control | 100% lines, 99.3% branches; 28 of 30, 20 of 20 | same RTL | sign-off coverage and mutants |

## Targets and results of release 1.1

Release 1.1's table stays as it was signed off; `make signoff-all` signs off releases 1.0 and 1.1 again.

One `make signoff`, run as one command on a fresh clone of commit e956ac1 with an empty `build/`
and an empty HOME, rebuilt release 1.0 of both revisions, ran ECO 1 on both, passed every own
check, and gave SIGNOFF PASS for all four configurations (run record [ECO 1 on both revisions: release 1.1](runs/012_eco1.rst)).
Every figure below comes from that run: sign-off's from signoff-eco1-1 (A) and
signoff-revb-eco1-1 (B), the flow's and the own checks' from the same build. SRAM timing, power
and IR drop rest on typical-only views and fixed powers, so figures through the memories are
estimates.

| target | limit | revision A, release 1.1 | revision B, release 1.1 | from |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 29 checks | signoff-eco1-1, signoff-revb-eco1-1 |
| setup, every mode and corner | not negative | +27.4 ps (1.0: +29.4) | +3.9 ps (1.0: +3.9) | sign-off slack |
| hold, every mode and corner | not negative | +6.4 ps (1.0: +6.8) | +5.2 ps (1.0: +5.2) | sign-off slack |
| throughput | 1.0 pair per cycle | 1.000 | same netlist | sign-off bench, run `workload` |
| cells | about 80,000 | 80,933 synthesized, 108,142 routed | 105,369 routed | sign-off size, ECO final stage |
| die area | at most 75,800 um2 A, 68,920 um2 B | 75,464 um2 | 68,920 um2 | sign-off goals |
| ECO cells moved, resized | 0, 0 | 0, 0 | 0, 0 | sign-off frozen and goals |
| ECO cells added | at most 57 | 41 | 35 | sign-off goals |
| ECO cells removed | at most 41 | 7 | 5 | sign-off goals |
| ECO nets routed again | at most 159 | 96 | 88 | sign-off goals |
| kept: ports, pins, pin order, outline, placement, clock tree | unchanged from 1.0 | 0 changes | 0 changes | sign-off frozen |
| core insertion delay, SS | at most 380 ps | 365.9 ps | 367.4 ps | `make eco1-check-clock-a`, `-b` |
| core clock skew, SS | at most 60 ps | 45.6 ps | 51.5 ps | `make eco1-check-clock-a`, `-b` |
| clock gate stage, SS | at most 50 ps | 32.8 ps | 33.7 ps | `make eco1-check-clock-a`, `-b` |
| SLVT share | at most 32% | 0% | 0% | `make eco1-check-vt-a`, `-b` |
| static IR drop | at most 3% per rail | VDD 1.56%, VSS 1.43% | VDD 1.56%, VSS 1.42% | sign-off ir |
| power at the workload | (estimate) | 225.6 mW | 225.0 mW | sign-off power |
| router DRC | none | 0 markers | 0 markers | ECO route stage, sign-off routing |
| equivalence, ECO netlist with the patched RTL | proved | proved | proved | `make eco1-equivalence-a`, `-b`; sign-off rtl and equiv |
| scan shift, 17 chains | every chain flushes | pass, chain 16 218 flops | pass, chain 16 218 flops | `make eco1-scan-shift-a`, `-b` |
| chains and kept pins of B | equal to A's | | equal | `make eco1-chains`, `make eco1-kept-pins` |
| coverage | 90% lines and branches | 100% lines (738), 99.3% branches (287 of 289) | same RTL | sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | same RTL | sign-off mutants |
| faults in ECO 1's logic | every one caught | 12 of 12 | same RTL | `make eco1-faults` |

Release 1.0's table is in the run record [Sign-off of both revisions from one make signoff](runs/011_signoff_both_revisions.rst); its figures are those
of signoff-5 and signoff-revb-1, and the same `make signoff` run reproduced them (run record [ECO 1 on both revisions: release 1.1](runs/012_eco1.rst)).

## Closed and open

Closed:

- Release 1.2 of both revisions, signed off from one `make signoff` on a fresh clone of d05d624
  (run record [Spare cells: release 1.2](runs/014_spares.rst)): SIGNOFF PASS for
  stereo_occ-spares and stereo_occ-revb-spares, and again with `--release` (30 checks each,
  record 19 of 19). The goals stated before the first
  whole run held exactly (cells added 1,488 and 1,320, nothing removed, moved or resized, one tie
  net routed a group), with no change to release 1.1's ports, pins, pin order, outline,
  placement, clock tree or logic. Clock, port and IR figures equal release 1.1's; revision B keeps
  +3.9 ps setup and +5.2 ps hold.
- The trial with one group before the grid was committed: a tied clock pin passes the constrained
  and clock checks, so the spare flops stay off the tree.
- The project's own checks for spares: scan shift and the floorplan check count the spare flops
  apart and check their ties, and a distance check measures every site; each was seen to fail on
  an untied spare flop, a released flop taken off its chain, and a group taken out. Releases 1.0
  and 1.1 rebuild with their recorded DEF sums, and that check fails on a changed sum.
- The hand-off views of release 1.2, with `spares.csv`, read back on both revisions, with the
  abstract's pins equal to release 1.0's routed pins (build e4, whose release 1.2 DEFs equal the
  `make signoff` run's).
- CI (`.ci/run` on a fresh clone with an empty HOME): 58 steps passed in 25.5 minutes at 4c64e53,
  beside a sign-off run on the same machine, and again in 25.4 minutes at 89b1152.
- Release 1.1 of both revisions, signed off from one `make signoff` (run record [ECO 1 on both revisions: release 1.1](runs/012_eco1.rst)): the ECO goals
  met, no change to release 1.0's ports, pins, pin order, outline, placement or clock tree, and
  revision B's worst setup path at release 1.0's +3.9 ps. Both were signed off
  again with `--release`, whose record check found every figure equal to the recorded one.
- Release 1.0 of both revisions (run record
  [Sign-off of both revisions from one make signoff](runs/011_signoff_both_revisions.rst)),
  rebuilt byte for byte and signed off again with the same figures by the same run.
- The hand-off views of both revisions of both releases, read back within their bounds, with
  release 1.1's abstract equal to release 1.0's routed pins (run record
  [Hand-off views and their readback](runs/010_handoff_views.rst); run record [ECO 1 on both revisions: release 1.1](runs/012_eco1.rst)).
- The patched bench, its 12 faults in ECO 1's logic, and equivalence of both ECO netlists with the
  patched RTL. signoff/pending is empty.
- Sign-off's corrected notes on closing, read against the flow (run record
  [Sign-off's corrected notes on closing, read against the flow](runs/013_corrected_closing_notes.rst)):
  the timing models were already written one corner a session, and every `make handoff-check` now
  also reads the SS model as the FF one, which failed at FF on all four sets of views. The flow's
  SPEF, read once for each corner instead of once for both, gave byte-equal endpoint slacks, and
  its gap to sign-off on both releases (at most 3.0 ps setup, 5.1 ps hold near the worst
  endpoints) lies inside the ECO margins of 4 and 7 ps. No layout or figure changed: `make signoff`,
  run again as one command on a fresh clone of commit 331a94d with an empty `build/` and HOME,
  passed all 46 steps with SIGNOFF PASS for all four configurations and the same DEFs and figures.
  The hand-off run on that build was cut off by a machine shutdown and has no result. The same
  command on a fresh clone of commit 3a603a1, on a replacement machine, passed again in the same
  way (46 steps, the same four DEFs and comparison tables); no hand-off run was made on that build.

Open, and what the checks left out:

- The `make signoff` run at d05d624 passed 63 of its 64 steps in 2 h 26 min and failed one: release 1.0's own checks on bad
  inputs, because the comparison script had begun to read core area, utilization and leakage that
  a fixture report lacked. Commit 4c64e53 adds them to the fixture, and `make check-cases` passed
  on that run's build at 1c62de9; no layout or sign-off figure depends on it.
- Releases 1.0 and 1.1 were rebuilt byte for byte but not signed off again in that run;
  `make signoff-all` does that, and was last run as `make signoff` at 3a603a1.
- The distance bound is 20 um, not the plan's 18: most groups span about 5 um and three rows,
  on top of the grid's 17 um half-diagonal. Merging moved points leaves 124 and 110 groups, not about 128
  and 120.
- No metal-only change has used a spare yet, so the procedure for a spare flop's clock leaf and
  its FF hold (margin 5 to 7 ps) is written but untried. The spare flops' clock pins are tied, so
  their leaf nets must be wired in metal then.
- Revision A's worst hold reads +7.9 ps against release 1.1's +6.4, and its TT figures move by
  1.3 ps, on the same port paths whose cells and delays are unchanged: sign-off counts a port's
  budget from the register nearest the mean clock arrival, and a neighbouring register became that
  reference, as in release 1.1. Nothing was repaired.
- ASAP7 has no antenna rules in sign-off, so the tie nets were not checked for antennas.
- Revision A's worst setup slack reads +27.4 ps against release 1.0's +29.4, and its hold +6.4
  against +6.8 ps, on the `frame_sync` and `core_rst_n` port paths. Their cells and delays are
  unchanged to the femtosecond: sign-off counts each port's budget from the register nearest the
  mean clock arrival, the mean moved by 0.002 ps, and a neighbouring register 2.0 ps later at SS
  (0.4 ps earlier at FF) became that reference (run record [ECO 1 on both revisions: release 1.1](runs/012_eco1.rst)). Nothing was repaired, since these paths
  did not change.
- ECO 1's cones load the released address decode of the read mux, so the AHB-Lite ports' worst
  setup slack fell by 32 ps (A) and 34 ps (B), to +347 and +299 ps in the flow.
- The clock tree's insertion delay at SS is 366 to 367 ps against an aim of about 360 ps, and
  revision B's skew with the SRAMs is 51.5 ps against about 45 ps, inside the specification's
  limits (run record [Clock tree margin on the new outline](runs/007_clock_tree_margin.rst)).
  Revision B's setup margin is +3.9 ps, on a path from `u_res_out.last_taken` to `u_stream.ready`
  that crosses the die, and its hold margin +5.2 ps, which a flat top may read 4 to 6 ps worse
  (sign-off's notes on closing; no flat top has been timed).
- The DRC deck ran on 156 of the die's 780 windows, as sign-off draws them, and ASAP7 has no LVS
  deck, so lvs traced the GDS's metal and vias to the cells' pins. Sign-off judges no antenna
  rules on this kit, so the ECO's rerouted nets were not checked for antennas.
- Two of the 30 mutants survive, as in release 1.0; neither changes anything that the ports can
  show (run record [Bench, coverage and mutants](runs/003_bench_and_mutants.rst)). Sign-off's
  mutants drew none in ECO 1's lines, which the 12 listed faults cover instead.
- The model has no register behaviour, so ECO 1 does not change it.

## RTL freeze

The RTL was frozen at commit 9cf6cda. Two changes followed, each with its reason:
7f1e7d5 stores the warp window's entries as registers, because sign-off's rtl check could not read
the window as a memory, and a3491aa keeps `frame_sync` off the stream controller's row count,
whose load enable missed the port budget in signoff-4. The outline was resized at f050a84 to 52%
of the scan netlist. Revision B reuses revision A's scan netlist unchanged but for sizing and
buffering. Release 1.1 leaves `rtl/` and `tb/` as released and carries its change in
`eco/eco1.patch`; release 1.2 changes no RTL.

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
| `make ci` | the test command: model tests, sign-off's function checks, both flows to the GDS, the early sign-off on each placed DEF, the patched bench and its faults, both ECO stages, both spare stages, and every own check (`scripts/ci.sh`) |
| `make spares` | release 1.2: spare groups on both revisions' release 1.1 databases, in `build/spares/a` and `b` (`make spares-readme-images` draws them) |
| `make signoff` | rebuilds releases 1.0 and 1.1 of both revisions and checks their DEFs against the recorded sums, runs the spare stage and every own check, signs off both release 1.2 configurations with `--record`, compares them with release 1.1's figures (`make spares-compare`), and signs them off again with `--release` |
| `make signoff-all` | the same, and the whole sign-off of releases 1.0 and 1.1 with their comparison and release bars |
| `make handoff-all` | the hand-off views of both revisions of the three releases in `build/handoff/a`, `b`, `1.1/a`, `1.1/b`, `1.2/a` and `1.2/b`; `make handoff-check-all` reads them back |
| `make bench-verilator` | the testbench's runs on the RTL |
| `make slack-gap SLACK_DB=... SIGNOFF_OUT=...` | the flow's timing of a routed database (revision A's release 1.0 by default) against a sign-off run of the same layout, near the worst endpoints |

Each stage keeps its database and DEF under `build/<stage>/`, and a stage is redone only when the
content of its inputs or settings changes. `runs/README.rst` lists the runs that decided something,
with their records.
