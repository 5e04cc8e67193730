The 1.65 GHz grade: release 2.0
================================

Release 2.0 is release 1.3's function built anew in revision A's outline
and pins with ``core_clk`` at 606.1 ps and SLVT cells beside the LVT ones
(specification, "The 1.65 GHz grade (release 2.0)"). This record holds
every run of the grade that decided something, the failed ones too. The
stage runs were made on build ``e4`` of this machine at 8 threads; the
``make signoff`` run at the end was made on a fresh clone. A fresh CI
build of the same flow (``ci20``, commit 2b70da2) gave byte-identical
placed and final DEFs, so the figures of the stage runs hold for the
signed-off layout.

Trial: synthesis and placement at 606.1 ps
-------------------------------------------

The trial (commit a963b2f) synthesized release 1.3's patched sources at
606.1 ps with the LVT and SLVT libraries, swapped in the scan flops after
the floorplan and placed with the clock gates, OCV and uncertainty of the
SDC. Synthesis gave 80,493 cells, 6,916 of them SLVT (8.6%), and estimated
the clock missed by 60 ps on a path from ``u_reset_sync.rst_fanout`` to
``res_valid``. The same sources synthesized with LVT alone, outside the
flow, estimated -150 ps against -47 ps with SLVT. The placement's repair
swapped 7,780 cells between flavours and upsized 1,444, and the placed
design has 83,691 standard cells (3,863 SLVT, 4.6%) in 14,316 um2, a
utilization of 52.34% (release 1.0 placed 14,217 um2, 52.20%). Placed
timing by class, with ideal clocks (``make fast-path-classes``)::

   class      setup SS   hold FF  worst setup path
   inputs         47.5       0.5  res_ready -> u_res_out.head_last$_DFFE_PP_/D
   outputs        38.5      36.6  u_reset_sync.rst_fanout$_DFF_P_/QN -> res_valid
   memory        108.0     -15.5  u_stream.adv[18]$_DFF_P_/QN -> u_classify_left.u_align.u_ram/addr_in[7]
   crossing       94.5     220.0  u_res_out.last_taken$_SDFF_PP0_/QN -> u_stream.ready$_DFF_P_/D
   match          16.1      21.6  u_match_lr.g_seg[4]...key[0][0] -> ...quad_key[0][4]
   warp           39.0      25.2  u_match_lr.x[7]$_DFF_P_/QN -> u_warp_lr.write_addr[6]$_DFF_P_/D
   datapath       24.9      21.8  u_classify_right.unpack[0] -> u_classify_right.out_class[0]
   control        31.0      22.1  u_cfg_sync.pend_rows[1] -> u_stream.last_row[12]

Every class had setup to spare, and placed hold is repaired later in the
flow, so the trial went on to the tree without a change. After the tree,
with propagated clocks and placement parasitics, the worst setup was 0.0 ps
on ``res_ready`` (inputs) and the worst hold +11.6 ps at FF, again on the
input ports. The release 1.3 estimate of about -38 ps on ``frame_sync``
did not appear: the grade places the port registers beside their pins as
release 1.0 does, and the repair made the port buffer and the short logic
behind it SLVT while the hold cells stayed LVT.

Attempt 1: the physical fixes
-----------------------------

The first attempt kept the flow's settings of run 007 for the tree and
changed nothing else but the views. Its runs:

* route-1 stopped in filler placement (``DPL-0050 No fillers found for
  SLVTN``): a gap beside an SLVT cell needs fill with its implant. The
  grade's settings now add the SLVT fillers and decaps.
* route-2 routed clean with setup +16.5 ps at SS and hold +7.0 ps at FF in
  the flow's extraction, but ``core_clk``'s skew over registers and memories
  was 60.9 ps at SS (limit 60). The line buffer memories
  ``u_lb_left.u_line_2`` and ``u_line_3`` arrived at 274 ps against the
  registers' 292.8 to 334.9 ps. The tree stage had put their buffers one net
  above the leaf, 18 ps early by its placement estimate, and that net routed
  faster than estimated.
* route-3 levelled the memory buffers again on the global-route parasitics
  before repair. Those parasitics misjudge the same nets, and the moves made
  ``u_lb_right.u_line_1`` 262 ps and the two left memories 346 ps, a skew
  of 84.3 ps. That change was taken out.
