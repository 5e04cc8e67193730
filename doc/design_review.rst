Design review
=============

The plan was reviewed before any design work by reading it against the
requirements and working concrete cases through it by hand. A second set
of cases came later from another reading of the plan. Nothing was run for
either; every fix went into the specification or the interface document,
and each serious case has a bench run or a flow check that covers it.
The plans of releases 1.1 to 1.3 were reviewed the same way after the
release before each.
Bench runs are named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - An SRAM word is valid only in the cycle after its read. If that
       cycle has no ``adv``, a capture register gated by ``adv`` misses it
       and later loads X. At 4K120 rates about one read in five is
       followed by a stall.
     - serious
     - Capture registers load in the cycle after every read, whatever
       ``adv`` does.
     - ``gaps`` (a stall after every column phase, from both ports); the
       four-state reset simulation
   * - 2
     - The frame-end flush ignored the output credit. With ``res_ready``
       low for 20 cycles in the last rows, about 12 results overflow an
       8-entry buffer.
     - serious
     - ``adv`` needs the same credit as ``pix_ready`` for padding too.
     - ``gaps`` (``res_ready`` low in bursts during the flush)
   * - 3
     - RL's reference was taken from the tail of LR's candidate register
       (stage 134 or 135 at D = 128) instead of stage D - 1 = 127, so RL
       would report d + 7 on a plane and class every right pixel occluded.
     - moderate
     - RL's reference from LR stage D - 1; RL candidate d of segment m
       taps D - 1 - d + m; RL register D stages, LR D + D/16 - 1.
     - every run compares every result with the model; scenes with planes
       at both row borders
   * - 4
     - A fabric reset across a handshake pushed reset values into the core
       mid-frame, and a reset in mid-handshake could change the hold
       register while the core read it.
     - serious
     - Transfers start only on a commit; hold registers have no reset and
       never change while a transfer is outstanding; the core applies its
       pending copy at a frame start; counts are never overwritten while
       pending.
     - ``fabric_reset``, ``core_reset``
   * - 5
     - The visibility SRAMs had no legal place west of revision B's macro
       limit.
     - serious
     - East group moved west, with a column of two stacked 256x32 per row;
       the east strip holds logic only.
     - floorplan check in CI, both revisions
   * - 6
     - The north and south pin keep-out was measured on revision A only,
       but those pins keep their coordinates in revision B.
     - serious
     - North and south pins lie west of 85% of revision B's width.
     - pin check in CI, both revisions
   * - 7
     - Cell area was underestimated (13,500 um2, not 11,600), so the
       planned outline would measure 54 to 56%.
     - moderate
     - Outline re-derived; the first synthesis sets the final size.
     - first synthesis record in runs/
   * - 8
     - An early SRAM clock tap used most of the skew budget and still
       missed SRAM input hold at FF by up to 6 ps.
     - serious
     - SRAM clock pins balanced with the registers; hold delay on the SRAM
       inputs.
     - clock insertion and skew script; hold at FF in sign-off
   * - 9
     - The cycle budget was overstated: about 500 ps are left for logic,
       not 540, and a one-stage XOR and popcount needs 480 to 750 ps.
     - moderate
     - Budget restated; the popcount takes two stages.
     - placed timing at SS in ``func``
   * - 10
     - 380 ps of insertion delay was not shown to fit a 570 um route from
       the southwest corner.
     - moderate
     - Trunk on M6 and M7 with large buffers and a non-default rule, root
       at the core centre, clock gate stage within 50 ps.
     - clock insertion and skew script
   * - 11
     - A ``frame_sync`` during the flush cleared the counters and dropped
       up to 6,700 positions of the previous frame with its counts.
     - moderate
     - A ``frame_sync`` sets a pending start taken after the flush; frames
       are never merged.
     - ``sync``

Second review
-------------

