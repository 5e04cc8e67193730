ECO 2 on spare cells: release 1.3
=================================

Release 1.3 adds IRQ_STATUS.CFG_DONE and CTRL.CFG_IRQ_EN (specification,
"ECO 2 (release 1.3)") in metal alone: each revision's routed release 1.2
database, as ``make`` rebuilds it, takes the change on its spare cells, and
no cell is added, removed, moved or resized. This record holds every run of
ECO 2 that decided something, the failed ones too. The stage and check runs
were made on build ``e4`` of this machine, whose release 1.2 DEFs equal the
recorded sums, at 4 threads for each revision; the ``make signoff`` run
below was made on a fresh clone.

Goals, set before the first whole sign-off run
----------------------------------------------

The first complete stage run changed the connections of 48 nets in each
revision (``logic/rerouted.txt``): the 24 outputs of the used spares, the
12 released nets that the patch reads, the three released nets that it
takes off a pin (the ``irq`` flop's D and the inputs of the ``hrdata[1]``
and ``hrdata[4]`` port buffers), the two clock leaves, the scan enable and
the chain link after ``u_regs.err_irq_enable``, and the tie nets of the
five used groups. Both configurations take cells_added, cells_removed,
cells_moved and cells_resized at 0 and nets_rerouted at most 48, as their
comments derive. The [frozen] table of each starts from that revision's
release 1.2 DEF and keeps ports, pins, pin order, outline, placement, base
layers and clock tree, with the two used spare flops under except.
Revision B keeps its die-area goal.

Stage runs
----------

The first run stopped at the first edit, because release 1.2 had made the
spares and their tie nets dont_touch::

   [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance spare_05_07c_nor2_0

The stage now clears dont_touch on each cell and net that it edits, and the
final stage sets it again on every ``spare_*`` cell and net. The second run
routed the 48 nets but the splice refused the result::

   def_splice: net _023284_ still has wires in the patched DEF

The stage had left the old wires of the changed nets in its DEF, so the
router kept them. It now destroys them before it writes the DEF, as ECO 1's
stage does. The third run passed on both revisions in 69 s of wall time:

.. code-block:: text

   eco2: spare_05_07c_flop clocked from clknet_leaf_1_hclk, 4.1 um from its driver clkbuf_leaf_1_hclk
   eco2: spare_05_07_flop clocked from clknet_leaf_0_hclk, 5.9 um from its driver clkbuf_leaf_0_hclk
   eco2: spare_05_07c_flop spare_05_07_flop after u_regs.err_irq_enable$_SDFF_PP0_, before u_regs.irq_frame$_SDFF_PP0_, on net6812
   eco2: 24 spare cells used, 48 nets to route again
   eco1 route: 105902 nets held, 48 to route
   eco1 route: no router markers

(revision A). The router took about 6 s. The flow's worst slacks after the
stage equal release 1.2's in both revisions, since the worst paths are
elsewhere. The stage's report of the new paths (``final/eco2_timing.rpt``,
flow extraction, both modes) gave:

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - worst setup into the new flops, SS function mode
     - +507.8 ps
     - +513.8 ps
   * - worst hold into the new flops (D or SI), FF, either mode
     - +15.6 ps
     - +18.8 ps
   * - ``irq`` flop D, setup SS and hold FF
     - +290.6 ps, +19.1 ps
     - +377.7 ps, +30.9 ps
   * - ``hrdata[1]``, ``hrdata[4]`` setup SS
     - +271.5 ps, +278.8 ps
     - +219.9 ps, +202.5 ps
   * - new flop's clock arrival against its leaf's other sinks, SS
     - within 0.4 ps (leaf skew 2.8 and 1.4 ps)
     - within 0.2 ps (leaf skew 3.9 and 1.0 ps)

No slack of the new paths was under the ECO margins (4 ps setup, 7 ps
hold), so no spare buffer was used for hold, and that repair remains
untried.

Trial: logic and timing on revision A
-------------------------------------

