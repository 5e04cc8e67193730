Port registers
==============

A port register is a flip-flop at the first stage of a port. On the input
side the port reaches its D pin through logic alone. On the output side its
output reaches the port through logic alone. The port budgets in
``constraints/func.sdc`` count from the mean clock arrival of all registers
of the clock, so a port register clocked early or late gains or loses that
difference on its port path, and one placed far from its pin spends the
budget on wire. In sign-off run 4 the ``frame_sync`` input missed setup at
SS by 3.9 ps because its capture registers were clocked about 50 ps before
the mean.

The flow now treats these registers in three steps:

- ``flow/port_registers.tcl`` lists the port classes and finds their
  registers by a fan-out query from the inputs and a fan-in query from the
  outputs, with ``scan_en`` and ``test_mode`` held by case analysis.
- ``flow/port_place.tcl`` (placement stage, after the timing-driven global
  placement) puts each register at its class's pin edge, level with the mean
  of its pins, 4 um inside the core.
- ``flow/port_clock.tcl`` (clock tree stage, after the memories are levelled)
  gives the port registers of each leaf net a buffer of their own and hangs
  it at the level and size of the tree whose arrival is nearest the mean at
  SS and FF.

``flow/port_report.tcl`` writes ``port_classes.rpt`` at the end of the
function-mode part of the clock tree stage and at the end of the routing
stage. It stops with an error when a class finds no register or the SS or FF
scene is missing (``make check-cases``, cases ``port-scene`` and
``port-reset``).

Port registers by class
-----------------------

The scan, test and reset ports (``scan_*``, ``test_mode``, ``core_rst_n``,
``hresetn``) belong to no class, and a synchronizer's first stage is never
a port register. Memories and clock gates are left out as well. The counts
are the same on both builds below.

.. list-table::
   :header-rows: 1

   * - class
     - clock
     - pins
     - ports
     - registers
     - port registers
   * - pixel
     - core_clk
     - west
     - ``pix_left``, ``pix_right``, ``pix_valid``, ``pix_ready``
     - 79
     - ``u_stream``: ``skid_head`` (16), ``skid_tail`` (16), ``in_x`` (13),
       ``in_y`` (13), ``frame_rows`` (13), ``skid_count`` (2), ``state`` (2),
       ``ready``, ``done``, ``early``; ``u_reset_sync.rst_fanout``
   * - frame_sync
     - core_clk
     - west
     - ``frame_sync``
     - 6
     - ``u_stream``: ``state`` (2), ``pending``, ``ready``, ``done``, ``early``
   * - res_ready
     - core_clk
     - east
     - ``res_ready``
     - 34
     - ``u_res_out``: ``head_values`` (20), ``count`` (3), ``read_ptr`` (2),
       ``write_ptr`` (2), ``head_valid``, ``head_sof``, ``head_eol``,
       ``head_last``, ``credit``, ``result_take``, ``last_taken``
   * - result
     - core_clk
     - east
     - ``res_*`` outputs
     - 24
     - ``u_res_out``: ``head_values`` (20), ``head_valid``, ``head_sof``,
       ``head_eol``; ``u_reset_sync.rst_fanout``
   * - ahb
     - hclk
     - north
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``, ``hrdata``, ``hreadyout``, ``hresp``
     - 168
     - ``u_regs``: ``occ_left``, ``disocc_left``, ``occ_right``,
       ``disocc_right`` (25 each), ``live_row_len``, ``live_rows`` (13 each),
       ``data_word`` (10), ``live_thresh_left``, ``live_thresh_right`` (8 each),
       ``data_read``, ``data_write``, ``error_first``, ``hreadyout``,
       ``hresp``, ``commit``, ``live_enable``, ``irq_enable``,
       ``status_error``, ``status_overrun``, ``irq_frame``, ``irq``;
       ``u_cfg_sync``: ``request``, ``remembered``, ``release_wait``,
       ``u_held_sync.q``
   * - irq
     - hclk
     - north
     - ``irq``
     - 1
     - ``u_regs.irq``