Its rows were numbered 12 to 16 up to release 1.0. They are S1 to S5 from
release 1.1 on, and rows 12 to 16 are the cases of the review of ECO 1,
which were numbered so when that review was made.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - An early ``frame_sync`` ended the frame at the end of its current
       row, so the new frame's first pixels filled the old row and every
       later frame stayed shifted.
     - serious
     - Input stops at the sync; the partial row is completed with padding
       pairs of luma 0; pairs after the sync wait for the next start.
     - ``sync`` (mid-frame sync with a padded row)
   * - S2
     - After a core reset mid-frame the stream either hung (no start
       pending, source waiting) or took a held pair of the old frame as
       the new frame's first.
     - serious
     - After a core reset, and for a frame whose applied ENABLE is 0, the
       block takes and drops pairs until the next ``frame_sync``.
     - ``core_reset``
   * - S3
     - A second commit while a transfer was outstanding reloaded the hold
       register; the core kept the old values or copied a mix.
     - serious
     - The hold register never changes while a transfer is outstanding; a
       commit then is remembered and sent afterwards.
     - ``config`` (second commit during a transfer), ``slow_commit``
   * - S4
     - The core's configuration after a core reset alone was not defined.
     - moderate
     - A core reset clears the applied and pending configuration;
       STATUS.CORE_CFG shows it, and software commits again.
     - ``core_reset``
   * - S5
     - A row length that is not a multiple of 16 needs more accesses per
       line memory around the row end than a single-port SRAM allows.
     - moderate
     - ROW_LEN bits [3:0] read 0 and ignore writes.
     - ``regs`` (1361 reads back 1360)

Review of ECO 1
---------------

The ECO plan of release 1.1 was read against the requirements and the
released design: the interface document, the integration notes, the bus
slave's RTL, the sign-off configurations and the rules of sign-off's
frozen check. Cases were worked through by hand and nothing was run. The
fixes went into the plan, the interface document and the specification's
section "Release 1.1 (ECO 1)". The bench run ``err_irq`` is added by the
ECO 1 patch, and the checks named below are those of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 12
     - Every CTRL write sets ERR_IRQ_EN to its bit 3. A driver that sets it
       at start-up and later reconfigures with the usual ENABLE and COMMIT
       write turns it off, and the next early frame raises no ``irq``. A
       read-modify-write does not help, because CTRL reads COMMIT as 1
       while a transfer is outstanding and writing that back commits again.
     - serious
     - CTRL is written whole with ERR_IRQ_EN in every write, as IRQ_EN
       already is, and never by read-modify-write. The interface document
       says so.
     - ``err_irq`` (ERR_IRQ_EN kept across a reconfiguration, then an
       early frame raises ``irq``; a CTRL write without bit 3 turns it
       off); ``regs``, whose expected CTRL read-back changes in the patch
   * - 13
     - Lost counts are not always reported. A core reset clears an overrun
       flag that waits for the next transfer, and frames discarded with
       ENABLE at 0 send nothing, so neither STATUS.OVERRUN nor ``irq`` ever
       shows those losses.
     - serious
     - ``irq`` reports exactly what STATUS reports. The interface document
       states that an overrun is reported with the next delivered frame
       and that losses at a core reset or while disabled are not, a core
       reset showing as STATUS.CORE_CFG at 0. The core domain is not
       changed.
     - ``err_irq`` (an overrun followed by a delivered frame raises
       ``irq``; an overrun followed by a core reset raises none, and
       CORE_CFG reads 0)
   * - 14
     - The frozen check would fail on its own except list. A name under
       except that matches no change fails, and the ECO's added gates and
       hold buffers change no kept item, nor does a clock tree leaf buffer
       that gains a sink.
     - serious
     - Only the swept gates (removed from placement) and the new flop (a
       new clock tree sink) are listed. The added cells are bounded by
       goals.
     - the frozen check of each revision's ECO sign-off
       (``signoff/stereo_occ_eco1.toml``,
       ``signoff/stereo_occ_revb_eco1.toml``)
   * - 15
     - The nets_rerouted goal could not hold, and clock trunks could move.
       On an ECO the detailed router moves neighbouring wires and clock
       trunks, and can stop on untouched nets without access points until
       their wires are removed too. That shifts the clock arrival and port
       figures that release 1.0 gave the integrator.
     - serious
     - Only the cone's nets are routed again, with every other net held
       (as special wiring spliced back into the DEF, for example). Clock,
       port and worst-path figures are compared with release 1.0's.
     - the tables of release 1.0 against 1.1 for each revision in the run
       record "ECO 1 on both revisions: release 1.1", section "Release 1.0
       against release 1.1" (insertion delay and skew at SS and FF, port
       slacks by class, worst setup and hold per mode and corner, IR drop,
       cells); the nets_rerouted goal
   * - 16
     - Chain 16 changes length and polarity, possibly differently in the
       two revisions. One more QN-only flop inverts the chain again, and an
       insertion point taken from each revision's own placement gives the
       revisions different chains. The scan shift test reads length and
       polarity from the netlist, so it would still pass.
     - moderate
     - The new flop follows a chain flop chosen by instance name, the same
       in both revisions. The chain's new length and polarity are given in
       the integration notes.
     - the comparison of revision B's chains with revision A's in the 1.1
       build; the scan shift through all 17 chains on both ECO netlists