Before any whole run, ``signoff run signoff/stereo_occ_eco2.toml --only
logic,timing`` ran on revision A's stage output with its own ``--out``
(``build/signoff/eco2-trial``), to learn what the frozen and equivalence
checks make of rewired spares and a spare flop standing for an RTL
register. All 14 checks that it ran passed in 9 min 12 s:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 138 s
   PASS  frozen       8 of 8 items passed, 187 s
           note: clock_tree: frozen.except allows 2 changes
   PASS  rtl          7 of 7 items passed, 533 s
           note: not a full proof: 1 of 72673 compare points rest on 20000 random cycles (u_match_rl.g_seg[1].u_seg.key[6][4])
   SIGNOFF PARTIAL stereo_occ-eco2 (not signed off): 14 passed; not run: lock, design, bench, ...

Sign-off's equivalence paired the spare flops with ``u_regs.cfg_done`` and
``u_regs.cfg_irq_enable`` with no setting. The frozen check found no change
to the placement or the base layers and counted the two flops as the only
changes to the clock tree, which the except list takes. Its setup slack was
+27.4 ps, as in release 1.2, and its hold +6.9 ps, on the ``core_rst_n``
port path in shift mode at FF (see the comparison below).

Equivalence: spare names against register names
------------------------------------------------

The project's own equivalence of revision A's release 1.3 netlist with the
patched RTL, with the spare flops under their own names, ended
inconclusive after 12 minutes::

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The checker found no partner for the two flops among the reference's
registers by itself. The equivalence job now gives each used spare flop the
name of the register that it stands for in the checker's copy of the
netlist, from the assignment table and ``ECO2_REGISTERS``. With those names
both revisions were proved equivalent, in 51 s (A) and 46 s (B). A rename
file that names an instance that the netlist lacks fails the job (case
``equivalence-rename``).

Own checks
----------

All pass on both revisions of build ``e4``:

.. code-block:: text

   chain 16: 220 flops, non-inverting, used spare flops spare_05_07c_flop at 53, spare_05_07_flop at 54
   spare flops: 122 unused (122 expected), counted apart from the chains; 2 used, counted as chain flops
   build/eco2/a/final/stereo_occ.def: 124 spare groups (119 whole), 1488 spare cells, 175.368 um2
   sites: 3036530 in 708 rows, worst at (136.863, 193.185) um, 29.265 um from the farthest corner of spare_06_07c, bound 30 um
   sites: 2597570 in 708 rows, worst at (126.441, 193.185) um, 20.310 um from the farthest corner of spare_04_07, bound 30 um
   chains: all 17 chains equal in build/eco2/a/final/stereo_occ.v and build/eco2/b/final/stereo_occ.v

With the five groups beside ``u_regs`` used, the farthest site from a whole
group rises from 19.37 to 29.27 um in revision A and from 19.71 to 20.31 um
in B. Nine NAND2 gates need five groups, so no assignment leaves more
groups whole; release 1.3's bound is 30 um (``ECO2_SPARE_DISTANCE``). Each
changed check failed once on its bad input (``make eco2-check-cases``): a
used spare flop left on its tie net or off its chain (scan shift and
floorplan check), a spare assigned twice, a table with a missing spare, a
wrong master or a used cell with every input tied, a function that no net
of release 1.2 equals, the harmless and unmatched fault lists, and the
rename above.

First make signoff: the bench's run count
-----------------------------------------

``make signoff`` ran as one command on a fresh clone of commit eccdfae with
an empty ``build/`` (build ``s18``) and an empty HOME, at 8 jobs. It
rebuilt releases 1.0 to 1.2 of both revisions with their six DEFs equal to
the recorded sums, ran ECO 2 on both (final DEFs equal to build ``e4``'s,
SHA-256 81771667... for A and 9ae54953... for B), and passed all 80 steps
before sign-off, the patched bench, its faults and every own check of
release 1.3 among them. Both release 1.3 sign-off runs then failed on one
item of the design check, with all 28 other checks passed (goals, frozen,
drc, slack and the rest)::

   FAIL  design       13 of 14 items passed, 133 s
           fail bench/runs: 13 runs (at most 12)
   SIGNOFF FAIL stereo_occ-eco2 (not signed off): 28 passed; failed: design; not applicable: antenna, rebuilt, levels, faults, record

