Interface
=========

``stereo_occ`` has two clock domains. The pixel stream, both valid/ready
ports and ``frame_sync`` belong to ``core_clk``. The AHB-Lite slave and
``irq`` belong to ``hclk``. The two clocks are asynchronous to each other.
Everything below is what can be seen at the ports, and is meant to be
enough to write a testbench from. The function that turns pixels into
results is defined in the specification, section "Function".

This document describes release 1.3. Releases 1.1 and 1.2 differ only in
IRQ_STATUS bit 1 (CFG_DONE) and CTRL bit 4 (CFG_IRQ_EN), which they read as
0 and ignore on a write, so they give no sign that a configuration has
reached the core other than CTRL.COMMIT. Release 1.0 lacks CTRL bit 3
(ERR_IRQ_EN) as well, so its ``irq`` follows IRQ_STATUS.FRAME alone.

Ports
-----

All ports are sampled or driven at the rising edge of their clock.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.485 GHz in function mode
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``pix_left``
     - in
     - 8
     - core
     - left view luma
   * - ``pix_right``
     - in
     - 8
     - core
     - right view luma of the same position
   * - ``pix_valid``
     - in
     - 1
     - core
     - a pair is offered
   * - ``pix_ready``
     - out
     - 1
     - core
     - the block takes the pair offered in this cycle
   * - ``frame_sync``
     - in
     - 1
     - core
     - one-cycle pulse ahead of a frame's first pair
   * - ``res_left_disp``
     - out
     - 8
     - core
     - left view disparity after the 3x3 median
   * - ``res_left_class``
     - out
     - 2
     - core
     - left view class after the 3x3 median
   * - ``res_right_disp``
     - out
     - 8
     - core
     - right view disparity after the 3x3 median
   * - ``res_right_class``
     - out
     - 2
     - core
     - right view class after the 3x3 median
   * - ``res_sof``
     - out
     - 1
     - core
     - the result is the frame's first position (x = 0, y = 0)
   * - ``res_eol``
     - out
     - 1
     - core
     - the result is the last position of a row (x = W - 1)
   * - ``res_valid``
     - out
     - 1
     - core
     - a result is offered
   * - ``res_ready``
     - in
     - 1
     - core
     - the renderer takes the result offered in this cycle
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 594 MHz in function mode
   * - ``hresetn``
     - in
     - 1
     - fabric
     - bus reset, active low, synchronous to ``hclk``
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - fabric
     - AHB-Lite slave inputs
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     -
     - fabric
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - fabric
     - interrupt, a level
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable and test mode, 0 in function mode
   * - ``scan_in[16:0]``, ``scan_out[16:0]``
     - in, out
     - 17
     -
     - scan chains 0 to 15 on ``core_clk``, chain 16 on ``hclk``

A transfer on either valid/ready port happens at a rising edge where valid
and ready are both 1. Once ``res_valid`` is 1 it stays 1, with every
``res_*`` output unchanged, until the result is taken. ``pix_ready`` does
not depend on ``pix_valid`` in the same cycle, and ``res_valid`` does not
depend on ``res_ready`` in the same cycle. In the RTL ``scan_out`` is tied
to 0; the chains exist only in the netlist after scan insertion.

Frames and the pixel stream
---------------------------

A frame is ``ROWS`` rows of ``ROW_LEN`` pairs each, sent in raster order
(left to right, top to bottom), one pair per transfer. ``frame_sync`` is a
single-cycle pulse sent before the frame's first pair. The block answers
with one result per pair, in the same raster order, both views in one
transfer. The first result of a frame has ``res_sof`` = 1, and the last
result of each row has ``res_eol`` = 1.

The stream side is always in one of these states.

.. list-table::
   :header-rows: 1

   * - state
     - ``pix_ready``
     - what happens
   * - reset
     - 0
     - while the internal core reset is asserted; nothing is taken and ``res_valid`` is 0
   * - discard
     - 1
     - pairs are taken and dropped; entered when the core reset ends, and for a frame whose applied ENABLE is 0
   * - waiting
     - 0
     - a start is pending, but the previous frame's results are still leaving
   * - taking
     - 1 when there is room
     - the frame's pairs are taken
   * - flushing
     - 0
     - all rows are taken; the block pads the stream until the frame's last result has left
   * - idle
     - 0
     - the last result has left and no start is pending

