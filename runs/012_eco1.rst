ECO 1 on both revisions: release 1.1
====================================

Release 1.1 adds CTRL bit 3, ERR_IRQ_EN, so that STATUS.ERROR and
STATUS.OVERRUN raise ``irq`` (specification, "Release 1.1 (ECO 1)";
interface document, "Counts and interrupt"). It is ECO 1: a patch on a copy
of the released sources, then a scripted change on each revision's routed
release 1.0 database, with no new synthesis, placement, clock tree or full
routing of the block. This record holds every run of ECO 1 that decided
something, the failed ones too. Release 1.0 is commit 20c7360 with the flow
of d883af7 (runs, "Sign-off of both revisions from one make signoff").

Goals, set before the first sign-off run
----------------------------------------

``make eco1-synth`` synthesized the patched RTL with the release's script
and settings (80,933 cells against the release's 80,631), and
``flow/eco1_cones.tcl`` took the fan-in cones of the three changed ends
(the new flop ``u_regs.err_irq_enable``, ``u_regs.irq`` and ``hrdata[3]``):
52 gates reading 33 leaf nets. The same script on the released netlist gave
41 gates and 26 leaf nets for ``irq`` and ``hrdata[3]``. The goals of both
release 1.1 configurations follow from these counts, as their comments say:

* cells_moved 0 and cells_resized 0: no released cell moves or changes size.
* cells_added at most 57: the 52 gates if none is found in the database, the
  flop, and up to four repair cells on the new logic.
* cells_removed at most 41: the released cones' gates.
* nets_rerouted at most 159: the new cones' 85 nets, the released cones'
  67, the flop's clock, scan enable and scan input nets, and the four repair
  cells' outputs.

Revision B keeps its die-area goal (68,920 um2).

The [frozen] table of each configuration starts from that revision's
release 1.0 final DEF, keeps ports, pins, pin order, outline, placement and
clock tree, and lists under except only the gates that the ECO sweeps (7 in
A, 5 in B) and the new flop, which is a new clock tree sink.

Function: the patched design
----------------------------

The patch (``eco/eco1.patch``) changes ``rtl/ahb_regs.sv``, the bench and
the design description; the model has no register behaviour and is not
changed. On the build ``e2`` (the patch of commit 7cb8829),
``signoff run signoff/stereo_occ_eco1.toml --only
lock,design,bench,coverage,mutants -j 4`` passed::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        16 of 16 items passed, 110 s
    PASS  coverage     3 of 3 items passed, 113 s
    PASS  mutants      2 of 2 items passed, 431 s

Every released bench run passed on the patched RTL with only the CTRL
read-back expectation of ``regs`` changed, and the new run ``err_irq``
passed. Coverage: lines 100% (738 of 738), branches 99.3% (287 of 289).
Mutants: 28 of 30, control 20 of 20. The two survivors are those of run 3
(``warp_window`` compare bit, ``stream_ctrl`` start without ``!done``),
in logic that the ECO does not touch, and neither can show at the ports
(runs, "Bench, coverage and mutants").

Sign-off's mutants are drawn over the whole design and none fell in ECO 1's
lines, so ``make eco1-faults`` puts 12 faults into ECO 1's logic, one at a
time, each of which a run of ``err_irq`` or ``regs`` must fail: the error
term left out, each source left out, the enable not gating, present values
in place of next-state values, ERR_IRQ_EN reset to 1, kept on a write,
taken from the wrong bit, its next state ignoring the write, read back as
0, and FRAME gated by either enable. All 12 were caught (``err_irq``
catches all, ``regs`` four of them). ``make eco1-check-cases`` shows the
target failing on a fault that changes no logic and on one whose text is
not in the sources.

Release 1.0 rebuilt byte for byte
---------------------------------

Both revisions' release 1.0 flows were built on this repository (build
``e2``, a build folder used for the work below, 8 threads to placement,
then 4 for each revision) and on a fresh
clone of 20c7360 with the same thread counts. The final DEFs were equal
byte for byte::

    964d251bfc7eba591f502a43d27b9db8ba15379337d8dd8c5d2967a6bebc62c7  final/stereo_occ.def (A)
    416cf9bf2c2a1d57bb812c8fd16ee63898977d06d6b6ca1d10bd48c241d0b1fa  revb/final/stereo_occ.def (B)

