Sign-off of both revisions from one make signoff
================================================

``make signoff`` ran once, as one command, on a fresh clone of commit
d883af7 with an empty ``build/`` and an empty ``HOME``, 8 jobs. It
rebuilt both revisions from the RTL, ran the project's own checks and then
the whole sign-off of each revision with ``--record``. The flow files are
those of commit 10f5823, and the routed DEFs of both revisions came out
byte for byte equal to those of route-7 and revb-5, which were built at 6
threads, so the figures of those runs stand for this build (runs
signoff-5 and signoff-revb-1 below).

Own checks
----------

The steps before the sign-off took 22.6 minutes; every one passed::

    === flows of both revisions to the GDS: pass (418 s)
    === sign-off: early, on the placed DEF: pass (219 s)
    === floorplan and scan targets: pass (9 s)
    === scan shift through every chain: pass (12 s)
    === flow results against signoff/pending: pass (10 s)
    === equivalence of the last netlist with the RTL: pass (79 s)
    === clock insertion delay and skew: pass (9 s)
    === SLVT share: pass (20 s)
    === own checks on bad inputs: pass (64 s)
    === revision B: kept pins and memories on both routed layouts: pass
    === revision B: equivalence of the last netlist with the RTL: pass

Signoff-5, revision A
---------------------

48 minutes::

    PASS  slack        36 of 36 items passed, 804 s
    PASS  clocks       16 of 16 items passed, 1505 s
    PASS  ir           2 of 2 items passed, 2173 s
    PASS  mutants      2 of 2 items passed, 2607 s
    PASS  drc          3 of 3 items passed, 2833 s
    figures: ... die_area_um2=75464 core_area_um2=72971 cell_area_um2=15426 power_mw=225.61
             period_ns=0.6734 setup_slack_ns=0.029364 hold_slack_ns=0.006841 ...
    SIGNOFF PASS stereo_occ: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Frozen, antenna, rebuilt, levels and faults had nothing to judge (no
frozen start, no antenna rules in the kit, no committed views, no
hardened block, no planted fault), and record wrote the figures to
``runs/signoff.csv`` rather than comparing them.

What the checks left out, from their notes: the DRC deck ran on 156 of
the die's 780 windows, which sign-off draws, and 95,151 markers in 15
rules that stock blocks break too were not judged. ASAP7 has no LVS deck,
so lvs traced the GDS's metal and vias to the cells' pins, and the SRAMs
are black boxes by their LEF pins. The rtl check proved all but 2,641 of
72,664 compare points, which rest on 20,000 random cycles. Paths, power
and IR drop through the SRAMs rest on their typical-only views and fixed
powers and are estimates. Two mutants survive, as in run 3.

Signoff-revb-1, revision B
--------------------------

47 minutes, with ``-D build=build/revb -D base=build``::

    PASS  frozen       5 of 5 items passed, 521 s
    PASS  slack        36 of 36 items passed, 628 s
    PASS  clocks       16 of 16 items passed, 1401 s
    PASS  ir           2 of 2 items passed, 2348 s
    PASS  drc          3 of 3 items passed, 2793 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: ... die_area_um2=68920 core_area_um2=66571 cell_area_um2=15249 power_mw=225.03
             period_ns=0.6734 setup_slack_ns=0.003903 hold_slack_ns=0.005165 ...
    SIGNOFF PASS stereo_occ-revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared the final layout with revision A's scan
netlist: ports, logic, pins and pin order kept, with the 24 result pins
moved by the configuration's one exception. The run's notes are those of
revision A. The make signoff run ended::

    === sign-off: pass (2857 s)
    === sign-off of revision B: pass (2819 s)
    23 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4 (route-5, old outline)
     - signoff-5 (revision A)
     - signoff-revb-1 (revision B)
   * - verdict
     - FAIL (slack)
     - PASS
     - PASS
   * - setup slack (ps)
     - -3.9
     - +29.4
     - +3.9
   * - hold slack (ps)
     - +10.5
     - +6.8
     - +5.2
   * - die area (um2)
     - 76,633.8
     - 75,464.3
     - 68,919.6
   * - IR drop VDD / VSS
     - 2.88% / 2.79%
     - 1.56% / 1.43%
     - 1.56% / 1.42%
   * - power (mW)
     - 227.2
     - 225.6
     - 225.0

``runs/signoff.csv`` holds the figures of signoff-5 and signoff-revb-1.
Revision B's setup margin of 3.9 ps lies on the path from
``u_res_out.last_taken`` to ``u_stream.ready``, which crosses the die
from the result side to the pixel side.