ECO 1 had brought the bench to sign-off's limit of 12 runs, and ECO 2's new
run made 13. The patch now runs the test ``cfg_done`` after ``err_irq`` in
one run, ``interrupts``, with both resets applied again between them
(commit 7d22a08); sign-off's design and bench checks passed on the patched
sources with ``--only design,bench``. The run was stopped after its
comparison step, before the release bars, which would have failed on the
same item. No layout changes with the fix, so the layout figures of that
run stand; the run below repeats them.

Sign-off: make signoff at 7d22a08
---------------------------------

``make signoff`` ran again as one command on a fresh clone of commit
7d22a08 with an empty ``build/`` (build ``s19``) and an empty HOME, at 8
jobs, beside the CI run below. Every step passed:
releases 1.0 to 1.2 rebuilt with their six DEFs equal to the recorded
sums, ECO 2 gave the same two final DEFs as before (81771667... for A,
9ae54953... for B), every own check of release 1.3 passed, and both
release 1.3 configurations gave SIGNOFF PASS with ``--record``, which wrote
their figures into ``runs/signoff.csv``:

.. code-block:: text

   === sign-off of release 1.3, revision A: pass (1534 s)
   SIGNOFF PASS stereo_occ-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   === sign-off of release 1.3, revision B: pass (1577 s)
   SIGNOFF PASS stereo_occ-revb-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both were then signed off again with the release bars, each into its own
folder, and their record checks found every figure within 2% of the
record just written:

.. code-block:: text

   === release bars of release 1.3, revision A: pass (1532 s)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS stereo_occ-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   === release bars of release 1.3, revision B: pass (1443 s)
   SIGNOFF PASS stereo_occ-revb-eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

All 84 steps passed, in 9,014 s (2 h 30 min).

The goals held: cells added, removed, moved and resized 0, nets rerouted
48 of at most 48, and every kept item 0 changes, with the two used spare
flops the only clock tree changes that the except list takes. The design
check now counts 12 runs, and the bench, gatesim, coverage and mutant
checks passed on the patched sources. Revision B's die area is 68,920 um2.

Release 1.2 against release 1.3
-------------------------------

The tables below were written by ``make eco2-compare`` in that run, from
release 1.2's figure checks (slack, placement, power, ir and frozen, with
``--only``, so their verdict reads PARTIAL) and release 1.3's whole runs.
Every figure off the AHB-Lite paths equals release 1.2's within 1 ps, but
``hclk``'s, which moves by up to 2.5 ps:

* The AHB-Lite ports' worst setup in the flow falls by 75.6 ps (A) and
  96.3 ps (B), to +271.5 and +202.5 ps, because the patch puts an inverter
  and a NAND2 into the ``hrdata[1]`` and ``hrdata[4]`` paths and loads the
  read decodes. Their worst hold in A falls by 0.7 ps to +15.6 ps, which
  is the new CFG_IRQ_EN flop's own D path. Two more AHB-Lite registers
  are counted (the new flops).
* ``hclk``'s skew grows by 0.7 ps (A) and 2.0 ps (B), its latest arrival by
  up to 2.5 ps, because the two leaf nets that clock the new flops were
  routed again with their other 31 to 44 sinks.
* Revision A's worst hold at FF in shift mode, and its FF setup in
  function mode, move by 1.0 ps on the ``core_rst_n`` and ``frame_sync``
  port paths, whose cells and delays are unchanged to the femtosecond.
  Sign-off counts a port's budget from the register nearest the mean clock
  arrival, and ``u_lb_right.staged_pixel[1][2]``, clocked 0.9 ps earlier
  than ``u_lb_left.captured[1][40]``, became that reference, as in releases
  1.1 and 1.2. Revision B's slack items are all unchanged, so its +3.9 ps
  setup and +5.2 ps hold keep their margin.
* Cells, area, power, leakage and IR drop are unchanged, since no cell was
  added or moved; 24 spare cells are used and 1,464 (A) and 1,296 (B) left.