The synthesized netlist and the ECO stage's SPEF were equal as well. The
GDS files differ; their contents were not compared. The ``make signoff`` run below
rebuilt the same two DEFs again, and its flow figures are release 1.0's
(revision A SS setup +28.1 ps, FF hold +11.6 ps; B +6.3 ps, +8.8 ps).

The ECO stages
--------------

Each revision's ECO (``make eco1-a``, ``make eco1-b``, 4 threads) reads its
release 1.0 ``eco/stereo_occ.odb`` and SPEF. Both ECO DEFs came out equal
byte for byte in three builds (``e2``, its rerun with both stages in one
``make -j 2``, and the ``make signoff`` run)::

    52b787696ff99e04c0327744aa83cc3076f2f079fff1a7151361b8d0dbae8d09  eco1/a/final/stereo_occ.def
    bf21056a883f73351b033d2d1750521ee433123840d0212866ad597509a30745  eco1/b/final/stereo_occ.def

.. list-table::
   :header-rows: 1

   * - step
     - revision A (eco1-a)
     - revision B (eco1-b)
   * - cone gates copied, released gates taken into the cones
     - 39, 13
     - 34, 18
   * - new flop in chain 16
     - after ``u_regs.irq_enable``, before ``u_regs.irq_frame``
     - the same
   * - gates swept
     - 7
     - 5
   * - repair on the new cells
     - 2 hold buffers, 1 buffer removed, 2 cells sized down
     - 1 hold buffer, 1 buffer removed, 2 cells sized
   * - cells added (sign-off frozen)
     - 41
     - 35
   * - nets routed again (flow, sign-off)
     - 89, 96
     - 83, 88
   * - nets held as special wiring
     - 105,713
     - 103,706
   * - router markers
     - 0
     - 0
   * - flow's SS setup, FF hold (ps)
     - +28.1, +11.6 (release 1.0: +28.1, +11.6)
     - +6.3, +8.8 (release 1.0: +6.3, +8.8)
   * - cells in the final DEF
     - 108,142 (release 1.0: 108,108)
     - 105,369 (release 1.0: 105,339)

The flow routes again the nets whose pins changed. Sign-off counts 7 (A)
and 5 (B) more, as many as the gates swept, which fits the nets that lost a
swept gate's input and whose wires were trimmed; that was not checked net by
net. An earlier run of
revision A's ECO crashed in the sweep, because the script held a net object
across the removal of the net's last gate; it now follows nets by name.

``doc/images/eco1_a.png`` and ``eco1_b.png`` (``make eco1-readme-images``,
from these DEFs) show the added cells and the wires of the rerouted nets
alone, near the AHB-Lite registers under the north pins; the olive bars
are the M9 supply straps, which are pins of the block.

Partial sign-off runs
---------------------

Before the whole runs, on build ``e2``, at 6 and 8 threads:

* revision A (``--only frozen,goals,equiv,rtl,structure,routing,lvs,slack``):
  every check passed but goals, which ended in an error because a run of
  selected checks measures neither bench_pairs_per_cycle nor die_area; its
  ECO goals passed (cells_added 41, cells_removed 7, cells_moved 0,
  cells_resized 0, nets_rerouted 96). Setup +27.4 ps, hold +6.4 ps.
* revision B (``--only frozen,goals,slack,routing,lvs``): the same, with
  cells_added 35, cells_removed 5 and nets_rerouted 88. Setup +3.9 ps and
  hold +5.2 ps, equal to release 1.0's to the femtosecond (0.003903 and
  0.005165 ns).

make signoff
------------

