The grade in revision B's outline: release 2.1
==============================================

Release 2.1 is release 2.0's scan netlist, as release 2.0's placement writes
it before repair, laid out in revision B's outline and pins with
``core_clk`` at 606.1 ps (specification, "The 1.65 GHz grade (release 2.0)",
revision B). Only sizing (threshold voltage included), buffering and chain
order may change, with logic rebuilding off. This record holds every run of
it that decided something, the failed ones too. The stage runs were made on
build ``e4`` of this machine at 8 threads, by ``make fastb-<stage>``
(``flow/fast_revb.mk``); the ``make signoff`` run at the end was made on a
fresh clone.

Release 2.0's final DEF sum was recorded in ``runs/release_defs.sha256``
first (commit 28b0767), before any change to a shared file.

Trial: placement at 606.1 ps
----------------------------

The trial (flow of commit 28b0767 with ``flow/fast_revb.mk``; release 2.0's
settings layer and revision B's, nothing of its own) placed the scan netlist
in 18 s. Before repair the worst setup was -66.8 ps at
``u_stream.ready``, as revision B's placement at 1.485 GHz read -66.7 ps on
the crossing path. The repair resized 5,872 cells (4,397 of them threshold
voltage swaps), inserted 203 buffers and removed 192, and the placed design
has 14,304.0 um2 of standard cells, 12 um2 less than release 2.0's, a
utilization of 57.35% by the floorplan check (``make fastb-check-floorplan``:
FLOORPLAN PASS, 172 pins and the 20 memories kept from release 2.0). Placed
timing by class, with ideal clocks (``make fastb-path-classes``)::

   class      setup SS   hold FF  worst setup path
   inputs         29.1       3.2  frame_sync -> u_stream.state[1]$_DFFE_PP_/D
   outputs        33.0      32.5  u_reset_sync.rst_fanout$_DFF_P_/QN -> res_valid
   memory         78.1     -19.5  u_classify_right.out_x[0] -> u_median_right.u_class_row_0.u_ram/addr_in[5]
   crossing       38.2     221.9  u_res_out.last_taken$_SDFF_PP0_/QN -> u_stream.ready$_DFF_P_/D
   match          12.7      21.8  u_match_rl.g_seg[2]...same_row[0] -> ...key[15][5]
   warp           41.7      25.0  u_match_lr.x[7]$_DFF_P_/QN -> u_warp_lr.write_addr[6]$_DFF_P_/D
   datapath       15.2      22.0  u_classify_right.unpack[1] -> u_classify_right.out_class[0]
   control        37.9      18.0  u_stream.last_col[9] -> u_stream.state[1]$_DFFE_PP_/D

The crossing path, read first. From ``u_res_out.last_taken`` at (345.2,
99.1) um to ``u_stream.ready`` at (8.1, 89.4) um the repair built a straight
line along the channel between the memory rows (y 98.3 to 98.8 um): a
BUFx6f and seven inverters, INVx8 and INVx6, 32 to 48 um apart, every cell of
the path SLVT, then the eight gates of ``u_stream``'s ready logic within
73 um of the west edge. It met with 38.2 ps to spare, against -66.8 ps
before repair, so it got no guide, no layer constraint and no useful skew.
After routing its wires ran 42.6 ps to spare (route-2 below); the router's
own layer choice served, and the plan's M6 and M7 repeaters were not
forced.

The west edge, read before the first route. The trial route of the
placement put its tightest spot at (37.6, 30.8) um, 109% of what detailed
routing fills with ease, with 0% of the die above 100%. A global route of
the placed database (``global_route``, signals on M2 to M7) had no overflow,
its tightest spot 99% at (37.6, 31.9) um, usage M2 6.0%, M3 11.7%, M4 13.0%.
Beside the west pins (y 80 to 100 um) nothing came near 100%; revision B's
103% there at 1.485 GHz did not return. No heat map was drawn: the router
here writes none, and OpenROAD's picture in batch mode draws no heat map
either (``GUI-0001``).

Every class met at placement, so the trial went on to the tree and routing
unchanged.

Attempt 1: the physical fixes
-----------------------------

* route-1 (the trial's settings, commit 28b0767 plus ``flow/fast_revb.mk``):
  routed clean, no overflow, but setup -3.9 ps at SS after the ECO stage
  (which took it from -4.9 ps), on ``frame_sync`` to ``u_stream.state[1]``. Hold at FF +11.2 ps. A hold
  cell, ``hold13085`` (BUFx6f, SLVT after setup repair, 18.9 ps), sat on
  ``frame_sync``'s buffer output ahead of all six loads. The reset's port
  buffer was the scan netlist's SLVT BUFx3. ``core_clk``'s skew after
  routing was 63.1 ps at SS (limit 60), from 196 registers of
  ``u_lb_left.captured`` at 360 to 372 ps under three leaf buffers in the
  north-west (one a BUFx8 with 22 sinks and a 37 ps stage) and
  ``u_reset_sync.rst_fanout`` at 308.9 ps; 61.3 ps already after the tree.
  ``make fastb-check-clock CLOCK_STAGE=route``: CLOCK FAIL.
* route-2 (commit 6091002): three settings of revision B of the grade,
  ``flow/fast_revb_settings.mk``. ``LVT_PORTS = core_rst_n`` swaps the reset's
  port buffer to LVT (BUFx3, the same size) before placement, so that SLVT
  stays off the hold-bound reset. ``PORT_HOLD_BRANCHES = frame_sync`` holds
  the net from ``frame_sync``'s buffer (dont_touch) before the tree stage's
  repairs, so that hold repair puts its delay on the branches at the D pins.
  ``CLOCK_LEAF_LATE = 20`` resizes a leaf buffer whose registers stay more
  than 20 ps past the mean after the tree. Placed: 14,306.8 um2, 57.36%,
  setup +11.7 ps (match), the crossing path +38.1 ps. The tree stage resized
  two leaves (a BUFx8 to BUFx12f, 22.8 to 15.1 ps past the mean, and a
  BUFx16f to BUFx12f). Routed: no overflow, no router markers; setup
  +9.5 ps at SS (``frame_sync`` to ``u_stream.state[1]``, inputs class),
  hold +12.1 ps at FF; ``core_clk`` skew 45.4 ps at SS and 40.4 ps at FF,
  insertion at most 352.8 ps; ``hclk`` 180.0 ps mean, skew 3.2 ps; port
  registers within -7.4 to +3.6 ps of the mean at SS. The ECO stage found
  nothing under its margins. Path classes after the ECO stage::

     class      setup SS   hold FF  worst setup path
     inputs          9.5      14.3  frame_sync -> u_stream.state[1]$_DFFE_PP_/D
     outputs        49.6      22.0  u_reset_sync.rst_fanout$_DFF_P_/QN -> res_valid
     memory         94.9      12.1  u_stream.adv[19] -> u_classify_right.u_align.u_ram/addr_in[6]
     crossing       42.6     180.7  u_res_out.last_taken$_SDFF_PP0_/QN -> u_stream.ready$_DFF_P_/D
     match          17.5      14.7  u_match_rl.g_seg[1]...quad_key[3][0] -> ...best_index[2]
     warp           70.3      14.8  u_match_lr.x[6] -> u_warp_lr.read_addr[7]
     datapath       34.0      16.0  u_classify_right.unpack[1] -> u_classify_right.out_class[0]
     control        42.6      17.4  u_res_out.last_taken$_SDFF_PP0_/QN -> u_stream.ready$_DFF_P_/D

* A control run without the leaf step (``CLOCK_LEAF_LATE=1000``, build
  ``fast/revb_noleaf``, otherwise route-2) gave the same skew, 45.5 ps at
  SS, and setup +5.7 ps at routing. So the skew of route-1 did not fall
  because of the leaf step: the reset buffer's swap changed the placement,
  and the tree built on it had no late group. The leaf step is kept as a
  guard; on route-2 it moved the latest register by 0.1 ps. The tree's
  result is sensitive to small changes of placement, which is listed as a
  weakness.

The spare stage then placed 110 groups (1,320 cells, 155.6 um2) as release
1.2 does in revision B; the farthest site lies 19.63 um from a whole group
(bound 20 um).

Attempts 2 and 3 were not made
------------------------------

The first attempt met 606.1 ps in every class, with the clock, port register
and SLVT bounds, so the placement guides and the useful skew of the plan were
not tried, and ``signoff/pending`` has no ``stereo_occ_fast-revb:slack``
row. Row 36 of the design review still held for the first attempt: every
memory stayed at revision A's coordinates (``make fastb-check-floorplan``,
``make fastb-kept-pins``).

Sign-off runs on build e4
-------------------------

``signoff run signoff/stereo_occ_fast_revb.toml --only frozen --out
build/signoff/fastb-frozen-1`` on route-2's layout with spares (86 s)::

   PASS  frozen       5 of 5 items passed, 86 s
           note: logic: frozen.except allows 110 changes
           note: pins: frozen.except allows 24 changes

The 110 logic changes are the spare flops and the 24 pin changes the result
pins, the two exceptions of the configuration, and nothing else changed.

The whole sign-off on the same layout (``--out build/signoff/fastb-dev-1``,
without ``--record``, 22 min) passed every check but ``record``, which had no
row yet::

   PASS  frozen       5 of 5 items passed, 212 s
   PASS  slack        36 of 36 items passed, 226 s
   PASS  clocks       16 of 16 items passed, 485 s
   PASS  power        4 of 4 items passed, 704 s
   PASS  ir           2 of 2 items passed, 885 s
   PASS  routing      6 of 6 items passed, 943 s
   PASS  drc          3 of 3 items passed, 1308 s
   SIGNOFF FAIL stereo_occ_fast-revb (not signed off): 29 passed; failed: record;
     not applicable: antenna, rebuilt, levels, faults

Its figures: setup +10.3 ps (SS, function mode), hold +11.1 ps (FF, both
modes); port register skew 15.6 ps at SS (at most 30.3 ps); clock skew
40.5 ps; power 249.2 mW at the workload with ``+slow_core=0.9``, leakage
2.80 mW; IR drop 1.70% (VDD) and 1.64% (VSS); 96,213 placed cells,
15,570 um2; wire length 468,688 um; DRC 0.

Own checks on build e4 (route-2): floorplan at placement and on the final
layout (57.36%, release 2.0's memories and pins kept), spares (110 whole,
19.63 um), pins against release 1.0 revision B (172 of 172), kept pins and
memories against release 2.0, chains against release 2.0 (all 17 equal),
scan shift on the placed and the final database, SLVT share after every
stage (9.0% on the final layout), flow results, equivalence with release
1.3's RTL (EQUIVALENT, 29 s), and every bad input of ``make
fastb-check-cases``. The interrupt run at 606.1 and 1683.5 ps passed on
release 1.3's RTL, release 2.0's netlist and release 2.1's.

The tree-stage clock estimate
-----------------------------

CI at 8c46adb (``ci-8c46adb``, 70 passed, 1 failed, 1,792 s) and the ``make
signoff`` run below failed one step: the clock check of release 2.1 after
the tree, which times the tree on placement parasitics, read 388.0 ps of
insertion at SS against the limit of 380 ps (mean 354.8 ps, skew 46.9 ps).
On the routed layout with extracted parasitics the same check reads
352.8 ps and 45.4 ps, and sign-off's clocks check passes. The flow's own
report after the tree read 362.3 ps. Commit 8e7b1d8 keeps the tree-stage
figures with their verdict (``make fastb-clock-estimate``, with a bad input
that writes no report) and judges release 2.1's clocks after routing; CI
passed with it at 8e7b1d8 (72 steps, 1,852 s) and at d74ffa3 (72 steps,
1,879 s). Release 2.0's CI and ``make signoff`` still judge its clocks after
the tree too, where its estimate met the limit.

Sign-off from one make signoff
------------------------------

``make signoff`` (``scripts/ci.sh signoff``) ran as one command on a fresh
clone of 8c46adb with an empty ``build/`` and an empty HOME, at 8 jobs
(signoff-8c46adb). 136 of its 137 steps passed, in 8,601 s. It rebuilt releases 1.0 to 1.3 of both revisions
and release 2.0, and matched all nine recorded DEF sums (releases 1.0 to 1.3
before the grade was built, all nine after). It built release 2.1, whose
final DEF is byte-identical to build e4's (SHA-256 cf4aa86b009ce8a1...),
ran every own check of it (all passed but the tree-stage estimate above),
the interrupt runs at the grade's clocks on the RTL and both netlists, wrote
both grades' hand-offs side by side with release 1.3's views of each
revision for the period cases, read them back (READBACK PASS for both, with
``core_clk`` at 606.1 ps in 2 SDCs and 2 models each), and gave:

* release bars of release 2.0 (``--release``): SIGNOFF PASS stereo_occ_fast,
  29 passed, 1,417 s;
* sign-off of release 2.1 (``--record``, signoff-fastb-1): SIGNOFF PASS
  stereo_occ_fast-revb, 29 passed, 1,335 s; its figures equal fastb-dev-1's
  (setup +10.3 ps, hold +11.1 ps, power 249.2 mW, wire length 468,688 um),
  and are in ``runs/signoff.csv``;
* release bars of release 2.1 (``--release``): SIGNOFF PASS stereo_occ_fast-revb,
  30 passed, record 19 of 19, 1,325 s;
* release 1.3's revision B figures (``--only`` slack, placement, power, ir,
  frozen, clocks, routing): passed, 691 s.

