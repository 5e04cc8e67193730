# stereo_occ, stereo occlusion classifier

`stereo_occ` sits between the rectifier and the multiview renderer of a 3D display processor. It takes
one rectified luma pair per cycle, finds a disparity for every pixel of both views with a 5x5 census,
two match arrays over 96 disparities and winner-take-all, warps each view's disparities onto the other
view, marks every pixel visible, occluded or disoccluded, and sends median-filtered disparities and
classes to the renderer. Software sets it up and reads per-frame occlusion counts over AHB-Lite. The
core runs at 1.485 GHz and the bus at 594 MHz on ASAP7, with 20 SRAMs, and release 2.0 is a
faster grade of the same block with the core at 1.65 GHz. The plan is in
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
| 2.0 | 9a7dcb4 (tag `v2.0`) | flow of b0bf521; signoff-fast-1, [The 1.65 GHz grade: release 2.0](runs/016_fast_grade.rst) | release 1.3's function at 1.65 GHz with SLVT cells, laid out anew in revision A's outline and pins |

Release 2.0 is 9a7dcb4 (tag `v2.0`), with the flow of b0bf521; the commits between them change only
documents and run records, and a later commit adds a bad input of the generated SDC's check
(`make fast-sdc-case`), which changes no stage. A tag (`v1.0` to `v2.0`) does not travel with every copy of the
repository, so releases are named by their commits. Releases 1.0 to 1.3 still build from the
sources as they are: `make`, `make revb-final`, `make eco1`, `make spares` and `make eco2` rebuild
their eight final DEFs byte for byte, and `make check-release-defs` compares them with the sums in
[runs/release_defs.sha256](runs/release_defs.sha256). No view is committed: `make signoff`
rebuilds the layouts, `make handoff-all` then writes each revision's GDS, netlist, SPEF for SS
and FF, abstract LEF, Liberty models for SS and FF, and stand-alone SDCs for function and shift
mode, for releases 1.0 to 1.3 (with a list of spare cells for 1.2 and 1.3), which `make
handoff-check-all` reads back, and `make handoff HANDOFF_RELEASE=2.0` writes release 2.0's. What
each earlier release added, and its targets table as it was signed off, are in the release
history, [doc/releases.md](doc/releases.md).

## What release 2.0 added

Release 2.0 runs `core_clk` at 1.65 GHz (606.1 ps), for 4K at 144 Hz with reduced blanking, a
pixel clock of 1.306 GHz that keeps the block 79% busy. Its function is release 1.3's, the
released RTL with both ECO patches, and it is synthesized and laid out anew in revision A's
outline, with revision A's pins and utilization and the spare groups placed as in release 1.2.
Every other target is the specification's, as before. A settings layer read by this release
alone ([flow/fast_settings.mk](flow/fast_settings.mk)) adds the SLVT views to every stage, check
and view, keeps every flop and clock gate LVT, and takes the function-mode SDC generated at
606.1 ps ([constraints/func_fast.sdc](constraints/func_fast.sdc)); `make fast-release` builds it
in `build/fast` ([flow/fast.mk](flow/fast.mk); specification, "The 1.65 GHz grade (release
2.0)"). The first of the three planned attempts closed every path class: SLVT cells from
synthesis and placement repair, the port registers beside their pins as in release 1.0, and
the clock tree of run 007 with one change, a second buffer for a memory whose clock stays early.

![Release 2.0 with its SLVT cells](doc/images/stereo_occ_fast.png)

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
[The 1.65 GHz grade: release 2.0](runs/016_fast_grade.rst)). Every figure below comes from that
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

- Release 2.0, the 1.65 GHz grade, signed off from one `make signoff` on a fresh clone of b0bf521
  (run record [The 1.65 GHz grade: release 2.0](runs/016_fast_grade.rst)): SIGNOFF PASS for
  stereo_occ_fast with `--record`, and again with `--release`, with nothing pending. The same run
  rebuilt releases 1.0 to 1.3 of both revisions and matched all eight recorded DEF sums, release
  1.3's two among them, which were recorded before any release 2.0 change.
