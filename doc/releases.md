# Release history of stereo_occ

The README gives the latest release. This document keeps what each earlier release added and its
targets table as that release was signed off, newest first. The run records in
[runs/](../runs/README.rst) hold every figure's run.

## What release 2.0 added

Release 2.0 runs `core_clk` at 1.65 GHz (606.1 ps), for 4K at 144 Hz with reduced blanking, a
pixel clock of 1.306 GHz that keeps the block 79% busy. Its function is release 1.3's, the
released RTL with both ECO patches, and it is synthesized and laid out anew in revision A's
outline, with revision A's pins and utilization and the spare groups placed as in release 1.2.
Every other target is the specification's, as before. A settings layer read by this release
alone ([flow/fast_settings.mk](../flow/fast_settings.mk)) adds the SLVT views to every stage, check
and view, keeps every flop and clock gate LVT, and takes the function-mode SDC generated at
606.1 ps ([constraints/func_fast.sdc](../constraints/func_fast.sdc)); `make fast-release` builds it
in `build/fast` ([flow/fast.mk](../flow/fast.mk); specification, "The 1.65 GHz grade (release
2.0)"). The first of the three planned attempts closed every path class: SLVT cells from
synthesis and placement repair, the port registers beside their pins as in release 1.0, and
the clock tree of run 007 with one change, a second buffer for a memory whose clock stays early.

![Release 2.0 with its SLVT cells](images/stereo_occ_fast.png)

Release 2.0's final layout, drawn by `make fast-readme-image` from the final DEF of build e4,
which equals the `make signoff` run's (SHA-256 f1a83019...): 9,093 of its 96,036 standard cells
are SLVT (9.5%), drawn in red, with the SLVT clock buffers in blue. Most sit in the two match
arrays, about 3,300 each; 1,212 are clock tree buffers, about 220 are in `u_stream` and every
other unit holds under 100. Synthesis names most cells by number, so the picture's script counts
each in the unit of its nearest named flops and memories along the nets.

## Targets and results of release 2.0

One `make signoff` (signoff-b0bf521, all 109 steps in 6,492 s), run as one command on a fresh
clone of commit b0bf521 with an empty `build/` and an empty HOME, rebuilt releases 1.0 to 1.3 of both revisions with their eight recorded DEF
sums, built release 2.0 and its hand-off, passed every own check of it, and gave SIGNOFF PASS for
stereo_occ_fast, then again with the release bars (run record
[The 1.65 GHz grade: release 2.0](../runs/016_fast_grade.rst)). Every figure below comes from that
run: sign-off's from signoff-fast-1, the flow's and the own checks' from the same build, and
release 1.3's from the same run's checks of release 1.3's revision A (slack, placement, power,
ir, frozen, clocks, routing) and `make fast-compare`. SRAM timing, power and IR drop rest on
typical-only views and fixed powers, so figures through the memories are estimates.