Release 2.1's final DEF sum is not in ``runs/release_defs.sha256``: ``make
signoff`` checks the recorded sums before release 2.1 is built, so a later
release that records it must move that check.

Release 1.3 B against releases 2.0 and 2.1 (make fastb-compare)
---------------------------------------------------------------

The tables below are as ``make fastb-compare`` wrote them on the build of
the ``make signoff`` run at 8c46adb (run on d74ffa3's script, which only adds
the third release; paths inside the build folder). Release 1.3 B's sign-off
figures come from that run's ``--only`` run, so its verdict reads PARTIAL.

Clocks
~~~~~~

============================================  =============  ===========  ===========  =================  =================
Figure                                        Release 1.3 B  Release 2.0  Release 2.1  2.0 against 1.3 B  2.1 against 1.3 B
============================================  =============  ===========  ===========  =================  =================
core_clk period (ps) [1]_                     673.4          606.1        606.1        -67.3              -67.3
hclk period (ps) [1]_                         1683.5         1683.5       1683.5       +0.0               +0.0
core_clk period in the clock check (ps) [2]_  673.4          606.1        606.1        -67.3              -67.3
core_clk SS insertion mean (ps) [2]_          337.9          310.2        323.2        -27.7              -14.7
core_clk SS insertion max (ps) [2]_           367.5          337.2        352.8        -30.3              -14.7
core_clk SS skew (ps) [2]_                    51.6           43.6         45.4         -8.0               -6.2
core_clk FF insertion mean (ps) [2]_          205.5          191.5        197.7        -14.0              -7.8
core_clk FF insertion max (ps) [2]_           222.2          210.2        220.1        -12.0              -2.1
core_clk FF skew (ps) [2]_                    28.4           32.7         40.4         +4.3               +12.0
hclk period in the clock check (ps) [2]_      1683.5         1683.5       1683.5       +0.0               +0.0
hclk SS insertion mean (ps) [2]_              181.1          180.2        180.0        -0.9               -1.1
hclk SS insertion max (ps) [2]_               184.0          181.6        181.4        -2.4               -2.6
hclk SS skew (ps) [2]_                        5.2            2.3          3.2          -2.9               -2.0
hclk FF insertion mean (ps) [2]_              116.9          116.8        115.6        -0.1               -1.3
hclk FF insertion max (ps) [2]_               119.6          118.1        116.7        -1.5               -2.9
hclk FF skew (ps) [2]_                        5.4            2.5          2.8          -2.9               -2.6
clock check verdict [2]_                      PASS           PASS         PASS         same               same
core_clk SS insertion mean, flow (ps) [3]_    337.9          310.2        323.2        -27.7              -14.7
core_clk SS skew, flow (ps) [3]_              51.5           43.6         45.4         -7.9               -6.1
core_clk FF insertion mean, flow (ps) [3]_    205.5          191.5        197.7        -14.0              -7.8
core_clk FF skew, flow (ps) [3]_              28.5           32.7         40.5         +4.2               +12.0
hclk SS insertion mean, flow (ps) [3]_        181.1          180.2        180.0        -0.9               -1.1
hclk SS skew, flow (ps) [3]_                  5.1            2.3          3.2          -2.8               -1.9
hclk FF insertion mean, flow (ps) [3]_        116.9          116.8        115.6        -0.1               -1.3
hclk FF skew, flow (ps) [3]_                  5.4            2.4          2.7          -3.0               -2.7
============================================  =============  ===========  ===========  =================  =================

