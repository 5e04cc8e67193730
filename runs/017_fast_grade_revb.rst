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
