Spare cells: release 1.2
========================

Release 1.2 puts spare cell groups into both revisions, so that a later
change can be made in the metal layers alone (specification, "Spare cells
and metal-only changes (release 1.2)"). It is a second scripted change on
each revision's routed release 1.1 database, which ``make`` rebuilds byte
for byte, with no new synthesis, placement, clock tree or full routing.
This record holds every run of the spare stage that decided something, the
failed ones too. All runs were made on build ``e4`` of this machine, at 8
threads, unless a section names another.

Goals, set before the first whole sign-off run
----------------------------------------------

The first placement run of ``flow/spares.tcl`` gave 124 groups in revision
A and 110 in revision B (below). The goals of both configurations follow
from these counts, as their comments say: cells_moved, cells_resized and
cells_removed 0, cells_added exactly 12 cells a group (1,488 in A, 1,320 in
B, as min and max), and nets_rerouted at most one tie net a group (124 and
110). Revision B keeps its die-area goal. The [frozen] table of each starts
from that revision's release 1.1 final DEF and keeps ports, pins, pin
order, outline, placement, clock tree and logic, with ``except =
["spare_*"]`` and no fill name, since the check does not count fill.

Placement runs
--------------

Each run took under a minute for both revisions; the stage's own steps
take about 6 s.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - place-1
     - a grid point was taken as moved whenever it did not fall on fill
     - 74 of 136 points moved in A, many by only a few micrometres; wrong,
       since only points under a memory or halo should move; fixed to test
       the rows and the memories' halos
   * - place-2
     - points under a memory or halo move; cells on sites where no held
       M1 or M2 wire comes within spacing of their shapes, and each input
       has one M2 track free within one pitch
     - 136 points, 32 moved, 12 merged, 124 groups; the router left 42
       markers (27 shorts of tie nets with held M2 wires, 13 end-of-line
       and spacing faults beside the flop's M2 obstructions)
   * - place-3
     - keep-out of two M2 pitches along the track around the cells' M2
       obstructions; landing window of three pitches
     - 31 markers, 24 of them shorts on M2 where a tie net had to cross a
       held wire inside the group
   * - place-4
     - sites only where no held M2 wire crosses the cell's footprint
       (grown by three pitches along the track)
     - no router marker in either revision; A 124 groups and 1,488 cells,
       B 110 groups and 1,320 cells; the flow's slacks equal release 1.1's
       to the tenth of a picosecond
   * - place-5
     - the global connection rules added to the session before filling
       (below)
     - the same groups and places; every new cell's VDD and VSS on their
       nets

The worst site measured 19.37 um from a whole group in A and 19.71 um in
B, so the specification's bound is 20 um and not the plan's 18: a group
spans up to about 5 um and three rows around its point, on top of the
17.0 um half-diagonal of the grid. Groups in the memory channels spread
along them (up to 3 x 12 um), since the channels are narrow.

Trial with one group
--------------------

``make spares-a SPARES_DIR=build/spares-trial SPARE_ONLY=spare_05_03``
placed one group on revision A's release 1.1 database (12 cells, 11 fill
cells taken out, the tie net routed with no marker). It ran after place-4
and before the grid was committed. ``signoff run
signoff/stereo_occ_spares.toml -D spares=build/spares-trial/a --only
logic,timing --out build/signoff/spares-trial`` (528 s) gave:

::

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       8 of 8 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PARTIAL stereo_occ-spares (not signed off): 14 passed

The constrained check reads "0 register clock pins have no clock" in both
modes with the flop's clock pin tied, and the clock check counts 23,424
clock pins, as for release 1.1. The frozen check reported cells_added 12,
nets_rerouted 1, 0 changes on every kept item, and noted that except
allows 1 change each to clock_tree and logic (the tied flop). So the spare
flops keep their tied clock pins and ``clock_tree`` needs no entry under
except. The cells_added goal of the trial (1,488) was not judged, since
goals are not in the logic or timing groups.

First whole sign-off run of revision A
--------------------------------------

The first whole run on place-4's layout (``--out
build/signoff/spares-a-first``) failed grid and ir:

