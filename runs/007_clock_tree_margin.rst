Clock tree margin on the new outline
====================================

On the new outline of revision A (core 381.726 x 191.16 um) the clock
tree stage of 4220903 placed 152 clock gates, 113 of them copies, and its
own report (``clock_tree.rpt``, parasitics estimated from placement) gave
at SS::

    core_clk ss all late arrival mean 359.1 min 332.4 max 388.2 skew 55.8
    core_clk ss clock gate stage at most 55.8 (u_warp_lr.u_cg_pipe.u_icg_copy_4)

The gate stage is above the clock check's 50 ps, and the insertion delay
leaves no margin to the specification's 380 ps once routed figures move by
placement.

Diagnosis
---------

We read the tree builder's figures for each gated tree on the placement of
f050a84, where the stage gave the same picture (SS max 385.9 ps). The
slowest ones were small groups with a long wire::

    _025585_         sinks 14  levels 4  lat 139.7-140.9  wire 366 um
    _025603_         sinks 112 levels 2  lat 108.6-110.6  wire 249 um
    _025604__copy_2  sinks 35  levels 3  lat 108.1-110.5  wire 230 um

Thirteen registers of ``_025585_`` (``u_median_left.u_cg_rows``) sit in
one channel of the east group at x = 296 um and one at (165.4, 192.4) um.
The split of gate groups stopped below 16 registers, so this one register
cost the group four levels. The registers of ``_025603_``
(``u_census_right``, x 38.6 to 83.8 um) and ``_025604__copy_2`` lie in
the two channels on either side of the back-to-back memories of the west
group, so each group spans less than 60 um but its tree has to reach
around the memories. The tree from the root is balanced against such
branches.

Fix
---

A group of a clock gate is now cut first where its registers leave a gap
wider than ``CLOCK_GATE_GAP`` (15 um, below a memory and its halos), and
only then halved for span or count. The copies fall from 113 to 103, the
slowest gated tree from 119.1 to 93.6 ps, and the builder's tree from the
root from 285.8-320.0 ps to 276.5-308.0 ps.

Two other changes were tried on the placement of f050a84 and dropped:

* ``-distance_between_buffers 80`` put the tree's root buffer at x = 65 um
  and gave 13 levels, SS max 422.1 ps.
* A root buffer at the middle of the core on the trunk's row, driving one
  tap buffer at the middle of each half of the core, with the builder's
  trees below the taps. At the clock tree stage it gave SS mean 346.5 ps
  and max 370.9 ps on that placement, but on the placement of 4220903 the
  routed figures were SS max 406.8 ps and skew 65.1 ps (run a1 below). The
  single trunk stage of 184 um to the root and the root's two 96 um wires
  were slower than the estimate.

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - parasitics
     - SS mean / max (ps)
     - SS skew (ps)
     - FF mean / max (ps)
     - FF skew (ps)
     - gate stage SS / FF (ps)
     - setup WNS SS (ps)
     - hold WNS FF (ps)
   * - a0
     - f050a84 on its own placement
     - extracted
     - 360.1 / 375.5
     - 33.7
     - 218.6 / 234.4
     - 29.6
     - 44.6 / 21.9
     - +33.6
     - +7.1
   * - n0
     - 4220903
     - placement
     - 359.1 / 388.2
     - 55.8
     - 217.9 / 237.2
     - 37.6
     - 55.8 / 26.8
     -
     -
   * - a1
     - taps (dropped)
     - extracted
     - 371.4 / 406.8
     - 65.1
     - 225.7 / 250.4
     - 45.6
     - 32.9 / 17.1
     - +23.8
     - +11.3
   * - a2g
     - gap cut (ceb0ef6)
     - placement
     - 345.4 / 378.7
     - 52.4
     - 209.7 / 239.7
     - 45.8
     - 33.0 / 17.2
     -
     -
   * - a2g
     - gap cut (ceb0ef6)
     - extracted
     - 340.7 / 366.2
     - 45.7
     - 207.5 / 232.6
     - 39.1
     - 32.7 / 17.1
     - +22.3
     - +11.8