``make signoff`` ran as one command on a fresh clone of commit e956ac1,
with an empty ``build/`` (a link to a new folder) and an empty ``HOME``,
8 jobs. Two tries on a8d1c4b came first and failed. The first stopped at
once, because the machine had no pytest (``.ci/run`` installs it; ``make
signoff`` alone does not), so it was stopped and pytest installed. The
second ran ECO 1 on both revisions as two ``make`` calls side by side;
both re-checked release 1.0's stage hashes, and revision B's failed on a
file that revision A's had just moved. Its sign-off of release 1.1 then
stopped at once, because sign-off refuses ``--record`` together with
``--release``. e956ac1 runs both ECO stages in one ``make -j 2`` and the
release bars in runs of their own. The third try passed every step::

    === flows of both revisions to the GDS: pass (159 s)
    === sign-off: early, on the placed DEF: pass (117 s)
    === equivalence of the last netlist with the RTL: pass (37 s)
    === own checks on bad inputs: pass (29 s)
    === revision B: sign-off early, on the placed DEF: pass (117 s)
    === revision B: equivalence of the last netlist with the RTL: pass (35 s)
    === ECO 1: patched bench on the patched RTL: pass (36 s)
    === ECO 1: faults in its logic, each caught by the patched bench: pass (27 s)
    === ECO 1 on both revisions' routed databases, to the GDS: pass (111 s)
    === ECO 1, revision A: equivalence with the patched RTL: pass (37 s)
    === ECO 1, revision A: scan shift through every chain: pass (7 s)
    === ECO 1, revision B: equivalence with the patched RTL: pass (38 s)
    === ECO 1, revision B: scan shift through every chain: pass (7 s)
    === ECO 1: revision B's chains against revision A's: pass (5 s)
    === ECO 1: revision B's kept pins and memories against revision A's: pass (3 s)
    === ECO 1: own checks on bad inputs: pass (13 s)
    === sign-off of release 1.1, revision A: pass (1593 s)
    === sign-off of release 1.1, revision B: pass (1600 s)
    === sign-off: pass (1660 s)
    === sign-off of revision B: pass (1539 s)
    === release 1.0 against release 1.1, both revisions: pass (17 s)
    === release bars of release 1.1, revision A: pass (1678 s)
    === release bars of release 1.1, revision B: pass (1532 s)
    46 passed, 0 failed

(lines of the other own checks, all passed, are left out here; the whole
run took 2 hours 55 minutes). The four sign-off runs, with ``--record``:

.. list-table::
   :header-rows: 1

   * - run
     - configuration
     - verdict
     - setup, hold (ps)
     - die (um2), power (mW)
     - IR drop VDD / VSS
   * - signoff-eco1-1
     - ``signoff/stereo_occ_eco1.toml``
     - SIGNOFF PASS, 29 passed
     - +27.4, +6.4
     - 75,464, 225.61
     - 1.56% / 1.43%
   * - signoff-revb-eco1-1
     - ``signoff/stereo_occ_revb_eco1.toml``
     - SIGNOFF PASS, 29 passed
     - +3.9, +5.2
     - 68,920, 225.04
     - 1.56% / 1.42%
   * - signoff-6
     - ``signoff/stereo_occ.toml`` (release 1.0, A)
     - SIGNOFF PASS, 28 passed
     - +29.4, +6.8
     - 75,464, 225.61
     - 1.56% / 1.43%
   * - signoff-revb-2
     - ``signoff/stereo_occ_revb.toml`` (release 1.0, B)
     - SIGNOFF PASS, 29 passed
     - +3.9, +5.2
     - 68,920, 225.03
     - 1.56% / 1.42%

signoff-6 and signoff-revb-2 gave release 1.0's figures of signoff-5 and
signoff-revb-1 again, to the last digit. In both release 1.1 runs, frozen
found 0 changes to ports, pins, pin order, outline, placement and clock tree
beyond its except list, and every except name matched a change; goals gave
cells_moved 0, cells_resized 0, cells_added 41 and 35, cells_removed 7 and
5, nets_rerouted 96 and 88, and revision B's die area 68,920 um2 against its
goal of 68,920. The rtl check proved all 23,404 registers' next states, 59
outputs and 2,396 memory inputs of the ECO netlist equal to the patched RTL
with scan held off. The notes are those of release 1.0: the DRC deck on 156
of 780 windows, 95,167 (A) and 83,119 (B) markers in the 15 rules that stock
blocks break too, the SRAMs as black boxes in lvs, and two surviving
mutants. Antenna, rebuilt, levels and faults had nothing to judge, and
record wrote 17 figures for each run to ``runs/signoff.csv``.

Then ``signoff run --release`` ran on both release 1.1 configurations
(release-eco1-1 and release-revb-eco1-1), with signoff/pending empty:
``SIGNOFF PASS stereo_occ-eco1: 30 passed`` and ``SIGNOFF PASS
stereo_occ-revb-eco1: 30 passed``, where the record check compared all
figures with those that signoff-eco1-1 and signoff-revb-eco1-1 had just
written to ``runs/signoff.csv``, and each matched.

