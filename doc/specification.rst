Stereo occlusion classifier
===========================

``stereo_occ`` sits between the rectifier and the multiview renderer of
the 3D display processor. It takes one rectified luma pixel of each view
per cycle, finds a disparity for every pixel of both views with a census
transform and two match arrays, warps each view's disparities onto the
other view, and classifies every pixel as visible, occluded or
disoccluded. A 3x3 median cleans the disparities and the classes before
they leave. The ports, registers and the outcome of every race between
requests are in the interface document; this document describes what the
block computes and how it is built.

The data path runs on ``core_clk`` at 1.485 GHz, 1.25 times the 4K120
pixel clock, so a 4K120 stereo stream with blanking keeps the block busy
80% of the time. The AHB-Lite registers run on ``hclk`` at 594 MHz. The
search range ``DISP_RANGE`` (D below) is a parameter of the top module,
a multiple of 16 from 64 to 144; the delivered design uses the value
given in "Size".

Function
--------

A frame has W columns and H rows, W being ROW_LEN and H the number of
rows started (ROWS, or fewer when ``frame_sync`` ends the frame early).
L(x, y) and R(x, y) are the left and right luma, x from 0 to W - 1 and y
from 0 to H - 1. Pairs of luma 0 that complete a row ended early by
``frame_sync`` are pixels of the frame; they are output and counted.
Every step below works inside one frame; nothing outside the frame is
ever used.

Census
~~~~~~

For each view V and pixel (x, y) the census c_V(x, y) has 24 bits, one
for each neighbour (x + i, y + j) with i and j from -2 to 2, the centre
left out. A bit is 1 when the neighbour is inside the frame and its luma
is less than the centre's. A neighbour outside the frame gives 0, as if
it were equal to the centre. The bit order does not matter outside the
block, since only Hamming distances are used.

Costs and aggregation
~~~~~~~~~~~~~~~~~~~~~