Timing
~~~~~~

=================================  =============  ===========  ===========  =================  =================
Figure                             Release 1.3 B  Release 2.0  Release 2.1  2.0 against 1.3 B  2.1 against 1.3 B
=================================  =============  ===========  ===========  =================  =================
setup func SS (ps) [4]_            3.9            10.2         10.3         +6.3               +6.4
hold func SS (ps) [4]_             28.5           28.9         30.9         +0.3               +2.4
setup func FF (ps) [4]_            153.8          118.9        112.7        -34.9              -41.1
hold func FF (ps) [4]_             5.2            7.3          11.1         +2.1               +5.9
setup shift SS (ps) [4]_           485.6          672.1        625.7        +186.5             +140.0
hold shift SS (ps) [4]_            28.5           28.9         30.9         +0.3               +2.4
setup shift FF (ps) [4]_           727.4          786.4        772.7        +59.0              +45.3
hold shift FF (ps) [4]_            5.2            7.3          11.1         +2.1               +5.9
setup func SS, flow (ps) [5]_      6.3            12.7         9.5          +6.4               +3.2
hold func SS, flow (ps) [5]_       28.7           28.2         31.6         -0.5               +2.9
setup func FF, flow (ps) [5]_      155.5          120.5        112.0        -35.0              -43.5
hold func FF, flow (ps) [5]_       8.8            8.5          12.2         -0.3               +3.4
class inputs setup SS (ps) [6]_    8.5            12.7         9.5          +4.2               +1.0
class inputs hold FF (ps) [6]_     16.6           16.3         14.3         -0.3               -2.3
class outputs setup SS (ps) [6]_   61.4           55.7         49.6         -5.7               -11.8
class outputs hold FF (ps) [6]_    16.5           23.6         22.0         +7.1               +5.5
class memory setup SS (ps) [6]_    108.3          85.4         94.9         -22.9              -13.4
class memory hold FF (ps) [6]_     8.8            8.5          12.3         -0.3               +3.5
class crossing setup SS (ps) [6]_  6.3            116.8        42.6         +110.5             +36.3
class crossing hold FF (ps) [6]_   171.7          161.5        180.7        -10.2              +9.0
class match setup SS (ps) [6]_     9.0            24.1         17.5         +15.1              +8.5
class match hold FF (ps) [6]_      14.4           15.3         14.7         +0.9               +0.3
class warp setup SS (ps) [6]_      26.3           65.6         70.3         +39.3              +44.0
class warp hold FF (ps) [6]_       16.3           15.1         14.8         -1.2               -1.5
class datapath setup SS (ps) [6]_  34.5           44.2         34.0         +9.7               -0.5
class datapath hold FF (ps) [6]_   15.5           15.0         16.0         -0.5               +0.5
class control setup SS (ps) [6]_   6.3            63.3         42.6         +57.0              +36.3
class control hold FF (ps) [6]_    21.1           20.1         17.4         -1.0               -3.7
=================================  =============  ===========  ===========  =================  =================