Revision B's +3.9 ps path, from ``u_res_out.last_taken`` to
``u_stream.ready``, is the worst setup path of signoff-revb-eco1-1 too, at
the same 0.003903 ns, so it lost no margin to the ECO.

Release 1.0 against release 1.1
-------------------------------

The tables below were written by ``make eco1-compare`` (``flow/eco1.mk``,
``scripts/release_compare.py``; commit 6d46c03) on the build of the
``make signoff`` run, after it ended; the run's own comparison step, on
e956ac1, took release 1.0's flow reports from its routing stage, and the
target now writes them from release 1.0's final database, as ECO 1's final
stage does. Sign-off's figures are those of signoff-6, signoff-revb-2,
signoff-eco1-1 and signoff-revb-eco1-1. The kept items are the frozen
check's changes against release 1.0's final DEF.

What moved, and why:

* ``core_clk``'s tree is unchanged at both corners; ``hclk`` gains the new
  flop and arrives up to 0.7 ps later.
* The AHB-Lite class loses 31.9 ps (A) and 33.6 ps (B) of setup at SS. The
  new cones take inputs from the released read address decode, so its weak
  gates drive more load: on revision B, ``u_regs.data_word[0]`` to
  ``hrdata[9]`` runs through ``_090342_`` (AND4x1), whose load rose from
  2.2 to 5.2 fF and delay from 49.9 to 69.1 ps, and the path from 613.3 to
  657.4 ps (+342.8 to +298.9 ps of slack). The margin stays large, and the
  path was not repaired.
* Revision A's sign-off setup at SS (-2.0 ps) and hold at FF (-0.4 ps), and
  revision B's core port classes in the flow (about -2 ps setup, -1 ps
  hold), move only through the register that each port's budget counts from.
  The paths' cells and delays are equal to the femtosecond; the budget takes
  the register nearest the mean clock arrival, which moved by 0.002 ps, and
  a neighbour with a 2.0 ps later (SS) or 0.4 ps earlier (FF) arrival became
  the nearest. For revision A at SS, ``frame_sync``'s reference changed from
  ``u_lb_left.captured[1][62]`` (350.2 ps) to
  ``u_match_lr.g_seg[5].u_seg.quad_index[1][0]`` (352.2 ps).
* TT figures of revision A move by about 2 ps for the same reason.