::

   FAIL  grid   fail pins: 7614 supply pins are on no net of their kind (global_connect
                ties cells that were added late): FILLER_SPARE_122_5548/VDD, ...
   ERROR ir     the current of spare_00_00_aoi22, spare_00_00_buf, spare_00_00_flop and
                1485 more cannot be counted, since their supply pins are on no supply net

The stage reads release 1.1's final database, which ECO 1's final stage
writes from a DEF, and a DEF keeps no global connection rules, so
``global_connect`` tied nothing. ECO 1 had not met this because it read
release 1.0's own database. The run was stopped, and place-5 adds the two
rules of ``flow/pdn.tcl`` before filling. The final DEF then lists the
supplies as ``( * VDD )``, as release 1.1's does.

On place-5's layout the whole run passed every check but record, which
fails until the configuration has a row in ``runs/signoff.csv`` (1,557 s):

::

   PASS  grid         7 of 7 items passed
   PASS  frozen       8 of 8 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   ERROR record       runs/signoff.csv has no row for stereo_occ-spares: run once with --record
   figures: ... cell_area_um2=15605 power_mw=225.62 setup_slack_ns=0.02743 hold_slack_ns=0.007873
   SIGNOFF FAIL stereo_occ-spares (not signed off): 29 passed; failed: record

Its frozen check gave cells_added 1,488, cells_removed, resized and moved 0,
nets_rerouted 124, and 0 changes on every kept item. Revision B was not run
alone; its first whole run is the ``make signoff`` run below.

make signoff on a fresh clone, at commit d05d624
------------------------------------------------

``make signoff`` ran as one command on a fresh clone of d05d624, with an
empty ``build/`` (build ``f1``) and an empty HOME, at 8 jobs. It rebuilt
releases 1.0 and 1.1 of both revisions; their four final DEFs matched
``runs/release_defs.sha256``:

::

   final/stereo_occ.def: OK
   revb/final/stereo_occ.def: OK
   eco1/a/final/stereo_occ.def: OK
   eco1/b/final/stereo_occ.def: OK

The spare stage gave the same two DEFs as build ``e4`` (SHA-256 5ffc8540...
for A, c9b26827... for B). Every own check of release 1.2 passed: the
floorplan and spare flop targets, scan shift through all 17 chains with
124 and 110 spare flops apart, the groups' reach (19.37 and 19.71 um),
equivalence of both netlists with the patched RTL, clock, SLVT, revision
B's chains and kept pins, the sign-off configurations against release
1.0's, and the spare checks on their bad inputs.

One step failed: release 1.0's "own checks on bad inputs". Its case
``compare-no-slack`` must fail on the missing slack check alone, and also
failed on a missing core area, because ``release_compare.py`` had begun to
read core area, utilization and leakage while the case's fixture reports
had none. Commit 4c64e53 adds those figures to the fixture; the failure is
in the fixture, not in a layout, and ``make check-cases`` passed again on
this build at a later commit (below).

Both whole runs with ``--record`` passed (``figures:`` lines and verdicts
as printed):

::

   figures: ... die_area_um2=75464 core_area_um2=72971 cell_area_um2=15605 ... power_mw=225.62
            ... setup_slack_ns=0.02743 hold_slack_ns=0.007873 timed_endpoints=98570
   SIGNOFF PASS stereo_occ-spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=68920 core_area_um2=66571 cell_area_um2=15408 ... power_mw=225.04
            ... setup_slack_ns=0.00391 hold_slack_ns=0.005177 timed_endpoints=98552
   SIGNOFF PASS stereo_occ-revb-spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

These are signoff-spares-1 (A, 1,488 s) and signoff-revb-spares-1 (B,
1,458 s). Their frozen checks gave cells_added 1,488 and 1,320,
cells_removed, resized and moved 0, nets_rerouted 124 and 110, 0 changes
on every kept item, and every goal passed. Release 1.1's figures came from
``--only slack,placement,power,ir,frozen`` runs of both release 1.1
configurations on the same build (697 s for A).