Revision A: release 1.2 against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================================  ===========  ===========  ==========
Figure                                Release 1.2  Release 1.3  Difference
====================================  ===========  ===========  ==========
core_clk SS insertion mean (ps) [A1]_  340.4        340.4        +0.0
core_clk SS insertion max (ps) [A1]_   365.9        365.9        +0.0
core_clk SS skew (ps) [A1]_            45.6         45.6         +0.0
core_clk FF insertion mean (ps) [A1]_  207.0        207.0        +0.0
core_clk FF insertion max (ps) [A1]_   231.2        231.2        +0.0
core_clk FF skew (ps) [A1]_            37.8         37.8         +0.0
clock tree check verdict [A1]_         PASS         PASS         same
hclk SS insertion mean (ps) [A2]_      178.7        178.8        +0.1
hclk SS insertion max (ps) [A2]_       180.6        181.2        +0.6
hclk SS skew (ps) [A2]_                5.2          5.9          +0.7
hclk FF insertion mean (ps) [A2]_      119.6        119.7        +0.1
hclk FF insertion max (ps) [A2]_       121.1        121.8        +0.7
hclk FF skew (ps) [A2]_                3.6          4.3          +0.7
port pixel registers [A3]_             79           79           +0
port pixel setup SS (ps) [A3]_         38.6         38.6         +0.0
port pixel hold FF (ps) [A3]_          19.0         19.0         +0.0
port frame_sync registers [A3]_        6            6            +0
port frame_sync setup SS (ps) [A3]_    28.8         28.8         +0.0
port frame_sync hold FF (ps) [A3]_     20.8         20.8         +0.0
port res_ready registers [A3]_         34           34           +0
port res_ready setup SS (ps) [A3]_     45.2         45.2         +0.0
port res_ready hold FF (ps) [A3]_      19.0         19.0         +0.0
port result registers [A3]_            24           24           +0
port result setup SS (ps) [A3]_        89.5         89.5         +0.0
port result hold FF (ps) [A3]_         24.6         24.6         +0.0
port ahb registers [A3]_               169          171          +2
port ahb setup SS (ps) [A3]_           347.1        271.5        -75.6
port ahb hold FF (ps) [A3]_            16.3         15.6         -0.7
port irq registers [A3]_               1            1            +0
port irq setup SS (ps) [A3]_           606.9        606.1        -0.8
port irq hold FF (ps) [A3]_            62.5         62.6         +0.1
setup func SS (ps) [A4]_               27.4         27.4         +0.0
hold func SS (ps) [A4]_                30.2         30.2         +0.0
setup func TT (ps) [A4]_               112.3        112.3        +0.0
hold func TT (ps) [A4]_                17.1         17.1         +0.0
setup func FF (ps) [A4]_               158.5        157.5        -1.0
hold func FF (ps) [A4]_                9.0          9.0          +0.0
setup shift SS (ps) [A4]_              506.2        506.2        +0.0
hold shift SS (ps) [A4]_               17.9         17.9         +0.0
setup shift TT (ps) [A4]_              641.0        641.0        +0.0
hold shift TT (ps) [A4]_               13.2         13.2         +0.0
setup shift FF (ps) [A4]_              719.1        719.1        +0.0
hold shift FF (ps) [A4]_               7.9          6.9          -1.0
sign-off verdict [A5]_                 PARTIAL      PASS         changed
sign-off worst setup slack (ps) [A5]_  27.4         27.4         +0.0
sign-off worst hold slack (ps) [A5]_   7.9          6.9          -1.0
power (mW) [A5]_                       225.6        225.6        +0.0
placed cells [A5]_                     98096        98096        +0
cell area (um2) [A5]_                  15604.6      15604.6      +0.0
leakage power (mW) [A5]_               2.6938       2.6938       +0.0000
utilization (%) [A5]_                  54.57        54.57        +0.00
placed cells without spares [A6]_      96608        96608        +0
cell area without spares (um2) [A6]_   15429.3      15429.3      +0.0
utilization without spares (%) [A6]_   54.33        54.33        +0.00
spare cells used [A7]_                 0            24           +24
spare flops used [A7]_                 0            2            +2
spare cells left [A7]_                 1488         1464         -24
IR drop VDD (%) [A8]_                  1.563        1.563        +0.000
IR drop VDD (mV) [A8]_                 10.90        10.90        +0.00
IR drop VSS (%) [A8]_                  1.434        1.434        +0.000
IR drop VSS (mV) [A8]_                 10.00        10.00        +0.00
cells, physical cells included [A9]_   109630       109630       +0
cells added [A10]_                     n/a          0            +0
cells removed [A10]_                   n/a          0            +0
cells moved [A10]_                     n/a          0            +0
cells resized [A10]_                   n/a          0            +0
nets rerouted [A10]_                   n/a          48           +48
kept ports, changes [A10]_             n/a          0            +0
kept pins, changes [A10]_              n/a          0            +0
kept pin order, changes [A10]_         n/a          0            +0
kept outline, changes [A10]_           n/a          0            +0
kept placement, changes [A10]_         n/a          0            +0
kept clock tree, changes [A10]_        n/a          0            +0
kept base layers, changes [A10]_       n/a          0            +0
====================================  ===========  ===========  ==========

