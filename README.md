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

Release 1.0 is 20c7360 with the flow of d883af7, and release 1.1 is 7b8ec04 with the flow of
e956ac1. A tag (`v1.0`, `v1.1`) does not travel with every copy of the repository, so releases are named by their
commits. Release 1.0 still builds from the sources as they are: `make` and `make revb-final`
rebuild its DEFs byte for byte equal to those of 20c7360 (run record [ECO 1 on both revisions: release 1.1](runs/012_eco1.rst)).
No view is committed: `make signoff` rebuilds the layouts, and `make handoff-all` then writes
each revision's GDS, netlist, SPEF for SS and FF, abstract LEF, Liberty models for SS and FF, and
stand-alone SDCs for function and shift mode, for both releases, which `make handoff-check-all`
reads back.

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

## Targets and results of release 1.1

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
`eco/eco1.patch`.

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
| `make ci` | the test command: model tests, sign-off's function checks, both flows to the GDS, the early sign-off on each placed DEF, the patched bench and its faults, both ECO stages, and every own check (`scripts/ci.sh`) |
| `make signoff` | rebuilds both revisions from the sources and ECO 1 on both, runs the project's own checks, the whole sign-off of all four configurations with `--record`, the comparison of the releases (`make eco1-compare`), and release 1.1's sign-off again with `--release` |
| `make handoff-all` | the hand-off views of both revisions of both releases in `build/handoff/a`, `b`, `1.1/a` and `1.1/b`; `make handoff-check-all` reads them back |
| `make bench-verilator` | the testbench's runs on the RTL |
| `make slack-gap SLACK_DB=... SIGNOFF_OUT=...` | the flow's timing of a routed database (revision A's release 1.0 by default) against a sign-off run of the same layout, near the worst endpoints |

Each stage keeps its database and DEF under `build/<stage>/`, and a stage is redone only when the
content of its inputs or settings changes. `runs/README.rst` lists the runs that decided something,
with their records.