A ``frame_sync`` sets a pending start. The start is taken in a later cycle
once no earlier frame is taking or flushing, so from discard or idle it
waits for no flush, and from waiting it is taken after the flush ends. The
new frame's first pair can be taken on the second edge after the one that
samples ``frame_sync``, but not before the fourth edge after the one that
takes the previous frame's last result, and after a frame with no rows on
the third edge after the ``frame_sync`` that ends it. Taking the start
applies the pending configuration, if a new one has arrived since the last
start, and clears the position counters. If the applied ENABLE is 1 the
block moves to taking, otherwise to discard.

In taking, ``pix_ready`` is 1 except when the output buffer has no room
(``res_ready`` held low), so with ``pix_valid`` and ``res_ready`` held at
1 the block takes one pair every cycle. After the pair at
(``ROW_LEN`` - 1, ``ROWS`` - 1) is taken, ``pix_ready`` is 0 and the
block flushes.

Flushing also waits on ``res_ready``. Every result of the frame leaves,
and the frame's counts are sent to the registers (see "Counts and
interrupt") once its last result has been taken.

Special cases of the stream:

* A ``frame_sync`` in taking, before the last pair of the frame, ends the
  frame early. ``pix_ready`` is 0 from the next cycle. If the current row
  is partly taken, the block completes it with padding pairs of luma 0 on
  both views, which are treated as pixels of the frame. The frame then has
  as many rows as were started, is flushed normally, and its counts carry
  the error flag (STATUS.ERROR). The sync's own start stays pending and is
  taken after the flush. Pairs offered after the sync wait for that start.
* A pair taken in the cycle of ``frame_sync`` belongs to the frame that
  was being taken, or is dropped in discard. From the next cycle
  ``pix_ready`` is 0 until the new start is taken, so every pair taken
  after the sync belongs to the new frame.
* A ``frame_sync`` in taking before the frame's first pair ends the frame
  with no rows. Nothing is output, its counts (all zero) carry the error
  flag, and the sync's own start is taken without a flush, at the time
  given above.
* A ``frame_sync`` while a start is already pending changes nothing.
* A ``frame_sync`` in the cycle of the frame's last pair does not end the
  frame early; it is the next frame's pending start.

Latency is fixed in positions, counting both taken pairs and padding. The
result of a pair leaves before the stream has advanced
3 x ``ROW_LEN`` + 2 x D + 40 positions past it, D being the search range
(``DISP_RANGE``, 96 in the delivered design). The exact figure is given
in the specification, section "Latency". During a frame no padding is inserted, so a testbench
may count taken pairs.

Register map
------------

The slave decodes ``haddr[11:0]``. Every register is 32 bits wide and
bits not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x00
     - CTRL
     - [0] ENABLE
     - rw
     - 0
     - process frames
   * -
     -
     - [1] IRQ_EN
     - rw
     - 0
     - drive ``irq`` from IRQ_STATUS.FRAME
   * -
     -
     - [2] COMMIT
     - w1, r
     - 0
     - writing 1 sends the configuration to the core; reads 1 while a transfer is outstanding or waiting
   * -
     -
     - [3] ERR_IRQ_EN
     - rw
     - 0
     - drive ``irq`` from STATUS.ERROR and STATUS.OVERRUN; from release 1.1 (release 1.0 reads 0 and ignores the write)
   * -
     -
     - [4] CFG_IRQ_EN
     - rw
     - 0
     - drive ``irq`` from IRQ_STATUS.CFG_DONE; from release 1.3 (earlier releases read 0 and ignore the write)
   * - 0x04
     - ROW_LEN
     - [12:0]
     - rw
     - 3840
     - pairs per row; [3:0] read 0
   * - 0x08
     - ROWS
     - [12:0]
     - rw
     - 2160
     - rows per frame
   * - 0x0C
     - THRESH
     - [7:0] LEFT, [15:8] RIGHT
     - rw
     - 2, 2
     - occlusion thresholds of each view
   * - 0x10
     - STATUS
     - [0] CORE_CFG
     - r
     - 0 after a core reset
     - the core holds a configuration received since its last reset
   * -
     -
     - [1] ERROR
     - w1c
     - 0
     - a frame was ended early by ``frame_sync``
   * -
     -
     - [2] OVERRUN
     - w1c
     - 0
     - counts of at least one frame were lost
   * - 0x14
     - IRQ_STATUS
     - [0] FRAME
     - w1c
     - 0
     - a frame's counts have arrived
   * -
     -
     - [1] CFG_DONE
     - w1c
     - 0
     - the last configuration transfer has finished with the core holding it; from release 1.3 (earlier releases read 0)
   * - 0x18
     - OCC_LEFT
     - [31:0]
     - r
     - 0
     - occluded results of the left view in the last frame
   * - 0x1C
     - DISOCC_LEFT
     - [31:0]
     - r
     - 0
     - disoccluded results of the left view in the last frame
   * - 0x20
     - OCC_RIGHT
     - [31:0]
     - r
     - 0
     - occluded results of the right view in the last frame
   * - 0x24
     - DISOCC_RIGHT
     - [31:0]
     - r
     - 0
     - disoccluded results of the right view in the last frame