h(a, b) is the number of bits in which two census words differ (0 to
24). The two searches are run separately, as in the paired left- and
right-reference sweeps of the master's thesis on stereo hand detection
on an FPGA that builds on FingerMouse (section 4.2, "Computing the
disparity maps"), which also describes the census cost in chapter 2,
"Stereoscopy":

* left reference (LR): C_LR(x, d) = h(c_L(x, y), c_R(x - d, y)), which
  exists where x - d >= 0;
* right reference (RL): C_RL(x, d) = h(c_R(x, y), c_L(x + d, y)), which
  exists where x + d <= W - 1.

Costs are summed over five positions along the row:

  A(x, d) = sum over i from -2 to 2 of t(x + i, d)

where t(p, d) = C(p, d) if p lies in the row and C(p, d) exists, and 0
otherwise. A is at most 120 and fits 7 bits.

Winner
~~~~~~

d_L(x, y) is the d from 0 to D - 1 for which C_LR(x, d) exists and
A_LR(x, d) is least; a tie goes to the smaller d. d_R(x, y) is found the
same way from A_RL. At x = 0 only d = 0 exists for LR, and at x = W - 1
only d = 0 exists for RL.

Warp
~~~~

Each view's disparities are moved onto the other view's row, and where
several land on one position the larger disparity (the nearer surface)
wins:

* WR(u, y) = the largest d_L(x, y) over the x with x - d_L(x, y) = u;
* WL(v, y) = the largest d_R(x, y) over the x with x + d_R(x, y) = v.

A position that nothing lands on is a hole, written as 255.

Classification
~~~~~~~~~~~~~~

With T_L and T_R the thresholds (THRESH.LEFT and THRESH.RIGHT):

* k_L(x, y) = 2 (disoccluded) if WL(x, y) is a hole, otherwise 1
  (occluded) if abs(d_L(x, y) - WL(x, y)) > T_L, otherwise 0 (visible);
* k_R(x, y) is the same from d_R, WR and T_R.

Class 3 is never produced.

Median and output
~~~~~~~~~~~~~~~~~

Each of d_L, d_R, k_L and k_R is filtered by the median of nine values,
those at (x + i, y + j) with i and j from -1 to 1, where a coordinate
outside the frame is replaced by the nearest one inside (edge
replication). Classes are ordered 0 < 1 < 2. The block sends the four
medians of each pixel in one transfer, in raster order, with ``res_sof``
on (0, 0) and ``res_eol`` where x = W - 1.

Counts
~~~~~~

The counts of a frame are the number of output classes equal to 1 and
equal to 2, for each view.

Example
~~~~~~~

Take a textured plane at disparity 10 in front of a textured background
at disparity 4, covering left-view columns 501 to 800, so right-view
columns 491 to 790. The background at left-view columns 495 to 500 would
match right-view columns 491 to 496, which the plane hides. The right
view's background pixels land on left columns 494 and below, and its
plane pixels on 501 and above, so left columns 495 to 500 are holes in
WL, give or take a column at the plane's edge, where the 5x5 census and
the five-position sum blur the match, and come out disoccluded (class
2), whatever their own d_L. Elsewhere d_L and WL agree within the
threshold and the pixels are visible. Class 1 appears mostly where the
match itself fails: in untextured areas, noise and next to edges.

Stream and pipeline
-------------------

The data path is one stream that moves by one position whenever the
global advance ``adv`` is high. A position is one pair. ``adv`` is high
when the output buffer has room for every position in flight and either
a pair is taken or the block inserts a padding pair. The same credit
gates ``pix_ready``, so a low ``res_ready`` also stops the flush. ``adv``
is registered and copied for each region of the die, and every pipeline
register group is clocked through a clock gate enabled by its copy.
Nothing in the data path changes on a cycle without ``adv``, so line
buffers, shift registers and windows are counted in positions.

The exception is the SRAM read. A macro's read data is valid only in the
cycle after the read, so each memory's capture register loads in the
cycle after every read, whatever ``adv`` does, and holds the word until
the position logic uses it.

Rows follow each other with no gap. Borders are found from the position
counters (column x and row y) that travel with the data. Each row held
in a line buffer has a flag that says whether the row belongs to the
frame; rows of padding are flagged out, so the census of the first two
and last two rows sees them as outside the frame.

Frame control follows the states of the interface document: a pending
start is taken once the previous frame's flush has ended, the position
counters are cleared, and after the last row the block pads the stream
until the frame's last result has been taken.

Latency
~~~~~~~

A pixel's result enters the output buffer when the stream has advanced
3W + D + K positions past the pair that carried it. The terms are:

* 2W + 2 for the census window, whose centre is two rows and two columns
  behind the input;
* D/16 + 10 for the LR array: two popcount stages, the five-position cost
  history, the aggregation, the winner tree and one register per segment;
* D for the warp window, since the last disparity that can land on a
  position arrives D - 1 positions after it, plus the retirement stage;
* 22 of margin between writing an alignment or z-buffer word and reading
  it back at the common output position, which keeps the two accesses of
  a word at least 19 positions apart and covers RL's two extra stages;
* 1 for the classifier;
* W + 7 for the median, whose centre is one row and one column behind its
  input, and its pipeline.

So K = D/16 + 42, which is 48 at D = 96 and 46 at D = 64. With
``pix_valid`` and ``res_ready`` held at 1, the result of a pair is taken
on the (3W + D + K + 3)th edge after the edge that takes the pair,
11,667 at W = 3840 and D = 96. The requirement of 3W + 2D + 40 needs K
within D + 40, which is 104 at the smallest accepted D of 64, so the
margin is at least 58 positions. RL's D - 1 lookahead lies inside the
warp term: d_R(x) is ready D + 1 positions after d_L(x), and the left
view's warped value of x is final at about the same time.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
     - memories
   * - stream control
     - ``stream_ctrl``
     - input skid buffer, frame states, position counters, ``adv``, padding, credit
     -
   * - line buffers (x2)
     - ``line_buffer``
     - four rows of luma per view, 16 pixels a word, a five-pixel column per position
     - 4 x 256x128 each
   * - census (x2)
     - ``census5x5``
     - 5x5 window registers and the 24-bit census of its centre
     -
   * - match arrays (x2)
     - ``match_array``, ``match_segment``
     - Hamming cost for D candidates, five-position aggregation, winner
     -
   * - warp (x2)
     - ``warp_window``
     - window of D entries with the nearer-wins compare, retired into the z-buffer row
     - 1 x 256x128 each
   * - classifier (x2)
     - ``occ_classify``
     - aligns the own disparity with the warped value, threshold and hole test
     - 1 x 256x128 each
   * - median (x2)
     - ``median3x3``
     - 3x3 median of disparity and class
     - 2 x 256x128 and 2 x 256x32 each
   * - output
     - ``res_out``
     - output skid buffer, ``res_sof`` and ``res_eol``
     -
   * - statistics
     - ``frame_stats``
     - per-frame counts, overrun
     -
   * - registers
     - ``ahb_regs``
     - AHB-Lite slave, configuration, status, interrupt
     -
   * - crossings
     - ``cfg_sync``, ``stats_sync``
     - handshakes between the two clock domains
     -
   * - wrappers
     - ``sram_256x128``, ``sram_256x32``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - the only modules that instantiate kit cells or macros
     -

Memories
~~~~~~~~

All SRAMs are single-port, so each unit packs 16 pixels into a word and
touches each memory at most twice in 16 positions. A row of up to 4096
pixels is 256 words, which is why ROW_LEN is a multiple of 16.

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - contents
   * - luma lines
     - ``fakeram_256x128``
     - 8
     - rows y - 1 to y - 4 of each view, 16 pixels of 8 bits a word
   * - alignment rows
     - ``fakeram_256x128``
     - 2
     - each view's own disparity, written when found and read at the output position
   * - z-buffer rows
     - ``fakeram_256x128``
     - 2
     - each view's warped row, written as window entries retire, 255 for a hole
   * - median rows
     - ``fakeram_256x128``
     - 4
     - two rows of disparity per view for the 3x3 window
   * - visibility masks
     - ``fakeram7_256x32``
     - 4
     - two rows of 2-bit class per view for the 3x3 window

The kit's models of both macros are typical-only (0.7 V, 25 C), with
218 ps from clock to read data and 50 ps of setup and hold. Timing
through them carries a 10% derate for that reason, and every figure that
rests on them is an estimate.

Match arrays
~~~~~~~~~~~~

An array is a chain of D/16 segments of 16 candidates each. It keeps the
other view's census in a candidate shift register along its length. The
reference census is registered once per segment, so segment k sees it k
positions late, and its candidates tap the shift register k stages
further on. In LR, candidate d of segment k taps stage d + k, so the
register has D + D/16 - 1 stages. Each candidate computes its XOR and
popcount over two stages (two 12-bit partial counts, then their sum),
keeps its last five costs and sums them. A pipelined 16-to-1 tree picks
the segment's winner, and the segment winners form a chain of one compare
and one register per segment, so the array's winner leaves the last
segment with no long wire. Ties go to the smaller disparity. A candidate
whose partner lies in another row cannot win, and its aggregation terms
count zero.

LR runs its segments from west to east. RL needs the right census delayed
by D - 1 positions, which is stage D - 1 of LR's candidate register,
inside LR's last segment at the east end. RL therefore runs its segments
from east to west. Its segment m (counted from the east) sees the
reference m positions late, and its candidate d taps stage
D - 1 - d + m of its own register, which holds the left census and has D
stages. Its winner returns east to the warp over two register stages.

Warp, classifier and median
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each warp unit holds a window of D entries in registers and shifts it with
``adv``. For left to right, the left disparity d of position x goes to
right position x - d, which is window offset d. For right to left, the
right disparity d of position x goes to left position x + d. The write and
the depth compare finish in one cycle, because the next position can hit
the same entry. An entry that leaves the window is final and is packed
into the z-buffer row.

The classifier reads each view's own disparity and warped value for one
common output position, behind the last writer of either window, from the
alignment and z-buffer rows. The median keeps two rows of disparity and
class in SRAM and a 3x3 window in registers.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - function mode
     - shift mode
     - setup / hold uncertainty
   * - ``core_clk``
     - 673.4 ps
     - 5 ns
     - 20 ps / 8 ps
   * - ``hclk``
     - 1683.5 ps
     - 5 ns
     - 50 ps / 8 ps

The two clocks are asynchronous. Both enter at the southwest corner,
beside the display PLL. ``core_clk`` runs as a trunk of large buffers on
M6 and M7 to the centre of the core and is spread from there by a
balanced tree, with at most 380 ps of insertion delay and 60 ps of skew,
SRAM clock pins included, to balance with the rectifier and renderer.

Port budgets count from the mean clock arrival at the registers. Every
port is driven by a BUFx4 (LVT) and loads 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``pix_*``
     - ``core_clk``
     - 240 ps
     - 240 ps
   * - ``frame_sync``
     - ``core_clk``
     - 330 ps
     -
   * - ``res_*``
     - ``core_clk``
     - 300 ps
     - 270 ps
   * - AHB-Lite, ``irq``
     - ``hclk``
     - 900 ps
     - 850 ps
   * - scan ports
     - both, shift mode
     - 40% of the period
     - 40% of the period

At the slow corner a cycle of 673.4 ps leaves about 500 ps for logic and
wire after 20 ps of uncertainty, the 5% derate, about 80 ps of
clock-to-output for an SDFHx1 (LVT), setup and about 20 ps of local
skew. So the popcount takes two stages, and a five-term sum or two levels
of compare and select fit in one. The SRAM read (218 ps, about 252 ps with
the 10% and 5% derates) ends in a capture register next to the macro.

Resets
------

``core_rst_n`` goes through ``reset_sync``, a two-stage synchronizer with
a register stage for fan-out, and the core domain then uses synchronous
resets only, because no ASAP7 scan flop has an asynchronous reset. Data
path registers have no reset. ``hresetn`` is already synchronous to
``hclk`` and is the fabric domain's synchronous reset. What a reset of one
domain alone does is given in the interface document.

Crossings
---------

Configuration crosses to the core only when software commits. The fabric
side copies the live registers into a hold register, which has no reset,
and raises a request through a synchronizer. The core copies the hold
register into its pending configuration on the synchronized request and
acknowledges. The request falls once the acknowledge is seen, and a new
transfer can start once the acknowledge has fallen again. The hold
register is never loaded while a transfer is outstanding, and a commit
made then is remembered and sent afterwards. At the end of each transfer
the fabric side looks at the synchronized "configuration held" level of
the core. If a core reset has cleared what the core took, it sends the
same hold register again, so a core reset during a transfer loses the
commit only if it starts in the window that the interface document gives
under "Resets".

Counts cross the other way at each frame end, through a core-side hold
register that is never overwritten while its transfer is outstanding. A
level that says whether the core holds a configuration crosses to the
fabric through a synchronizer. There are no other paths between the
domains.

Scan
----

Scan uses SDFH flops, which have only QN, so the chains invert. There are
16 chains in the core domain and one in the fabric domain, on
``scan_in[16:0]`` and ``scan_out[16:0]``. In shift mode both clocks run at
200 MHz, ``scan_en`` and ``test_mode`` are 1, clock gates are opened
through their test pin, and ``test_mode`` bypasses the reset
synchronizer. No chain ends on a synchronizer's first stage.

Floorplan
---------

The core is about twice as wide as tall, with the stream running west to
east. Pixel inputs are on the west edge, results on the east edge, the
AHB-Lite port and ``irq`` on the north edge and scan and test on the south
edge. Both clocks enter at the southwest corner. No north or south pin
lies in the eastern 15% of either revision's width. Signals use M1 to M7;
M8 and M9 carry power.

.. list-table::
   :header-rows: 1

   * - zone
     - contents
   * - west group
     - eight luma SRAMs, left view in the north row and right view in the south row, in facing pairs around channels that hold the capture registers
   * - array zone
     - census at the west end at mid-height, LR in the north band, RL in the south band, warp units at the east end
   * - east group
     - alignment, z-buffer and median rows, left view north and right view south, then a column of two stacked visibility SRAMs per row
   * - east strip
     - logic only: output buffer and statistics, result pins at mid-height

Macros are placed as R0 or MY (MX and R180 in the north row), never
rotated, because their pins and power stripes are on M4. Every macro ends
at least 20 um west of revision B's east edge, so that revision B keeps
every macro where it is.

Size
----

The plan estimated about 76,000 cells at D = 128 before hold repair,
from about 25,500 flops at 0.365 um2 and 50,000 other cells at about
0.08 um2, with 23,880 um2 of macros. At 52% utilization that gives a core
of about 71,900 um2, about 380 x 190 um.

Synthesis over the accepted range gave 60,440 cells at D = 64 and
110,116 at D = 144, so D = 96 is the delivered value. At D = 96 the
netlist has 80,532 cells, 23,403 of them registers, and K = 48.

The outline is sized on the scan netlist as the placement stage writes
it, with the flops swapped for scan flops, the chains stitched and the
ports buffered, and before any repair. It holds 81,828 cells of
14,066.6 um2 and the 20 memories of 23,876.2 um2, 37,942.8 um2 in all.
Taps and fill are not counted. At 52% that needs a core of
72,967 um2. Twice as wide as tall gives a height of 191.0 um, which
rounds up to 708 rows (191.16 um), and a width of 381.726 um (7,069
sites). Revision B keeps the height, and 57% needs 66,566 um2, so its
core is 348.246 um wide (6,449 sites). ``make size`` prints these figures
from the placed design.

.. list-table::
   :header-rows: 1

   * - outline
     - revision A
     - revision B
   * - die (um)
     - 386.046 x 195.480 (75,464 um2)
     - 352.566 x 195.480 (68,920 um2)
   * - core (um)
     - 381.726 x 191.160, origin (2.16, 2.16)
     - 348.246 x 191.160, origin (2.16, 2.16)
   * - utilization of the scan netlist
     - 52.00%
     - 57.00%

The placed design, with repair buffers, must still round to the target
in whole percent (``make check-floorplan``). The routed design adds the
clock tree and hold buffers, about 107,000 cells in all.

Revision B keeps the height and the west edge, so every memory, the
west, north and south pins and the clock entry stay at the same
coordinates, and only the east pins move, with their order and pitch.
The east group of memories is placed from revision B's east edge, so
that every memory ends at least 20 um west of it in both revisions.

RTL freeze
----------

The RTL was frozen at commit 9cf6cda. A later RTL change needs a reason
from a report, a review or a failing test, and is recorded in the runs
with that reason. Two have been made: 7f1e7d5 stores the warp window's
entries as registers, because sign-off's RTL reader could not take the
window as a memory (runs, first sign-off runs), and a3491aa keeps
frame_sync off the stream controller's 13-bit row count, whose load
enable missed the port budget by 3.9 ps in sign-off run 4. The outline
above replaced the one frozen with the RTL, which filled 51.4% of its
core, at commit f050a84. The RTL change of release 1.1 is kept out of
``rtl/`` as a patch (see "Release 1.1 (ECO 1)").

Release 1.1 (ECO 1)
-------------------

Release 1.1 adds an interrupt on frame errors. CTRL bit 3, ERR_IRQ_EN,
lets STATUS.ERROR and STATUS.OVERRUN drive ``irq`` beside IRQ_STATUS.FRAME.
The bit sits in the fabric domain with IRQ_EN and is not part of the
configuration that crosses to the core, and the core domain is not
changed. The register, the ``irq`` rule and the losses that are reported
are given in the interface document.

Release 1.0 must still rebuild exactly from its commit, so ``rtl/`` and
``tb/`` stay as released. The change to the RTL, the bench and the model
is a patch, ``eco/eco1.patch``. ``make eco1-src`` applies it to a copy of
the released sources in ``$(BUILD)/eco1/src``, and ``make eco1-synth``
synthesizes the copy with the release's script and settings. That netlist
is the reference for the change and the source of its cones, and is not
laid out.

Neither revision is placed, clocked or routed again. A script works on
each revision's routed release 1.0 database. It copies the fan-in cones of
the changed registers and outputs (the new flop, ``irq`` and bit 3 of the
read mux) from the reference netlist, where register names match, removes
the gates left without loads, and places the new cells in free sites near
the bus registers at the north edge with every released cell locked.
Setup and hold are repaired on the new cells only, and only the nets whose
pins changed are routed again, with every other net held as it was.

The new flop is a scan flop of the same type as the others. It is stitched
into the fabric chain (chain 16) after a chain flop chosen by instance
name, the same in both revisions, so the revisions still share one scan
netlist. Chain 16 grows by one flop, and because the flops drive only QN
its polarity flips. The integration notes give the chain's length and
polarity in release 1.1. No port, pin, memory, outline, power strap or
clock tree cell of release 1.0 moves.

Each revision's ECO is signed off with its own configuration
(``signoff/stereo_occ_eco1.toml`` and ``signoff/stereo_occ_revb_eco1.toml``),
whose frozen check compares the layout with that revision's release 1.0
final database.

Spare cells and metal-only changes (release 1.2)
------------------------------------------------

Release 1.2 adds spare cells to both revisions, so that a later change
can be made in the metal layers alone. The function does not change, so
release 1.1's patched sources and reference netlist stay the design, and
``rtl/`` and ``tb/`` stay as released. Like ECO 1, the change is made on
each revision's routed release 1.1 database, with no new synthesis,
placement, clock tree or full routing.

A spare group holds 12 LVT cells of 1.41 um2 in all, enough for the usual
late changes of this block: a reset value (NOR2 and INV), a status or
interrupt term (AOI22 or OAI22), an enable qualified by one more signal
(NAND2 and INV), or a one-cycle delay (the flop and an INV, since the flop
drives only QN).

.. list-table::
   :header-rows: 1

   * - cell
     - instances
     - name suffix
   * - TIELOx1
     - 1
     - ``tie``
   * - NAND2x1
     - 2
     - ``nand2_0``, ``nand2_1``
   * - NOR2x1
     - 2
     - ``nor2_0``, ``nor2_1``
   * - INVx1
     - 2
     - ``inv_0``, ``inv_1``
   * - AOI22x1, OAI22x1, XOR2x1
     - 1 each
     - ``aoi22``, ``oai22``, ``xor2``
   * - BUFx4
     - 1
     - ``buf``
   * - SDFHx1 (the design's scan flop)
     - 1
     - ``flop``

Every cell is named ``spare_<column>_<row>_<suffix>`` and is dont_touch.
Every input of the group, the flop's D, SI, SE and CLK included, is on
the group's tie net ``spare_<column>_<row>_lo``, driven by its own TIELOx1.
The outputs are open. The flop is on no scan chain and on no clock tree,
so the tree and its power stay as released. SDFHx1 is on the synthesis
dont-use list only so that synthesis leaves every flop to the scan swap.
A trial with one group, signed off on the logic and timing groups, showed
that a tied clock pin passes the constrained and clock checks (run
record "Spare cells: release 1.2").

The groups come from a grid of 24 um from the core's south-west corner,
the same in both revisions. Each point is the centre of a grid square,
clipped to the core. Revision A's core (381.7 x 191.2 um) gives 16 x 8 =
128 points and revision B's (348.2 um wide) 15 x 8 = 120. A point under a
memory or its 2 um halo moves to the nearest free rows, so that the 8 um
memory channels and the channel between the north and south memory rows
keep their groups. A moved point less than half a pitch (12 um) from
another group merges into it. Eight more groups go inside the placed
bounding boxes of the control units, two each in ``u_regs``, ``u_stream``
and ``u_stats`` and one each in ``u_cfg_sync`` and ``u_stats_sync``, at
the mean place of each half of the unit's cells. These are named after
their grid square with a ``c`` (for example ``spare_05_07c``).

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - grid points, moved, merged
     - 128, 32, 12
     - 120, 32, 18
   * - groups (grid and control)
     - 124 (116 and 8)
     - 110 (102 and 8)
   * - spare cells and area
     - 1,488 cells, 175.4 um2
     - 1,320 cells, 155.6 um2
   * - share of release 1.1's placed cells and cell area
     - 1.5% and 1.1%
     - 1.4% and 1.0%
   * - farthest site from a whole group (bound 20 um)
     - 19.37 um
     - 19.71 um

The counts of 124 and 110 groups are the ones that the scan shift test
and the floorplan check compare against (``SPARE_GROUPS_A`` and
``SPARE_GROUPS_B``). The distance from a site to a group is taken to the
farthest corner of the box around the group's 12 cells, so that the whole
group lies within it. With a pitch of 24 um, no site is more than 17.0 um
(half the diagonal) from a grid point, and most groups span about 5 um
and three rows around their point, so the bound is 20 um. Groups in the
narrow memory channels stretch along them, up to about 12 um, where the
channel's sites are near the group anyway. ``make spares-check-a``
and ``spares-check-b`` measure it over every site of every row.

Each group goes on fill-only sites nearest its point, widest cell first.
A site is taken only where no held wire on M1 or M2 comes within spacing
of the cell's pins and obstructions, where the M2 above the cell is free,
and where each connected pin has a free M2 track, so that the tie net can
be routed without moving a held wire. Only the fill under the new cells is
taken out, and the rows are filled again. Only the tie nets are routed,
with every other net held as in ECO 1.

A later metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~

A change that uses spare cells disconnects their inputs from the tie net,
connects them to the logic by new wires, and leaves the tie net on the
inputs that stay unused. A spare flop's clock pin must be connected to a
leaf net of the same clock, behind the same clock gate, as the registers
that it joins. For a change in ``u_regs`` that is an ungated ``hclk``
leaf, never a gated ``core_clk`` leaf, which would make an unsynchronized
crossing and would update only while the gate is open. The group is
chosen by its distance to such a leaf, not to the logic alone. The change
then measures that leaf's skew to the flop's neighbours and the flop's
hold at FF, where the released margin is 5 to 7 ps and the only delay
available without new base layers is the group's BUFx4. The sign-off
configuration of that change starts its frozen check from release 1.2
and keeps the base layers.

ECO 2 (release 1.3)
-------------------

Release 1.3 is the first change that uses the spare cells. It adds
IRQ_STATUS bit 1 (CFG_DONE) and CTRL bit 4 (CFG_IRQ_EN), so that the driver
can wait for an interrupt instead of polling CTRL.COMMIT until the core
holds a committed configuration. The bits and their rules are given in the
interface document. CFG_DONE is set in each ``hclk`` cycle in which
``u_cfg_sync`` ends a transfer with the core holding the configuration and
starts no further one (``done & held_synced & ~start``), so it rises when
COMMIT falls to 0. A COMMIT write whose data phase falls in that very
cycle is the one exception, because the commit is registered a cycle later:
CFG_DONE is then set while COMMIT reads 1 for the next transfer.

As for ECO 1, the change to the RTL, the bench and the model is a patch,
``eco/eco2.patch``, applied after ``eco/eco1.patch`` to a copy of the
released sources (``make eco2-src``), and ``make eco2-synth`` synthesizes
that copy as the reference. The bench's new test ``cfg_done`` covers the
new bits, and two released read-back expectations change with them
(IRQ_STATUS reads bit 1 after every finished commit, and CTRL reads bit 4).
Sign-off takes at most 12 runs of a bench, so ``cfg_done`` runs after
ECO 1's ``err_irq`` in one run, ``interrupts``, with both resets applied
again between them. Each of the 26 faults of ``tests/cases/eco2_faults.txt``
in the patch's lines makes the test ``cfg_done`` or ``regs`` fail. Nothing is synthesized, placed or clocked again
in the layout, and no cell is added, removed, moved or resized. Each
revision's routed release 1.2 database takes the change on its spare cells,
and only the nets whose connections change are routed again.

Mapping to spare cells
~~~~~~~~~~~~~~~~~~~~~~

The patch is mapped by hand onto the spare cell types (NAND2x1, NOR2x1,
INVx1, OAI22x1 and SDFHx1) in ``eco/eco2_cells.txt``: 22 gates and two flops.
Both new bits are fabric registers with a synchronous reset on
``hresetn``, and SDFHx1 has no reset pin, so the reset is a NAND2 and an INV
in front of D. The flops hold the RTL's polarity, so QN carries the
complement of each bit. The ``irq`` flop's D and the inputs of the port
buffers of ``hrdata[1]`` and ``hrdata[4]`` are moved onto the patch, which
ORs the new term into the released logic through an inverter and one gate.
Every gate that the change needs beyond that reads a net of release 1.2.

Each such net is found by an exhaustive truth table over the registers and
ports that it depends on (``scripts/eco2_nets.py``), for example the write
strobe of CTRL or the decode of the IRQ_STATUS offset, on each revision.
Among the nets that equal a function, the stage takes the one with the
fewest loads and never a port itself, a hold delay cell or a spare. The
synthesized names are shared by the revisions, but repair has given some
of them other functions in one revision, so the choice is made and proved
for each revision.

.. list-table::
   :header-rows: 1

   * - function
     - net in revision A
     - net in revision B
   * - CTRL write strobe
     - ``eco1_net_080815``
     - ``eco1_net_080815``
   * - offset decodes of CTRL and IRQ_STATUS
     - ``_026271_``, ``_026273_``
     - ``_026270_``, ``eco1_net_026055``
   * - ``start`` of ``u_cfg_sync``
     - ``net2997``
     - ``_065593_``
   * - ``hresetn``, ``hwdata[1]``, ``hwdata[4]`` after their port buffers
     - ``net16``, ``net29``, ``net32``
     - ``net16``, ``net29``, ``net32``
   * - QN of ``release_wait``, ``u_held_sync.q``, ``data_write``,
       ``data_read``, and the complement of ``u_acknowledge_sync.q``
     - the flops' own nets
     - the flops' own nets

Spare assignment
~~~~~~~~~~~~~~~~

One assignment by instance name serves both revisions, so that their
netlists still differ only by sizing and buffering and revision B keeps
revision A's chains. It is taken from groups whose names exist in both
revisions. The two flops are chosen first, by the sum of their distance to
the driver of the nearest ungated ``hclk`` leaf and to the centre of the
released logic that the patch touches, in the worse revision. Each gate
then takes the free spare of its type whose distance to the centre of the
pins that it connects is least in the worse revision. The table is
``eco/eco2_assignment.csv``, written by ``make eco2-assignment`` and read
by the stage. Distances are in um.

.. list-table::
   :header-rows: 1

   * - patch cell
     - type
     - spare
     - revision A
     - revision B
   * - ``done_term``
     - NOR2x1
     - ``spare_05_07c_nor2_0``
     - 6.81
     - 7.53
   * - ``held_term``
     - NOR2x1
     - ``spare_05_07_nor2_1``
     - 4.52
     - 4.89
   * - ``set_n``
     - NAND2x1
     - ``spare_05_07_nand2_1``
     - 3.18
     - 3.42
   * - ``clear_data``
     - NAND2x1
     - ``spare_05_07c_nand2_0``
     - 4.88
     - 4.21
   * - ``clear``
     - NOR2x1
     - ``spare_05_07_nor2_0``
     - 5.49
     - 5.66
   * - ``done_next``
     - OAI22x1
     - ``spare_05_07_oai22``
     - 2.98
     - 2.83
   * - ``done_reset_n``
     - NAND2x1
     - ``spare_05_07_nand2_0``
     - 4.12
     - 2.98
   * - ``done_reset``
     - INVx1
     - ``spare_05_07c_inv_1``
     - 2.82
     - 5.32
   * - ``cfg_done``
     - SDFHx1
     - ``spare_05_07c_flop``
     - 3.49
     - 2.13
   * - ``enable_write_n``
     - NAND2x1
     - ``spare_05_07c_nand2_1``
     - 3.01
     - 1.32
   * - ``enable_next``
     - OAI22x1
     - ``spare_05_07c_oai22``
     - 1.78
     - 6.90
   * - ``enable_reset_n``
     - NAND2x1
     - ``spare_05_07c1_nand2_0``
     - 11.09
     - 15.35
   * - ``enable_reset``
     - INVx1
     - ``spare_05_07_inv_0``
     - 4.45
     - 5.86
   * - ``cfg_irq_enable``
     - SDFHx1
     - ``spare_05_07_flop``
     - 8.60
     - 9.10
   * - ``irq_old_n``
     - INVx1
     - ``spare_05_07c_inv_0``
     - 10.19
     - 10.67
   * - ``irq_next``
     - OAI22x1
     - ``spare_05_07c1_oai22``
     - 3.39
     - 13.34
   * - ``status_read``
     - NOR2x1
     - ``spare_05_07c_nor2_1``
     - 5.89
     - 6.84
   * - ``status_read_n``
     - NAND2x1
     - ``spare_06_07c1_nand2_0``
     - 6.47
     - 9.17
   * - ``hrdata1_old_n``
     - INVx1
     - ``spare_06_07c1_inv_0``
     - 10.88
     - 9.86
   * - ``hrdata1``
     - NAND2x1
     - ``spare_06_07c1_nand2_1``
     - 8.13
     - 7.50
   * - ``ctrl_read``
     - NOR2x1
     - ``spare_05_07c1_nor2_1``
     - 2.37
     - 15.58
   * - ``ctrl_read_n``
     - NAND2x1
     - ``spare_06_07_nand2_0``
     - 11.91
     - 8.76
   * - ``hrdata4_old_n``
     - INVx1
     - ``spare_06_07c1_inv_1``
     - 8.01
     - 4.24
   * - ``hrdata4``
     - NAND2x1
     - ``spare_06_07_nand2_1``
     - 9.36
     - 8.26

The patch uses 24 of the 1,488 spare cells of revision A and of the 1,320
of revision B, in five groups (``spare_05_07``, ``spare_05_07c``,
``spare_05_07c1``, ``spare_06_07`` and ``spare_06_07c1``). Nine NAND2 gates
need five groups at two a group, so no assignment can leave more groups
whole.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - spare cells used and left
     - 24 and 1,464
     - 24 and 1,296
   * - whole groups
     - 119 of 124
     - 105 of 110
   * - farthest site from a whole group, release 1.2 (bound 20 um)
     - 19.37 um
     - 19.71 um
   * - farthest site from a whole group, release 1.3 (bound 30 um)
     - 29.27 um
     - 20.31 um

The five used groups lie together beside ``u_regs``, so the sites around
them are the ones that now lie farther from a whole group than release
1.2's bound of 20 um. The next change there can still take the unused
cells of those groups. ``ECO2_SPARE_DISTANCE`` holds the release 1.3 bound.

Clock, scan and hold
~~~~~~~~~~~~~~~~~~~~

Each spare flop is clocked from the ungated ``hclk`` leaf whose driver is
nearest: ``spare_05_07c_flop`` (CFG_DONE) from ``clknet_leaf_1_hclk`` and
``spare_05_07_flop`` (CFG_IRQ_EN) from ``clknet_leaf_0_hclk`` in both
revisions, 3 to 6 um from the leaf buffer. Both flops join chain 16 after
``u_regs.err_irq_enable``, on its scan enable net, and before
``u_regs.irq_frame``. Chain 16 grows from 218 to 220 flops, and with two
more inversions its polarity stays non-inverting.

At FF the new flops' worst hold, on D and on the scan input alike, is
15.6 ps in revision A and 18.8 ps in revision B, the same in both modes.
Each flop's clock arrives within 0.4 ps of the mean of its leaf's other
sinks, whose skew is 1 to 4 ps. The stage reports these figures (``eco2_timing.rpt``) and
fails where a slack of the new paths is under the ECO margins (4 ps setup,
7 ps hold), in which case hold would be repaired with spare BUFx4 or INV
pairs. No repair was needed, so that step has not been tried.

Each revision's release 1.3 is signed off with its own configuration
(``signoff/stereo_occ_eco2.toml`` and ``signoff/stereo_occ_revb_eco2.toml``),
whose frozen check starts from that revision's release 1.2 DEF and keeps
ports, pins, pin order, outline, placement, base layers and clock tree,
with the two used spare flops, the only new clock sinks, under except.

The 1.65 GHz grade (release 2.0)
--------------------------------

A later display product drives 4K at 144 Hz with reduced blanking (CVT
version 2), whose pixel clock is 3920 x 2314 x 144 = 1.306 GHz. With
``core_clk`` at 1.65 GHz (606.1 ps) that keeps the block busy 79% of the
time, about what 4K120 takes at 1.485 GHz, so the function needs no
change. Release 2.0 is this faster grade. It has release 1.3's function
(the released RTL with both ECO patches), is implemented anew in revision
A's outline with revision A's pins, and carries the spare groups as
release 1.2 places them. Every other target of this document stays,
``hclk`` at 594 MHz, both clocks at 200 MHz in shift mode, the port
budgets in picoseconds and the limits of the clock tree included.
Releases 1.0 to 1.3 are unchanged and still rebuild to their recorded DEF
sums.

The outline keeps its 52% utilization as the floorplan check counts it on
the placed design, with the spare cells apart. The core of 72,971 um2
rounds to 52% up to 0.525 x 72,971 = 38,310 um2 of cells and memories,
which leaves 38,310 - 23,876 = 14,434 um2 for standard cells, against
14,217 um2 in release 1.0's placement. Speed therefore comes from
threshold voltage and placement before any upsizing.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Combinational cells and clock buffers may be SLVT beside LVT, for at most
32% of the standard cells; we aim at 20% or less, to leave room for later
changes. Every flop stays ``SDFHx1_ASAP7_75t_L`` and every clock gate
``ICGx1_ASAP7_75t_L``, so the scan swap, the chain trace and the spare
flops are as before. SLVT and RVT flops, latches and clock gates are on
the don't-use list, and the floorplan and scan checks fail on any
sequential cell that is not on a chain. The grade's settings
(``flow/fast_settings.mk``) add the SLVT LEF, Liberty at both corners,
cell layouts and fillers to every stage, check and view of release 2.0,
and are read by no other release. Simulation models of the SLVT cells are
the kit's RVT models renamed to ``_SL``, as the LVT models are.

Timing
~~~~~~

The function-mode SDC of the grade, ``constraints/func_fast.sdc``, is
generated from ``constraints/func.sdc`` with the core period alone
changed (``make fast-sdc``). Because its crossing bounds and the
``core_rst_n`` bound derive from the period, the crossings are bounded at
606.1 ps and ``core_rst_n`` at 303.05 ps. The shift-mode SDC is the same
as for the other releases.

Slack is reported by path class (``make fast-path-classes``): input
ports, output ports, memory reads and writes, the path from
``u_res_out.last_taken`` to ``u_stream.ready`` that crosses the die, the
match arrays, the warp windows, the other datapath units and control.
Setup is read at SS and hold at FF, and each class has its worst path in
the report.

The tree stage levels each memory's clock buffer on placement estimates,
which read the nets above the leaves slower than they route. A memory
whose clock is still more than 15 ps early at its best level gets a
second buffer of the same cell in series.

Bench and power
~~~~~~~~~~~~~~~

The design description keeps both clocks' bench periods (0.6734 ns and
1.6835 ns), since the bench derives ``hclk`` from the core period. The
grade's workload for power runs with ``+slow_core=0.9``, so both clocks
run at their function-mode periods (606.1 ps and 1683.5 ps). Every run of
release 1.3's bench that accepts ``+slow_core`` also runs at 0.9 (``make
fast-bench``), so that the crossings see the clock ratio of 2.78.
``slow_commit`` sets its own value, which comes first, and ``interrupts``
ends with the test ``cfg_done``, which takes no ``+slow_core``, so these
two runs are left out.
The bench's two refused runs leave CFG_DONE and the frame-error interrupt
unrun at the grade's ratio, so an own short bench (``make fast-irq-sim``)
drives the block at 606.1 ps and 1683.5 ps and checks both against the
register and interrupt tables of this document, on release 1.3's RTL and
on the final netlists of both outlines of the grade.