``u_reset_sync.rst_fanout`` is a port register of two classes on opposite
edges, because ``pix_ready`` and ``res_valid`` are masked by the core reset.
It drives the reset of the whole core and stays where the placer puts it.

Placement
---------

A first version moved only the registers. Their input logic stayed where the
timing-driven placement had put it, about 200 um inside the die, so the
pixel and ``frame_sync`` paths ran from the pin to that logic and back to
the register. The placed worst slack at SS went from +25.7 ps to -75.0 ps
(TNS -1,822 ps), and the routed ``frame_sync`` path read -45.7 ps::

    330.0  725.9 v input external delay
     24.1  753.9 v input2/Y (BUFx12f_ASAP7_75t_L)
     ... four inverters out to the stream controller's logic ...
     49.2  910.9 v _146740_/Y (AO332x1_ASAP7_75t_L)
     ... four inverters back to the pin edge ...
    -45.7   slack (VIOLATED)

The registers are now held (FIRM) at their new places while an incremental
timing-driven placement brings their logic to them, and are freed for the
legalization. The placed worst slack is then +5.6 ps, on a match segment
path rather than a port path, and the legalized wire length is 409,000 um
against 383,000 um before.

Clock leaves
------------

The tree builder puts the port registers on its own leaves, and at the tree
stage of build p3 they were within 15.3 ps of the mean. The five leaves of
the west pixel and ``frame_sync`` registers held nothing else, so their own
buffers were tried on every net up to the root in each of BUFx8, BUFx12f
and BUFx16f. BUFx12f on their first feed came nearest (9.4 ps at worst,
from 15.3). A level of the tree moves the arrival by 20 to 30 ps, which is
too coarse for these registers. Two leaves that mix port and other registers
got a new BUFx8 for their three ``u_res_out`` registers (2.4 to 1.9 ps).
On the other 13 leaves no candidate beat the tree's own result, so they were
left as built. The hclk registers were within 1.5 ps of their mean from the
start.

Before and after
----------------

Both builds were routed at 4 threads. Before is the flow of commit f050a84
in ``a2`` (route-6). Its table was written by
``flow/port_report.tcl`` on that routed database with the routing stage's
own extraction. After is build ``p3`` with the
flow of commit 4220903, whose port scripts differ from the committed ones in
comments only. Arrivals are the middle of early and late at each register's
clock pin, less the clock's mean. Setup is at SS, hold at FF, in function
mode. The distance is that of the farthest register from its nearest pin,
with ``rst_fanout`` left out.

.. list-table::
   :header-rows: 1

   * - class
     - setup (ps)
     - hold (ps)
     - SS arrival (ps)
     - FF arrival (ps)
     - distance (um)
   * - pixel
     - 47.4 / 45.7
     - 18.4 / 21.8
     - -8.0..8.5 / -10.1..10.0
     - -3.7..7.6 / -6.6..4.8
     - 225.4 / 14.7
   * - frame_sync
     - 52.1 / 31.8
     - 21.5 / 21.0
     - -5.8..-5.3 / 8.7..10.0
     - -2.4..-0.1 / 3.6..4.8
     - 196.7 / 12.3
   * - res_ready
     - 35.5 / 28.0
     - 19.0 / 17.6
     - -11.6..4.7 / -8.9..-1.7
     - -9.2..6.3 / -2.5..2.1
     - 247.7 / 13.0
   * - result
     - 61.0 / 89.8
     - 26.9 / 20.8
     - -7.6..4.7 / -10.1..-1.7
     - -1.8..6.3 / -6.6..2.1
     - 17.3 / 13.0
   * - ahb
     - 388.2 / 376.7
     - 14.9 / 15.6
     - -1.5..0.8 / -1.6..1.0
     - -1.1..1.0 / -2.1..1.4
     - 52.2 / 26.5
   * - irq
     - 640.5 / 609.7
     - 47.9 / 62.0
     - -0.8 / 0.8
     - -0.2 / 0.7
     - 31.5 / 26.5