ROW_LEN takes bits [12:0] of the written value with bits [3:0] cleared,
then limited to 256 to 4096. ROWS takes bits [12:0] of the written value
limited to 1 to 4096. So a write of 1361 to ROW_LEN reads back 1360, a
write of 100 reads back 256, a write of 8192 reads back 256, and a write
of 0 to ROWS reads back 1. The row length must be a multiple of 16
because each line memory word holds 16 pixels and is read and written
once per 16 positions.

Every write of CTRL sets ENABLE, IRQ_EN, ERR_IRQ_EN and CFG_IRQ_EN to bits
0, 1, 3 and 4 of the written value. Software must therefore write CTRL
whole, with the enables it wants in every write, and never by
read-modify-write. COMMIT reads 1 while a transfer is outstanding, so
writing back a value read then would commit again.

For example, a driver that uses both interrupts starts the block with a
write of 0xF (ENABLE, IRQ_EN, COMMIT and ERR_IRQ_EN). After new thresholds
it commits them with 0xF again, and a write of 0xE commits ENABLE = 0 for
the next frame and keeps both interrupts on. A driver that also waits for
its commits by interrupt writes 0x1F instead. A driver written for
release 1.0 commits with 0x7, which turns ERR_IRQ_EN and CFG_IRQ_EN off,
and one written for release 1.1 commits with 0xF, which turns CFG_IRQ_EN
off.

Bus behaviour
-------------

A transfer is taken in an address phase with ``hsel`` = 1,
``htrans[1]`` = 1 and ``hready`` = 1. IDLE and BUSY transfers get a
zero-wait OKAY response.

* Reads and writes of 32 bits (``hsize`` = 2) to the offsets above
  complete with no wait state and an OKAY response. Write data is taken in
  the data phase and the register changes at the end of it. Read data is
  the register's value in the cycle of the data phase, so a read always
  sees the writes before it.
* Writes to read-only registers and read-only bits are ignored with OKAY.
* An offset above 0x24, an offset that is not a multiple of 4, or a size
  other than 32 bits gets the two-cycle ERROR response (``hresp`` = 1 with
  ``hreadyout`` = 0, then ``hresp`` = 1 with ``hreadyout`` = 1). The
  access has no effect, and ``hrdata`` is 0.

Configuration transfer
----------------------

The core works from its own copy of ENABLE, ROW_LEN, ROWS and THRESH.
IRQ_EN, ERR_IRQ_EN and CFG_IRQ_EN are not part of it and never cross.
Writing the registers changes nothing in the core until software commits.

* A write of CTRL with COMMIT = 1, while no transfer is outstanding,
  copies the registers as they are after that write (ENABLE from the
  same write included) into a hold register and starts a transfer. The
  core copies the hold register into its pending configuration, and the
  pending configuration is applied at the next frame start that is taken.
* A commit while a transfer is outstanding is remembered. When the
  transfer finishes, the registers as they are then are copied and a new
  transfer starts. Several such commits make one more transfer. The hold
  register never changes while a transfer is outstanding, so the core
  never sees a mix of two configurations.
* CTRL.COMMIT reads 1 from the end of the committing write until the last
  transfer has finished. With both clocks at their function-mode rates
  that is at most 12 ``hclk`` cycles after the last commit, and about 7
  for a single commit.
* A register write after the commit (a threshold written in the next
  cycle, for example) is not part of that transfer. It goes with the next
  commit, or with a remembered one.
* A transfer that arrives in the cycle of a frame start is applied at the
  following start.
* The transfer works at any ratio of the two clock rates. Only the COMMIT
  figures above assume the function-mode rates.

When the last transfer finishes and the core holds its configuration,
IRQ_STATUS.CFG_DONE is set, in the same ``hclk`` cycle in which
CTRL.COMMIT falls to 0. It is set whatever CFG_IRQ_EN is, and stays set
until software writes 1 to it. A driver that must know when the core has
the new configuration uses it like this.

1. It writes CTRL with CFG_IRQ_EN and COMMIT set, 0x1F for example.
2. It waits for ``irq``, which rises in the same cycle as CFG_DONE.
3. It writes 0x2 to IRQ_STATUS, which clears CFG_DONE and lets ``irq``
   fall, unless FRAME or an error still holds it.