Revision A: release 1.0 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================  ===========  ===========  ==========
Figure                                  Release 1.0  Release 1.1  Difference
======================================  ===========  ===========  ==========
core_clk SS insertion mean (ps) [A1]_   340.4        340.4        +0.0
core_clk SS insertion max (ps) [A1]_    365.9        365.9        +0.0
core_clk SS skew (ps) [A1]_             45.6         45.6         +0.0
core_clk FF insertion mean (ps) [A1]_   207.0        207.0        +0.0
core_clk FF insertion max (ps) [A1]_    231.2        231.2        +0.0
core_clk FF skew (ps) [A1]_             37.8         37.8         +0.0
clock tree check verdict [A1]_          PASS         PASS         same
hclk SS insertion mean (ps) [A2]_       178.0        178.7        +0.7
hclk SS insertion max (ps) [A2]_        180.0        180.6        +0.6
hclk SS skew (ps) [A2]_                 5.0          5.2          +0.2
hclk FF insertion mean (ps) [A2]_       119.2        119.6        +0.4
hclk FF insertion max (ps) [A2]_        120.8        121.1        +0.3
hclk FF skew (ps) [A2]_                 3.4          3.6          +0.2
port pixel registers [A3]_              79           79           +0
port pixel setup SS (ps) [A3]_          38.6         38.6         +0.0
port pixel hold FF (ps) [A3]_           19.0         19.0         +0.0
port frame_sync registers [A3]_         6            6            +0
port frame_sync setup SS (ps) [A3]_     28.8         28.8         +0.0
port frame_sync hold FF (ps) [A3]_      20.8         20.8         +0.0
port res_ready registers [A3]_          34           34           +0
port res_ready setup SS (ps) [A3]_      45.2         45.2         +0.0
port res_ready hold FF (ps) [A3]_       19.0         19.0         +0.0
port result registers [A3]_             24           24           +0
port result setup SS (ps) [A3]_         89.5         89.5         +0.0
port result hold FF (ps) [A3]_          24.6         24.6         +0.0
port ahb registers [A3]_                168          169          +1
port ahb setup SS (ps) [A3]_            379.0        347.1        -31.9
port ahb hold FF (ps) [A3]_             16.4         16.3         -0.1
port irq registers [A3]_                1            1            +0
port irq setup SS (ps) [A3]_            607.7        607.1        -0.6
port irq hold FF (ps) [A3]_             62.2         62.4         +0.2
setup func SS (ps) [A4]_                29.4         27.4         -2.0
hold func SS (ps) [A4]_                 30.2         30.2         +0.0
setup func TT (ps) [A4]_                111.5        113.5        +2.1
hold func TT (ps) [A4]_                 16.3         18.4         +2.1
setup func FF (ps) [A4]_                157.4        157.0        -0.4
hold func FF (ps) [A4]_                 8.9          8.5          -0.4
setup shift SS (ps) [A4]_               506.2        506.2        +0.0
hold shift SS (ps) [A4]_                20.1         17.9         -2.2
setup shift TT (ps) [A4]_               641.0        641.0        +0.0
hold shift TT (ps) [A4]_                12.5         14.5         +1.9
setup shift FF (ps) [A4]_               719.1        719.1        +0.0
hold shift FF (ps) [A4]_                6.8          6.4          -0.5
sign-off verdict [A5]_                  PASS         PASS         same
sign-off worst setup slack (ps) [A5]_   29.4         27.4         -2.0
sign-off worst hold slack (ps) [A5]_    6.8          6.4          -0.5
power (mW) [A5]_                        225.6        225.6        +0.0
placed cells [A5]_                      96574        96608        +34
cell area (um2) [A5]_                   15425.9      15429.3      +3.4
IR drop VDD (%) [A6]_                   1.563        1.563        +0.000
IR drop VDD (mV) [A6]_                  10.90        10.90        +0.00
IR drop VSS (%) [A6]_                   1.434        1.434        +0.000
IR drop VSS (mV) [A6]_                  10.00        10.00        +0.00
cells, physical cells included [A7]_    108108       108142       +34
cells added [A8]_                       n/a          41           +41
cells removed [A8]_                     n/a          7            +7
cells moved [A8]_                       n/a          0            +0
cells resized [A8]_                     n/a          0            +0
nets rerouted [A8]_                     n/a          96           +96
kept ports, changes [A8]_               n/a          0            +0
kept pins, changes [A8]_                n/a          0            +0
kept pin order, changes [A8]_           n/a          0            +0
kept outline, changes [A8]_             n/a          0            +0
kept placement, changes [A8]_           n/a          0            +0
kept clock tree, changes [A8]_          n/a          0            +0
======================================  ===========  ===========  ==========

.. [A1] The clock tree check (check-clock, scripts/clock_tree.tcl on the database with its extracted SPEF), ss.rpt, ff.rpt and verdict.txt of release 1.0 in build/checks/eco1-compare/a/release and release 1.1 in build/checks/eco1-compare/a/eco1.
.. [A2] The clock tree check measures core_clk alone, so hclk comes from the flow's clock report (extracted), release 1.0 from build/checks/eco1-compare/a/release/flow/clock_tree.rpt and release 1.1 from build/eco1/a/final/clock_tree.rpt.
.. [A3] Port class table of the flow's extraction on each release's final database, release 1.0 from build/checks/eco1-compare/a/release/flow/port_classes.rpt and release 1.1 from build/eco1/a/final/port_classes.rpt.
.. [A4] Worst of the setup and output setup items, and of the hold and output hold items, of the sign-off slack check, release 1.0 from build/signoff/stereo_occ/report.json (run stereo_occ) and release 1.1 from build/signoff/stereo_occ-eco1/report.json (run stereo_occ-eco1).
.. [A5] Sign-off figures and verdict, release 1.0 from build/signoff/stereo_occ/report.json (run stereo_occ) and release 1.1 from build/signoff/stereo_occ-eco1/report.json (run stereo_occ-eco1).
.. [A6] Drop items of the sign-off ir check, release 1.0 from build/signoff/stereo_occ/report.json (run stereo_occ) and release 1.1 from build/signoff/stereo_occ-eco1/report.json (run stereo_occ-eco1).
.. [A7] The flow's final summary, release 1.0 from build/final/summary.rpt and release 1.1 from build/eco1/a/final/summary.rpt.
.. [A8] Frozen check of build/signoff/stereo_occ-eco1/report.json (run stereo_occ-eco1), against the database that the run starts from.

