Sign-off's corrected notes on closing, read against the flow
============================================================

Sign-off's notes on closing (``signoff help closing``) were corrected after
version 1.2. One earlier line was wrong: a partition's timing view has to be
written for each corner in a session of its own, since with several corners
loaded the fast view gets the slow corner's delays and hides hold misses at
the top. The installed sign-off is version 1.6d, the version of every
release 1.1 run. This record reads the corrected notes against the flow and
holds the runs that settled each point. Outside the sections on ``make
signoff`` at the end, no layout was rebuilt and no sign-off run was made:
every run reads the layouts of the
``make signoff`` build of commit e956ac1 (release 1.0 rebuilt byte for byte,
and release 1.1; runs, "ECO 1 on both revisions: release 1.1"), or the
hand-off views of build ``e2``, whose layouts equal that build's.

Views one corner a session
--------------------------

``make handoff`` already wrote each corner's timing model in a session of its
own, with only that corner's libraries loaded (``flow/handoff.mk``, one
session per corner, ``flow/handoff.tcl``), and from an SDC without
``set_driving_cell``, which the notes also name (the driving cell of the
clock port is counted into every arc). The views of release 1.1, revision A
on build ``e2`` give ``irq`` a clock-to-output of 290.5 ps at SS and 175.5 ps
at FF (the first entry of each rise table), so the fast view holds fast
delays.

The readback did not yet show that it would catch a view with the slow
delays. Commit 966d2f8 adds a bad input to every ``make handoff-check``: the
SS view read as the FF one in the same wrapper, whose comparison with flat
timing must fail at FF and nowhere else. ``make handoff-check-all`` on build
``e2`` (commit 966d2f8):

.. list-table::
   :header-rows: 1

   * - views
     - readback
     - SS view read as FF
     - most optimistic class at FF in that case
   * - release 1.0, revision A
     - READBACK PASS
     - failed, 11 faults, all at FF
     - ``pix_ready`` hold, +201.1 ps
   * - release 1.0, revision B
     - READBACK PASS
     - failed, 11 faults, all at FF
     - ``pix_ready`` hold, +213.4 ps
   * - release 1.1, revision A
     - READBACK PASS
     - failed, 12 faults, all at FF
     - ``pix_ready`` hold, +201.1 ps
   * - release 1.1, revision B
     - READBACK PASS
     - failed, 11 faults, all at FF
     - ``pix_ready`` hold, +213.4 ps

So a slow view delivered as the fast one would have read the hold of each
class of outputs at the top 123 to 213 ps better than the block gives, at the
class's worst port, which is the fault that the notes describe; the readback
would have stopped it.

One SPEF read once or for each corner
-------------------------------------

The notes also say that a final report which read the SPEF once, with
several corners loaded, left hold at the fast corner 6 ps off, and that
``read_spef -corner`` for each corner matched sign-off. The flow's stages
from routing on read their one SPEF once for both corners. Commits 3a901ad
and 5ec9d57 let ``make slack-gap`` read it either way
(``SLACK_SPEF_BY_CORNER=1``) on any routed database (``SLACK_DB``). On the
release 1.0 databases of both revisions, the 2,000 worst endpoints of each
corner and side came out byte for byte the same both ways. The flow's
single read therefore does not bias its timing here, and no stage was
changed; the release layouts stay as they were.

Gap between the flow's timing and sign-off's
--------------------------------------------

The same runs measured the gap that the ECO stage's margins (4 ps setup,
7 ps hold) answer for, which had last been measured on route-6. Each row is
``make slack-gap`` at commit 5ec9d57 on the routed database and SPEF of one
layout against the sign-off run of that layout in the same build, function
mode. The figure is the largest amount by which the flow read an endpoint
better than sign-off, among the endpoints within 20 ps of sign-off's worst
(a negative figure: the flow read all of them worse).

.. list-table::
   :header-rows: 1

   * - layout
     - sign-off run
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - sign-off's worst FF hold (func), where
   * - release 1.0, A
     - signoff-6
     - -0.5
     - +3.5
     - +2.6
     - +4.1
     - +8.9 ps, a scan input in ``u_match_lr``
   * - release 1.0, B
     - signoff-revb-2
     - +2.3
     - +2.8
     - +2.2
     - +3.6
     - +5.2 ps, ``u_lb_right.u_line_3.u_ram/wd_in[120]``
   * - release 1.1, A
     - signoff-eco1-1
     - +1.4
     - +5.1
     - +3.0
     - +4.5
     - +8.5 ps, a scan input in ``u_match_lr``
   * - release 1.1, B
     - signoff-revb-eco1-1
     - +2.3
     - +2.8
     - +1.7
     - +3.6
     - +5.2 ps, ``u_lb_right.u_line_3.u_ram/wd_in[120]``