The core then holds the configuration, and the next frame start that is
taken applies it. A driver that does not use the interrupt can poll
CTRL.COMMIT as before, or IRQ_STATUS.CFG_DONE.

Special cases of CFG_DONE:

* A commit while a transfer is outstanding sets CFG_DONE once, when the
  transfer that it starts has finished, and not at the end of the one
  before.
* A write of COMMIT whose data phase is the cycle before a transfer
  finishes starts the next transfer as that one ends, so CFG_DONE waits
  for the next one too. A write whose data phase is the very cycle in
  which the transfer finishes comes one cycle too late. CFG_DONE is then
  set for the transfer that finished, while COMMIT keeps reading 1 for the
  new one. A driver that commits again while it waits should therefore
  clear CFG_DONE on the interrupt and wait for another if COMMIT still
  reads 1.
* A write of 1 to CFG_DONE in the cycle in which it is set leaves it set.
* When a core reset during a transfer makes the fabric send the hold
  register again (see "Resets"), CFG_DONE is set only once the core holds
  the resent configuration.
* A core reset after the core has acknowledged the transfer can leave
  CFG_DONE set while STATUS.CORE_CFG reads 0, because the core lost the
  configuration too late for a resend or after the transfer finished
  (see "Resets"). A driver that sees a core reset, or CORE_CFG at 0,
  commits again whatever CFG_DONE says.

Counts and interrupt
--------------------

Each frame that is processed (applied ENABLE = 1) is counted on the
results that leave the block: the number with class 1 (occluded) and the
number with class 2 (disoccluded), for each view. When the frame's last
result has been taken, or a frame with no rows has ended, its counts, its
error flag and an overrun flag are
sent to the fabric domain in one transfer. When the transfer arrives, the
four count registers change together in one ``hclk`` cycle, IRQ_STATUS.FRAME
is set, STATUS.ERROR is set if the frame ended early, and STATUS.OVERRUN
is set if the overrun flag is 1.

The core keeps one transfer outstanding at most. It raises a transfer's
request on the third ``core_clk`` edge after the edge that takes the
frame's last result, or, for a frame with no rows, on the second
``core_clk`` edge after the edge that samples the ``frame_sync`` that ends
it. The counts reach the registers on the third ``hclk`` edge after the
request edge, more than two and at most three ``hclk`` cycles after it.
From the request edge the transfer stays outstanding
for more than four ``hclk`` cycles plus three ``core_clk`` cycles and at
most six ``hclk`` cycles plus five ``core_clk`` cycles (more than 8.75 ns
and at most 13.47 ns at the function-mode rates). A frame whose request
would come while a transfer is outstanding, or on the edge at which it
ends, has its counts dropped, and the next transfer carries the overrun
flag. Counted from the request edge of the frame that sent to that of
the next frame, the next frame's counts are therefore dropped
within four ``hclk`` cycles plus three ``core_clk`` cycles and sent after
more than six ``hclk`` cycles plus five ``core_clk`` cycles; in between,
the phase of the two clocks decides. A synchronizer whose first stage goes
metastable adds one cycle of its clock, so the counts can reach the
registers on the fourth ``hclk`` edge, and a transfer can stay outstanding
for up to eight ``hclk`` cycles plus seven ``core_clk`` cycles. These times
hold while neither reset is asserted. Discarded frames are not counted and
send nothing.

* A read of a count register in the cycle in which the counts change
  returns the old value. Software that reads the four counts after the
  interrupt, before the next frame ends, sees one frame's counts.
* A write of 1 to IRQ_STATUS.FRAME, STATUS.ERROR or STATUS.OVERRUN in the
  cycle in which the same bit is set again leaves the bit set.

STATUS and ``irq`` report only what an arriving transfer carries. An
early frame end sets STATUS.ERROR when that frame's counts arrive. Dropped
counts set STATUS.OVERRUN only when a later frame's counts arrive, because
the overrun flag travels with the next transfer. Losses that no later
transfer carries are not reported:

* A core reset loses the frame in progress and clears a pending overrun
  flag and any outstanding counts. Software sees the core reset as
  STATUS.CORE_CFG at 0 instead.
* Frames discarded while the applied ENABLE is 0 send nothing, so a pending
  overrun flag waits for the next processed frame.

``irq`` is a level from a register in the ``hclk`` domain::

  irq <= (FRAME_next and IRQ_EN_next)
         or ((ERROR_next or OVERRUN_next) and ERR_IRQ_EN_next)
         or (CFG_DONE_next and CFG_IRQ_EN_next)