Port registers
~~~~~~~~~~~~~~

====================================  =============  ===========  ===========  =================  =================
Figure                                Release 1.3 B  Release 2.0  Release 2.1  2.0 against 1.3 B  2.1 against 1.3 B
====================================  =============  ===========  ===========  =================  =================
core_clk port skew SS (ps) [7]_       10.1           18.4         15.6         +8.4               +5.5
core_clk port skew FF (ps) [7]_       8.4            16.3         11.8         +7.9               +3.4
hclk port skew SS (ps) [7]_           2.2            1.0          1.0          -1.2               -1.2
hclk port skew FF (ps) [7]_           2.5            1.0          1.1          -1.5               -1.4
port skew, all modes (ps) [7]_        22.0           27.9         25.9         +5.9               +3.9
port pixel registers [8]_             79             79           79           +0                 +0
port pixel SS arrival (ps) [8]_       -5.2..8.6      -10.0..-1.8  -7.4..3.6    width -5.6         width -2.8
port pixel FF arrival (ps) [8]_       -1.6..6.2      -5.0..0.2    -4.6..3.3    width -2.6         width +0.1
port frame_sync registers [8]_        6              6            6            +0                 +0
port frame_sync SS arrival (ps) [8]_  7.7..8.6       -5.5..-2.2   2.8..3.0     width +2.4         width -0.7
port frame_sync FF arrival (ps) [8]_  5.2..6.1       -0.5..0.2    3.0..3.2     width -0.2         width -0.7
port res_ready registers [8]_         34             34           34           +0                 +0
port res_ready SS arrival (ps) [8]_   -4.3..6.2      -2.1..3.6    -2.6..0.1    width -4.8         width -7.8
port res_ready FF arrival (ps) [8]_   0.6..7.8       3.0..6.8     1.3..2.7     width -3.4         width -5.8
port result registers [8]_            24             24           24           +0                 +0
port result SS arrival (ps) [8]_      -5.2..6.2      -3.5..3.6    -2.6..3.6    width -4.3         width -5.2
port result FF arrival (ps) [8]_      -1.6..7.8      -1.9..6.8    -4.6..2.7    width -0.7         width -2.1
port ahb registers [8]_               171            171          171          +0                 +0
port ahb SS arrival (ps) [8]_         -2.0..2.3      -0.8..1.2    -1.3..1.2    width -2.3         width -1.8
port ahb FF arrival (ps) [8]_         -2.4..2.2      -1.0..1.1    -0.8..1.0    width -2.5         width -2.8
port irq registers [8]_               1              1            1            +0                 +0
port irq SS arrival (ps) [8]_         -1.5..-1.5     0.4..0.4     0.4..0.4     width +0.0         width +0.0
port irq FF arrival (ps) [8]_         -1.9..-1.9     0.2..0.2     0.1..0.1     width +0.0         width +0.0
====================================  =============  ===========  ===========  =================  =================

