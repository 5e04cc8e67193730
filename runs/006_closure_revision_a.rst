Closure of revision A on the outline at 52%
===========================================

Sign-off run 4 on route-5 left one miss, setup at SS in function mode on
the ``frame_sync`` port path (-3.9 ps), and the outline frozen with the RTL
filled only 51.4% of its core. This record follows the runs that moved
both, the power grid fix that the new outline needed, and the ECO stage
that now ends the flow.

The frame_sync port path
------------------------

Sign-off run 4's worst path went from the pin through an inverter chain of
87 ps and an enable buffer with 39 loads into ``u_stream.frame_rows``::

    fail setup/func/SS: -0.003892 ns (at least 0), frame_sync to u_stream.frame_rows[5]$_DFFE_PP_/D;
                        13 of 49201 endpoints miss, by 0.03115 ns in all

``frame_rows`` was loaded from the rows started when the last pair came or
when ``frame_sync`` cut the frame, so the pin drove the 13-bit load enable.
Nothing reads the count before the flushing state, and in the taking state
a step always carries a pair, so ``s_in_frame`` never looks at it there.
The register now takes the rows started in every cycle of the taking state
(commit a3491aa) and holds, when the flushing state first reads it, the
same count as before. ``frame_sync`` then reaches only the six state
registers of the stream controller. All eleven bench runs passed unchanged
(76 s), and sign-off's bench, coverage and mutants passed on the new RTL
(mutants 28 of 30, the two survivors of run 3).

On route-6 sign-off read this path at +49.2 ps (SS), and its slack check
passed with only the stale pending row left, which was removed.

Outline
-------

The core is now sized on the scan netlist that the placement stage writes
(``place/scan.def``, flops swapped, chains stitched, ports buffered, before
repair): 81,828 cells of 14,066.6 um2 and 23,876.2 um2 of memories. The
old sizing took the synthesized netlist and a tap share of 1%, which the
utilization check does not count, and so undersized the target by 0.6
points. ``make size`` gives 381.726 x 191.16 um for 52.00% and 348.246 um
for revision B at 57.00%; the die of revision A is 386.046 x 195.48 um
(75,464 um2, within the locked goal of 75,800 um2).

The utilization check now fails any figure that does not round to the
target in whole percent. On the old outline it failed as it should::

    utilization 51.36% of 74120.2 um2 (cells 14192.0 um2 in 83706, memories 23876.2 um2 in 20, ...), target 52%
    utilization: 51.36% does not round to 52%
    FLOORPLAN FAIL

A trial at 382.212 x 191.43 um (run a1, sized on a rounded figure) placed
at 52.03% with +25.6 ps at SS under ideal clocks. Its routed tree had 64.7
ps of skew with the memories, from a memory clocked at 309.6 ps, so the
clock check failed it. The derived outline (route-6) routed with 33.8 ps.

IR drop at the visibility memories
----------------------------------

Sign-off's IR check on route-6 failed the supply::

    fail drop/VDD: 3.0634 % (at most 3), 21.4 mV at u_median_right.u_class_row_0.u_ram (326.342, 23.328)

The four 256x32 memories dropped 14 to 21 mV, the 256x128 memories 5 to
7 mV and the worst standard cell 10 mV. In the analysis' current file each
256x32 memory took its supply through two M5 straps of the memory grid
(every 2.7 um) and four via stacks from M8, each carrying about 1.9 mA.
The memory grid's straps now stand every 1.35 um (commit 10f5823), so each
small memory has six supply straps and twice the stacks. On route-7 the
check passed with half the drop::

    PASS  ir           2 of 2 items passed, 1255 s
    VDD: Worstcase IR drop 1.09e-02 V, 1.56 %
    VSS: Worstcase IR drop 1.00e-02 V, 1.43 %

ECO stage and the gap to sign-off
---------------------------------

A stage ``eco`` now runs between routing and the final views
(``flow/eco.tcl``). It extracts the routed design, and where setup or hold
passes by less than its margin or an electrical limit is broken, it
repairs, legalises with the unchanged cells locked, unroutes the nets of
the changed cells and routes them again. On route-6 it found nothing to
repair. On a copy of route-6 with margins of 40 ps (setup) and 12 ps
(hold) it changed 1,973 cells, and SS setup went from +33.6 to +40.3 ps and
FF hold from +7.1 to +12.6 ps, with no router marker.

``make slack-gap`` compares the flow's 2,000 worst endpoints at each corner
with a sign-off run's. On route-6 against its slack run:

.. list-table::
   :header-rows: 1

   * - check
     - median (flow minus sign-off, ps)
     - 95th percentile
     - largest within 20 ps of sign-off's worst
   * - SS setup
     - -4.2
     - +1.0
     - +2.9
   * - SS hold
     - +0.3
     - +1.2
     - +7.3
   * - FF setup
     - -1.7
     - +3.3
     - +3.7
   * - FF hold
     - +0.2
     - +0.7
     - +6.7

The flow is optimistic by up to 3.7 ps on critical setup paths and up to
6.7 ps on critical hold paths at FF, the latter at memory write data
pins, so the ECO repairs below 4 ps of setup and 7 ps of hold. Sign-off's
worst hold at FF was +4.4 ps against the flow's +7.1 ps on the same
endpoint (``u_lb_left.u_line_1.u_ram/wd_in[63]``).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - placed WNS (ps)
     - routed SS setup (ps)
     - routed FF hold (ps)
     - SS insertion mean / max (ps)
     - SS skew (ps)
     - cells
   * - route-5
     - ada2e52 (old outline)
     - -19.5
     - +2.2 (sign-off -3.9)
     - +11.8 (sign-off +10.5)
     - 354.9 / 373.3
     - 49.9
     - 107,307
   * - a1
     - a221040 (trial outline)
     - +25.6
     - +15.3
     - +9.1
     - 344.4 / 374.3
     - 64.7
     - 107,623
   * - route-6
     - f050a84
     - +25.7
     - +33.6 (sign-off +36.9)
     - +7.1 (sign-off +4.4)
     - 360.1 / 375.5
     - 33.8
     - 108,197
   * - route-7
     - 10f5823
     - +5.6
     - +28.1
     - +11.6
     - 340.4 / 365.9
     - 45.6
     - 108,108

Sign-off's slack, electrical and clocks checks passed on route-7 (one run
with ``--only slack,electrical,clocks``, 23 minutes at 4 jobs), with
setup +29.4 ps and hold +6.8 ps over both modes and all corners.

Route-7 has the port registers of run 8, the clock gate groups of run 7
and the memory straps above. Its placed WNS fell because the port
registers now sit at their pin edges, and a path from the result side's
``u_res_out.last_taken`` to the stream controller's ``ready`` crosses the
die. The tree's repair closes it.