Moved by more than 3 ps: port ahb setup SS (ps) (-31.9 ps).

Revision B: release 1.0 against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================================  ===========  ===========  ==========
Figure                                  Release 1.0  Release 1.1  Difference
======================================  ===========  ===========  ==========
core_clk SS insertion mean (ps) [B1]_   337.9        337.9        +0.0
core_clk SS insertion max (ps) [B1]_    367.4        367.4        +0.0
core_clk SS skew (ps) [B1]_             51.5         51.5         +0.0
core_clk FF insertion mean (ps) [B1]_   205.5        205.5        +0.0
core_clk FF insertion max (ps) [B1]_    222.2        222.2        +0.0
core_clk FF skew (ps) [B1]_             28.4         28.4         +0.0
clock tree check verdict [B1]_          PASS         PASS         same
hclk SS insertion mean (ps) [B2]_       180.1        180.4        +0.3
hclk SS insertion max (ps) [B2]_        181.2        181.5        +0.3
hclk SS skew (ps) [B2]_                 3.0          3.1          +0.1
hclk FF insertion mean (ps) [B2]_       116.3        116.4        +0.1
hclk FF insertion max (ps) [B2]_        117.4        117.6        +0.2
hclk FF skew (ps) [B2]_                 3.5          3.6          +0.1
port pixel registers [B3]_              79           79           +0
port pixel setup SS (ps) [B3]_          11.7         9.8          -1.9
port pixel hold FF (ps) [B3]_           18.3         17.4         -0.9
port frame_sync registers [B3]_         6            6            +0
port frame_sync setup SS (ps) [B3]_     10.4         8.5          -1.9
port frame_sync hold FF (ps) [B3]_      26.6         25.8         -0.8
port res_ready registers [B3]_          34           34           +0
port res_ready setup SS (ps) [B3]_      36.7         34.7         -2.0
port res_ready hold FF (ps) [B3]_       19.9         19.1         -0.8
port result registers [B3]_             24           24           +0
port result setup SS (ps) [B3]_         63.0         61.3         -1.7
port result hold FF (ps) [B3]_          26.2         25.6         -0.6
port ahb registers [B3]_                168          169          +1
port ahb setup SS (ps) [B3]_            332.5        298.9        -33.6
port ahb hold FF (ps) [B3]_             16.1         16.6         +0.5
port irq registers [B3]_                1            1            +0
port irq setup SS (ps) [B3]_            588.8        588.7        -0.1
port irq hold FF (ps) [B3]_             69.5         69.6         +0.1
setup func SS (ps) [B4]_                3.9          3.9          +0.0
hold func SS (ps) [B4]_                 28.5         28.5         +0.0
setup func TT (ps) [B4]_                104.1        103.6        -0.4
hold func TT (ps) [B4]_                 18.6         18.6         +0.0
setup func FF (ps) [B4]_                153.8        153.8        -0.1
hold func FF (ps) [B4]_                 5.2          5.2          +0.0
setup shift SS (ps) [B4]_               485.7        485.7        +0.0
hold shift SS (ps) [B4]_                28.5         28.5         +0.0
setup shift TT (ps) [B4]_               638.2        638.2        +0.0
hold shift TT (ps) [B4]_                18.6         18.6         +0.0
setup shift FF (ps) [B4]_               727.4        727.4        +0.0
hold shift FF (ps) [B4]_                5.2          5.2          +0.0
sign-off verdict [B5]_                  PASS         PASS         same
sign-off worst setup slack (ps) [B5]_   3.9          3.9          +0.0
sign-off worst hold slack (ps) [B5]_    5.2          5.2          +0.0
power (mW) [B5]_                        225.0        225.0        +0.0
placed cells [B5]_                      94519        94549        +30
cell area (um2) [B5]_                   15249.4      15252.4      +3.0
IR drop VDD (%) [B6]_                   1.564        1.564        +0.000
IR drop VDD (mV) [B6]_                  10.90        10.90        +0.00
IR drop VSS (%) [B6]_                   1.425        1.425        +0.000
IR drop VSS (mV) [B6]_                  9.97         9.97         +0.00
cells, physical cells included [B7]_    105339       105369       +30
cells added [B8]_                       n/a          35           +35
cells removed [B8]_                     n/a          5            +5
cells moved [B8]_                       n/a          0            +0
cells resized [B8]_                     n/a          0            +0
nets rerouted [B8]_                     n/a          88           +88
kept ports, changes [B8]_               n/a          0            +0
kept pins, changes [B8]_                n/a          0            +0
kept pin order, changes [B8]_           n/a          0            +0
kept outline, changes [B8]_             n/a          0            +0
kept placement, changes [B8]_           n/a          0            +0
kept clock tree, changes [B8]_          n/a          0            +0
======================================  ===========  ===========  ==========