.. [A1] The clock tree check (check-clock, scripts/clock_tree.tcl on the database with its extracted SPEF), ss.rpt, ff.rpt and verdict.txt of release 1.2 in build/checks/eco2-compare/a/spares and release 1.3 in build/checks/eco2-compare/a/eco2.
.. [A2] The clock tree check measures core_clk alone, so hclk comes from the flow's clock report (extracted), release 1.2 from build/spares/a/final/clock_tree.rpt and release 1.3 from build/eco2/a/final/clock_tree.rpt.
.. [A3] Port class table of the flow's extraction on each release's final database, release 1.2 from build/spares/a/final/port_classes.rpt and release 1.3 from build/eco2/a/final/port_classes.rpt.
.. [A4] Worst of the setup and output setup items, and of the hold and output hold items, of the sign-off slack check, release 1.2 from build/signoff/spares-figures/report.json (run stereo_occ-spares) and release 1.3 from build/signoff/stereo_occ-eco2/report.json (run stereo_occ-eco2).
.. [A5] Sign-off figures and verdict, release 1.2 from build/signoff/spares-figures/report.json (run stereo_occ-spares) and release 1.3 from build/signoff/stereo_occ-eco2/report.json (run stereo_occ-eco2).
.. [A6] The spare cells of build/eco2/a/final/stereo_occ.def (1488 cells of 175.4 um2 by their LEF sizes) taken out of both releases' figures.
.. [A7] Spare cells that the new release uses, from eco/eco2_assignment.csv, against the spare cells of build/eco2/a/final/stereo_occ.def.
.. [A8] Drop items of the sign-off ir check, release 1.2 from build/signoff/spares-figures/report.json (run stereo_occ-spares) and release 1.3 from build/signoff/stereo_occ-eco2/report.json (run stereo_occ-eco2).
.. [A9] The flow's final summary, release 1.2 from build/spares/a/final/summary.rpt and release 1.3 from build/eco2/a/final/summary.rpt.
.. [A10] Frozen check of build/signoff/stereo_occ-eco2/report.json (run stereo_occ-eco2), against the database that the run starts from.

Moved by more than 3 ps: port ahb setup SS (ps) (-75.6 ps).