Review of release 1.2 (spare cells)
-----------------------------------

The spare cell plan of release 1.2 was read against the requirements, the
project's own checks, the floorplan of both revisions and the rules of
sign-off's frozen check, with cases worked through by hand before any
run. The fixes went into the plan and the specification's section "Spare
cells and metal-only changes (release 1.2)". The runs named below are in
the run record "Spare cells: release 1.2".

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 17
     - The spare flops fail the project's own scan checks. The scan shift
       test counts every SDFHx1 and stops when any is on no chain, and the
       floorplan check's chain rule fails on scan flops off the chains, in
       CI too. A plain flop instead trips the rule that every flop was
       swapped for a scan flop.
     - serious
     - Both checks count ``spare_*`` flops apart, check their inputs on the
       group's tie net, and compare the count with the specification's.
       Every other flop must still be on a chain.
     - scan shift through all 17 chains and the floorplan check on both
       revisions of release 1.2; ``make spares-check-cases``, in which each
       check fails on an untied spare flop and on a released flop taken
       off its chain
   * - 18
     - The grid cannot give the stated distance if points under memories
       are dropped: capture registers in the 8 um memory channels would be
       38 um from a group, and registers in the channel between the memory
       rows 26.5 um.
     - serious
     - Points under a memory or halo move to the nearest free rows, and
       close points merge. The count, area and bound are derived together
       in the specification.
     - ``make spares-check-a`` and ``spares-check-b`` on every site (worst
       19.37 um in A and 19.71 um in B, bound 20 um); the same check fails
       with a group taken out
   * - 19
     - The frozen table and goals do not match what the check counts. Fill
       is not counted, so a fill name under except matches nothing and
       fails, and ``logic`` reports added cells that are not buffers or
       sizes, so unlisted spares would fail it.
     - serious
     - ``except = ["spare_*"]`` with a reason and no fill name. Goals of
       cells removed 0, cells added exactly the spare count, and nets
       rerouted at most the number of groups. A trial with one group runs
       the logic group before the grid is fixed.
     - the trial (frozen passed with 12 cells added and 1 net rerouted);
       the frozen check and goals of both release 1.2 configurations
   * - 20
     - "The nearest leaf net" can be the wrong clock. Near the AHB-Lite
       registers the nearest leaf can be a gated ``core_clk`` leaf, and a
       spare flop there for a change in ``u_regs`` would make an
       unsynchronized crossing that updates only while the gate is open.
     - serious
     - A spare flop takes a leaf of the same clock, behind the same gate,
       as the registers that it joins, and the group is chosen by distance
       to such a leaf. The leaf's skew and the flop's hold at FF are
       measured.
     - the specification's procedure for a metal-only change; release
       1.3's crossings check and its leaf skew and hold figures (run record
       "ECO 2 on spare cells: release 1.3")
   * - 21
     - The flop was said to be off the dont-use list, but the list holds
       ``SDF*``. A script that enforced the sentence would reject the
       spare flop.
     - moderate
     - The flop is the design's own scan flop, on the dont-use list only so
       that synthesis leaves it to the scan swap.
     - the spare count in the scan shift test
   * - 22
     - "Under 1% of the cells" is wrong by sign-off's count. With about
       1,500 spare cells against about 96,600 placed cells the share is
       1.5%, while the area stays near 1%.
     - moderate
     - Counts restated from the placed design in the specification: 1.5%
       of the placed cells and 1.1% of the cell area in revision A.
     - the cell and area rows of the release 1.1 against 1.2 tables
   * - 23
     - A tied clock pin may fail sign-off's constrained check, which wants
       every register clocked, and may report tied clock pins as
       unclocked registers.
     - moderate
     - A trial with one group runs the timing group before the grid is
       fixed. If the tied pin fails, spare flops are clocked from the
       nearest ungated leaf and ``clock_tree`` lists ``spare_*`` under
       except.
     - the trial (constrained and clocks passed with the clock pin tied);
       the clock figures of release 1.2 against 1.1