Release 1.1 against release 1.2
-------------------------------

The tables below were written by ``make spares-compare`` at commit
1c62de9 on the reports and databases of build ``f1``. The run's own
comparison step used d05d624's script, which gave standard-cell area over
core area instead of sign-off's utilization; the other rows are the same.
Nothing in the clock trees, the port classes or IR drop moved by more than
0.2 ps or 0.001%. Revision B's slack items are all unchanged, so its +3.9 ps
setup and +5.2 ps hold keep their margin. In revision A, the port paths
from ``frame_sync``, ``core_rst_n`` and ``scan_in`` and to ``res_valid``
and ``scan_out`` move by 1.3 ps at TT and 1.5 ps at FF, setup and hold
alike, while every path between registers and the SS figures stay: the
mean clock arrival that sign-off's port budgets count from is the same to
0.01 ps, and the register nearest it, from which the budgets are counted,
became a neighbour, as in release 1.1 (run record "ECO 1 on both
revisions: release 1.1"). The worst hold at FF in shift mode rose from
+6.4 to +7.9 ps by this, on the same ``core_rst_n`` path.

Revision A: release 1.1 against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ===========  ===========  ==========
Figure                                 Release 1.1  Release 1.2  Difference
=====================================  ===========  ===========  ==========
core_clk SS insertion mean (ps) [A1]_  340.4        340.4        +0.0
core_clk SS insertion max (ps) [A1]_   365.9        365.9        +0.0
core_clk SS skew (ps) [A1]_            45.6         45.6         +0.0
core_clk FF insertion mean (ps) [A1]_  207.0        207.0        +0.0
core_clk FF insertion max (ps) [A1]_   231.2        231.2        +0.0
core_clk FF skew (ps) [A1]_            37.8         37.8         +0.0
clock tree check verdict [A1]_         PASS         PASS         same
hclk SS insertion mean (ps) [A2]_      178.7        178.7        +0.0
hclk SS insertion max (ps) [A2]_       180.6        180.6        +0.0
hclk SS skew (ps) [A2]_                5.2          5.2          +0.0
hclk FF insertion mean (ps) [A2]_      119.6        119.6        +0.0
hclk FF insertion max (ps) [A2]_       121.1        121.1        +0.0
hclk FF skew (ps) [A2]_                3.6          3.6          +0.0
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
port ahb registers [A3]_               169          169          +0
port ahb setup SS (ps) [A3]_           347.1        347.1        +0.0
port ahb hold FF (ps) [A3]_            16.3         16.3         +0.0
port irq registers [A3]_               1            1            +0
port irq setup SS (ps) [A3]_           607.1        606.9        -0.2
port irq hold FF (ps) [A3]_            62.4         62.5         +0.1
setup func SS (ps) [A4]_               27.4         27.4         +0.0
hold func SS (ps) [A4]_                30.2         30.2         +0.0
setup func TT (ps) [A4]_               113.5        112.3        -1.3
hold func TT (ps) [A4]_                18.4         17.1         -1.3
setup func FF (ps) [A4]_               157.0        158.5        +1.5
hold func FF (ps) [A4]_                8.5          9.0          +0.5
setup shift SS (ps) [A4]_              506.2        506.2        +0.0
hold shift SS (ps) [A4]_               17.9         17.9         +0.0
setup shift TT (ps) [A4]_              641.0        641.0        +0.0
hold shift TT (ps) [A4]_               14.5         13.2         -1.3
setup shift FF (ps) [A4]_              719.1        719.1        +0.0
hold shift FF (ps) [A4]_               6.4          7.9          +1.5
sign-off verdict [A5]_                 PARTIAL      PASS         changed
sign-off worst setup slack (ps) [A5]_  27.4         27.4         +0.0
sign-off worst hold slack (ps) [A5]_   6.4          7.9          +1.5
power (mW) [A5]_                       225.6        225.6        +0.0
placed cells [A5]_                     96608        98096        +1488
cell area (um2) [A5]_                  15429.3      15604.6      +175.4
leakage power (mW) [A5]_               2.6922       2.6938       +0.0015
utilization (%) [A5]_                  54.33        54.57        +0.24
placed cells without spares [A6]_      96608        96608        +0
cell area without spares (um2) [A6]_   15429.3      15429.3      +0.0
utilization without spares (%) [A6]_   54.33        54.33        +0.00
IR drop VDD (%) [A7]_                  1.563        1.563        +0.000
IR drop VDD (mV) [A7]_                 10.90        10.90        +0.00
IR drop VSS (%) [A7]_                  1.434        1.434        +0.000
IR drop VSS (mV) [A7]_                 10.00        10.00        +0.00
cells, physical cells included [A8]_   108142       109630       +1488
cells added [A9]_                      n/a          1488         +1488
cells removed [A9]_                    n/a          0            +0
cells moved [A9]_                      n/a          0            +0
cells resized [A9]_                    n/a          0            +0
nets rerouted [A9]_                    n/a          124          +124
kept ports, changes [A9]_              n/a          0            +0
kept pins, changes [A9]_               n/a          0            +0
kept pin order, changes [A9]_          n/a          0            +0
kept outline, changes [A9]_            n/a          0            +0
kept placement, changes [A9]_          n/a          0            +0
kept clock tree, changes [A9]_         n/a          0            +0
=====================================  ===========  ===========  ==========

.. [A1] The clock tree check (check-clock, scripts/clock_tree.tcl on the database with its extracted SPEF), ss.rpt, ff.rpt and verdict.txt of release 1.1 in build/checks/spares-compare/a/eco1 and release 1.2 in build/checks/spares-compare/a/spares.
.. [A2] The clock tree check measures core_clk alone, so hclk comes from the flow's clock report (extracted), release 1.1 from build/eco1/a/final/clock_tree.rpt and release 1.2 from build/spares/a/final/clock_tree.rpt.
.. [A3] Port class table of the flow's extraction on each release's final database, release 1.1 from build/eco1/a/final/port_classes.rpt and release 1.2 from build/spares/a/final/port_classes.rpt.
.. [A4] Worst of the setup and output setup items, and of the hold and output hold items, of the sign-off slack check, release 1.1 from build/signoff/eco1-figures/report.json (run stereo_occ-eco1) and release 1.2 from build/signoff/stereo_occ-spares/report.json (run stereo_occ-spares).
.. [A5] Sign-off figures and verdict, release 1.1 from build/signoff/eco1-figures/report.json (run stereo_occ-eco1) and release 1.2 from build/signoff/stereo_occ-spares/report.json (run stereo_occ-spares).
.. [A6] The spare cells of build/spares/a/final/stereo_occ.def (1488 cells of 175.4 um2 by their LEF sizes) taken out of the new release's figures.
.. [A7] Drop items of the sign-off ir check, release 1.1 from build/signoff/eco1-figures/report.json (run stereo_occ-eco1) and release 1.2 from build/signoff/stereo_occ-spares/report.json (run stereo_occ-spares).
.. [A8] The flow's final summary, release 1.1 from build/eco1/a/final/summary.rpt and release 1.2 from build/spares/a/final/summary.rpt.
.. [A9] Frozen check of build/signoff/stereo_occ-spares/report.json (run stereo_occ-spares), against the database that the run starts from.

No figure in ps moved by more than 3 ps.

Revision B: release 1.1 against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ===========  ===========  ==========
Figure                                 Release 1.1  Release 1.2  Difference
=====================================  ===========  ===========  ==========
core_clk SS insertion mean (ps) [B1]_  337.9        337.9        +0.0
core_clk SS insertion max (ps) [B1]_   367.4        367.5        +0.1
core_clk SS skew (ps) [B1]_            51.5         51.6         +0.1
core_clk FF insertion mean (ps) [B1]_  205.5        205.5        +0.0
core_clk FF insertion max (ps) [B1]_   222.2        222.2        +0.0
core_clk FF skew (ps) [B1]_            28.4         28.4         +0.0
clock tree check verdict [B1]_         PASS         PASS         same
hclk SS insertion mean (ps) [B2]_      180.4        180.4        +0.0
hclk SS insertion max (ps) [B2]_       181.5        181.5        +0.0
hclk SS skew (ps) [B2]_                3.1          3.1          +0.0
hclk FF insertion mean (ps) [B2]_      116.4        116.4        +0.0
hclk FF insertion max (ps) [B2]_       117.6        117.6        +0.0
hclk FF skew (ps) [B2]_                3.6          3.6          +0.0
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
port result setup SS (ps) [B3]_        61.3         61.4         +0.1
port result hold FF (ps) [B3]_         25.6         25.6         +0.0
port ahb registers [B3]_               169          169          +0
port ahb setup SS (ps) [B3]_           298.9        298.8        -0.1
port ahb hold FF (ps) [B3]_            16.6         16.6         +0.0
port irq registers [B3]_               1            1            +0
port irq setup SS (ps) [B3]_           588.7        588.7        +0.0
port irq hold FF (ps) [B3]_            69.6         69.6         +0.0
setup func SS (ps) [B4]_               3.9          3.9          +0.0
hold func SS (ps) [B4]_                28.5         28.5         +0.0
setup func TT (ps) [B4]_               103.6        103.6        +0.0
hold func TT (ps) [B4]_                18.6         18.6         +0.0
setup func FF (ps) [B4]_               153.8        153.8        +0.0
hold func FF (ps) [B4]_                5.2          5.2          +0.0
setup shift SS (ps) [B4]_              485.7        485.6        +0.0
hold shift SS (ps) [B4]_               28.5         28.5         +0.0
setup shift TT (ps) [B4]_              638.2        638.2        +0.0
hold shift TT (ps) [B4]_               18.6         18.6         +0.0
setup shift FF (ps) [B4]_              727.4        727.4        +0.0
hold shift FF (ps) [B4]_               5.2          5.2          +0.0
sign-off verdict [B5]_                 PARTIAL      PASS         changed
sign-off worst setup slack (ps) [B5]_  3.9          3.9          +0.0
sign-off worst hold slack (ps) [B5]_   5.2          5.2          +0.0
power (mW) [B5]_                       225.0        225.0        +0.0
placed cells [B5]_                     94549        95869        +1320
cell area (um2) [B5]_                  15252.4      15408.0      +155.6
leakage power (mW) [B5]_               2.6904       2.6917       +0.0014
utilization (%) [B5]_                  59.25        59.49        +0.23
placed cells without spares [B6]_      94549        94549        +0
cell area without spares (um2) [B6]_   15252.4      15252.4      +0.0
utilization without spares (%) [B6]_   59.25        59.25        +0.00
IR drop VDD (%) [B7]_                  1.564        1.564        +0.000
IR drop VDD (mV) [B7]_                 10.90        10.90        +0.00
IR drop VSS (%) [B7]_                  1.425        1.425        +0.000
IR drop VSS (mV) [B7]_                 9.97         9.97         +0.00
cells, physical cells included [B8]_   105369       106689       +1320
cells added [B9]_                      n/a          1320         +1320
cells removed [B9]_                    n/a          0            +0
cells moved [B9]_                      n/a          0            +0
cells resized [B9]_                    n/a          0            +0
nets rerouted [B9]_                    n/a          110          +110
kept ports, changes [B9]_              n/a          0            +0
kept pins, changes [B9]_               n/a          0            +0
kept pin order, changes [B9]_          n/a          0            +0
kept outline, changes [B9]_            n/a          0            +0
kept placement, changes [B9]_          n/a          0            +0
kept clock tree, changes [B9]_         n/a          0            +0
=====================================  ===========  ===========  ==========

.. [B1] The clock tree check (check-clock, scripts/clock_tree.tcl on the database with its extracted SPEF), ss.rpt, ff.rpt and verdict.txt of release 1.1 in build/checks/spares-compare/b/eco1 and release 1.2 in build/checks/spares-compare/b/spares.
.. [B2] The clock tree check measures core_clk alone, so hclk comes from the flow's clock report (extracted), release 1.1 from build/eco1/b/final/clock_tree.rpt and release 1.2 from build/spares/b/final/clock_tree.rpt.
.. [B3] Port class table of the flow's extraction on each release's final database, release 1.1 from build/eco1/b/final/port_classes.rpt and release 1.2 from build/spares/b/final/port_classes.rpt.
.. [B4] Worst of the setup and output setup items, and of the hold and output hold items, of the sign-off slack check, release 1.1 from build/signoff/eco1-figures-revb/report.json (run stereo_occ-revb-eco1) and release 1.2 from build/signoff/stereo_occ-revb-spares/report.json (run stereo_occ-revb-spares).
.. [B5] Sign-off figures and verdict, release 1.1 from build/signoff/eco1-figures-revb/report.json (run stereo_occ-revb-eco1) and release 1.2 from build/signoff/stereo_occ-revb-spares/report.json (run stereo_occ-revb-spares).
.. [B6] The spare cells of build/spares/b/final/stereo_occ.def (1320 cells of 155.6 um2 by their LEF sizes) taken out of the new release's figures.
.. [B7] Drop items of the sign-off ir check, release 1.1 from build/signoff/eco1-figures-revb/report.json (run stereo_occ-revb-eco1) and release 1.2 from build/signoff/stereo_occ-revb-spares/report.json (run stereo_occ-revb-spares).
.. [B8] The flow's final summary, release 1.1 from build/eco1/b/final/summary.rpt and release 1.2 from build/spares/b/final/summary.rpt.
.. [B9] Frozen check of build/signoff/stereo_occ-revb-spares/report.json (run stereo_occ-revb-spares), against the database that the run starts from.

No figure in ps moved by more than 3 ps.

Release bars
~~~~~~~~~~~~

``signoff run --release`` on both configurations, each with its own
``--out``, with the record just written and nothing pending:

::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS stereo_occ-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS stereo_occ-revb-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

The run ended after 8,745 s (2 h 26 min) with 63 of 64 steps passed:

::

   failed: own checks on bad inputs
   63 passed, 1 failed

Hand-off of release 1.2
-----------------------

``make handoff`` and ``make handoff-check`` with ``HANDOFF_RELEASE=1.2``
ran for both revisions on build ``e4``, whose release 1.2 DEFs equal those
of build ``f1`` (329 s and 375 s for A, 336 s and 290 s for B). Each wrote
``spares.csv`` (1,488 cells in 124 groups and 1,320 in 110) beside the
views, and each readback passed:

::

   ABSTRACT PASS                       (against the release 1.2 DEF)
   release 1.2's abstract against release 1.0's routed DEF
   ABSTRACT PASS
   READBACK PASS: every budgeted port of the model within its bound of the routed block at ss, ff
   case: failed as it should, on 12 faults at ff     (11 for revision B)

``make handoff-all`` and ``make handoff-check-all`` of releases 1.0 and 1.1
were not run again in this session.

CI
--

``.ci/run`` on a fresh clone of 4c64e53 with an empty HOME (build
``ci15``) passed 58 steps in 1,531 s, while the release 1.2 sign-off runs
of build ``f1`` shared the machine. It includes the spare stage of both
revisions through routing, their own checks and equivalence of both
release 1.2 netlists with the patched RTL. After release 1.2 was committed,
``.ci/run`` on a fresh clone of 89b1152 with an empty HOME, alone on the
machine, passed the same 58 steps in 1,525 s.