.. list-table::
   :header-rows: 1

   * - build
     - SS setup WNS (ps)
     - FF hold WNS (ps)
     - mean arrival SS / FF (ps)
     - register skew SS (ps)
     - cells
     - cell area (um2)
   * - before (a2)
     - +33.6
     - +7.1
     - 333.9 / 203.5
     - 33.3
     - 96,663
     - 39,649
   * - after (p3)
     - +17.9
     - +12.2
     - 325.8 / 199.0
     - 40.4
     - 96,197
     - 39,598

Cells exclude fill, decap and tap cells and the 20 SRAMs. The skew is the clock report's
spread of late arrivals over all core_clk registers.

The registers now sit 12 to 27 um from their pins, and every port register
stays within 10.1 ps of the mean at both corners, as it did before (11.6 ps
at most). The result outputs gained 29 ps of setup. The two narrow inputs
lost setup: ``frame_sync`` 20 ps and ``res_ready`` 7.5 ps. Their paths are now
short, and with ``-min 0`` against the mean a short path needs delay for
hold at FF. Hold repair put it on the port buffer's output, ahead of every
load, where it lies on the setup path as well::

    330.0  682.2 v input external delay
     26.7  712.2 v input2/Y (BUFx2_ASAP7_75t_L)
     87.5  799.7 v hold9905/Y (HB4xp67_ASAP7_75t_L)
     ...
     31.8   slack (MET)       frame_sync to u_stream.ready

``res_ready`` has a HB1xp67 of 36.9 ps in the same place. The design's worst
setup path moved from the ports into the match segments
(``u_match_lr.g_seg[1].u_seg.best_index[2]``, +17.9 ps), whose placement the
incremental placement changed. Hold at FF was met in every class, 15.6 ps
at the least (``ahb``).

First stages of the input classes
---------------------------------

These are read from the RTL and from the worst paths of the before build.
The RTL is unchanged.

``pix_valid`` is the widest input. It reaches 78 registers: both skid
entries (32 bits) through their load enables, the port counters ``in_x``
and ``in_y`` (26), ``frame_rows`` (13), and the state, ready and count
registers. ``transfer``, ``take_pair`` and ``push`` combine it with the
state and the skid count before the enables fan out, so its worst path
crosses eight cells and an inverter driving 16 loads, 305 ps from the pin at
SS::

    240.0  600.6 v input external delay
     43.1  715.6 v remap6893/Y (AND2x6_ASAP7_75t_L)      fanout 5
     37.3  779.8 v remap6348/Y (XOR2x2_ASAP7_75t_L)
     26.0  825.0 v rebuffer4997/Y (INVx4_ASAP7_75t_L)    fanout 16
     54.4  879.4 v _143531_/Y (AO332x1_ASAP7_75t_L)
     47.4   slack (MET)       pix_valid to u_stream.skid_head[8]

The skid buffer could decode its head and tail enables for both outcomes of
``pix_valid``, as the ``ready`` register already does, so that the port only
selects between them. An input register stage would take the fan-out off
the port entirely, but it adds a cycle to the ``pix_ready`` loop and needs a
third skid entry. ``pix_left`` and ``pix_right`` each reach only the two
skid bits of their position through one multiplexer.

``frame_sync`` reaches 6 registers through four or five cells. Its term in
the state logic, ``cut``, waits for ``last_pair``, so its slowest path is
the ``pix_valid`` path above. It is neither deep nor wide.