Review of ECO 2 (release 1.3)
-----------------------------

The plan of ECO 2, a change in metal alone on release 1.2's spare cells,
was read against the requirements, the released bench and the
handshake of ``u_cfg_sync``, with cases worked through by hand before any
run. The fixes went into the plan, the interface document and the
specification's section "ECO 2 (release 1.3)". The runs named below are
in the run record "ECO 2 on spare cells: release 1.3".

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 24
     - CFG_DONE rises while CTRL.COMMIT still reads 1. With a second commit
       remembered, ``done & held_synced`` ends the first transfer while
       ``start`` sends the remembered one in the same cycle, and several
       commits folded into one transfer would give a count of interrupts
       that matches nothing.
     - serious
     - CFG_DONE is set on ``done & held_synced & ~start``, so it rises when
       COMMIT falls to 0. The interface states the case of a core reset
       after the acknowledge (CFG_DONE set, CORE_CFG 0).
     - the bench's test ``cfg_done``, run after ``err_irq`` in the run
       ``interrupts`` (a commit while a transfer is outstanding, a commit
       as a transfer ends, a resend after a core reset), and the faults of
       ``tests/cases/eco2_faults.txt`` on the set term
   * - 25
     - "Software that enables only the frame interrupt sees no change" is
       false, and the released register test fails. CFG_DONE is set after
       every commit whatever its enable, so a full-mask IRQ_STATUS read
       after ``configure`` reads 0x3, and ECO 1's CTRL read-back of 0xb
       reads 0x1b.
     - serious
     - ``irq`` is unchanged with CFG_IRQ_EN at 0, and IRQ_STATUS reads bit 1
       after every finished commit. The patch changes both expectations of
       the bench, as ECO 1 changed CTRL's.
     - the patched bench on the patched RTL (bench run ``regs``), and the
       equivalence of both release 1.3 netlists with that RTL
   * - 26
     - The revisions would take different spare flops into chain 16.
       Control groups are named from each revision's own placement of
       ``u_regs``, so a nearest-spare choice per revision gives different
       names or places, and the chain comparison of revision B with A
       fails or, left out, B silently stops sharing A's scan netlist.
     - serious
     - One assignment by instance name for both revisions, from groups
       whose names exist in both, chosen by the worse distance and kept in
       ``eco/eco2_assignment.csv``. Both flops go in after
       ``u_regs.err_irq_enable`` in both revisions.
     - ``make eco2-chains`` (all 17 chains equal), ``eco2-kept-pins`` and
       the scan shift test of both release 1.3 netlists
   * - 27
     - Release 1.2 has no recorded DEF sums. The sums file holds only
       releases 1.0 and 1.1, so the metal-only stage and its base-layer
       check could start from a rebuild that differs from what was
       released.
     - serious
     - Both full 1.2 sums are recorded in ``runs/release_defs.sha256``, and
       each revision's ECO 2 stage checks its DEF against its sum before it
       reads the database.
     - ``make check-release-defs`` in CI and ``make signoff``, its case
       ``release-defs-case`` on a changed sum, and the sum check at the
       start of each ECO 2 stage

