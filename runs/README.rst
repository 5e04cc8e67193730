Runs
====

One line for each run that decided something. Timing is at the slow
corner (SS, 0.63 V, 100 C) in function mode with 5% OCV and the
specification's uncertainty; before the clock tree the clocks are ideal.
Cells exclude the 20 SRAMs. Figures that rest on the typical-only SRAM
views are estimates. Commits name the RTL and flow that the run used.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - synth-d64 .. d144
     - 6a6012e
     - synthesis
     - -44 .. -75
     -
     -
     -
     -
     - 60,440 .. 110,116
     - 8,715 .. 16,193
     - `first synthesis <001_first_synthesis.rst>`_
   * - place-1
     - 6a6012e
     - placement
     - -187.0
     - -7,589
     - +10.7
     - 0 (trial route)
     -
     - 81,064 + scan buffers
     - 13,920 (scan flops)
     - `first placement <002_first_placement.rst>`_
   * - place-2
     - 9cf6cda
     - placement
     - -15.4
     - -41.3
     - +11.2
     - 0 (trial route)
     -
     - 83,461
     - 14,168 (scan flops)
     - `first placement <002_first_placement.rst>`_ (the fix of its paths)
   * - route-1
     - 9cf6cda
     - GDS
     - +38.2
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 105,443
     - 15,521
     - `clock tree and route <004_clock_tree_and_route.rst>`_ (insertion delay 398 ps)
   * - route-2a .. 2c
     - 1721055
     - GDS
     - +30.2 .. +35.2
     - 0
     - +6.8 .. +9.0 (FF)
     - 0
     - 0
     - 104,458 .. 105,309
     -
     - `clock tree and route <004_clock_tree_and_route.rst>`_ (three slew aims)
   * - route-2
     - 1721055
     - GDS
     - +35.2
     - 0
     - +9.0 (FF)
     - 0
     - 0
     - 105,201
     - 15,501
     - `clock tree and route <004_clock_tree_and_route.rst>`_
   * - route-3
     - 09dee5e
     - GDS
     - +44.3
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 105,202
     - 15,513
     - `first sign-off <005_first_signoff.rst>`_ (M6 pads of the supply stacks)
   * - route-3w
     - 7f1e7d5
     - GDS
     - +26.2
     - 0
     - +11.6 (FF)
     - 0
     - 0
     - 105,759
     - 15,560
     - `first sign-off <005_first_signoff.rst>`_ (insertion delay 407 ps)
   * - route-4
     - 1a7810e
     - GDS, signoff-3
     - +12.5 (sign-off +9.7)
     - 0
     - +8.8 (FF, sign-off +6.2)
     - 0
     - 0
     - 107,912
     - 15,729
     - `first sign-off <005_first_signoff.rst>`_ (clock gate copies; ir and electrical open)
   * - place-3
     - 7f1e7d5
     - placement
     - -142.5
     - -4,721.9
     - +10.9
     - 0 (trial route)
     -
     - 83,576
     - 14,178 (scan flops)
     - `first sign-off <005_first_signoff.rst>`_ (``frame_sync`` port path, open)
   * - place-4
     - ada2e52
     - placement
     - -19.5
     - -226.9
     - +10.9
     - 0 (trial route)
     -
     - 83,706
     - 14,192 (scan flops)
     - `first sign-off <005_first_signoff.rst>`_ (setup repair at placement)
   * - route-5a
     - ada2e52 without the placement repair
     - GDS
     - -12.1
     - -103.9
     - +6.7 (FF)
     - 0
     - 0
     - 107,212
     - 15,682
     - `first sign-off <005_first_signoff.rst>`_ (dropped)
   * - route-5
     - ada2e52
     - GDS, signoff-4
     - +2.2 (sign-off -3.9)
     - 0 (sign-off -31.2)
     - +11.8 (FF, sign-off +10.5)
     - 0
     - 0
     - 107,307
     - 15,696
     - `first sign-off <005_first_signoff.rst>`_ (setup at the frame_sync port open)
   * - route-5b
     - ada2e52, routed setup margin 10 ps
     - GDS
     - +2.7
     - 0
     - +11.8 (FF)
     - 0
     - 0
     - 107,307
     - 15,696
     - `first sign-off <005_first_signoff.rst>`_ (not taken)
   * - a1
     - a221040 (trial outline)
     - GDS
     - +15.3
     - 0
     - +9.1 (FF)
     - 0
     - 0
     - 107,623
     -
     - `closure of revision A <006_closure_revision_a.rst>`_ (memory skew 64.7 ps)
   * - route-6
     - f050a84
     - GDS, sign-off slack and ir
     - +33.6 (sign-off +36.9)
     - 0
     - +7.1 (FF, sign-off +4.4)
     - 0
     - 0
     - 108,197
     - 15,773
     - `closure of revision A <006_closure_revision_a.rst>`_ (IR 3.06%, open)
   * - route-7
     - 10f5823
     - GDS, sign-off slack, electrical, clocks, ir, lvs
     - +28.1 (sign-off +29.4)
     - 0
     - +11.6 (FF, sign-off +6.8)
     - 0
     - 0
     - 108,108
     - 15,762
     - `closure of revision A <006_closure_revision_a.rst>`_ (IR 1.56%)
   * - revb-5
     - 10f5823, revision B
     - GDS, sign-off frozen, slack, electrical, clocks, ir
     - +6.3 (sign-off +3.9)
     - 0
     - +8.8 (FF, sign-off +5.2)
     - 0
     - 0
     - 105,339
     - 15,565
     - `revision B <009_revision_b.rst>`_ (IR 1.56%)
   * - signoff-5
     - d883af7 (flow of 10f5823), make signoff
     - GDS, whole sign-off
     - +28.1 (sign-off +29.4)
     - 0
     - +11.6 (FF, sign-off +6.8)
     - 0
     - 0
     - 108,108
     - 15,426 (sign-off)
     - `sign-off of both revisions <011_signoff_both_revisions.rst>`_ (SIGNOFF PASS)
   * - signoff-revb-1
     - d883af7 (flow of 10f5823), make signoff
     - GDS, whole sign-off
     - +6.3 (sign-off +3.9)
     - 0
     - +8.8 (FF, sign-off +5.2)
     - 0
     - 0
     - 105,339
     - 15,249 (sign-off)
     - `sign-off of both revisions <011_signoff_both_revisions.rst>`_ (SIGNOFF PASS)
   * - eco1-function
     - 7cb8829 (its patch), build e2
     - sign-off lock, design, bench, coverage, mutants on the patched design
     -
     -
     -
     -
     -
     -
     -
     - `ECO 1 <012_eco1.rst>`_ (28 of 30 mutants, 12 of 12 ECO faults caught)
   * - eco1-a-1
     - 529ffdd, build e2
     - ECO 1 on revision A's release 1.0 database, GDS; sign-off frozen, goals, equiv, rtl, structure, routing, lvs, slack
     - +28.1 (sign-off +27.4)
     - 0
     - +11.6 (FF, sign-off +6.4)
     - 0
     - 0
     - 108,142
     -
     - `ECO 1 <012_eco1.rst>`_ (goals error: figures not measured by a partial run)
   * - eco1-b-1
     - 529ffdd, build e2
     - ECO 1 on revision B's release 1.0 database, GDS; sign-off frozen, goals, slack, routing, lvs
     - +6.3 (sign-off +3.9)
     - 0
     - +8.8 (FF, sign-off +5.2)
     - 0
     - 0
     - 105,369
     -
     - `ECO 1 <012_eco1.rst>`_ (goals error, as for eco1-a-1)
   * - make signoff, tries 1 and 2
     - a8d1c4b
     - stopped; failed at the ECO stage
     -
     -
     -
     -
     -
     -
     -
     - `ECO 1 <012_eco1.rst>`_ (pytest missing; revision B's ECO raced; --record with --release refused)
   * - signoff-eco1-1
     - e956ac1, make signoff
     - release 1.1 of revision A, whole sign-off
     - +28.1 (sign-off +27.4)
     - 0
     - +11.6 (FF, sign-off +6.4)
     - 0
     - 0
     - 108,142
     - 15,429 (sign-off)
     - `ECO 1 <012_eco1.rst>`_ (SIGNOFF PASS)
   * - signoff-revb-eco1-1
     - e956ac1, make signoff
     - release 1.1 of revision B, whole sign-off
     - +6.3 (sign-off +3.9)
     - 0
     - +8.8 (FF, sign-off +5.2)
     - 0
     - 0
     - 105,369
     - 15,252 (sign-off)
     - `ECO 1 <012_eco1.rst>`_ (SIGNOFF PASS)
   * - signoff-6
     - e956ac1, make signoff
     - release 1.0 of revision A, rebuilt, whole sign-off
     - +28.1 (sign-off +29.4)
     - 0
     - +11.6 (FF, sign-off +6.8)
     - 0
     - 0
     - 108,108
     - 15,426 (sign-off)
     - `ECO 1 <012_eco1.rst>`_ (SIGNOFF PASS, figures of signoff-5)
   * - signoff-revb-2
     - e956ac1, make signoff
     - release 1.0 of revision B, rebuilt, whole sign-off
     - +6.3 (sign-off +3.9)
     - 0
     - +8.8 (FF, sign-off +5.2)
     - 0
     - 0
     - 105,339
     - 15,249 (sign-off)
     - `ECO 1 <012_eco1.rst>`_ (SIGNOFF PASS, figures of signoff-revb-1)
   * - release-eco1-1, release-revb-eco1-1
     - e956ac1, make signoff
     - release 1.1 of both revisions, whole sign-off with ``--release``
     - as signoff-eco1-1 and signoff-revb-eco1-1
     -
     -
     -
     -
     -
     -
     - `ECO 1 <012_eco1.rst>`_ (SIGNOFF PASS with the release bars, 30 passed each)
   * - slack-gap-1 .. 6
     - 5ec9d57
     - timing of the routed layouts of e956ac1's make signoff (releases 1.0 and 1.1, both revisions) against their sign-off runs
     - near-worst gap at most +3.0 setup
     -
     - near-worst gap at most +5.1
     -
     -
     -
     -
     - `corrected notes <013_corrected_closing_notes.rst>`_ (SPEF read once or per corner: equal)
   * - readback-case-1
     - 966d2f8
     - ``make handoff-check-all`` on build e2, the SS model read as the FF one in each readback
     -
     -
     -
     -
     -
     -
     -
     - `corrected notes <013_corrected_closing_notes.rst>`_ (four readbacks passed, each case failed at FF)
   * - signoff-331a94d
     - 331a94d, make signoff
     - both releases of both revisions rebuilt on a fresh clone with an empty ``build/`` and HOME, whole sign-off with ``--record`` and release 1.1 with ``--release``
     - as the runs of e956ac1
     -
     - as the runs of e956ac1
     -
     -
     -
     -
     - `corrected notes <013_corrected_closing_notes.rst>`_ (46 passed, SIGNOFF PASS for all four and with the release bars; DEFs equal; hand-off run cut off by a machine shutdown)
   * - signoff-3a603a1
     - 3a603a1, make signoff
     - as signoff-331a94d, on a replacement machine
     - as the runs of e956ac1
     -
     - as the runs of e956ac1
     -
     -
     -
     -
     - `corrected notes <013_corrected_closing_notes.rst>`_ (46 passed, SIGNOFF PASS for all four and with the release bars; DEFs and compare tables equal)

   * - spares-place-1 .. 5
     - 67ddb5b (place-5; place-1 to 4 were not committed)
     - spare stage on both revisions' release 1.1 databases, to the GDS
     - as release 1.1
     -
     - as release 1.1
     -
     - place-2: 42 markers, place-3: 31, place-4 and 5: 0
     - A 109,630 (1,488 spares), B 106,689 (1,320)
     - A 15,604.6, B 15,408.0
     - `spare cells <014_spares.rst>`_ (sites free of held M2; supply rules for the new cells)
   * - spares-trial
     - place-4's stage, not committed
     - one group on revision A, sign-off ``--only logic,timing``
     - +27.4
     -
     - +6.4
     -
     - 0
     - A 108,154
     -
     - `spare cells <014_spares.rst>`_ (a tied clock pin passes constrained and clocks; frozen counts 12 cells and 1 net)
   * - spares-a-first
     - place-4's stage, then 67ddb5b
     - whole sign-off of revision A, on place-4 and then on place-5
     - +27.4
     -
     - +7.9
     -
     - 0
     - A 109,630
     - 15,604.6
     - `spare cells <014_spares.rst>`_ (grid and ir failed on place-4's unconnected supplies; on place-5 all but record passed)
   * - signoff-d05d624
     - d05d624, make signoff
     - releases 1.0 and 1.1 rebuilt and checked against their sums, the spare stage, own checks, sign-off of both release 1.2 configurations with ``--record`` and ``--release``
     - A +27.4, B +3.9
     -
     - A +7.9, B +5.2
     -
     - 0
     - A 109,630, B 106,689
     - A 15,604.6, B 15,408.0
     - `spare cells <014_spares.rst>`_ (signoff-spares-1 and signoff-revb-spares-1 SIGNOFF PASS, and with the release bars; 63 of 64 steps, the bad-input fixture fixed at 4c64e53)
   * - ci-4c64e53
     - 4c64e53
     - ``.ci/run`` on a fresh clone with an empty HOME
     -
     -
     -
     -
     -
     -
     -
     - `spare cells <014_spares.rst>`_ (58 passed in 1,531 s; at 89b1152, 58 passed in 1,525 s)
   * - eco2-1 .. 3
     - db862bf (eco2-3; eco2-1 and 2 were not committed)
     - ECO 2 on both revisions' release 1.2 spare cells, to the GDS
     - as release 1.2
     -
     - as release 1.2
     -
     - 0
     - A 109,630, B 106,689
     - A 15,604.6, B 15,408.0
     - `ECO 2 <015_eco2.rst>`_ (eco2-1 stopped on dont_touch spares, eco2-2 left old wires on the changed nets)
   * - eco2-trial
     - eccdfae's stage
     - revision A, sign-off ``--only logic,timing``
     - +27.4
     -
     - +6.9
     -
     -
     - A 109,630
     -
     - `ECO 2 <015_eco2.rst>`_ (14 checks passed; equiv pairs the spare flops unaided, frozen sees only the two flops)
   * - eco2-equivalence
     - eccdfae's stage
     - own equivalence of revision A with spare names, then both with register names
     -
     -
     -
     -
     -
     -
     -
     - `ECO 2 <015_eco2.rst>`_ (inconclusive after 12 min; equivalent in 51 s and 46 s)
   * - signoff-eccdfae
     - eccdfae, make signoff
     - releases 1.0 to 1.2 rebuilt and checked against their sums, ECO 2, own checks, sign-off of both release 1.3 configurations
     - A +27.4, B +3.9
     -
     - A +6.9, B +5.2
     -
     - 0
     - A 109,630, B 106,689
     - A 15,604.6, B 15,408.0
     - `ECO 2 <015_eco2.rst>`_ (80 steps passed; both sign-offs failed the design check, 13 bench runs against 12; stopped before the release bars)
   * - ci-7d22a08
     - 7d22a08
     - ``.ci/run`` on a fresh clone with an empty HOME
     -
     -
     -
     -
     -
     -
     -
     - `ECO 2 <015_eco2.rst>`_ (78 passed in 1,807 s, beside signoff-7d22a08)
   * - signoff-7d22a08
     - 7d22a08, make signoff
     - releases 1.0 to 1.2 rebuilt and checked against their sums, ECO 2, own checks, sign-off of both release 1.3 configurations with ``--record`` and ``--release``
     - A +27.4, B +3.9
     -
     - A +6.9, B +5.2
     -
     - 0
     - A 109,630, B 106,689
     - A 15,604.6, B 15,408.0
     - `ECO 2 <015_eco2.rst>`_ (signoff-eco2-1 and signoff-revb-eco2-1 SIGNOFF PASS, and with the release bars; all 84 steps in 9,014 s)
   * - fast-place-1
     - a963b2f
     - release 2.0 trial: synthesis and placement at 606.1 ps, ideal clocks
     - +16.1
     - 0
     -
     - none
     -
     - 80,473 synthesized, 83,691 placed
     - 14,316.0 placed
     - `release 2.0 <016_fast_grade.rst>`_ (every path class with setup to spare; 4.6% SLVT placed)
   * - fast-route-1 .. 4
     - a963b2f (1, 2), not committed (3), c5d97da (4)
     - release 2.0 routed, ECO stage, final views and spare groups (route-4)
     - +12.7 (flow)
     - 0
     - +8.5 (flow, FF)
     - none
     - 0
     - 107,570 (route-4, final)
     - 15,564.4 (final)
     - `release 2.0 <016_fast_grade.rst>`_ (route-1 stopped on SLVT fill, route-2 skew 60.9 ps, route-3 84.3 ps, route-4 43.6 ps)
   * - fast-trial, fast-whole
     - 2b70da2
     - release 2.0 sign-off on build e4: ``--only timing,power,ir``, then every check, each with its own ``--out``
     - +10.2
     -
     - +7.3
     -
     - 0
     - 107,570
     - 15,564.4
     - `release 2.0 <016_fast_grade.rst>`_ (10 of 10 passed; then 28 passed and only record failed, with no row yet)
   * - ci-2b70da2
     - 2b70da2
     - ``.ci/run`` on a fresh clone with an empty HOME
     -
     -
     -
     -
     -
     -
     -
     - `release 2.0 <016_fast_grade.rst>`_ (45 passed in 1,661 s, beside fast-whole; release 2.0's DEFs equal build e4's)
   * - ci-b0bf521
     - b0bf521
     - ``.ci/run`` on a fresh clone with an empty HOME
     -
     -
     -
     -
     -
     -
     -
     - `release 2.0 <016_fast_grade.rst>`_ (45 passed in 1,455 s, beside signoff-b0bf521)
   * - ci-84eeb91
     - 84eeb91
     - ``.ci/run`` on a fresh clone with an empty HOME
     -
     -
     -
     -
     -
     -
     -
     - `release 2.0 <016_fast_grade.rst>`_ (46 passed in 1,202 s, with make fast-sdc-case)
   * - signoff-b0bf521
     - b0bf521, make signoff
     - releases 1.0 to 1.3 rebuilt and checked against their eight sums, release 2.0 with own checks and hand-off, sign-off of stereo_occ_fast with ``--record`` and ``--release``
     - +10.2
     -
     - +7.3
     -
     - 0
     - 107,570
     - 15,564.4
     - `release 2.0 <016_fast_grade.rst>`_ (109 steps in 6,492 s; signoff-fast-1 SIGNOFF PASS with --record, and with the release bars, record 19 of 19)
   * - fastb-place-1
     - 28b0767 with ``flow/fast_revb.mk``
     - release 2.1 trial: release 2.0's scan netlist placed in revision B's outline, ideal clocks
     - +12.7
     - 0
     -
     - none
     -
     - 83,377 placed
     - 14,304.0 placed
     - `release 2.1 <017_fast_grade_revb.rst>`_ (every class met; crossing path -66.8 ps before repair, +38.2 ps after; 57.35%)
   * - fastb-route-1 .. 2
     - 28b0767 with ``flow/fast_revb.mk`` (1), 6091002 (2)
     - release 2.1 routed, ECO stage, final views and spare groups
     - -3.9 (1), +9.5 (2, flow)
     - 0
     - +11.2 (1), +12.1 (2, flow, FF)
     - none
     - 0
     - 107,033 (route-2, final)
     - 15,570 (route-2, final)
     - `release 2.1 <017_fast_grade_revb.rst>`_ (route-1 missed on frame_sync with skew 63.1 ps; route-2 closed, skew 45.4 ps; a control run without the leaf step 45.5 ps)
   * - fastb-frozen-1, fastb-dev-1
     - 50c17e0
     - release 2.1 sign-off on build e4: ``--only frozen``, then every check, each with its own ``--out``
     - +10.3
     -
     - +11.1
     -
     - 0
     - 107,033
     - 15,570.1
     - `release 2.1 <017_fast_grade_revb.rst>`_ (frozen passed with 110 logic and 24 pin exceptions; then 29 passed and only record failed, with no row yet)
   * - ci-8c46adb, ci-8e7b1d8, ci-d74ffa3
     - 8c46adb, 8e7b1d8, d74ffa3
     - ``.ci/run`` on a fresh clone with an empty HOME, beside signoff-8c46adb
     -
     -
     -
     -
     -
     -
     -
     - `release 2.1 <017_fast_grade_revb.rst>`_ (70 passed and 1 failed, the tree-stage clock estimate, in 1,792 s; then 72 passed in 1,852 s and 72 in 1,879 s)
   * - signoff-8c46adb
     - 8c46adb, make signoff
     - releases 1.0 to 2.0 rebuilt and checked against their nine sums, release 2.1 with own checks, both grades' hand-offs, release bars of stereo_occ_fast, sign-off of stereo_occ_fast-revb with ``--record`` and ``--release``, release 1.3 B's figures
     - +10.3
     -
     - +11.1
     -
     - 0
     - 107,033
     - 15,570.1
     - `release 2.1 <017_fast_grade_revb.rst>`_ (136 of 137 steps in 8,601 s, the tree-stage clock estimate failed; signoff-fastb-1 SIGNOFF PASS with --record, and with the release bars, record 19 of 19; stereo_occ_fast SIGNOFF PASS with the release bars)

``runs/signoff.csv`` is written by ``signoff run ... --record`` for each revision
(``make signoff``); it holds the figures of signoff-fastb-1 (name ``stereo_occ_fast-revb``), of signoff-fast-1 (name ``stereo_occ_fast``), of
signoff-eco2-1 and signoff-revb-eco2-1 (names ``stereo_occ-eco2`` and ``stereo_occ-revb-eco2``), of signoff-spares-1 and signoff-revb-spares-1
(``stereo_occ-spares`` and ``stereo_occ-revb-spares``) and of signoff-eco1-1 and
signoff-revb-eco1-1 (``stereo_occ-eco1`` and ``stereo_occ-revb-eco1``) beside those of release 1.0.
``runs/release_defs.sha256`` holds the SHA-256 of the final DEFs of releases 1.0 to 1.3 of both
revisions and of release 2.0 (its spare-group layout, ``fast/release/final``, recorded from build e4,
whose DEF equals that of the release 2.0 make signoff run), as ``sha256sum`` wrote them inside the
build folder; ``make check-release-defs`` compares
a rebuild with it, and each ECO 2 stage compares its release 1.2 DEF before it reads the database.