* route-4 (commit c5d97da) gives a memory whose clock stays more than 15 ps
  early at its best level a second buffer of the same cell. Both left line
  buffers got one, and the routed tree reads 293.6 to 337.2 ps at SS (skew
  43.6 ps) and 177.5 to 210.2 ps at FF. Setup +12.7 ps and hold +8.5 ps in
  the flow's extraction, so the ECO stage found nothing under its margins
  (4 ps setup, 7 ps hold) and changed no cell.

Read after the tree and before routing (route-4's tree, ``make fast-check-clock
CLOCK_STAGE=cts`` on placement parasitics), ``core_clk`` arrived at a mean
of 342.4 ps and at most 372.0 ps at SS with 44.8 ps of skew (220.7, 243.3
and 35.2 ps at FF), and ``hclk`` at 200.4 ps with 1.1 ps of skew. The port
registers of each class arrived within 9.7 ps of each other (pixel inputs,
-8.3 to +1.4 ps from the mean at SS), against sign-off's bound of 30.3 ps
from the mean. The routed figures are lower, since the clock nets route
faster than the placement estimate reads them.

The spare stage then placed 124 groups (1,488 cells) as in release 1.2 and
routed their tie nets alone, and every own check of the final layout
passed. Routed timing by class, on the route stage's extraction::

   class      setup SS   hold FF  worst setup path
   inputs         12.7      16.3  frame_sync -> u_stream.state[1]$_DFFE_PP_/D
   outputs        55.7      23.6  u_reset_sync.rst_fanout$_DFF_P_/QN -> res_valid
   memory         85.7       8.5  u_warp_lr.phase[2]$_DFF_P_/QN -> u_warp_lr.u_zbuf.u_ram/addr_in[6]
   crossing      116.8     161.5  u_res_out.last_taken$_SDFF_PP0_/QN -> u_stream.ready$_DFF_P_/D
   match          24.1      15.3  u_match_rl.g_seg[3]...key[4][0] -> ...quad_key[1][1]
   warp           65.6      15.1  u_stream.row_len[5]$_DFFE_PP_/QN -> u_warp_lr.write_addr[7]$_DFF_P_/D
   datapath       44.2      15.0  u_classify_left.out_valid -> u_median_left.sort_order[4]
   control        63.3      20.1  u_stream.pos_x[10]$_DFFE_PP_/QN -> u_stream.pos_y[0]$_DFFE_PP_/D