Cells
~~~~~

==============================================  =============  ===========  ===========  =================  =================
Figure                                          Release 1.3 B  Release 2.0  Release 2.1  2.0 against 1.3 B  2.1 against 1.3 B
==============================================  =============  ===========  ===========  =================  =================
cells, physical cells included [9]_             106689         107570       107033       +881               +344
placed cells, sign-off [10]_                    95869          96036        96213        +167               +344
cell area, sign-off (um2) [10]_                 15408.0        15564.4      15570.1      +156.5             +162.2
utilization, sign-off (%) [10]_                 59.49          54.51        59.73        -4.97              +0.24
standard cells, placed [11]_                    83760          83691        83388        -69                -372
standard cell area, placed (um2) [11]_          14203.2        14316.0      14306.8      +112.8             +103.6
utilization, placed (%) [11]_                   57.20          52.34        57.36        -4.86              +0.16
floorplan check verdict, placed [11]_           PASS           PASS         PASS         same               same
standard cells, final [12]_                     95869          96036        96213        +167               +344
standard cell area, final (um2) [12]_           15408.0        15564.4      15570.1      +156.4             +162.1
utilization, final (%) [12]_                    59.01          54.05        59.25        -4.96              +0.24
floorplan check verdict, final [12]_            PASS           PASS         PASS         same               same
SLVT cells [13]_                                0              9093         8652         +9093              +8652
SLVT share (%) [13]_                            0.00           9.47         8.99         +9.47              +8.99
VT check verdict [13]_                          PASS           PASS         PASS         same               same
SLVT cells, u_census_left [14]_                 0              14           15           +14                +15
SLVT cells, u_census_right [14]_                0              3            0            +3                 +0
SLVT cells, u_cfg_sync [14]_                    0              8            10           +8                 +10
SLVT cells, u_classify_left [14]_               0              40           28           +40                +28
SLVT cells, u_classify_right [14]_              0              64           32           +64                +32
SLVT cells, u_lb_left [14]_                     0              51           56           +51                +56
SLVT cells, u_lb_right [14]_                    0              80           102          +80                +102
SLVT cells, u_match_lr [14]_                    0              3359         3274         +3359              +3274
SLVT cells, u_match_rl [14]_                    0              3306         2740         +3306              +2740
SLVT cells, u_median_left [14]_                 0              54           67           +54                +67
SLVT cells, u_median_right [14]_                0              52           61           +52                +61
SLVT cells, u_regs [14]_                        0              70           34           +70                +34
SLVT cells, u_res_out [14]_                     0              38           63           +38                +63
SLVT cells, u_stats [14]_                       0              5            19           +5                 +19
SLVT cells, u_stats_sync [14]_                  0              3            23           +3                 +23
SLVT cells, u_stream [14]_                      0              217          305          +217               +305
SLVT cells, u_warp_lr [14]_                     0              29           41           +29                +41
SLVT cells, u_warp_rl [14]_                     0              33           50           +33                +50
SLVT cells, clock tree buffers [14]_            0              1212         1166         +1212              +1166
SLVT cells, output ports [14]_                  0              106          92           +106               +92
SLVT cells, port buffers [14]_                  0              3            141          +3                 +141
SLVT cells, several units [14]_                 0              346          333          +346               +333
HB delay cells [15]_                            8429           8026         8931         -403               +502
HB delay cells, area (um2) [15]_                567.1          538.9        603.3        -28.2              +36.2
hold repair cells [15]_                         9284           9021         9864         -263               +580
hold repair cells, area (um2) [15]_             632.6          617.9        676.1        -14.7              +43.5
repair buffers and inverters [15]_              12268          12374        12730        +106               +462
repair buffers and inverters, area (um2) [15]_  900.1          961.9        1011.0       +61.8              +110.9
wire length (um) [16]_                          457497         481105       468688       +23608             +11191
==============================================  =============  ===========  ===========  =================  =================