The cases that came out clean were hold at FF with a spare flop's leaf
skew (no spare buffer was needed, see the specification), the AHB-Lite
output budget, the frozen table's kept items and goals, spares within
reach of ``u_regs``, a fabric reset during a transfer, and a core reset
that forces a resend.

Review of the 1.65 GHz grade (release 2.0)
------------------------------------------

The plan of the grade was checked against the requirements, release 1.3's
figures and the views that each step reads, before the first run of the
grade. The fixes went into the plan and the specification's section "The
1.65 GHz grade (release 2.0)". The runs named below are in the run record
"The 1.65 GHz grade: release 2.0".

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 28
     - Sign-off's power check fails on the workload's clocks. It runs the
       clock with the most registers within 1% of its SDC period and no
       clock faster than its own, but the bench at the design description's
       0.6734 ns is 11% slow, and at ``+period_ns=0.6061`` the bench derives
       ``hclk`` as 2.5 core periods (1.515 ns), faster than the SDC's
       1.6835 ns. IR drop would also be judged at release 1.3's power.
     - serious
     - The design description keeps both bench periods, and the grade's
       configuration takes the workload run with ``+slow_core=0.9`` (core
       606.1 ps, ``hclk`` 1683.5 ps). The runs that accept ``+slow_core``
       also run at 0.9 as own runs.
     - sign-off's power and ir checks of ``stereo_occ_fast``, and ``make
       fast-bench`` (ten runs at the clock ratio of 2.78, two refusing runs
       named) with its cases ``fast-bench-cases``
   * - 29
     - The project reads LVT views only. The flow's LEF and Liberty lists,
       the equivalence libraries, the simulation models and the hand-off
       are LVT-only, so the first SLVT cell breaks the floorplan check, scan
       shift and equivalence. The scan swap and chain trace match the exact
       LVT flop names, so an SLVT flop would stay unscanned with no check
       failing, and views added to the shared settings would change releases
       1.0 to 1.3.
     - serious
     - A settings layer read by release 2.0 alone adds the SLVT views to
       every stage and check that reads it. SLVT and RVT sequential cells
       and clock gates are don't-use, and the floorplan and scan checks fail
       on any sequential cell of any flavour off a chain.
     - ``make fast-check-cases`` (an SLVT flop in the placed DEF and in the
       netlist, an SLVT clock gate), ``fast-equivalence``,
       ``fast-release-scan-shift``, ``fast-release-floorplan``, and
       ``check-release-defs`` on all eight DEFs in ``make signoff``
   * - 30
     - The outline leaves almost no area. Revision A's utilization must still
       round to 52%, so placed cells can take at most about 14,430 um2
       beside the memories' 23,876 um2, against 14,217 um2 in release 1.0's
       placement, and mixed-threshold synthesis at a tighter clock with more
       hold buffers can outgrow that.
     - serious
     - The specification derives the budget, speed comes from threshold
       voltage and placement before upsizing, and the hold buffers are
       counted in the run record.
     - ``make fast-check-floorplan`` on the placed DEF, and the cell areas of
       release 1.3 and release 2.0 in the run record
   * - 31
     - SLVT can't supply the 67 ps on the paths that the plan named. Release
       1.3's input ports would read about -38 ps (``frame_sync``), -28 ps
       (pixels) and -21 ps (``res_ready``) at 606.1 ps, their paths carry
       hold cells on the port buffer's trunk, and faster cells need more
       hold delay. ``core_rst_n`` is hold-bound, and ``u_res_out.last_taken``
       to ``u_stream.ready`` crosses about 374 um, mostly wire.
     - serious
     - Budgets by path class, each port class read as a window between setup
       at SS and hold at FF, with three named attempts before a register
       slice. The first attempt closed every class, so the later ones were
       not made.
     - ``make fast-path-classes`` at placement, after the tree and after
       routing, and sign-off's slack check of ``stereo_occ_fast``
   * - 32
     - The fallback relaxed the period. Going on at the best period needs an
       SDC slower than 0.6061 ns, which sign-off's sdc check fails, and
       describes a slower part in the hand-off.
     - serious
     - Every SDC keeps 606.1 ps, and a miss after three attempts would be the
       pending row ``stereo_occ_fast:slack``.
     - ``make check-fast-sdc`` and sign-off's sdc check; no pending row was
       needed
   * - 33
     - The hand-off would state release 1.3's clock. It reads the function
       SDC at 673.4 ps and LVT-only libraries, the integration notes bound
       ``core_rst_n`` at 336.7 ps (303.05 ps at 1.65 GHz), and the readback
       compares views with each other, so views at 1.485 GHz would pass.
     - serious
     - Release 2.0's hand-off reads its own SDC and the SLVT libraries, the
       integration notes have a section for it, and the readback checks each
       view's ``core_clk`` period against 0.6061 ns.
     - ``make handoff-check HANDOFF_RELEASE=2.0`` and its case on a release
       1.3 view
   * - 34
     - Clock figures at a new placement. Earlier trees on new placements
       reached 388 to 407 ps of insertion, the port registers' arrival
       spread that sign-off holds within 5% of the period falls to 30.3 ps
       (release 1.3: 26.2 ps), and the clock check measured ``core_clk``
       only.
     - moderate
     - The tree is built with run 007's settings and read after the tree,
       before routing. The clock check measures ``hclk`` too, and a memory
       whose clock stays early at its best level gets a second buffer.
     - ``make fast-check-clock`` after the tree and after routing, its case
       on missing ``hclk`` reports, and sign-off's clocks check