The input ports are windows between setup at SS and hold at FF, and each is
open on the final layout (the flow's extraction, setup at SS / hold at FF):
``frame_sync`` +12.7 / +21.3 ps, ``res_ready`` +16.5 / +19.9 ps,
``pix_valid`` +30.7 / +25.8 ps and ``pix_left[0]`` +98.2 / +27.9 ps.
``frame_sync``'s port buffer is an SLVT BUFx6f, followed by one LVT
HB2xp67, so a hold cell still sits on its trunk. ``core_rst_n``'s path is
the LVT port buffer and an LVT HB3xp67, with no SLVT cell, and its bound
of 303.05 ps is met by 162.9 ps. The crossing path from
``u_res_out.last_taken`` to ``u_stream.ready`` has 116.8 ps to spare at
SS, so it got no repeaters and no useful skew.

Attempts 2 and 3 were not made
------------------------------

The first attempt met 606.1 ps in every class, so the floorplan and
port-register change and the register slice were not made, and no
``stereo_occ_fast:slack`` row was needed. The moves that the plan named for
the input ports (hold delay moved off the trunk onto the branches) were not
tried either, since no port window was closed.

Sign-off runs on build e4
-------------------------

fast-trial (commit 2b70da2, ``--only timing,power,ir``, own ``--out``)
passed its ten checks: setup +10.2 ps and hold +7.3 ps over every mode and
corner, port register skew 27.9 ps against 5% of the period (30.3 ps),
power 250.4 mW at the workload with ``+slow_core=0.9``, IR drop 1.70%.

fast-whole (the same commit, every check, own ``--out``) passed 28 checks,
with frozen, antenna, rebuilt, levels and faults not applicable, and
failed only ``record``, because ``runs/signoff.csv`` had no row for
``stereo_occ_fast`` yet::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for stereo_occ_fast: run once with --record, and commit it
   SIGNOFF FAIL stereo_occ_fast (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures: 80,473 synthesized cells, 15,564 um2 of cells, wire length
481,100 um, 98,544 timed endpoints.

make signoff on a fresh clone
-----------------------------

``make signoff`` ran as one command on a fresh clone of commit b0bf521
with an empty ``build/`` and HOME, at 8 jobs (signoff-b0bf521), and all 109
steps passed in 6,492 s. It rebuilt releases 1.0 to 1.3 of both revisions
with their own checks, and all eight final DEFs matched the recorded sums::

   === releases 1.0 to 1.3: final DEFs against their recorded sums: pass (0 s)

Release 2.0's final DEF came out byte-identical to build e4's (SHA-256
f1a83019...), and every own check of it passed, the bench runs at 0.9 and
the cases on bad inputs among them. Its hand-off was written and read back
with ``core_clk`` at 606.1 ps in every view, and the period check failed,
as it should, on release 1.3's views. The whole sign-off with
``--record`` (signoff-fast-1) and then the release bars gave::

   SIGNOFF PASS stereo_occ_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS stereo_occ_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The same run took release 1.3's revision A figures (``--only
slack,placement,power,ir,frozen,clocks,routing``) and wrote the comparison
below with ``make fast-compare``. CI at the same commit (ci-b0bf521, 45
steps) passed in 1,455 s beside it.

What failed or went unchecked: the register-slice and floorplan attempts
were not needed; hold delay still sits on ``frame_sync``'s trunk; the
crossing path got no repeaters; ``slow_commit`` and ``interrupts`` were not
run at the clock ratio of 2.78; the SLVT counts per unit are estimates by
net reach; releases 1.0 to 1.3 were not signed off again.

Release 1.3 A against release 2.0 (make fast-compare)
-----------------------------------------------------

The tables below are as ``make fast-compare`` (``scripts/grade_compare.py``)
wrote them in signoff-b0bf521, from that run's build.

Clocks
~~~~~~

============================================  =============  ===========  ==========
Figure                                        Release 1.3 A  Release 2.0  Difference
============================================  =============  ===========  ==========
core_clk period (ps) [1]_                     673.4          606.1        -67.3
hclk period (ps) [1]_                         1683.5         1683.5       +0.0
core_clk period in the clock check (ps) [2]_  673.4          606.1        -67.3
core_clk SS insertion mean (ps) [2]_          340.4          310.2        -30.2
core_clk SS insertion max (ps) [2]_           365.9          337.2        -28.7
core_clk SS skew (ps) [2]_                    45.6           43.6         -2.0
core_clk FF insertion mean (ps) [2]_          207.0          191.5        -15.5
core_clk FF insertion max (ps) [2]_           231.2          210.2        -21.0
core_clk FF skew (ps) [2]_                    37.8           32.7         -5.1
hclk period in the clock check (ps) [2]_      1683.5         1683.5       +0.0
hclk SS insertion mean (ps) [2]_              178.8          180.2        +1.4
hclk SS insertion max (ps) [2]_               181.2          181.6        +0.4
hclk SS skew (ps) [2]_                        5.9            2.3          -3.6
hclk FF insertion mean (ps) [2]_              119.7          116.8        -2.9
hclk FF insertion max (ps) [2]_               121.8          118.1        -3.7
hclk FF skew (ps) [2]_                        4.3            2.5          -1.8
clock check verdict [2]_                      PASS           PASS         same
core_clk SS insertion mean, flow (ps) [3]_    340.4          310.2        -30.2
core_clk SS skew, flow (ps) [3]_              45.6           43.6         -2.0
core_clk FF insertion mean, flow (ps) [3]_    207.0          191.5        -15.5
core_clk FF skew, flow (ps) [3]_              37.8           32.7         -5.1
hclk SS insertion mean, flow (ps) [3]_        178.8          180.2        +1.4
hclk SS skew, flow (ps) [3]_                  5.9            2.3          -3.6
hclk FF insertion mean, flow (ps) [3]_        119.7          116.8        -2.9
hclk FF skew, flow (ps) [3]_                  4.3            2.4          -1.9
============================================  =============  ===========  ==========

Timing
~~~~~~

=================================  =============  ===========  ==========
Figure                             Release 1.3 A  Release 2.0  Difference
=================================  =============  ===========  ==========
setup func SS (ps) [4]_            27.4           10.2         -17.2
hold func SS (ps) [4]_             30.2           28.9         -1.3
setup func FF (ps) [4]_            157.5          118.9        -38.6
hold func FF (ps) [4]_             9.0            7.3          -1.7
setup shift SS (ps) [4]_           506.2          672.1        +166.0
hold shift SS (ps) [4]_            17.9           28.9         +11.0
setup shift FF (ps) [4]_           719.1          786.4        +67.2
hold shift FF (ps) [4]_            6.9            7.3          +0.4
setup func SS, flow (ps) [5]_      28.1           12.7         -15.4
hold func SS, flow (ps) [5]_       31.3           28.2         -3.1
setup func FF, flow (ps) [5]_      160.0          120.5        -39.5
hold func FF, flow (ps) [5]_       11.6           8.5          -3.1
class inputs setup SS (ps) [6]_    28.8           12.7         -16.1
class inputs hold FF (ps) [6]_     12.9           16.3         +3.4
class outputs setup SS (ps) [6]_   89.5           55.7         -33.8
class outputs hold FF (ps) [6]_    15.3           23.6         +8.3
class memory setup SS (ps) [6]_    98.8           85.4         -13.4
class memory hold FF (ps) [6]_     11.8           8.5          -3.3
class crossing setup SS (ps) [6]_  107.0          116.8        +9.8
class crossing hold FF (ps) [6]_   185.7          161.5        -24.2
class match setup SS (ps) [6]_     28.1           24.1         -4.0
class match hold FF (ps) [6]_      12.8           15.3         +2.5
class warp setup SS (ps) [6]_      62.0           65.6         +3.6
class warp hold FF (ps) [6]_       15.3           15.1         -0.2
class datapath setup SS (ps) [6]_  53.4           44.2         -9.2
class datapath hold FF (ps) [6]_   13.2           15.0         +1.8
class control setup SS (ps) [6]_   80.8           63.3         -17.5
class control hold FF (ps) [6]_    15.5           20.1         +4.6
=================================  =============  ===========  ==========

Port registers
~~~~~~~~~~~~~~

====================================  =============  ===========  ==========
Figure                                Release 1.3 A  Release 2.0  Difference
====================================  =============  ===========  ==========
core_clk port skew SS (ps) [7]_       16.6           18.4         +1.9
core_clk port skew FF (ps) [7]_       12.9           16.3         +3.4
hclk port skew SS (ps) [7]_           2.2            1.0          -1.2
hclk port skew FF (ps) [7]_           1.9            1.0          -0.8
port skew, all modes (ps) [7]_        26.2           27.9         +1.7
port pixel registers [8]_             79             79           +0
port pixel SS arrival (ps) [8]_       -11.2..0.4     -10.0..-1.8  width -3.4
port pixel FF arrival (ps) [8]_       -9.8..-2.9     -5.0..0.2    width -1.7
port frame_sync registers [8]_        6              6            +0
port frame_sync SS arrival (ps) [8]_  0.1..0.4       -5.5..-2.2   width +3.0
port frame_sync FF arrival (ps) [8]_  -3.4..-3.0     -0.5..0.2    width +0.3
port res_ready registers [8]_         34             34           +0
port res_ready SS arrival (ps) [8]_   -9.2..-3.7     -2.1..3.6    width +0.2
port res_ready FF arrival (ps) [8]_   -0.1..3.0      3.0..6.8     width +0.7
port result registers [8]_            24             24           +0
port result SS arrival (ps) [8]_      -9.2..-0.4     -3.5..3.6    width -1.7
port result FF arrival (ps) [8]_      -3.3..3.0      -1.9..6.8    width +2.4
port ahb registers [8]_               171            171          +0
port ahb SS arrival (ps) [8]_         -1.4..2.2      -0.8..1.2    width -1.6
port ahb FF arrival (ps) [8]_         -1.1..1.9      -1.0..1.1    width -0.9
port irq registers [8]_               1              1            +0
port irq SS arrival (ps) [8]_         1.1..1.1       0.4..0.4     width +0.0
port irq FF arrival (ps) [8]_         0.9..0.9       0.2..0.2     width +0.0
====================================  =============  ===========  ==========

Cells
~~~~~

==============================================  =============  ===========  ==========
Figure                                          Release 1.3 A  Release 2.0  Difference
==============================================  =============  ===========  ==========
cells, physical cells included [9]_             109630         107570       -2060
placed cells, sign-off [10]_                    98096          96036        -2060
cell area, sign-off (um2) [10]_                 15604.6        15564.4      -40.2
utilization, sign-off (%) [10]_                 54.57          54.51        -0.06
standard cells, placed [11]_                    84121          83691        -430
standard cell area, placed (um2) [11]_          14217.3        14316.0      +98.7
utilization, placed (%) [11]_                   52.20          52.34        +0.14
floorplan check verdict, placed [11]_           PASS           PASS         same
standard cells, final [12]_                     98096          96036        -2060
standard cell area, final (um2) [12]_           15604.6        15564.4      -40.2
utilization, final (%) [12]_                    54.10          54.05        -0.05
floorplan check verdict, final [12]_            PASS           PASS         same
SLVT cells [13]_                                0              9093         +9093
SLVT share (%) [13]_                            0.00           9.47         +9.47
VT check verdict [13]_                          PASS           PASS         same
SLVT cells, u_census_left [14]_                 0              14           +14
SLVT cells, u_census_right [14]_                0              3            +3
SLVT cells, u_cfg_sync [14]_                    0              8            +8
SLVT cells, u_classify_left [14]_               0              40           +40
SLVT cells, u_classify_right [14]_              0              64           +64
SLVT cells, u_lb_left [14]_                     0              51           +51
SLVT cells, u_lb_right [14]_                    0              80           +80
SLVT cells, u_match_lr [14]_                    0              3359         +3359
SLVT cells, u_match_rl [14]_                    0              3306         +3306
SLVT cells, u_median_left [14]_                 0              54           +54
SLVT cells, u_median_right [14]_                0              52           +52
SLVT cells, u_regs [14]_                        0              70           +70
SLVT cells, u_res_out [14]_                     0              38           +38
SLVT cells, u_stats [14]_                       0              5            +5
SLVT cells, u_stats_sync [14]_                  0              3            +3
SLVT cells, u_stream [14]_                      0              217          +217
SLVT cells, u_warp_lr [14]_                     0              29           +29
SLVT cells, u_warp_rl [14]_                     0              33           +33
SLVT cells, clock tree buffers [14]_            0              1212         +1212
SLVT cells, output ports [14]_                  0              106          +106
SLVT cells, port buffers [14]_                  0              3            +3
SLVT cells, several units [14]_                 0              346          +346
HB delay cells [15]_                            9399           8026         -1373
HB delay cells, area (um2) [15]_                641.3          538.9        -102.4
hold repair cells [15]_                         10315          9021         -1294
hold repair cells, area (um2) [15]_             714.2          617.9        -96.3
repair buffers and inverters [15]_              14116          12374        -1742
repair buffers and inverters, area (um2) [15]_  1031.1         961.9        -69.2
wire length (um) [16]_                          479246         481105       +1859
==============================================  =============  ===========  ==========

Power and supply
~~~~~~~~~~~~~~~~

===================================  =============  ===========  ==========
Figure                               Release 1.3 A  Release 2.0  Difference
===================================  =============  ===========  ==========
workload core_clk period (ps) [17]_  674.0          606.0        -68.0
workload hclk period (ps) [17]_      1684.0         1684.0       +0.0
power at the workload (mW) [17]_     225.6          250.4        +24.8
leakage power (mW) [17]_             2.694          2.798        +0.104
IR drop VDD (%) [18]_                1.563          1.699        +0.136
IR drop VDD (mV) [18]_               10.9           11.9         +1.0
IR drop VSS (%) [18]_                1.434          1.656        +0.222
IR drop VSS (mV) [18]_               10.0           11.6         +1.6
sign-off verdict [19]_               PARTIAL        PASS         changed
===================================  =============  ===========  ==========

Sources
~~~~~~~

.. [1] Sign-off: clock periods of the slack check, from each mode's SDC, release 1.3 A from build/signoff/eco2-figures/report.json (run stereo_occ-eco2, verdict PARTIAL, 27 checks not run) and release 2.0 from build/signoff/stereo_occ_fast/report.json (run stereo_occ_fast, verdict PASS).
.. [2] Own check: the clock check (check-clock, scripts/clock_tree.tcl on the final database with its extracted SPEF, one timing run for each clock and corner), release 1.3 A from build/fast/compare/1.3a/clock and release 2.0 from build/fast/compare/2.0/clock.
.. [3] Flow report: the clock report of the final stage (clock_tree.rpt, extracted), release 1.3 A from build/eco2/a/final/clock_tree.rpt and release 2.0 from build/fast/release/final/clock_tree.rpt.
.. [4] Sign-off: worst of the setup and output setup items, and of the hold and output hold items, of the slack check, release 1.3 A from build/signoff/eco2-figures/report.json (run stereo_occ-eco2, verdict PARTIAL, 27 checks not run) and release 2.0 from build/signoff/stereo_occ_fast/report.json (run stereo_occ_fast, verdict PASS).
.. [5] Flow report: the summary of the final stage (function mode), release 1.3 A from build/eco2/a/final/summary.rpt and release 2.0 from build/fast/release/final/summary.rpt.
.. [6] Flow report: the path class report (flow/path_classes.tcl, function mode, propagated clocks, on the final database with its extracted SPEF at both corners), release 1.3 A from build/fast/compare/1.3a/classes/path_classes.rpt (stage final) and release 2.0 from build/fast/compare/2.0/classes/path_classes.rpt (stage final).
.. [7] Sign-off: port skew of the clocks check, the port register farthest from its clock's mean arrival, function mode and all modes, release 1.3 A from build/signoff/eco2-figures/report.json (run stereo_occ-eco2, verdict PARTIAL, 27 checks not run) and release 2.0 from build/signoff/stereo_occ_fast/report.json (run stereo_occ_fast, verdict PASS).
.. [8] Flow report: arrival at the port registers' clock pins less the mean of the clock's registers, min..max, from the port class report of the final stage, release 1.3 A from build/eco2/a/final/port_classes.rpt and release 2.0 from build/fast/release/final/port_classes.rpt.
.. [9] Flow report: the summary of the final stage, release 1.3 A from build/eco2/a/final/summary.rpt and release 2.0 from build/fast/release/final/summary.rpt.
.. [10] Sign-off: the placement check, release 1.3 A from build/signoff/eco2-figures/report.json (run stereo_occ-eco2, verdict PARTIAL, 27 checks not run) and release 2.0 from build/signoff/stereo_occ_fast/report.json (run stereo_occ_fast, verdict PASS).
.. [11] Own check: the floorplan check (scripts/check_floorplan.py) on the placed DEF, standard cells without physical-only ones, release 1.3 A from build/fast/compare/1.3a/floorplan_placed.txt and release 2.0 from build/fast/compare/2.0/floorplan_placed.txt.
.. [12] Own check: the floorplan check (scripts/check_floorplan.py) on the final DEF, standard cells without physical-only ones, release 1.3 A from build/fast/compare/1.3a/floorplan_final.txt and release 2.0 from build/fast/compare/2.0/floorplan_final.txt.
.. [13] Own check: the VT check (scripts/check_vt.py) on the final DEF, physical-only cells and memories left out, release 1.3 A from build/fast/compare/1.3a/vt.txt and release 2.0 from build/fast/compare/2.0/vt.txt.
.. [14] Own count: SLVT cells of the final DEF by where they sit, spare, clock tree, port clock and port buffers by their names, any other cell with the unit in its name or else with the unit whose registers and memories its outputs reach (several units, or output ports alone, as such), release 1.3 A from build/eco2/a/final/stereo_occ.def and release 2.0 from build/fast/release/final/stereo_occ.def.
.. [15] Own count: delay and repair cells of the final DEF with their LEF areas, HB* delay cells by their masters, hold repair by the names hold<n>, and the buffers and inverters of repair by the names hold<n>, rebuffer<n> and load_slew<n>, release 1.3 A from build/eco2/a/final/stereo_occ.def and release 2.0 from build/fast/release/final/stereo_occ.def.
.. [16] Sign-off: the routing check, release 1.3 A from build/signoff/eco2-figures/report.json (run stereo_occ-eco2, verdict PARTIAL, 27 checks not run) and release 2.0 from build/signoff/stereo_occ_fast/report.json (run stereo_occ_fast, verdict PASS).
.. [17] Sign-off: the power check, at the workload with each clock at the release's own period, release 1.3 A from build/signoff/eco2-figures/report.json (run stereo_occ-eco2, verdict PARTIAL, 27 checks not run) and release 2.0 from build/signoff/stereo_occ_fast/report.json (run stereo_occ_fast, verdict PASS).
.. [18] Sign-off: drop items of the ir check, one for each rail, release 1.3 A from build/signoff/eco2-figures/report.json (run stereo_occ-eco2, verdict PARTIAL, 27 checks not run) and release 2.0 from build/signoff/stereo_occ_fast/report.json (run stereo_occ_fast, verdict PASS).
.. [19] Sign-off: verdicts, release 1.3 A from build/signoff/eco2-figures/report.json (run stereo_occ-eco2, verdict PARTIAL, 27 checks not run) and release 2.0 from build/signoff/stereo_occ_fast/report.json (run stereo_occ_fast, verdict PASS).

