Revision B beside revision A
============================

Revision B is the same scan netlist on a core 348.246 um wide instead of
381.726 um, at the same height, west edge, memories and west, north and
south pins. It is built with ``make revb-final`` in ``build/revb`` and
starts from ``place/scan.v``, the scan netlist that revision A's placement
writes before any repair. The first builds (runs revb-1 to revb-3, at 4
threads) used the flow of f050a84 with the revision B changes, on revision
A's synthesized netlist.

Port buffers in a corner
------------------------

In revb-1 the placed setup WNS was -53.0 ps at SS (ideal clocks), against
+25.7 ps for revision A on the same netlist. The worst path ran from
``frame_sync`` to ``u_stream.state[1]``::

    330.0  330.0 ^ input external delay
     19.1  349.1 ^ frame_sync (in)
     61.0  410.2 ^ input2/Y (BUFx6f_ASAP7_75t_L)
     24.0  434.1 v rebuffer4355/Y (INVx8_ASAP7_75t_L)
    ...
    -53.0   slack (VIOLATED)

The port buffer ``input2`` stood at (2.268, 2.160) um, in the southwest
corner, 87 um south of its pin, and repair had strung six inverters from
there along the south edge. In revision A, ``buffer_ports`` puts each
buffer at its pin after the first placement, and the timing-driven
placement leaves it there. A scan netlist read from Verilog has no places,
and a trial placement of revb-1's floorplan put ``input2`` at the
northwest corner after the first placement and at the southwest corner
after the timing-driven one, even when it was first moved to its pin.

The placement stage now holds each port buffer of a scan netlist at its
pin (FIRM) through both global placements and frees it before repair. In
revb-2 ``input2`` ended at (2.268, 89.370) um and the placed WNS was
+35.7 ps.

Logic rebuilt by repair
-----------------------

The sign-off's frozen check on revb-2 (``--only frozen``, start
``place/scan.def`` of revision A) failed::

    fail logic: 799 changes: hrdata[0] (its logic differs from remap4629.Y, remap5821.Y and 8 more on), ...
    pass ports: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    figures: cells_added=16540 cells_removed=1845 cells_resized=1356

The ``remap`` cells come from the layout tool's repair, which rebuilds
cones of logic by default. Revision B's floorplan now sources
``FROZEN_NETLIST_TCL`` (``tools/``), which stores the layout tool's
setting against it in the database, so that every later stage only sizes
and buffers. revb-3 had no ``remap`` cell after placement, and its placed
WNS fell to -4.8 ps (one endpoint). It was stopped in the clock tree
stage, so it has no routed figures.

Run revb-4 took the same changes onto the flow of 0dd46ea (port registers
beside their pins, the ECO stage) and reached the GDS. The frozen check
then passed::

    pass ports: 0 changes
    pass logic: 0 changes
    pass pins: 0 changes
    pass pin_order: 0 changes
    note: pins: frozen.except allows 24 changes
    figures: cells_added=15561 cells_removed=1210 cells_resized=1469

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed WNS (ps)
     - routed SS WNS (ps)
     - FF hold (ps)
     - markers
     - overflow
     - cells
     - wire (um)
   * - rev A (r1)
     - none
     - +25.7
     - +33.6
     - +7.1
     - 0
     - 0
     - 108,197
     - 456,597
   * - revb-1
     - scan netlist on the narrow outline
     - -53.0
     - -5.3
     - +12.0
     - 0
     - 0
     - 106,619
     - 446,050
   * - revb-2
     - port buffers held at their pins
     - +35.7
     - +25.4
     - +8.2
     - 0
     - 0
     - 107,343
     - 445,184
   * - revb-3
     - no logic rebuilt
     - -4.8
     - not routed
     -
     -
     -
     -
     -
   * - rev A (r2, 0dd46ea)
     - none
     - +5.6
     - +17.9
     - +12.2
     - 0
     - 0
     - 107,731
     - 477,225
   * - revb-4 (0dd46ea)
     - no logic rebuilt, port registers at their pins
     - -66.7
     - +5.2
     - +12.5
     - 0
     - 0
     - 106,999
     - 461,945

Density and routing
-------------------

The project's floorplan check measures revb-2 at 57.19% (83,668 cells,
14,198.6 um2, and the memories' 23,876.2 um2 in a core of 66,570.7 um2)
against 52.18% for revision A. The placement's trial route called both
clean, with its tightest spot at 97% of what detailed routing fills
easily for revision B and 95% for revision A. Global routing of revb-2
started with 2,078 tracks of overflow on 1,090 gcell edges (revision A
1,016 on 678), ended with none, and used 7.62% of the resources against
6.89%, with the tightest gcell at 88% against 83%. Detailed routing left
no marker in either revision. The narrower east group brings the array
zone 33.5 um closer to the east memories, and the wire length fell by
2.5%.

On the flow of 0dd46ea the west edge got crowded. revb-4's trial route
at placement peaked at 103% at (45.6, 91.2) um, beside the west pins
(revision A 95%), and its global routing started with 3,650 tracks of
overflow on 1,886 edges (revision A 1,356 on 883), peaked at 99% at
(38.8, 90.1) um and ended with none. The port registers now stand beside
their pins there too, next to the held port buffers. Its placed WNS of
-66.7 ps was at ``u_stream.ready``, one endpoint, and the routed WNS was
+5.2 ps.

IR drop was not measured. Revision B keeps the power grid's pitches,
so the straps per memory channel are those of revision A, but its cells
draw the same power from 9% less core area.

Checks of revb-2
----------------

``make check-kept-pins`` on both routed DEFs::

    kept at identical coordinates: 20 west, 88 north and 38 south pins (clocks core_clk hclk among them), 20 memories
    east pins: 24 in A, 24 in B, steps 960 in B
    KEPT PINS PASS

``revb-check-floorplan``, ``revb-check-flow``, ``revb-check-vt``,
``revb-scan-shift`` (17 chains, no mismatch) and
``revb-equivalence-final`` (EQUIVALENT) passed. The clock check failed at
the slow corner on a copy of a line buffer's clock gate, and on revb-4
again at 52.3 ps (``u_lb_right.u_gate.u_icg_copy_3``)::

    ss: insertion delay mean 350.9 ps, max 379.5 ps (at most 380), skew 49.2 ps (at most 60)
    ss: clock gate stage 52.1 ps is above 50 ps
    CLOCK FAIL

The early sign-off of revb-2's placed DEF passed lock, placement (taps),
sdc, constrained and exceptions.

Not checked
-----------

No whole sign-off of revision B was run, and no ``--only slack`` run.
Revb-4's equivalence, scan shift and flow checks were not run. The clock
gate stage above was measured before the clock gate groups of ceb0ef6,
and the static IR drop of revision B is unmeasured. Revision A's DEFs
were compared with and without the revision B changes only on the flow
of f050a84 (floorplan, placement, clock tree and routing identical).