Revision B: release 1.2 against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================================  ===========  ===========  ==========
Figure                                Release 1.2  Release 1.3  Difference
====================================  ===========  ===========  ==========
core_clk SS insertion mean (ps) [B1]_  337.9        337.9        +0.0
core_clk SS insertion max (ps) [B1]_   367.5        367.5        +0.0
core_clk SS skew (ps) [B1]_            51.6         51.6         +0.0
core_clk FF insertion mean (ps) [B1]_  205.5        205.5        +0.0
core_clk FF insertion max (ps) [B1]_   222.2        222.2        +0.0
core_clk FF skew (ps) [B1]_            28.4         28.4         +0.0
clock tree check verdict [B1]_         PASS         PASS         same
hclk SS insertion mean (ps) [B2]_      180.4        181.1        +0.7
hclk SS insertion max (ps) [B2]_       181.5        184.0        +2.5
hclk SS skew (ps) [B2]_                3.1          5.1          +2.0
hclk FF insertion mean (ps) [B2]_      116.4        116.9        +0.5
hclk FF insertion max (ps) [B2]_       117.6        119.6        +2.0
hclk FF skew (ps) [B2]_                3.6          5.4          +1.8
port pixel registers [B3]_             79           79           +0
port pixel setup SS (ps) [B3]_         9.8          9.8          +0.0
port pixel hold FF (ps) [B3]_          17.4         17.4         +0.0
port frame_sync registers [B3]_        6            6            +0
port frame_sync setup SS (ps) [B3]_    8.5          8.5          +0.0
port frame_sync hold FF (ps) [B3]_     25.8         25.8         +0.0
port res_ready registers [B3]_         34           34           +0
port res_ready setup SS (ps) [B3]_     34.7         34.7         +0.0
port res_ready hold FF (ps) [B3]_      19.1         19.1         +0.0
port result registers [B3]_            24           24           +0
port result setup SS (ps) [B3]_        61.4         61.4         +0.0
port result hold FF (ps) [B3]_         25.6         25.6         +0.0
port ahb registers [B3]_               169          171          +2
port ahb setup SS (ps) [B3]_           298.8        202.5        -96.3
port ahb hold FF (ps) [B3]_            16.6         16.6         +0.0
port irq registers [B3]_               1            1            +0
port irq setup SS (ps) [B3]_           588.7        588.9        +0.2
port irq hold FF (ps) [B3]_            69.6         69.2         -0.4
setup func SS (ps) [B4]_               3.9          3.9          +0.0
hold func SS (ps) [B4]_                28.5         28.5         +0.0
setup func TT (ps) [B4]_               103.6        103.6        +0.0
hold func TT (ps) [B4]_                18.6         18.6         +0.0
setup func FF (ps) [B4]_               153.8        153.8        +0.0
hold func FF (ps) [B4]_                5.2          5.2          +0.0
setup shift SS (ps) [B4]_              485.6        485.6        +0.0
hold shift SS (ps) [B4]_               28.5         28.5         +0.0
setup shift TT (ps) [B4]_              638.2        638.2        +0.0
hold shift TT (ps) [B4]_               18.6         18.6         +0.0
setup shift FF (ps) [B4]_              727.4        727.4        +0.0
hold shift FF (ps) [B4]_               5.2          5.2          +0.0
sign-off verdict [B5]_                 PARTIAL      PASS         changed
sign-off worst setup slack (ps) [B5]_  3.9          3.9          +0.0
sign-off worst hold slack (ps) [B5]_   5.2          5.2          +0.0
power (mW) [B5]_                       225.0        225.0        +0.0
placed cells [B5]_                     95869        95869        +0
cell area (um2) [B5]_                  15408.0      15408.0      +0.0
leakage power (mW) [B5]_               2.6917       2.6917       +0.0000
utilization (%) [B5]_                  59.49        59.49        +0.00
placed cells without spares [B6]_      94549        94549        +0
cell area without spares (um2) [B6]_   15252.4      15252.4      +0.0
utilization without spares (%) [B6]_   59.25        59.25        +0.00
spare cells used [B7]_                 0            24           +24
spare flops used [B7]_                 0            2            +2
spare cells left [B7]_                 1320         1296         -24
IR drop VDD (%) [B8]_                  1.564        1.564        +0.000
IR drop VDD (mV) [B8]_                 10.90        10.90        +0.00
IR drop VSS (%) [B8]_                  1.425        1.425        +0.000
IR drop VSS (mV) [B8]_                 9.97         9.97         +0.00
cells, physical cells included [B9]_   106689       106689       +0
cells added [B10]_                     n/a          0            +0
cells removed [B10]_                   n/a          0            +0
cells moved [B10]_                     n/a          0            +0
cells resized [B10]_                   n/a          0            +0
nets rerouted [B10]_                   n/a          48           +48
kept ports, changes [B10]_             n/a          0            +0
kept pins, changes [B10]_              n/a          0            +0
kept pin order, changes [B10]_         n/a          0            +0
kept outline, changes [B10]_           n/a          0            +0
kept placement, changes [B10]_         n/a          0            +0
kept clock tree, changes [B10]_        n/a          0            +0
kept base layers, changes [B10]_       n/a          0            +0
====================================  ===========  ===========  ==========