- The trial at 606.1 ps (synthesis and placement with scan flops, clock gates, OCV and
  uncertainty) had setup to spare in every path class, and the first of the three planned attempts
  closed the grade. Its failed runs are recorded: filler placement needed SLVT fill beside SLVT
  cells, and `core_clk`'s skew was 60.9 ps until two early line buffer memories got a second clock
  buffer (43.6 ps). A second levelling of the memory clocks on global-route parasitics made it
  84.3 ps and was taken out.
- The project's own checks of release 2.0, each seen to fail on a bad input: equivalence with
  release 1.3's RTL, scan shift through all 17 chains with SLVT models, the floorplan check with
  its utilization and a failure on any flop or latch of any flavour off a chain and on any SLVT or
  RVT clock gate, both clocks' insertion and skew at SS and FF after the tree and after routing,
  the SLVT share after synthesis, placement, the tree, routing and the final stage, the spare
  groups and their reach, every pin against revision A's release 1.0 pins, the generated SDC, the
  bench runs at the clock ratio of 2.78, and the comparison with release 1.3.
- Release 2.0's hand-off (GDS, netlist, SPEF at SS and FF, abstract LEF, Liberty models at SS and
  FF, stand-alone SDCs of both modes, spare list) from its own SDC and libraries, read back with
  each view's `core_clk` period checked against 0.6061 ns; the check fails on release 1.3's views.
- CI (`.ci/run` on a fresh clone with an empty HOME) passed at b0bf521 (45 steps) in 24.3 minutes,
  beside the `make signoff` run on the same machine, and at 84eeb91 (46 steps, the SDC case
  added) in 20.0 minutes.
- Release 1.3 of both revisions, signed off from its own `make signoff` at 7d22a08 (table above,
  run record [ECO 2 on spare cells: release 1.3](runs/015_eco2.rst)), and releases 1.0 to 1.2
  before it (release history in [doc/releases.md](doc/releases.md)). signoff/pending is empty.

Open, and what the checks left out:

- Releases 1.0 to 1.3 were rebuilt but not signed off again in release 2.0's run; `make
  signoff-all` does that and has not been run since release 1.2 (1.3 last signed off at 7d22a08,
  1.2 at d05d624, 1.0 and 1.1 at 3a603a1).
- The moves that the plan named for the input ports were not needed and not tried: hold delay
  still sits on the port buffer's trunk (an LVT HB2xp67 after `frame_sync`'s SLVT port buffer),
  and the windows read +12.7 / +21.3 ps (`frame_sync`), +16.5 / +19.9 ps (`res_ready`) and
  +30.7 / +25.8 ps (`pix_valid`) at SS / FF in the flow. Nor were repeaters or useful skew given to
  the path from `u_res_out.last_taken` to `u_stream.ready`, which has 116.8 ps to spare. The second
  and third attempts (port registers and floorplan, a register slice) were not made.
- Setup has +10.2 ps and hold +7.3 ps at sign-off, and sign-off's port register skew in function
  mode is 18.4 ps of the 30.3 ps allowed. A flat top may read hold 4 to 6 ps worse than the block
  does alone (no flat top has been timed).
- The share of SLVT by unit in the picture and the comparison is estimated: synthesis names most
  cells by number, so each is counted in the unit of the registers its nets reach.
- The bench runs at 0.9 leave out `slow_commit` (its own `+slow_core` comes first) and
  `interrupts` (its `cfg_done` part refuses any `+slow_core`), so CFG_DONE's trials and ECO 1's
  error interrupt were not run at the clock ratio of 2.78. At 0.9 the bench allows a commit 14
  `hclk` cycles, not 12; the most seen was 12. Sign-off's gatesim and power runs use Verilator
  with its own build.
- The readback's period check reads the stand-alone SDC and the SDC that the models were written
  from, and only checks that each Liberty model's minimum period fits, since a model holds no
  period. The shift-mode SDC's period is not checked. The hand-off copies the integration notes and
  the pin table as the signed-off commit has them, and that commit's integration notes have no
  release 2.0 section yet (it was added after, with the run's figures).
- No revision B of the grade was built; the grade exists in revision A's outline only.
- The DRC deck ran as sign-off runs it, ASAP7 has no LVS deck, and sign-off judges no antenna rules
  on this kit. Two of the 30 mutants survive, as in release 1.0 (run record
  [Bench, coverage and mutants](runs/003_bench_and_mutants.rst)). SRAM timing, power and IR drop
  rest on typical-only views, so those figures are estimates.
- Release 1.3's open items stand as its run record lists them (spare-pair hold repair untried,
  29.27 um to a whole group in revision A, the own equivalence of release 1.3 relying on renamed
  spare flops, revision B's +3.9 ps setup).

## RTL freeze

The RTL was frozen at commit 9cf6cda. Two changes followed, each with its reason:
7f1e7d5 stores the warp window's entries as registers, because sign-off's rtl check could not read
the window as a memory, and a3491aa keeps `frame_sync` off the stream controller's row count,
whose load enable missed the port budget in signoff-4. The outline was resized at f050a84 to 52%
of the scan netlist. Revision B reuses revision A's scan netlist unchanged but for sizing and
buffering. Release 1.1 leaves `rtl/` and `tb/` as released and carries its change in
`eco/eco1.patch`; release 1.2 changes no RTL, and release 1.3 carries its change in
`eco/eco2.patch`, applied after ECO 1's. Release 2.0 synthesizes release 1.3's sources, both
patches applied, with no change.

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
| `make ci` | the test command: model tests, sign-off's function checks, release 1.0 of both revisions to the GDS with the early sign-off on each placed DEF, their own checks and DEF sums, and release 2.0 whole, from the SDC check and the bench at its clock ratio through the early sign-off to the final layout and every own check of it (`scripts/ci.sh`); releases 1.1 to 1.3 are left to `make signoff` |
| `make spares` | release 1.2: spare groups on both revisions' release 1.1 databases, in `build/spares/a` and `b` (`make spares-readme-images` draws them) |
| `make eco2` | release 1.3: ECO 2 on both revisions' spare cells, in `build/eco2/a` and `b` (`make eco2-bench` runs the patched bench, `make eco2-readme-images` draws the change, `make eco2-assignment` writes the spare assignment again) |
| `make signoff` | rebuilds releases 1.0 to 1.3 of both revisions with their own checks and checks all eight DEFs against the recorded sums, builds release 2.0 with every own check and its hand-off, signs it off with `--record`, compares it with release 1.3's revision A (`make fast-compare`), and signs it off again with `--release` |
| `make signoff-all` | the same, and the whole sign-off of releases 1.0 to 1.3 with their comparisons and release bars |
| `make fast-release` | release 2.0: synthesis to the final layout and its spare groups, in `build/fast/` (`make fast-<stage>` for one stage, `make fast-path-classes PATH_CLASS_STAGE=route` for slack by path class, `make fast-bench` for the bench at the grade's clock ratio, `make fast-readme-image` for the picture) |
| `make handoff-all` | the hand-off views of both revisions of releases 1.0 to 1.3 in `build/handoff/a`, `b`, `1.1/a` and so on to `1.3/b`; `make handoff-check-all` reads them back; `make handoff HANDOFF_RELEASE=2.0` and `handoff-check` do release 2.0's in `build/handoff/2.0/a` |
| `make bench-verilator` | the testbench's runs on the RTL |
| `make slack-gap SLACK_DB=... SIGNOFF_OUT=...` | the flow's timing of a routed database (revision A's release 1.0 by default) against a sign-off run of the same layout, near the worst endpoints |

Each stage keeps its database and DEF under `build/<stage>/`, and a stage is redone only when the
content of its inputs or settings changes. `runs/README.rst` lists the runs that decided something,
with their records.