.. [B1] The clock tree check (check-clock, scripts/clock_tree.tcl on the database with its extracted SPEF), ss.rpt, ff.rpt and verdict.txt of release 1.0 in build/checks/eco1-compare/b/release and release 1.1 in build/checks/eco1-compare/b/eco1.
.. [B2] The clock tree check measures core_clk alone, so hclk comes from the flow's clock report (extracted), release 1.0 from build/checks/eco1-compare/b/release/flow/clock_tree.rpt and release 1.1 from build/eco1/b/final/clock_tree.rpt.
.. [B3] Port class table of the flow's extraction on each release's final database, release 1.0 from build/checks/eco1-compare/b/release/flow/port_classes.rpt and release 1.1 from build/eco1/b/final/port_classes.rpt.
.. [B4] Worst of the setup and output setup items, and of the hold and output hold items, of the sign-off slack check, release 1.0 from build/signoff/stereo_occ-revb/report.json (run stereo_occ-revb) and release 1.1 from build/signoff/stereo_occ-revb-eco1/report.json (run stereo_occ-revb-eco1).
.. [B5] Sign-off figures and verdict, release 1.0 from build/signoff/stereo_occ-revb/report.json (run stereo_occ-revb) and release 1.1 from build/signoff/stereo_occ-revb-eco1/report.json (run stereo_occ-revb-eco1).
.. [B6] Drop items of the sign-off ir check, release 1.0 from build/signoff/stereo_occ-revb/report.json (run stereo_occ-revb) and release 1.1 from build/signoff/stereo_occ-revb-eco1/report.json (run stereo_occ-revb-eco1).
.. [B7] The flow's final summary, release 1.0 from build/revb/final/summary.rpt and release 1.1 from build/eco1/b/final/summary.rpt.
.. [B8] Frozen check of build/signoff/stereo_occ-revb-eco1/report.json (run stereo_occ-revb-eco1), against the database that the run starts from.

Moved by more than 3 ps: port ahb setup SS (ps) (-33.6 ps).

Not run, and what the checks left out
-------------------------------------

* Handoff views of release 1.1 were written and read back on build ``e2``
  (``make handoff-all`` and ``make handoff-check-all`` at commit 45712e1),
  whose ECO layouts equal the ``make signoff`` run's byte for byte, not on
  that run's own build. All four read back within their bounds, and release
  1.1's abstracts equal release 1.0's routed pins.
* ``make ci`` passed on a fresh clone of e956ac1 with an empty ``HOME``
  (``.ci/run``, 40 passed, 0 failed, 24 minutes, beside the sign-off runs).
* The ECO stage routed only the changed nets and held every other wire;
  the router reported no marker and sign-off's routing and drc passed, but
  antenna rules are not judged (the kit has none in sign-off), so rerouted
  long nets were not checked for antennas.
* The ECO's timing repair estimated setup from placement before routing
  and reported endpoints it could not bring to its 4 ps margin; after
  routing, the flow's and sign-off's worst slacks were as above.
* The patched bench ran on the RTL only; the netlist bench
  (``make bench-netlist``) and the four-state run were not run on the ECO
  netlists. Sign-off's gatesim ran on the ECO netlists and passed.
* The model was not changed, since it has no register behaviour; the bench
  checks ERR_IRQ_EN and ``irq`` by its own expectations.
* Faults in ECO 1's logic were the 12 of the list; they are hand-written,
  not drawn.