Each ``_next`` is the value that its bit (IRQ_STATUS.FRAME, CTRL.IRQ_EN,
STATUS.ERROR, STATUS.OVERRUN, CTRL.ERR_IRQ_EN, IRQ_STATUS.CFG_DONE,
CTRL.CFG_IRQ_EN) takes at the same edge, so ``irq`` follows the status
bits and the enables in the cycle after the arrival, the end of a
transfer or the write that changes them. Writing 1 to STATUS.ERROR,
STATUS.OVERRUN, IRQ_STATUS.FRAME or IRQ_STATUS.CFG_DONE clears that bit,
and ``irq`` falls in the next cycle unless another source still holds it.
With CFG_IRQ_EN at 0, ``irq`` is as in release 1.1, and with ERR_IRQ_EN
at 0 as well it is IRQ_STATUS.FRAME and IRQ_EN as in release 1.0. With
ERR_IRQ_EN at 1, an early frame raises ``irq`` in the cycle after its
counts arrive, even with IRQ_EN at 0, and ``irq`` stays high until
software clears STATUS.ERROR.

Resets
------

``core_rst_n`` is asynchronous. The core uses it through a synchronizer
and a register stage for fan-out, so the internal reset starts and ends
on the third rising edge of ``core_clk`` after ``core_rst_n`` falls or
rises (the fourth if the synchronizer's first stage goes metastable).
``pix_ready`` and ``res_valid`` follow within five edges. ``core_rst_n``
must be held low for at least eight ``core_clk`` cycles each time it is
asserted. ``hresetn`` is synchronous to ``hclk`` and is used as it is.
``hresetn`` must be held low for at least four ``hclk`` cycles each time
it is asserted.

At power-up both resets must be asserted together with both clocks
running. ``hresetn`` must stay low until at least three ``hclk`` cycles
after ``core_rst_n`` has been low for five ``core_clk`` cycles, and
``core_rst_n`` must stay low for at least eight ``core_clk`` cycles. Then
either may be released first. The synchronizers of the crossings have no
reset, so the fabric must not leave reset before the core's reset has
cleared its side of the counts handshake. After power-up either reset may
be used alone.

No port takes a transfer while the logic behind it is in reset. While the
core reset is asserted ``pix_ready`` and ``res_valid`` are 0, and after it
``res_sof`` and ``res_eol`` are 0 until the first result is offered.
While ``hresetn`` is 0 the slave takes no transfer, ``hreadyout`` is 1,
``hresp`` is 0, ``hrdata`` is 0 and ``irq`` is 0. An AHB-Lite transfer in
the first cycle after ``hresetn`` rises is taken normally, and
``pix_ready`` is 1 in the first cycle after the internal core reset ends
(the discard state).

A core reset alone:

* stops the stream at once, and a frame in progress is lost with its
  counts; the renderer sees no further result of it;
* clears the core's applied and pending configuration (ENABLE = 0), so
  STATUS.CORE_CFG reads 0 and software must commit again; until then
  every frame is discarded;
* leaves every register in the fabric domain as it was, ERR_IRQ_EN,
  CFG_IRQ_EN, CFG_DONE and ``irq`` included;
* lets a configuration transfer that was outstanding finish after the
  reset ends, and its configuration becomes the pending one. If the reset
  cleared what the core had already taken, the fabric sees that at the
  end of the transfer and sends the hold register again, with COMMIT
  reading 1 and CFG_DONE at 0 until it arrives. A reset that starts less
  than two ``hclk`` cycles plus one ``core_clk`` cycle before COMMIT falls,
  after the core has acknowledged,
  can still clear the configuration without a resend; STATUS.CORE_CFG then
  reads 0 although CFG_DONE is set;
* may lose a counts transfer that was outstanding, and clears a pending
  overrun flag. Neither loss sets STATUS.OVERRUN or raises ``irq``.

After the reset the block discards pairs until the next ``frame_sync``, so
a source that keeps sending the interrupted frame is not blocked, and the
next frame starts cleanly at its first pair.

A fabric reset alone:

* returns every register but STATUS.CORE_CFG, which always shows the
  core's level, to its reset value (ERR_IRQ_EN, CFG_IRQ_EN and CFG_DONE
  to 0), clears a remembered commit, and holds ``irq`` at 0;
* leaves the stream running with the configuration that the core has
  applied and any that is pending;
* either completes or abandons a configuration transfer that was
  outstanding; the core then holds the old pending configuration or the
  committed one, never a mix, and that transfer never sets CFG_DONE;
* delivers a counts transfer that was outstanding after the reset ends,
  unless the core had already seen it acknowledged. Frames that end while
  the fabric is in reset are dropped as overruns, except the first.