``res_ready`` reaches 34 registers through only two gates (``stay`` and
``pop``), but then through two buffer levels with fanouts of 22 and 21 to
the 20 load enables of ``head_values``, the head flags, the count, the
credit and the pointers. Its worst path at HEAD was the tightest of all
port classes::

    300.0  660.6 v input external delay
     22.0  726.0 ^ _090330_/Y (AND2x2_ASAP7_75t_L)
     37.3  763.3 ^ hold8162/Y (HB1xp67_ASAP7_75t_L)
     29.6  793.0 v _090331_/Y (INVx4_ASAP7_75t_L)        fanout 22
     29.5  837.5 ^ rebuffer15672/Y (BUFx6f_ASAP7_75t_L)  fanout 21
     35.5   slack (MET)       res_ready to u_res_out.credit

A register slice that samples ``res_ready`` into one flop, with one more
queue entry for the cycle it adds, would leave the port a single load.

The AHB-Lite inputs reach at most 19 registers each. ``accept`` feeds the
ten ``data_word`` enables and the response registers. ``hwdata`` passes the
13-bit limits of ``row_len`` and ``rows`` on its way to ``live_row_len`` and
``live_rows``. These are the deepest first stages of any input, but the
class keeps 377 ps of setup in the 1683.5 ps fabric period.

On the output side, ``res_valid`` and ``pix_ready`` are ANDed with the core
reset from ``u_reset_sync.rst_fanout``, which cannot sit beside either pin.
After the change that path is the worst of the result class (+89.8 ps
routed, +14.3 ps at the tree stage). A copy of the reset register for the
two masks would let it be placed at the pins like the others.

Sign-off on the after build
---------------------------

``signoff run signoff/stereo_occ.toml --only clocks,slack`` ran on build
``p4``, a copy of p3 taken through the ECO and
final stages (the ECO stage found nothing to repair). Both checks passed::

    PASS  slack        36 of 36 items passed, 488 s
    PASS  clocks       16 of 16 items passed, 1147 s
    figures: period_ns=0.6734 setup_slack_ns=0.020883 hold_slack_ns=0.003059

Function-mode setup at SS was +20.9 ps and hold at FF +9.6 ps. The worst
hold, +3.1 ps, is in scan shift at FF. The clocks check counts the scan
chains' end registers as port registers too (146 on core_clk, 171 on hclk),
and its worst offsets from the mean were 12.8 ps at SS
(``u_stream.thresh_right[0]``, a chain end), 10.0 ps at TT and 11.6 ps at FF,
against a limit of 33.7 ps. The run-wide ``port_skew_ns`` was 21.9 ps.

On the flow of 6348816
----------------------

Build ``p5`` ran the flow of commit 6348816,
which since f050a84 also cuts clock gate groups at gaps between their
registers, places the memory straps every 1.35 um and can start the
placement from a given scan netlist. The port scripts ran unchanged there:
16 leaf nets held port registers and six new leaf buffers were kept. Routed,
the design's setup WNS at SS was +28.1 ps and hold at FF +11.6 ps, and every
port register lay within 11.2 ps of the mean.

.. list-table::
   :header-rows: 1

   * - class
     - setup (ps)
     - hold (ps)
     - SS arrival (ps)
     - FF arrival (ps)
   * - pixel
     - 38.6
     - 19.0
     - -11.2..0.4
     - -9.8..-2.9
   * - frame_sync
     - 28.8
     - 20.8
     - 0.1..0.4
     - -3.4..-3.0
   * - res_ready
     - 45.2
     - 19.0
     - -9.2..-3.7
     - -0.1..3.0
   * - result
     - 89.5
     - 24.6
     - -9.2..-0.4
     - -3.3..3.0
   * - ahb
     - 379.0
     - 16.4
     - -1.0..1.6
     - -0.9..1.3
   * - irq
     - 607.7
     - 62.2
     - 1.5
     - 1.1

Not checked
-----------

- No sign-off was run on the before build, so the gap between the flow's
  figures and sign-off's is known for the after build only.
- Each build is one placement. The match segment paths that lost 15.7 ps
  may move by that much in another placement.
- The routing stage reads one SPEF for both corners, as its own timing
  report does, and the table at the tree stage is written before the hold
  repair of scan shift, since the shift constraints replace the function
  mode's there.
- No sign-off was run on build p5.