Revision B of the grade (release 2.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade goes into the same chip as the 1.485 GHz block, whose renderer
may still grow to the east, so it is delivered in both outlines. Release
2.1 is revision B of the grade. As revision B is defined above, it has the
same RTL and the same scan-inserted netlist as revision A of its release:
release 2.0's scan netlist, as release 2.0's placement writes it after the
scan swap and stitching and before any repair. Only sizing (a change of
threshold voltage counts as sizing, since it keeps function and
footprint), buffering and chain order change, with logic rebuilding off.

The die is revision B's, 352.566 x 195.48 um, every memory at revision A's
coordinates, and all 172 pins equal release 1.0 revision B's by name,
layer and place, so every pin but the results equals release 2.0's. The
utilization, counted as for revision B with the spare cells apart, rounds
to 57%: release 2.0's 14,316 um2 of placed cells give 57.37%, and 57.5% is
reached at about 14,402 um2, so revision B may grow by only about 86 um2
at placement. Every other target is release 2.0's, and the spare groups
are placed as release 1.2 places them in revision B (110 whole groups,
every site within 20 um).

Three settings of its own (``flow/fast_revb_settings.mk``, read only when
the grade's make runs revision B) are needed, since the scan netlist
carries release 2.0's port buffers as synthesis left them, all SLVT:
``core_rst_n``'s buffer is swapped to LVT of the same size before
placement, so that the hold-bound reset carries no SLVT; the net from
``frame_sync``'s buffer is held through the tree stage's repairs, so that
its hold delay sits on the short branches at the D pins and not ahead of
every load; and a leaf buffer whose registers stay more than 20 ps past
the mean after the tree is resized.

Sign-off's frozen check (``stereo_occ_fast-revb``) starts from release
2.0's placed scan DEF and keeps ports, logic, pins and pin order, with the
result pins (moved with the east edge) and the spare cells (added after
routing) excepted.