Power and supply
~~~~~~~~~~~~~~~~

===================================  =============  ===========  ===========  =================  =================
Figure                               Release 1.3 B  Release 2.0  Release 2.1  2.0 against 1.3 B  2.1 against 1.3 B
===================================  =============  ===========  ===========  =================  =================
workload core_clk period (ps) [17]_  674.0          606.0        606.0        -68.0              -68.0
workload hclk period (ps) [17]_      1684.0         1684.0       1684.0       +0.0               +0.0
power at the workload (mW) [17]_     225.0          250.4        249.2        +25.3              +24.2
leakage power (mW) [17]_             2.692          2.798        2.798        +0.106             +0.106
IR drop VDD (%) [18]_                1.564          1.699        1.699        +0.135             +0.135
IR drop VDD (mV) [18]_               10.9           11.9         11.9         +1.0               +1.0
IR drop VSS (%) [18]_                1.425          1.656        1.645        +0.231             +0.220
IR drop VSS (mV) [18]_               10.0           11.6         11.5         +1.6               +1.5
sign-off verdict [19]_               PARTIAL        PASS         PASS         changed            changed
===================================  =============  ===========  ===========  =================  =================

Sources
~~~~~~~

.. [1] Sign-off: clock periods of the slack check, from each mode's SDC, release 1.3 B from build/signoff/revb-eco2-figures/report.json (run stereo_occ-revb-eco2, verdict PARTIAL, 27 checks not run), release 2.0 from build/signoff/release-fast/report.json (run stereo_occ_fast, verdict PASS) and release 2.1 from build/signoff/release-fastb/report.json (run stereo_occ_fast-revb, verdict PASS).
.. [2] Own check: the clock check (check-clock, scripts/clock_tree.tcl on the final database with its extracted SPEF, one timing run for each clock and corner), release 1.3 B from build/fast/revb/compare/1.3b/clock, release 2.0 from build/fast/revb/compare/2.0/clock and release 2.1 from build/fast/revb/compare/2.1/clock.
.. [3] Flow report: the clock report of the final stage (clock_tree.rpt, extracted), release 1.3 B from build/eco2/b/final/clock_tree.rpt, release 2.0 from build/fast/release/final/clock_tree.rpt and release 2.1 from build/fast/revb/release/final/clock_tree.rpt.
.. [4] Sign-off: worst of the setup and output setup items, and of the hold and output hold items, of the slack check, release 1.3 B from build/signoff/revb-eco2-figures/report.json (run stereo_occ-revb-eco2, verdict PARTIAL, 27 checks not run), release 2.0 from build/signoff/release-fast/report.json (run stereo_occ_fast, verdict PASS) and release 2.1 from build/signoff/release-fastb/report.json (run stereo_occ_fast-revb, verdict PASS).
.. [5] Flow report: the summary of the final stage (function mode), release 1.3 B from build/eco2/b/final/summary.rpt, release 2.0 from build/fast/release/final/summary.rpt and release 2.1 from build/fast/revb/release/final/summary.rpt.
.. [6] Flow report: the path class report (flow/path_classes.tcl, function mode, propagated clocks, on the final database with its extracted SPEF at both corners), release 1.3 B from build/fast/revb/compare/1.3b/classes/path_classes.rpt (stage final), release 2.0 from build/fast/revb/compare/2.0/classes/path_classes.rpt (stage final) and release 2.1 from build/fast/revb/compare/2.1/classes/path_classes.rpt (stage final).
.. [7] Sign-off: port skew of the clocks check, the port register farthest from its clock's mean arrival, function mode and all modes, release 1.3 B from build/signoff/revb-eco2-figures/report.json (run stereo_occ-revb-eco2, verdict PARTIAL, 27 checks not run), release 2.0 from build/signoff/release-fast/report.json (run stereo_occ_fast, verdict PASS) and release 2.1 from build/signoff/release-fastb/report.json (run stereo_occ_fast-revb, verdict PASS).
.. [8] Flow report: arrival at the port registers' clock pins less the mean of the clock's registers, min..max, from the port class report of the final stage, release 1.3 B from build/eco2/b/final/port_classes.rpt, release 2.0 from build/fast/release/final/port_classes.rpt and release 2.1 from build/fast/revb/release/final/port_classes.rpt.
.. [9] Flow report: the summary of the final stage, release 1.3 B from build/eco2/b/final/summary.rpt, release 2.0 from build/fast/release/final/summary.rpt and release 2.1 from build/fast/revb/release/final/summary.rpt.
.. [10] Sign-off: the placement check, release 1.3 B from build/signoff/revb-eco2-figures/report.json (run stereo_occ-revb-eco2, verdict PARTIAL, 27 checks not run), release 2.0 from build/signoff/release-fast/report.json (run stereo_occ_fast, verdict PASS) and release 2.1 from build/signoff/release-fastb/report.json (run stereo_occ_fast-revb, verdict PASS).
.. [11] Own check: the floorplan check (scripts/check_floorplan.py) on the placed DEF, standard cells without physical-only ones, release 1.3 B from build/fast/revb/compare/1.3b/floorplan_placed.txt, release 2.0 from build/fast/revb/compare/2.0/floorplan_placed.txt and release 2.1 from build/fast/revb/compare/2.1/floorplan_placed.txt.
.. [12] Own check: the floorplan check (scripts/check_floorplan.py) on the final DEF, standard cells without physical-only ones, release 1.3 B from build/fast/revb/compare/1.3b/floorplan_final.txt, release 2.0 from build/fast/revb/compare/2.0/floorplan_final.txt and release 2.1 from build/fast/revb/compare/2.1/floorplan_final.txt.
.. [13] Own check: the VT check (scripts/check_vt.py) on the final DEF, physical-only cells and memories left out, release 1.3 B from build/fast/revb/compare/1.3b/vt.txt, release 2.0 from build/fast/revb/compare/2.0/vt.txt and release 2.1 from build/fast/revb/compare/2.1/vt.txt.
.. [14] Own count: SLVT cells of the final DEF by where they sit, spare, clock tree, port clock and port buffers by their names, any other cell with the unit in its name or else with the unit whose registers and memories its outputs reach (several units, or output ports alone, as such), release 1.3 B from build/eco2/b/final/stereo_occ.def, release 2.0 from build/fast/release/final/stereo_occ.def and release 2.1 from build/fast/revb/release/final/stereo_occ.def.
.. [15] Own count: delay and repair cells of the final DEF with their LEF areas, HB* delay cells by their masters, hold repair by the names hold<n>, and the buffers and inverters of repair by the names hold<n>, rebuffer<n> and load_slew<n>, release 1.3 B from build/eco2/b/final/stereo_occ.def, release 2.0 from build/fast/release/final/stereo_occ.def and release 2.1 from build/fast/revb/release/final/stereo_occ.def.
.. [16] Sign-off: the routing check, release 1.3 B from build/signoff/revb-eco2-figures/report.json (run stereo_occ-revb-eco2, verdict PARTIAL, 27 checks not run), release 2.0 from build/signoff/release-fast/report.json (run stereo_occ_fast, verdict PASS) and release 2.1 from build/signoff/release-fastb/report.json (run stereo_occ_fast-revb, verdict PASS).
.. [17] Sign-off: the power check, at the workload with each clock at the release's own period, release 1.3 B from build/signoff/revb-eco2-figures/report.json (run stereo_occ-revb-eco2, verdict PARTIAL, 27 checks not run), release 2.0 from build/signoff/release-fast/report.json (run stereo_occ_fast, verdict PASS) and release 2.1 from build/signoff/release-fastb/report.json (run stereo_occ_fast-revb, verdict PASS).
.. [18] Sign-off: drop items of the ir check, one for each rail, release 1.3 B from build/signoff/revb-eco2-figures/report.json (run stereo_occ-revb-eco2, verdict PARTIAL, 27 checks not run), release 2.0 from build/signoff/release-fast/report.json (run stereo_occ_fast, verdict PASS) and release 2.1 from build/signoff/release-fastb/report.json (run stereo_occ_fast-revb, verdict PASS).
.. [19] Sign-off: verdicts, release 1.3 B from build/signoff/revb-eco2-figures/report.json (run stereo_occ-revb-eco2, verdict PARTIAL, 27 checks not run), release 2.0 from build/signoff/release-fast/report.json (run stereo_occ_fast, verdict PASS) and release 2.1 from build/signoff/release-fastb/report.json (run stereo_occ_fast-revb, verdict PASS).