| target | limit | release 2.0 | release 1.3, revision A | from |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 28 checks with `--record`, 29 with `--release` (record 19 of 19) | PASS, 29 checks | signoff-fast-1, signoff-eco2-1 |
| core clock period | 606.1 ps (1.65 GHz) | 606.1 ps | 673.4 ps | sign-off slack and sdc |
| setup, every mode and corner | not negative | +10.2 ps | +27.4 ps | sign-off slack |
| hold, every mode and corner | not negative | +7.3 ps | +6.9 ps | sign-off slack |
| worst class at SS (setup) and FF (hold) | not negative | inputs +12.7 ps, memory +8.5 ps | match +28.1 ps, memory +11.8 ps | `make fast-compare` (path classes on the final layout, flow) |
| throughput | 1.0 pair per cycle | 1.000 | 1.000 | sign-off bench, run `workload` |
| bench at the clock ratio of 2.78 | every run that takes `+slow_core` passes | 10 of 10 (slow_commit, interrupts refuse) | | `make fast-bench` |
| cells | about 80,000 | 80,473 synthesized, 107,570 routed | 80,876 synthesized, 109,630 routed | sign-off size, final summary |
| die area | at most 75,800 um2 | 75,464 um2 | 75,464 um2 | sign-off goals |
| utilization, placed, spare cells apart | rounds to 52% | 52.34% (14,316 um2 of cells) | 52.20% (release 1.0's placement, 14,217 um2) | `make fast-check-floorplan` |
| standard cell area, final | (1.3: 15,605 um2) | 15,564 um2 | 15,605 um2 | sign-off placement |
| hold delay cells (HB) | | 8,026, 539 um2 | 9,399, 641 um2 | `make fast-compare` |
| SLVT share | at most 32%, aim 20% | 9.47% (9,093 cells) | 0% | `make fast-check-vt` |
| flops and clock gates | LVT scan flop, LVT gate | 23,530 SDFHx1_L (124 spare), 125 ICGx1_L | the same types | `make fast-release-floorplan` |
| pins | revision A's release 1.0 pins | 172 of 172 equal | equal | `make fast-pins`, hand-off readback |
| core insertion delay, SS | at most 380 ps | 337.2 ps | 365.9 ps | `make fast-check-clock` |
| core clock skew, SS and FF | at most 60 ps | 43.6 ps, 32.7 ps | 45.6 ps, 37.8 ps | `make fast-check-clock` |
| `hclk` insertion delay and skew, SS | | 181.6 ps, 2.3 ps | 181.2 ps, 5.9 ps | `make fast-check-clock` |
| port register skew, function mode, SS | at most 5% of the period | 18.4 ps (of 30.3) | 16.6 ps (of 33.7) | sign-off clocks |
| spare groups | whole, every site within 20 um | 124 whole, 19.26 um | 124, 5 of them used, 29.27 um | `make fast-release-spares` |
| scan shift, 17 chains | every chain flushes | pass, core chains 1,449 and 1,450 flops, chain 16 220 | pass | `make fast-release-scan-shift` |
| equivalence with release 1.3's RTL | proved | proved | proved | `make fast-equivalence`; sign-off rtl and equiv |
| static IR drop | at most 3% per rail | VDD 1.70%, VSS 1.66% | VDD 1.56%, VSS 1.43% | sign-off ir |
| power at the workload (each at its own clock), leakage | (estimate) | 250.4 mW, 2.80 mW | 225.6 mW, 2.69 mW | sign-off power |
| wire length, router DRC | none | 481,105 um, 0 markers | 479,246 um, 0 markers | sign-off routing |
| hand-off views | read back, `core_clk` at 0.6061 ns | pass | (at 0.6734 ns) | `make handoff-check HANDOFF_RELEASE=2.0` |
| coverage, mutants | 90%; 85% of 30, 70% of 20 in control | 100% lines (743), 99.3% branches; 28 of 30, 20 of 20 | the same | sign-off coverage and mutants |

## Targets and results of release 1.3

Release 1.3's own `make signoff`, run as one command on a fresh clone of commit 7d22a08 with an empty `build/`
and an empty HOME, rebuilt releases 1.0 to 1.2 of both revisions with their six recorded DEF sums,
ran ECO 2 on both, passed every own check of release 1.3, and gave SIGNOFF PASS for both release
1.3 configurations, then again with the release bars (run record
[ECO 2 on spare cells: release 1.3](../runs/015_eco2.rst)). Every figure below comes from that run:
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

## What release 1.3 added

IRQ_STATUS bit 1, CFG_DONE, is set when a committed configuration has reached the core and no
further transfer is outstanding (when CTRL.COMMIT falls to 0), and CTRL bit 4, CFG_IRQ_EN, lets it
raise `irq`; with the enable at 0, `irq` is as in release 1.1 ([doc/interface.rst](interface.rst)).
The change is a patch, [eco/eco2.patch](../eco/eco2.patch), applied after ECO 1's to a copy of the
released RTL, bench and design description. In the layout it is made in metal alone: 22 spare
gates and two spare flops of release 1.2 take the patch, mapped by hand onto the spare types
([eco/eco2_cells.txt](../eco/eco2_cells.txt)). Every signal that the patch reads comes from a net of
release 1.2 that a truth table proves equal to it on each revision, and one assignment by
instance name serves both revisions ([eco/eco2_assignment.csv](../eco/eco2_assignment.csv)). A
script rewires the spares on each revision's routed release 1.2 database, clocks both flops from
the nearest ungated `hclk` leaf, stitches them into scan chain 16 after `u_regs.err_irq_enable`,
and routes only the 48 nets whose connections changed, with every other net held
([flow/eco2.mk](../flow/eco2.mk); specification, "ECO 2 (release 1.3)"). No cell, fill included, is
added, removed, moved or resized.

![ECO 2 in revision A](images/eco2_a.png)

ECO 2 in revision A, drawn by `make eco2-readme-images` on build e4, whose release 1.3 DEFs equal
those of the `make signoff` run at 7d22a08 (SHA-256 81771667... for A, 9ae54953... for B): only the
24 used spare cells and the wires of the 48 nets routed again are drawn, beside the AHB-Lite
registers under the north pins; the olive bars are M9 supply straps. Revision B's picture is
[doc/images/eco2_b.png](images/eco2_b.png).

## What release 1.2 added

Spare cells, so that a later fix can be made in the metal layers alone. Each group holds a
TIELOx1, two NAND2x1, two NOR2x1, two INVx1, an AOI22x1, an OAI22x1, an XOR2x1, a BUFx4 and the
design's scan flop, named `spare_<column>_<row>_<cell>`, every input (the flop's clock included)
on the group's tie net, outputs open, dont_touch, and the flop on no chain. Groups come from a
24 um grid from the core's south-west corner, with points under a memory moved into the memory
channels and close ones merged, and eight more sit among the control units: 124 groups (1,488
cells, 175 um2) in revision A and 110 (1,320 cells) in B, every standard-cell site within 20 um
of a whole group ([doc/specification.rst](specification.rst), "Spare cells and metal-only
changes (release 1.2)"). A script places them on each revision's routed release 1.1 database on
fill-only sites whose pins can be reached without moving a held wire, takes out only the fill
under them, fills again and routes only the tie nets ([flow/spares.mk](../flow/spares.mk)). Apart
from fill, no released cell, wire, pin or clock tree cell moves.

![Spare groups and tie wires of revision A](images/spares_a.png)

Spare cells (green) and their tie wires, drawn wider than they are, among the memories (grey) of
revision A, drawn by `make spares-readme-images` on a build whose release 1.2 DEFs equal those of
the `make signoff` run at d05d624 (SHA-256 5ffc8540... for A, c9b26827... for B); revision B's is
[doc/images/spares_b.png](images/spares_b.png).

## What ECO 1 changed

CTRL bit 3, ERR_IRQ_EN, lets STATUS.ERROR and STATUS.OVERRUN raise `irq` beside
IRQ_STATUS.FRAME ([doc/interface.rst](interface.rst), "Counts and interrupt"). The change is a
patch, [eco/eco1.patch](../eco/eco1.patch), on a copy of the released RTL, bench and design
description, since `rtl/` and `tb/` stay as released. Its synthesized netlist is the reference;
a script copies the changed cones into each revision's routed release 1.0 database, sweeps the
gates left without loads, places the new cells with every released cell locked, repairs only
them, and routes only the nets whose pins changed with every other net held
([flow/eco1.mk](../flow/eco1.mk)). No port, pin, memory, outline, strap or clock tree cell moves.
The new flop joins scan chain 16 after `u_regs.irq_enable` in both revisions, so chain 16 holds
218 flops and no longer inverts ([doc/integration.rst](integration.rst), "Release 1.1 (ECO 1)").

![ECO 1 in revision A](images/eco1_a.png)

ECO 1 in revision A, about 45 um wide at the north edge, drawn by `make eco1-readme-images` from
the ECO DEF of the `make signoff` run on commit e956ac1: only its 41 added cells and the wires of
the 89 nets that it routed again are drawn, near the AHB-Lite registers under the north pins; the
olive bars are M9 supply straps. Revision B's picture is
[doc/images/eco1_b.png](images/eco1_b.png).

## Targets and results of release 1.2

One `make signoff`, run as one command on a fresh clone of commit d05d624 with an empty `build/`
and an empty HOME, rebuilt releases 1.0 and 1.1 of both revisions with their recorded DEF sums,
ran the spare stage on both, passed every own check of release 1.2, and gave SIGNOFF PASS for
both release 1.2 configurations, then again with the release bars (run record
[Spare cells: release 1.2](../runs/014_spares.rst)). Every figure below comes from that run:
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
check, and gave SIGNOFF PASS for all four configurations (run record [ECO 1 on both revisions: release 1.1](../runs/012_eco1.rst)).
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

Release 1.0's table is in the run record [Sign-off of both revisions from one make signoff](../runs/011_signoff_both_revisions.rst); its figures are those
of signoff-5 and signoff-revb-1, and the same `make signoff` run reproduced them (run record [ECO 1 on both revisions: release 1.1](../runs/012_eco1.rst)).
