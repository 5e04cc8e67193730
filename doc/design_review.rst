Design review
=============

The plan was reviewed before any design work by reading it against the
requirements and working concrete cases through it by hand. A second set
of cases came later from another reading of the plan. Nothing was run for
either; every fix went into the specification or the interface document,
and each serious case has a bench run or a flow check that covers it.
The plan of release 1.1 was reviewed the same way after release 1.0.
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
