First routed design and the clock insertion delay
=================================================

The first run through the clock tree, routing and the final views (RTL at
9cf6cda, flow as in 1721055 but with the tree builder's default slew aim)
reached the GDS in 4.5 minutes on 8 threads. Timing and routing were clean,
but the project's clock check failed at the slow corner::

    ss: insertion delay mean 382.1 ps, max 398.0 ps (at most 380), skew 37.3 ps (at most 60)
    ff: insertion delay mean 231.9 ps, max 243.2 ps (at most 380), skew 25.1 ps (at most 60)
    CLOCK FAIL

Diagnosis
---------

We traced the latest sink (``u_lb_right.captured[1][42]``, an ungated
capture register of the south line buffers) back to the clock pin. The
trunk took 76 ps to the root buffer at (140.5, 97.2) um. Below it, five
buffers of the tree from the root stood on one spot at (40, 45) um, each
with a fanout of two, and added about 80 ps. They only pad the ungated
branches up to the gated ones.

The gated branches were slow because the trees below the 39 clock gates
were deep. With the default slew aim of about 33 ps at the registers,
their leaves drove few pins, and the trees of 1,200 to 1,350 registers
got three levels and those of 220 to 320 registers four, for 110 to 163 ps
below the gate (the tree builder's own figures, from placement)::

    _025604_ sinks 282 levels 4 lat 159.2-163.9 wire 901
    _025600_ sinks 1251 levels 3 lat 144.6-148.0 wire 1646
    clock_trunk_04381 sinks 23186 levels 11 lat 327.6-348.7 wire 35571

Fix
---

The trees below the gates now aim at a slew of 45 ps
(``CLOCK_GATED_MAX_SLEW``), so their leaves drive more pins and the larger
trees lose a level. The tree from the root keeps the default. Three
variants were routed from the same placed database, each to the GDS.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - SS insertion mean / max (ps)
     - SS skew (ps)
     - SS setup WNS (ps)
     - FF hold WNS (ps)
     - cells
   * - route-1
     - none (default slew aim)
     - 382.1 / 398.0
     - 37.3
     - +38.2
     - +6.1
     - 105,443
   * - route-2a
     - 45 ps below the gates
     - 343.5 / 366.9
     - 48.1
     - +35.2
     - +9.0
     - 105,201
   * - route-2b
     - 45 ps below the gates and from the root
     - 346.6 / 365.6
     - 45.6
     - +30.2
     - +8.4
     - 105,309
   * - route-2c
     - 45 ps below the gates, BUFx24 added to the tree cells
     - 383.4 / 403.6
     - 44.2
     - +34.8
     - +6.8
     - 104,458

Route-2a went into the flow. Route-2b gave the same insertion delay with
5 ps less setup slack and register clock slews up to 48 ps. With BUFx24
the tree builder built a slower root tree, and the check failed again.
The tree from the root fell from 327.6 to 348.7 ps to 282.8 to 314.6 ps in
the builder's estimate. Skew rose by 11 ps and still leaves 12 ps below the
limit.

The same settings at the pinned 8 threads (run route-2, commit of this
record) gave exactly the figures of route-2a: 105,201 cells, SS setup WNS
+35.2 ps, SS hold +33.1 ps, FF hold +9.0 ps, no router marker and no
overflow. Its clock check::

    ss: insertion delay mean 343.5 ps, max 366.9 ps (at most 380), skew 48.1 ps (at most 60)
    ss: clock gate stage at most 45.3 ps (at most 50), at u_match_lr.g_seg[0].u_seg.u_gate.u_icg
    ff: insertion delay mean 210.0 ps, max 226.5 ps (at most 380), skew 34.7 ps (at most 60)
    ff: clock gate stage at most 22.3 ps (at most 50), at u_match_lr.g_seg[0].u_seg.u_gate.u_icg
    CLOCK PASS

Not checked here
----------------

The insertion and skew figures are the project's own check
(``make check-clock CLOCK_STAGE=route``), on the routing stage's SPEF, one
corner at a time. The memories' clock pins are included, but their views
are typical only, so the figures that rest on them are estimates.