Runs n0, a1 and a2g share the placement of 4220903 on revision A. The
placement figures are those of the stage's own report, the extracted ones
those of the routing stage's report (``route/clock_tree.rpt`` and
``route/timing.rpt``). Routed, a2g has 9,445 hold cells of the kit
(``HB*``), a1 8,915 and a0 9,986, most of them from the hold repair in
scan shift. The flow of 4220903 was not routed on its own placement, so
its routed setup and hold slack are not in the table.

Not reached and not checked
---------------------------

Routed, the fix gives SS max 366.2 ps and skew 45.7 ps on revision A, so
the goal of at most about 360 ps and 45 ps is not reached.
The largest register arrival is set by a few hundred registers of the
tail, among them gate copies that drive one or two registers: the tree
builder left these without a tree and clocked the gate like a register,
so their registers came 10 to 30 ps after the mean on the placement of
f050a84.

Revision B's outline (``CORE_WIDTH=348.246``) was not built in this
round, so the fix was first seen on two placements of revision A only
(those of f050a84 and 4220903). No sign-off run was made, so the clock slew at typical is not
checked here. ``make check-clock`` at the clock tree stage reads 27 to
44 ps above the stage's own report on the same database, while at the
routing stage both agree, so the stage's report is used at the clock
tree stage. ``CLOCK_GATE_GAP`` was not among the Makefile's ``CTS_SETTINGS`` at
first, so a change of its value alone did not redo the stage; commit
10f5823 added it.

Second round, on route-7 and revb-5
-----------------------------------

With the port registers of run 8, the memory straps of run 6 and the gap
cut, both revisions were routed on the flow of 10f5823 (route-7, revb-5).
Routed, they are the two placements that the goal asked for:

.. list-table::
   :header-rows: 1

   * - run
     - SS mean / max (ps)
     - SS skew (ps)
     - SS memories (ps)
     - FF mean / max (ps)
     - FF skew (ps)
     - gate stage SS (ps)
   * - route-7 (revision A)
     - 340.4 / 365.9
     - 45.6
     - 320.3 to 349.3
     - 207.0 / 231.2
     - 37.8
     - 32.8
   * - revb-5 (revision B)
     - 337.9 / 367.4
     - 51.5
     - 315.9 to 349.6
     - 205.5 / 222.2
     - 28.4
     - 33.7

Sign-off's clocks check passed on both, with a clock slew at typical of
28.6 ps (route-7) and 25.8 ps (revb-5) against 60 ps, and port skew of
26.2 and 22.0 ps.

The 60 latest registers of route-7 (``u_stream`` position counters and
stream registers, the warp and alignment capture registers of the north
row, ``u_lb_right`` capture) all hang on BUFx8 leaf buffers with 18 to 24
registers each, about 39 ps a stage against 29 ps for a BUFx12f at the
same load. Three changes were tried from route-7's and revb-5's placements
and none was taken:

.. list-table::
   :header-rows: 1

   * - trial
     - revision
     - SS mean / max (ps)
     - SS skew (ps)
     - SS setup (ps)
     - FF hold (ps)
   * - every leaf buffer resized towards the mean
     - A
     - 342.0 / 366.2
     - 41.9
     - +0.7
     - +6.7
   * - only leaves more than 10 ps late upsized, memory buffers sized
     - A
     - 340.3 / 367.0
     - 45.0
     - +11.1
     - +10.2
   * - memory buffers chosen by size and tree level
     - A
     - 341.4 / 369.3
     - 46.0
     - +17.4
     - +6.7
   * - memory buffers chosen by size and tree level
     - B
     - 338.2 / 359.8
     - 38.0
     - -2.5
     - +11.6

Resizing the leaves undid the skew that the tree builder spends on
timing, and setup fell. Sizing the memories' buffers pulled the memories
to within 23 ps of each other at the stage, but routed it moved the
register tail by a few picoseconds either way, and on revision B the path
from ``u_res_out.last_taken`` to ``u_stream.ready``, which crosses the die
and gains from a late ``u_stream`` clock, lost 8.8 ps and failed. One run
per revision can't show a gain of about 5 ps under that movement. A
larger leaf buffer for the registers of the tail, with hold and setup
margin given to that path first, is the next step. The goal of about
360 ps and 45 ps stays open: routed, SS max is 365.9 and 367.4 ps and skew
45.6 and 51.5 ps, inside the specification's 380 and 60 ps.
