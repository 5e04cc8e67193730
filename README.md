# stereo_occ, stereo occlusion classifier

`stereo_occ` sits between the rectifier and the multiview renderer of a 3D display processor. It takes
one rectified luma pair per cycle, finds a disparity for every pixel of both views with a 5x5 census,
two match arrays over 96 disparities and winner-take-all, warps each view's disparities onto the other
view, marks every pixel visible, occluded or disoccluded, and sends median-filtered disparities and
classes to the renderer. Software sets it up and reads per-frame occlusion counts over AHB-Lite. The
core runs at 1.485 GHz and the bus at 594 MHz on ASAP7, with 20 SRAMs, and releases 2.0 and 2.1 are a
faster grade of the same block with the core at 1.65 GHz, in both outlines. The plan is in
[doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and the notes for the chip team that places the
block in [doc/integration.rst](doc/integration.rst).

![Release 2.1 with its SLVT cells](doc/images/stereo_occ_fast_revb.png)

Release 2.1, the 1.65 GHz grade in revision B's outline (352.6 x 195.5 um), drawn by `make
fastb-readme-image` from its final DEF: 8,652 of 96,213 standard cells are SLVT (9.0%), in red,
with the SLVT clock buffers in blue, most of them in the two match arrays in the middle. Line
buffers are in the west memory group, warp, alignment and median memories in the east group;
revision A (386.0 um wide) adds the strip east of the memories. Earlier pictures are in the
[release history](doc/releases.md).

## Releases

| release | commit | flow and sign-off | what it is |
|---|---|---|---|
| 1.0 | 20c7360 | flow of d883af7; signoff-5 (A) and signoff-revb-1 (B), [Sign-off of both revisions from one make signoff](runs/011_signoff_both_revisions.rst) | both revisions from the RTL |
| 1.1 | 7b8ec04 (tag `v1.1`) | flow of e956ac1; signoff-eco1-1 (A) and signoff-revb-eco1-1 (B), [ECO 1 on both revisions: release 1.1](runs/012_eco1.rst) | ECO 1 on each revision's routed release 1.0 database |
| 1.2 | b937e17 (tag `v1.2`) | flow of d05d624; signoff-spares-1 (A) and signoff-revb-spares-1 (B), [Spare cells: release 1.2](runs/014_spares.rst) | spare cell groups on each revision's routed release 1.1 database |
| 1.3 | c017ee4 (tag `v1.3`) | flow of 7d22a08; signoff-eco2-1 (A) and signoff-revb-eco2-1 (B), [ECO 2 on spare cells: release 1.3](runs/015_eco2.rst) | ECO 2 in metal alone on the spare cells of each revision's routed release 1.2 database |
| 2.0 | 9a7dcb4 (tag `v2.0`) | flow of b0bf521; signoff-fast-1, [The 1.65 GHz grade: release 2.0](runs/016_fast_grade.rst) | release 1.3's function at 1.65 GHz with SLVT cells, laid out anew in revision A's outline and pins |
| 2.1 | d3bea28 (tag `v2.1`) | flow of 8c46adb; signoff-fastb-1, [The grade in revision B's outline: release 2.1](runs/017_fast_grade_revb.rst) | release 2.0's scan netlist in revision B's outline and pins, at 1.65 GHz |

Release 2.1 is d3bea28 (tag `v2.1`), with the flow of 8c46adb. The commits between them change no stage: the
picture's make target, documents and run records, the comparison table of three releases (`make
fastb-compare`), and 8e7b1d8, which judges release 2.1's clocks after routing alone in CI and
`make signoff` (see below). A tag (`v1.0` to `v2.1`) does not travel
with every copy of the repository, so releases are named by their commits. Every earlier release
still builds from the sources as it is: `make`, `make revb-final`, `make eco1`, `make spares`, `make
eco2` and `make fast-release` rebuild their nine final DEFs byte for byte, and `make
check-release-defs` compares them with the sums in [runs/release_defs.sha256](runs/release_defs.sha256).
No view is committed: `make signoff` rebuilds the layouts and writes the hand-off of both outlines
of the grade (GDS, netlist, SPEF and Liberty models at SS and FF, abstract LEF, stand-alone SDCs of
both modes, spare list, integration notes), and `make handoff-all` writes releases 1.0 to 1.3's.
What each earlier release added, and its targets table as it was signed off, are in the release
history, [doc/releases.md](doc/releases.md).

## Targets and results of the 1.65 GHz grade

Release 2.1 lays out release 2.0's scan netlist in revision B's outline and pins, with only sizing
(threshold voltage included), buffering and chain order free, at release 2.0's targets and
revision B's utilization ([flow/fast_revb.mk](flow/fast_revb.mk), settings in
[flow/fast_revb_settings.mk](flow/fast_revb_settings.mk); specification, "Revision B of the grade
(release 2.1)"). The first of the three planned attempts closed it: the repair's SLVT cells and a
straight buffered line on the crossing path at placement, the reset's port buffer kept LVT, and
`frame_sync`'s hold delay moved off its buffer's net onto the branches.

Release 2.1's figures come from one `make signoff` (signoff-8c46adb, 136 of 137 steps passed in 8,601 s), run as one command on
a fresh clone of commit 8c46adb with an empty `build/` and an empty HOME: sign-off's from signoff-fastb-1
(its `--record` run), the flow's and own checks' from the same build, and the path classes and
hold cells from `make fastb-compare` on the same layouts. Release 2.0's are from its own `make
signoff` (signoff-b0bf521, sign-off run signoff-fast-1), which the run at 8c46adb repeated with
the release bars. SRAM timing, power and IR drop rest on typical-only views and fixed powers, so
figures through the memories are estimates.

| target | limit | release 2.1 (revision B) | release 2.0 (revision A) | from |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 29 checks with `--record`, 30 with `--release` (record 19 of 19) | PASS, 28 checks with `--record`, 29 with `--release` | signoff-fastb-1, signoff-fast-1 |
| core clock period | 606.1 ps (1.65 GHz) | 606.1 ps | 606.1 ps | sign-off slack and sdc |
| setup, every mode and corner | not negative | +10.3 ps | +10.2 ps | sign-off slack |
| hold, every mode and corner | not negative | +11.1 ps | +7.3 ps | sign-off slack |
| worst class at SS (setup) and FF (hold) | not negative | inputs +9.5 ps, memory +12.3 ps | inputs +12.7 ps, memory +8.5 ps | `make fastb-compare`, `make fast-compare` (flow) |
| crossing path `u_res_out.last_taken` to `u_stream.ready`, SS | not negative | +42.6 ps | +116.8 ps | path classes after the ECO stage (flow) |
| throughput | 1.0 pair per cycle | 1.000 | 1.000 | sign-off bench, run `workload` |
| bench at the clock ratio of 2.78 | every run that takes `+slow_core` passes | 10 of 10 (RTL) | 10 of 10 | `make fast-bench` |
| CFG_DONE and the frame-error interrupt at 606.1 / 1683.5 ps | pass | RTL and netlist | netlist | `make fast-irq-sim`, `fast-irq-sim-netlist` |
| cells | about 80,000 | 80,473 synthesized (release 2.0's), 107,033 routed | 80,473 synthesized, 107,570 routed | sign-off size, final summary |
| die area | at most 68,920 um2 (B), 75,800 um2 (A) | 68,920 um2 | 75,464 um2 | sign-off goals |
| utilization, placed, spare cells apart | 57% (B), 52% (A) | 57.36% (14,306.8 um2 of cells) | 52.34% (14,316 um2) | `make fastb-check-floorplan`, `fast-check-floorplan` |
| standard cell area, final | | 15,570 um2 | 15,564 um2 | sign-off placement |
| hold delay cells (HB) | | 8,931, 603 um2 | 8,026, 539 um2 | `make fastb-compare` |
| SLVT share | at most 32%, aim 20% | 8.99% (8,652 cells) | 9.47% (9,093 cells) | `make fastb-check-vt`, `fast-check-vt` |
| frozen netlist | release 2.0's scan netlist, sizing and buffering only | kept; 110 spare flops and 24 result pins excepted | | sign-off frozen |
| pins | release 1.0's of the same revision | 172 of 172 equal (B), all but the 24 results equal to release 2.0's | 172 of 172 equal (A) | `make fastb-pins`, `fastb-kept-pins`, `fast-pins` |
| memories | revision A's coordinates | 20 kept | 20 | `make fastb-kept-pins` |
| core insertion delay, SS | at most 380 ps | 352.8 ps | 337.2 ps | `make fastb-check-clock` (route) |
| core clock skew, SS and FF | at most 60 ps | 45.4 ps, 40.4 ps | 43.6 ps, 32.7 ps | `make fastb-check-clock` |
| `hclk` insertion delay and skew, SS | | 181.4 ps, 3.2 ps | 181.6 ps, 2.3 ps | `make fastb-check-clock` |
| port register skew, function mode, SS | at most 5% of the period | 15.6 ps (of 30.3) | 18.4 ps (of 30.3) | sign-off clocks |
| spare groups | whole, every site within 20 um | 110 whole, 19.63 um | 124 whole, 19.26 um | `make fastb-release-spares` |
| scan shift, 17 chains | every chain flushes; B's chains equal A's | pass, chains equal to release 2.0's | pass | `make fastb-release-scan-shift`, `fastb-chains` |
| equivalence with release 1.3's RTL | proved | proved | proved | `make fastb-equivalence`; sign-off rtl and equiv |
| static IR drop | at most 3% per rail | VDD 1.70%, VSS 1.64% | VDD 1.70%, VSS 1.66% | sign-off ir |
| power at the workload, leakage | (estimate) | 249.2 mW, 2.80 mW | 250.4 mW, 2.80 mW | sign-off power |
| wire length, router DRC | none | 468,688 um, 0 markers | 481,105 um, 0 markers | sign-off routing |
| hand-off views | read back, `core_clk` at 0.6061 ns | pass, abstract pins equal to release 1.0 B's | pass | `make handoff-check HANDOFF_RELEASE=2.1`, `2.0` |
| coverage, mutants | 90%; 85% of 30, 70% of 20 in control | 100% lines, 99.3% branches; 28 of 30, 20 of 20 | the same | sign-off coverage and mutants |

## Closed and open

Closed:

- Release 2.1, the grade in revision B's outline, from one `make signoff` on a fresh clone of
  8c46adb (run record [The grade in revision B's outline: release 2.1](runs/017_fast_grade_revb.rst)):
  SIGNOFF PASS for stereo_occ_fast-revb with `--record`, then with `--release`, with nothing pending,
  and SIGNOFF PASS with `--release` for stereo_occ_fast on the rebuilt release 2.0. The run rebuilt
  releases 1.0 to 2.0 and matched all nine recorded DEF sums, built release 2.1 (its final DEF
  byte-identical to the development build's, SHA-256 cf4aa86b...), and wrote and read back both
  grades' hand-offs from that one commit, whose integration notes hold both grades' sections.
  One of its 137 steps failed: the clock check of release 2.1 after the tree, on placement
  parasitics, read 388.0 ps of insertion at SS (limit 380 ps) where the routed layout reads
  352.8 ps. That step judged an estimate, not the delivered layout; 8e7b1d8 keeps the estimate
  with its verdict and judges the clocks after routing, and CI passed with it.
- The trial placement of release 2.0's scan netlist in revision B's outline met 606.1 ps in every
  class with ideal clocks (the crossing path -66.8 ps before repair, +38.2 ps after, on a straight
  SLVT line), at 57.35% utilization; the global route of the placed design had no overflow. The
  first full run missed by 3.9 ps on `frame_sync` (a hold cell on its buffer's net) with a clock
  skew of 63.1 ps; the second, with the reset's buffer LVT and `frame_sync`'s hold delay on its
  branches, closed with a skew of 45.4 ps. A control run showed that the late-leaf step was not
  what cut the skew (run record).
- Release 2.1's own checks, each seen to fail on a bad input: floorplan at 57% with release 2.0's
  memories and pins, spares, pins against release 1.0 revision B, kept pins and chains against
  release 2.0, scan shift, SLVT share after each stage, both clocks at SS and FF, equivalence, and
  the interrupt run at the grade's clocks; sign-off's frozen check tried alone first
  (fastb-frozen-1).
- Release 2.0 signed off again with the release bars in the same run, and releases 1.0 to 2.0
  rebuilt with all nine DEF sums (release 2.0's recorded first, at 28b0767).
- Release 2.0 (signoff-b0bf521), release 1.3 (at 7d22a08) and the releases before, as the release
  history lists them. signoff/pending is empty.
- The documents state the reset limits that the crossings need at any clock ratio: at power-up
  `hresetn` stays low until three `hclk` cycles after `core_rst_n` has been low for five `core_clk`
  cycles, and `hresetn` is held low for at least four `hclk` cycles each time (interface document,
  "Resets"; integration notes, "Resets"). The same change gives when a pending start is taken, the
  counts transfer's timing, the latency at the result port, and STATUS.CORE_CFG after a fabric
  reset. They also give when a new frame's first pair can be taken after a last result and after a
  frame with no rows, when such a frame's counts are sent, with the drop rule counted between
  request edges, and that a core reset late in a configuration transfer can lose the commit
  (interface document, "Frames and the pixel stream", "Counts and interrupt" and "Resets";
  specification, "Crossings"). No RTL, constraint or layout changed, and no release was rebuilt.
- CI (`.ci/run` on a fresh clone with an empty HOME) passed at 8e7b1d8 (72 steps in 1,852 s) and
  at d74ffa3 (72 steps in 1,879 s), each beside the `make signoff` run, and at 1954fbe, after the
  documents' change, on a new machine with nothing beside it (72 steps in 2,053 s), and at ee9473c,
  after the second documents' change (72 steps in 2,136 s); at 8c46adb it
  had failed on the same tree-stage estimate (70 passed, 1 failed).

Open, and what the checks left out:

- `make signoff` at 8c46adb had one failed step (above), so not every step of the run that the
  release names passed; no whole `make signoff` of 8e7b1d8 or later was run, for lack of session
  time. The changes after 8c46adb touch no stage, and CI ran the changed steps.
- `make signoff-all` (sign-off of releases 1.0 to 1.3 again) has not been run since release 1.2
  (1.3 last signed off at 7d22a08, 1.2 at d05d624, 1.0 and 1.1 at 3a603a1). The run at 8c46adb
  dropped release 2.0's `--record` run and the comparison of release 1.3 A with release 2.0, which
  release 2.0's own run made.
- The grade's margins: setup +10.3 ps (2.1) and +10.2 ps (2.0), hold +11.1 ps and +7.3 ps. A flat
  top may read hold 4 to 6 ps worse (no flat top has been timed).
- The clock tree's skew is sensitive to small changes of placement (63.1 ps on the first run of
  release 2.1, 45.4 ps after the reset buffer's swap moved cells), and the late-leaf step that the
  grade's revision B carries did not by itself cure it.
- Release 2.0 keeps an LVT HB2xp67 on `frame_sync`'s buffer net, and its crossing path got no
  repeaters; release 2.1's crossing path kept the router's layers (M6 and M7 repeaters were not
  forced). Placement guides and useful skew (attempts 2 and 3) were not tried on either outline.
- The locked bench's `slow_commit` and `interrupts` still refuse `+slow_core`; the own interrupt
  bench stands in for them at the grade's clocks, without timing on the netlists, and takes the
  specification's 12-cycle commit bound at the grade's rates. SLVT counts by unit are estimated by
  net reach.
- The readback checks the function SDC's period and the models' minimum period, not the shift
  SDC's. Release 2.0's hand-off written in its own run (b0bf521) carried integration notes without
  its section; the run at 8c46adb writes both grades' views from one commit whose notes hold both.
- The DRC deck ran as sign-off runs it, ASAP7 has no LVS deck, and sign-off judges no antenna rules
  on this kit. Two of the 30 mutants survive ([Bench, coverage and mutants](runs/003_bench_and_mutants.rst)).
  SRAM timing, power and IR drop rest on typical-only views.
- The documents' reset limits and timings, the start timing, the counts timing of a frame with no
  rows and the late core reset's window were checked by reading the RTL; the counts transfer's
  bounds were also exercised in a simulation of `stats_sync` alone, which is not kept in the
  repository and has no metastability. No bench run checks a reset at those limits or times the
  counts transfer. The result port's latency (3W + D + K + 3 edges) and the example's hole columns
  were not simulated again.
- Release 1.3's open items stand as its run record lists them.

## RTL freeze

The RTL was frozen at commit 9cf6cda. Two changes followed, each with its reason:
7f1e7d5 stores the warp window's entries as registers, because sign-off's rtl check could not read
the window as a memory, and a3491aa keeps `frame_sync` off the stream controller's row count,
whose load enable missed the port budget in signoff-4. The outline was resized at f050a84 to 52%
of the scan netlist. Revision B reuses revision A's scan netlist unchanged but for sizing and
buffering. Release 1.1 leaves `rtl/` and `tb/` as released and carries its change in
`eco/eco1.patch`; release 1.2 changes no RTL, and release 1.3 carries its change in
`eco/eco2.patch`, applied after ECO 1's. Release 2.0 synthesizes release 1.3's sources, both
patches applied, with no change, and release 2.1 lays out release 2.0's scan netlist.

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
| `make ci` | the test command: model tests, sign-off's function checks, release 1.0 of both revisions to the GDS with the early sign-off on each placed DEF, their own checks and DEF sums, release 2.0 whole (SDC check, bench at its clock ratio, early sign-off, final layout, own checks, DEF sum), release 2.1 whole (early sign-off on its placed DEF, final layout, every own check) and the interrupt runs at the grade's clocks (`scripts/ci.sh`); releases 1.1 to 1.3, the hand-offs and the whole sign-offs are left to `make signoff` |
| `make spares` | release 1.2: spare groups on both revisions' release 1.1 databases, in `build/spares/a` and `b` (`make spares-readme-images` draws them) |
| `make eco2` | release 1.3: ECO 2 on both revisions' spare cells, in `build/eco2/a` and `b` (`make eco2-bench` runs the patched bench, `make eco2-readme-images` draws the change, `make eco2-assignment` writes the spare assignment again) |
| `make signoff` | rebuilds releases 1.0 to 2.0 with their own checks and checks all nine DEFs against the recorded sums, builds release 2.1 with every own check, writes and reads back both grades' hand-offs, gives release 2.0 its release bars, signs off release 2.1 with `--record` and then `--release`, and runs release 1.3 B's sign-off figures for `make fastb-compare` |
| `make signoff-all` | the same, and the whole sign-off of releases 1.0 to 1.3 with their comparisons and release bars |
| `make fast-release` | release 2.0: synthesis to the final layout and its spare groups, in `build/fast/` (`make fast-<stage>` for one stage, `make fast-path-classes PATH_CLASS_STAGE=route` for slack by path class, `make fast-bench` for the bench at the grade's clock ratio, `make fast-readme-image` for the picture) |
| `make fastb` | release 2.1: release 2.0's scan netlist in revision B's outline to the final layout and its spare groups, in `build/fast/revb/` (`make fastb-<stage>`, `make fastb-path-classes`, `make fastb-readme-image`; `make fastb-compare` tables release 1.3 B, 2.0 and 2.1) |
| `make handoff-all` | the hand-off views of both revisions of releases 1.0 to 1.3 in `build/handoff/a`, `b`, `1.1/a` and so on to `1.3/b`; `make handoff-check-all` reads them back; `make handoff HANDOFF_RELEASE=2.0` (or `2.1`) and `handoff-check` do the grade's in `build/handoff/2.0/a` and `2.1/b` |
| `make bench-verilator` | the testbench's runs on the RTL |
| `make slack-gap SLACK_DB=... SIGNOFF_OUT=...` | the flow's timing of a routed database (revision A's release 1.0 by default) against a sign-off run of the same layout, near the worst endpoints |

Each stage keeps its database and DEF under `build/<stage>/`, and a stage is redone only when the
content of its inputs or settings changes. `runs/README.rst` lists the runs that decided something,
with their records.