.. [B1] The clock tree check (check-clock, scripts/clock_tree.tcl on the database with its extracted SPEF), ss.rpt, ff.rpt and verdict.txt of release 1.2 in build/checks/eco2-compare/b/spares and release 1.3 in build/checks/eco2-compare/b/eco2.
.. [B2] The clock tree check measures core_clk alone, so hclk comes from the flow's clock report (extracted), release 1.2 from build/spares/b/final/clock_tree.rpt and release 1.3 from build/eco2/b/final/clock_tree.rpt.
.. [B3] Port class table of the flow's extraction on each release's final database, release 1.2 from build/spares/b/final/port_classes.rpt and release 1.3 from build/eco2/b/final/port_classes.rpt.
.. [B4] Worst of the setup and output setup items, and of the hold and output hold items, of the sign-off slack check, release 1.2 from build/signoff/spares-figures-revb/report.json (run stereo_occ-revb-spares) and release 1.3 from build/signoff/stereo_occ-revb-eco2/report.json (run stereo_occ-revb-eco2).
.. [B5] Sign-off figures and verdict, release 1.2 from build/signoff/spares-figures-revb/report.json (run stereo_occ-revb-spares) and release 1.3 from build/signoff/stereo_occ-revb-eco2/report.json (run stereo_occ-revb-eco2).
.. [B6] The spare cells of build/eco2/b/final/stereo_occ.def (1320 cells of 155.6 um2 by their LEF sizes) taken out of both releases' figures.
.. [B7] Spare cells that the new release uses, from eco/eco2_assignment.csv, against the spare cells of build/eco2/b/final/stereo_occ.def.
.. [B8] Drop items of the sign-off ir check, release 1.2 from build/signoff/spares-figures-revb/report.json (run stereo_occ-revb-spares) and release 1.3 from build/signoff/stereo_occ-revb-eco2/report.json (run stereo_occ-revb-eco2).
.. [B9] The flow's final summary, release 1.2 from build/spares/b/final/summary.rpt and release 1.3 from build/eco2/b/final/summary.rpt.
.. [B10] Frozen check of build/signoff/stereo_occ-revb-eco2/report.json (run stereo_occ-revb-eco2), against the database that the run starts from.

Moved by more than 3 ps: port ahb setup SS (ps) (-96.3 ps).

CI at 7d22a08
-------------

``.ci/run`` on a fresh clone of 7d22a08 with an empty HOME (build
``ci19``), beside the ``make signoff`` run above, passed all 78 steps in
1,807 s, the patched bench with its run ``interrupts``, the 26 faults, ECO
2 on both revisions through routing, their flow and own checks, and the
equivalence of both release 1.3 netlists among them.

Hand-off
--------

``make handoff-all`` and ``make handoff-check-all`` ran on build ``e4``,
whose release 1.3 DEFs equal those of the run above, at 4 threads, in 64
minutes. All eight sets of views (releases 1.0 to 1.3 of both revisions)
were written and read back: every abstract's pins equal its routed DEF's
and, for the later releases, release 1.0's, the delivered SDCs equal the
committed port slacks, and the models lie within their bounds (``READBACK
PASS`` eight times), with the case of the slow view read as the fast one
failing on each. Release 1.3's ``spares.csv`` lists 1,488 (A) and 1,320
(B) spare cells with 24 marked ``used_by`` their patch cell.

Not checked
-----------

* ``make signoff-all`` was not run, so releases 1.0 to 1.2 were rebuilt
  byte for byte but not signed off again.
* Hold repair with spare BUFx4 or INV pairs was not needed and is untried.
* Sign-off judges no antenna rules on ASAP7, so the 48 rerouted nets were
  not checked for antennas, and the DRC deck ran on sign-off's sample of
  windows.
* The own scan checks require the used flops on a chain but not on chain
  16 by number, and do not compare chain 16's length with release 1.2's.