Review of the grade in revision B's outline (release 2.1)
---------------------------------------------------------

The plan of release 2.1 was read against the requirements, the plan's
earlier sections, the locked limits and the released project (revision B's
and the grade's sign-off configurations and run records, the floorplan,
kept-pin and spare checks), by reading and arithmetic only, before the
first run. The runs named below are in the run record "The grade in
revision B's outline: release 2.1".

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 35
     - Sign-off's frozen check would fail on the spare groups. The final
       layout carries 110 spare groups, each with a tied flop, and the
       frozen table starts from release 2.0's placed scan DEF, which has
       none; its logic item allows sizing and buffering only and keeps
       register names, so about 110 new registers fail it.
     - serious
     - The frozen table of ``stereo_occ_fast-revb`` excepts the spare cells
       beside the result pins, with a reason that names both.
     - ``signoff run --only frozen`` on route-2's layout with spares
       (fastb-frozen-1: 110 logic and 24 pin exceptions used, nothing else
       changed), and the whole sign-off runs
   * - 36
     - The second attempt moved memories. Revision B keeps every memory at
       revision A's coordinates, the floorplan and kept-pin checks compare
       all 20, and the spare grid follows the memories, so moving the east
       memory group is no legal attempt.
     - moderate
     - The second attempt keeps every memory in place and works with
       placement guides and the placement density. The first attempt
       closed, so the second was not made.
     - ``make fastb-check-floorplan`` (memories kept from release 2.0) and
       ``make fastb-kept-pins`` on every placed and final DEF of the
       release; their case moves one memory by a site