Median gaps were -4.6 to -4.3 ps for SS setup and +0.2 to +0.3 ps for hold.
Every near-worst gap lies inside the ECO stage's margins, as on route-6
(there up to 3.7 ps setup and 6.7 ps hold). These are function-mode figures
only: ``slack_gap.py`` reads function mode, and revision A's worst hold at
sign-off (+6.8 ps in release 1.0, +6.4 ps in 1.1) is in shift mode at FF,
at ``u_reset_sync.u_sync.sample``, where ``core_rst_n`` is a plain input.

Other corrected notes
---------------------

* Generated and divided clocks, whose latency mixes corners in one session:
  the SDCs create ``core_clk`` and ``hclk`` on their ports and no generated
  clock, so these notes do not apply.
* A clock gate whose enable or test enable is held at 1 can pass no rising
  edge in the flow's timing, leaving its registers untimed. In shift mode
  ``scan_en`` and ``test_mode`` are held at 1, and the 142 clock gates' test
  enables follow ``scan_en``. ``make check-flow`` counts unconstrained
  endpoints in each mode and found none in shift mode on the routed
  database of release 1.0 of revision A (the ``make signoff`` build of
  e956ac1). A query made once by hand, not committed, in a session of the
  same kind on that revision's final release 1.0 database found
  all 23,423 register clock pins and all 142 clock gate outputs clocked in
  shift mode.
* Flat timing of a block inside a top read hold 4 to 6 ps worse than the
  block alone, on another design. Revision B's worst hold at sign-off is
  +5.2 ps in both releases, so a flat top could read it near zero or below.
  The integration notes now give that figure; no flat top has been timed.
* ``tool:`` rows: ``signoff/pending`` is empty, so there was no such row to
  try again.

make signoff again, at commit 331a94d
-------------------------------------

After these changes ``make signoff`` ran as one command on a fresh clone of
commit 331a94d (the commits after it change only docs and run records),
with an empty ``build/`` and an empty HOME, at the default 8 jobs. It took
2 h 36 min and passed all 46 steps, with SIGNOFF PASS for the four
configurations (release 1.1 A 29 checks, B 29; release 1.0 A 28, B 29) and
for the ``--release`` runs of release 1.1 (30 checks each, record 19 of 19).
The four final DEFs had the SHA-256 sums recorded for releases 1.0 and 1.1
(runs, "ECO 1 on both revisions: release 1.1"), every figure in the four
reports equalled that of the run of e956ac1 but the simulation time,
``runs/signoff.csv`` was left unchanged by ``--record``, and
``make eco1-compare`` wrote the same tables.

``make handoff-all`` and ``make handoff-check-all`` then ran on that build.
The machine was shut down during the readback of revision B's release 1.0
views, after revision A's release 1.0 readback had passed and its case (the
SS view read as the FF one) had failed as it should with 11 faults. That run
has no result past that point, and its build and log went with the machine.
The readbacks and cases of all four sets that stand are those of build
``e2`` above (commit 966d2f8, the same flow and layouts).

make signoff on a replacement machine, at commit 3a603a1
--------------------------------------------------------

On the machine that replaced it, with pytest and NumPy installed for
Python as the README asks, ``make signoff`` ran as one command on a fresh
clone of commit 3a603a1 (docs and run records only since 331a94d), with an
empty ``build/`` and an empty HOME, at the default 8 jobs. It took 2 h 37 min
and passed all 46 steps, with SIGNOFF PASS for the four configurations
(release 1.1 A 29 checks, B 29; release 1.0 A 28, B 29) and for the
``--release`` runs of release 1.1 (30 checks each, record 19 of 19). The four
final DEFs had the recorded SHA-256 sums (runs, "ECO 1 on both revisions:
release 1.1"), ``--record`` left ``runs/signoff.csv`` unchanged, and the 66
rows of each table of ``make eco1-compare`` equal the rows recorded there.
No hand-off run was made on this build: the session's time did not allow
one after the sign-off.

Not done
--------

No stage of the flow was changed, so the release 1.0 and 1.1 figures stand
as recorded, and the run above reproduced them. The slack gap covers function
mode only. The readback's new case checks the comparison at FF with a
swapped view; a view mixed in a subtler way (slow wires with fast cells,
say) was not tried.
