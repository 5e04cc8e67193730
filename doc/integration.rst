Integrating stereo_occ
======================

``stereo_occ`` is the stereo occlusion classifier of the 3D display
processor. It sits between the rectifier and the multiview renderer. The
rectifier sends it one rectified luma pair per cycle, and the renderer takes
one result per pair, which holds each view's disparity and class (visible,
occluded or disoccluded) after a 3x3 median. Software sets the block up and
reads its per-frame counts over an AHB-Lite slave. What the block computes is
in the specification (``doc/specification.rst``), and its ports, registers and
the behaviour at each port are in the interface document
(``doc/interface.rst``).

The block is an ASAP7 hard macro with 20 SRAMs. Its data path runs on
``core_clk`` at 1.485 GHz and its registers on ``hclk`` at 594 MHz. The stream
runs west to east across the die, so the pixel inputs face the rectifier on
the west edge and the results face the renderer on the east edge. The
AHB-Lite port and ``irq`` are on the north edge, scan and test on the south
edge, and both clocks enter at the southwest corner, beside the display PLL.
Signals use M1 to M7, and M8 and M9 carry the supply. Two revisions share the
scan netlist. Revision A fills 52% of its core, and revision B is narrower and
fills 57% (see "Revision B").

Views
-----

``make handoff`` writes the views of revision A into
``$(BUILD)/handoff/a``. With ``HANDOFF_REVISION=b`` it reads revision B's
layout from ``$(BUILD)/revb`` and writes ``$(BUILD)/handoff/b``. With
``HANDOFF_RELEASE=1.1`` it takes release 1.1, ECO 1's layout of that
revision in ``$(BUILD)/eco1/a/final`` or ``$(BUILD)/eco1/b/final``, and
writes ``$(BUILD)/handoff/1.1/a`` or ``b``. With ``HANDOFF_RELEASE=1.2`` it
takes release 1.2, the spare stage's layout in ``$(BUILD)/spares/a/final``
or ``b/final``, writes ``$(BUILD)/handoff/1.2/a`` or ``b``, and adds
``spares.csv``, the list of spare cells (group, cell, instance, master,
location, orientation and tie net). With ``HANDOFF_RELEASE=1.3`` it takes
release 1.3, ECO 2's layout in ``$(BUILD)/eco2/a/final`` or ``b/final``,
writes ``$(BUILD)/handoff/1.3/a`` or ``b``, and marks the spare cells that
ECO 2 uses in the column ``used_by`` of ``spares.csv``. ``make handoff-all``
writes all eight. With ``HANDOFF_RELEASE=2.0`` it takes release 2.0, the
1.65 GHz grade's final layout with its spare groups in
``$(BUILD)/fast/release/final``, reads the grade's SDC at 606.1 ps and the
LVT and SLVT libraries, and writes ``$(BUILD)/handoff/2.0/a`` with
``spares.csv``; the grade has no revision B. The target only reads a finished layout and starts no
stage of the flow. It stops if an input is missing (run ``make final``,
``make eco1``, ``make spares`` or ``make eco2`` first) or if a view comes
out empty. The table names release 1.0's sources; releases 1.1 to 1.3
take every view from the final stage of ECO 1, of the spare stage or of
ECO 2, which writes the database, DEF, netlist, SPEF and GDS of one layout.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made from
   * - ``stereo_occ.gds``
     - the layout, with the SRAMs as their LEF abstracts, because the kit has
       no drawn layout of them
     - the final stage's GDS
   * - ``stereo_occ.v``
     - the final netlist with the scan chains, clock tree and repair buffers,
       without fill, decap and tap cells
     - the final stage
   * - ``stereo_occ_ss.spef``, ``stereo_occ_ff.spef``
     - parasitics of the routed wires. The kit has one set of extraction
       rules, so both files hold the same extraction and the corners differ
       only in the cells' libraries.
     - the ECO stage's extraction
   * - ``stereo_occ.lef``
     - the abstract: signal pins on M4 and M5 at the die edge, VDD and VSS
       straps on M9 as pins, and an obstruction over the whole die on each
       layer that the block uses
     - the ECO stage's database
   * - ``stereo_occ_ss.lib``, ``stereo_occ_ff.lib``
     - timing models of function mode at SS and FF
     - the ECO stage's database and SPEF, one session for each corner
   * - ``stereo_occ_func.sdc``, ``stereo_occ_shift.sdc``
     - the block's constraints of function and shift mode, which stand alone
     - ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - ``integration.rst``, ``pins.rst``
     - this document and its pin tables
     - ``doc/integration.rst`` and ``doc/pins.rst``

The final stage writes the ECO stage's database out unchanged, so every view
describes the ECO stage's layout. Both ``make handoff`` and
``make handoff-check`` stop with "is not the layout of" when the final DEF
differs from ``eco/stereo_occ.def`` byte for byte, which happens when a
final stage is left over from an earlier layout. Every session that reads the
SPEF stops as well when a driver with a load has no parasitics or only part
of them, because a SPEF of another layout is otherwise read with warnings
only.

Each model is written in a session with one corner loaded, since with both
loaded the fast model got the slow clock-to-output. The models are written
from the function-mode SDC without its ``set_driving_cell`` lines, because
the model writer would otherwise count the port driver into every arc.

The committed SDCs take the mean clock arrival from a procedure of the
sign-off tool, which an integrator does not have. ``flow/handoff_sdc.tcl``
reads each committed SDC on the final DEF and the ECO stage's SPEF at SS and
FF, and writes it again with each mean arrival replaced by the clock pin of
the register nearest the mean, for example
``-clock core_clk -reference_pin [get_pins {...}/CLK]``. One pin serves both
corners, while sign-off chooses the pin at each corner alone, so the delivered
SDC's port slacks can differ from sign-off's by a few picoseconds. These SDCs
time the block flat, from its netlist and SPEF.

``make handoff-check`` reads the views back. It compares the abstract's pins
with the final DEF, the port slacks of the delivered SDC with those of the
committed SDC in a plain session, and the block as its abstract and model in a
wrapper with its flat timing. A model may be at most 5 ps optimistic
(``HANDOFF_BOUND``). The views of both revisions from the build of the
``make signoff`` run (runs, "Sign-off of both revisions from one make
signoff"), whose layouts equal route-7's and revb-5's, were read back with
every check and passed. The models are at most 2.5 ps optimistic (revision
B's AHB-Lite inputs at FF), and up to 31 ps pessimistic at the result
outputs at SS, where flat timing
gives back the clock path that a port's register shares with the reference
pin.

Each model is written in a session with only its own corner's libraries
loaded. Every readback also reads the SS model as the FF one, which must
fail at FF: on the views of both releases it did, with the hold of each
class of outputs 123 to 213 ps too optimistic at its worst port (runs, "Sign-off's corrected notes on closing,
read against the flow").

The SPEF is the flow's extraction, not sign-off's. ``make slack-gap`` on
the layouts of both releases (runs, "Sign-off's corrected notes on closing,
read against the flow"), in function mode, found the flow reading the
endpoints near sign-off's worst at most 3.0 ps better than sign-off in setup
and at most 5.1 ps better in hold; on route-6 it had been 3.7 and 6.7 ps. The
ECO stage repairs below margins of 4 ps (setup) and 7 ps (hold). Reading
that SPEF once for each corner rather than once for both gave the same
endpoint slacks.

Pins
----

The tables below are generated by ``scripts/pin_table.py`` from the outline
script and checked against the routed DEFs of route-7 (revision A) and revb-5
(revision B). The pins on the west, north and south edges and the clock entry
have the same place in both revisions.

.. include:: pins.rst

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - function mode
     - shift mode
     - setup / hold uncertainty
     - registers
   * - ``core_clk``
     - 673.4 ps (1.485 GHz)
     - 5 ns
     - 20 ps / 8 ps
     - data path, SRAMs, scan chains 0 to 15
   * - ``hclk``
     - 1683.5 ps (594 MHz)
     - 5 ns
     - 50 ps / 8 ps
     - AHB-Lite slave and registers, scan chain 16

The two clocks are asynchronous. Every path between them lies inside the
block and is bounded by its own SDC, and no port path crosses, so a top needs
no crossing bound of its own. It must still declare the two clocks
asynchronous where it times both.

``core_clk`` enters through a trunk of BUFx16f buffers. The first stands
beside the pin, the second where the west strip meets the channel between the
two rows of line buffer SRAMs, and from there a wide M6 wire runs east along
the channel to the root of the tree. The specification allows at most 380 ps
of insertion delay and 60 ps of skew at the registers and SRAM clock pins.
``hclk`` drives 217 registers through a small tree of its own, and 218 in
release 1.1.

The port budgets count from the mean clock arrival at the block's registers,
so the top balances the rectifier's and the renderer's registers to that
arrival. The arrivals of the latest runs at SS and FF are in "Figures of the
latest runs". A register of the top that is clocked earlier or later than the
block's mean arrival gains or loses that difference on its port path, as
shown under "Port budgets".

Port budgets
------------

The SDCs take each input as driven by a BUFx4 (LVT) and each output as
loading 5 fF. Each budget is the time that the top may spend outside the
block, counted from the block's mean clock arrival. Every minimum delay is
0 ps. What each class leaves inside the block against its budget is in
"Figures of the latest runs".

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input budget
     - output budget
   * - ``pix_left``, ``pix_right``, ``pix_valid``
     - ``core_clk``
     - 240 ps
     -
   * - ``pix_ready``
     - ``core_clk``
     -
     - 240 ps
   * - ``frame_sync``
     - ``core_clk``
     - 330 ps
     -
   * - ``res_ready``
     - ``core_clk``
     - 300 ps
     -
   * - ``res_left_*``, ``res_right_*``, ``res_sof``, ``res_eol``, ``res_valid``
     - ``core_clk``
     -
     - 270 ps
   * - AHB-Lite inputs, ``hresetn``
     - ``hclk``
     - 900 ps
     -
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - ``hclk``
     -
     - 850 ps
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``core_clk``
     - 240 ps
     - 270 ps
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``hclk``
     - 240 ps
     - 270 ps
   * - ``core_rst_n``
     - ``core_clk``
     - bound of 336.7 ps
     -

For example, ``pix_left`` has an input budget of 240 ps. If the rectifier's
output registers are clocked at the block's mean arrival, their
clock-to-output and the wires up to the pin may take 240 ps at SS. Clocking
them 10 ps earlier gives the rectifier 10 ps more, and takes 10 ps from the
hold slack of the pixel inputs at FF (15.6 ps on route-7) before the
rectifier's own minimum delay is counted. On the output side, a renderer
register clocked late uses the hold slack of the results in the same way.
In function mode the scan inputs have the least hold slack of all ports, so
the scan drivers of the top should not be clocked early against the block.

``scan_en`` and ``test_mode`` are held by case analysis in both modes, so
they are not timed. In shift mode every port,
``core_rst_n`` included, has 40% of the 5 ns period (2 ns) on each side,
against the mean arrival of its own clock. Hold at the ports is the same in
both modes. In shift mode ``core_rst_n`` is a plain input. Its hold at FF is
the block's tightest in sign-off on route-7.

``core_rst_n`` is asynchronous in function mode. The block bounds it by
``set_max_delay -ignore_clock_latency`` of half a core cycle to the first stage
of the reset synchronizer, with no hold check. The models can't hold the
bound, and show a plain setup and hold check against ``core_clk`` instead. At
the top, set ``set_false_path -hold`` to the block's ``core_rst_n`` pin, and
bound the path from the reset source to the pin by the bound's slack at SS in
"Figures of the latest runs".

The models hold the port arcs of function mode only, and no model is written
for shift mode, which is timed flat with ``stereo_occ_shift.sdc``. A model is
somewhat pessimistic against flat timing. Flat timing credits the clock path
that a port's register shares with the reference pin, and a model can't, so
an output or a hold check may read worse by up to the reference pin's early to
late spread. In the readback of revb-5 that spread was 51.0 ps for
``core_clk`` at SS (runs, "Hand-off views and their readback").

Resets
------

Both resets are active low, and both domains use synchronous resets inside,
so each clock must run while its reset is asserted. At power-up both resets
must be asserted together with both clocks running. ``hresetn`` must stay low
until at least three ``hclk`` cycles after ``core_rst_n`` has been low for five
``core_clk`` cycles, and ``core_rst_n`` must stay low for at least eight
``core_clk`` cycles. Then either may be released first. The synchronizers of
the crossings have no reset, so the fabric must not leave reset before the
core's reset has cleared its side of the counts handshake. After power-up
either reset may be used alone, for the lengths in the table.

.. list-table::
   :header-rows: 1

   * - reset
     - timing
     - what it does alone
     - afterwards
   * - ``core_rst_n``
     - asynchronous. Through a two-stage synchronizer and a fan-out register,
       the internal reset starts and ends on the third ``core_clk`` edge after
       the pin falls or rises (the fourth if the first stage goes
       metastable), and ``pix_ready`` and ``res_valid`` follow within five
       edges. ``core_rst_n`` must be held low for at least eight
       ``core_clk`` cycles each time it is asserted.
     - stops the stream at once, loses the frame in progress with its counts
       and may lose an outstanding counts transfer. It clears the applied and
       pending configuration (ENABLE = 0) and leaves the fabric registers as
       they were. An outstanding configuration transfer finishes after the
       reset, and is sent again if the reset cleared what the core had taken,
       unless the reset started in the late window that the interface
       document gives under "Resets".
     - ``pix_ready`` is 1 in the first cycle after the internal reset ends,
       and pairs are discarded until software commits a configuration again
       (STATUS.CORE_CFG reads 0 until then) and a ``frame_sync`` starts a
       frame.
   * - ``hresetn``
     - synchronous to ``hclk`` and used as it is, with the AHB-Lite input
       budget. ``hresetn`` must be held low for at least four ``hclk`` cycles
       each time it is asserted.
     - returns every register but STATUS.CORE_CFG, which always shows the
       core's level, to its reset value, clears a remembered commit
       and holds ``irq`` at 0. The stream runs on with the configuration that
       the core has applied and any that is pending. An outstanding
       configuration transfer completes or is abandoned, never mixed, and an
       outstanding counts transfer is delivered after the reset. Frames that
       end while the reset is held are dropped as overruns, except the first.
     - the slave takes a transfer in the first cycle after ``hresetn`` rises.
       A commit sends the registers as they are, so software programs them
       again before it commits.

In test mode ``test_mode`` bypasses the reset synchronizer, so the tester
drives the core reset directly from ``core_rst_n``.

Power
-----

The supply pins are the VDD and VSS straps on M9 in the pin tables, 18 on
each rail in revision A and 16 in revision B, in pairs 21.6 um apart. The
abstract blocks M9 over the whole die, so the top's grid meets the block on
those pin shapes only. Inside, the M1 and M2 rails are strapped on M5 every
2.7 um (every 1.35 um across the SRAMs), on M6 every 5.4 um and on M8 in
pairs every 21.6 um, up to M9. The grid is sized for 0.3 W.

The IR drop limit is 3% of the 0.7 V supply (21 mV) on each rail. In a
hierarchy this limit is shared out between the levels, since their drops add.
The block's static drop is measured from ideal supplies on all of its M9
straps, along their whole length, so the drop of the top's grid down to those
straps comes on top of it. On route-7 and revb-5 the block drops about 1.6%
on VDD and 1.4% on VSS, about half of the limit, and leaves about 1.4%
(10 mV) of VDD to the levels above. The figures of each run are in "Figures of
the latest runs". The worst VDD drop lies at a visibility SRAM of the east
group (``u_median_right.u_class_row_0.u_ram``) in both revisions. There the
memory straps used to stand every 2.7 um, and route-6 dropped 3.06%.

The drop counts each SRAM at a fixed power (3 mW for a 256x128, 1 mW for a
256x32) and the cells at the workload's activity, so it is an estimate.

Scan and test
-------------

The block has 17 scan chains. Chains 0 to 15 are clocked by ``core_clk`` and
stitched by location in 16 stripes of the die, west to east. Chain 16 holds
the ``hclk`` registers. Every chain runs from ``scan_in[n]`` to
``scan_out[n]``. The scan flops (SDFHx1) have only an inverting output, so a
chain with an odd number of flops delivers its input inverted. No chain ends
on a synchronizer's first stage.

.. list-table:: Chains of run route-7, traced and shifted in its final netlist
   :header-rows: 1

   * - chains
     - clock
     - flops each
     - output
   * - 0 to 6, 8 to 14
     - ``core_clk``
     - 1,449
     - inverted
   * - 7, 15
     - ``core_clk``
     - 1,450
     - not inverted
   * - 16
     - ``hclk``
     - 217
     - inverted

In shift mode both clocks run at 200 MHz, and ``scan_en`` and ``test_mode``
are 1. The clock gates are then opened through their test pin, and
``test_mode`` bypasses the reset synchronizer. A full load takes 1,450 shift
cycles, 7.25 us. ``scan_en`` reaches the flops through a tree of BUFx4
buffers. In function mode both test pins must be held at 0, which the
function-mode SDC assumes by case analysis.

Revision B keeps these chains as they are. Traced in the final netlist of
revb-5, its 17 chains hold the same flops in the same order as route-7's, and
sign-off's frozen check on revb-5 found no change of logic, pins or pin order
against revision A's scan netlist. The scan shift testbench
(``scripts/scan_shift.py``) shifted 1,549 cycles through the final netlists of
both runs without timing, and every chain delivered its pattern with no
mismatch and no unknown bit.

Revision B
----------

Revision B keeps the netlist, the height and the west edge of revision A and
narrows the core to 348.246 um, so that the same scan netlist fills 57% of it.
Every memory, the west, north and south pins and the clock entry stay at the
same coordinates, because the east group of memories is placed from revision
B's east edge and ends at least 20 um west of it in both revisions. Only the
east pins move, to revision B's east edge, with the same order, pitch and
height. The grid script places the straps from the core origin at the same
pitch, so revision B keeps the 16 strap pairs that lie west of its east edge.
The pin tables give both revisions.

The layout of revision B starts from the scan netlist that revision A's
placement writes, and its repair may only size cells and add buffers, so the
logic and the scan chains are those of revision A. Run revb-5 was built on the
same flow as route-7, and sign-off's frozen, slack, electrical, clocks and ir
checks passed on it. The same run's goals check ended in an error, because a
run of selected checks measures none of the figures that the goals name, so
the die area goal was not judged.

For a top, revision B differs in its figures rather than its interface. Its
cells draw about the same power from 9% less core area, and its IR drop is
that of revision A within 0.01%. Its mean ``core_clk`` arrival is a few
picoseconds earlier, and it has less setup slack at the west inputs and
inside the block, where a path from ``u_res_out.last_taken`` to
``u_stream.ready`` crosses the die. Its views are written and read back by the
same targets as revision A's, with ``HANDOFF_REVISION=b``.

Release 1.1 (ECO 1)
-------------------

Release 1.1 is ECO 1 on the routed layout of each revision of release 1.0.
For an integrator it changes the following, and nothing else:

* CTRL bit 3, ERR_IRQ_EN, lets STATUS.ERROR and STATUS.OVERRUN raise ``irq``
  (interface document, "Register map" and "Counts and interrupt"). A driver
  writes CTRL whole, with ERR_IRQ_EN in every write, and never by
  read-modify-write.
* Scan chain 16 holds 218 flops and delivers its input not inverted, in both
  revisions. The new flop follows ``u_regs.irq_enable`` in the chain. The
  other 16 chains are unchanged, and a full load still takes 1,450 shift
  cycles.
* ``hclk`` drives 218 registers.
* The netlist, GDS, SPEF and timing models are those of the ECO layout.

Ports, pins, pin order, the outline, the memories, the power straps and the
clock tree cells are those of release 1.0: sign-off's frozen check of each
revision compares the ECO layout with that revision's release 1.0 final
DEF, and ``make handoff-check`` with ``HANDOFF_RELEASE=1.1`` also compares
the abstract of release 1.1 with release 1.0's routed DEF, pin by pin and
shape by shape. An abstract of release 1.0 therefore stands for release 1.1
in a top's floorplan, but the timing models, the netlist and the SPEF must
be those of release 1.1.

The figures of release 1.1 come from the ``make signoff`` run of the run
record "ECO 1 on both revisions: release 1.1" (flow of commit e956ac1), which
rebuilt release 1.0 with the same figures as "Figures of the latest runs"
gives. Where a cell gives two figures, the first is at SS and the second at
FF. The run record's tables compare every figure of the two releases.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A, 1.0 / 1.1
     - revision B, 1.0 / 1.1
   * - ``core_clk`` insertion delay, skew
     - unchanged (clock tree check)
     - unchanged (clock tree check)
   * - ``hclk`` insertion delay, mean (flow)
     - 178.0 / 178.7 ps, 119.2 / 119.6 ps
     - 180.1 / 180.4 ps, 116.3 / 116.4 ps
   * - sign-off's arrival at the register that the budgets count from,
       ``core_clk`` and ``hclk``
     - 325.8 and 165.1 / 166.0 ps, 208.0 and 111.3 / 111.7 ps
     - 320.3 and 169.5 / 169.8 ps, 204.0 and 110.3 / 110.5 ps
   * - worst setup slack at SS, function mode (sign-off)
     - +29.4 / +27.4 ps
     - +3.9 / +3.9 ps
   * - worst hold slack at FF (sign-off)
     - +6.8 / +6.4 ps
     - +5.2 / +5.2 ps
   * - AHB-Lite outputs, setup at SS (flow, worst port)
     - +379.0 / +347.1 ps
     - +332.5 / +298.9 ps
   * - static IR drop, power
     - unchanged (1.56% and 1.43%, 225.6 mW)
     - unchanged (1.56% and 1.42%, 225.0 mW)

The new flop and ECO 1's cones load the released address decode of the read
mux, so the AHB-Lite class's worst port loses 32 ps (A) and 34 ps (B) of its
large margin, and ``hrdata[9]`` of revision B 44 ps (+342.8 ps before,
+298.9 ps after, in the flow). Revision A's worst setup and hold paths, from ``frame_sync`` and
``core_rst_n``, keep their cells and delays; sign-off counts their budgets
from the register nearest the mean clock arrival, and after the ECO a
neighbouring register, 2.0 ps later at SS and 0.4 ps earlier at FF, is the
nearest. A top that balances its registers to the block's mean arrival sees
no change on these ports. The other port classes of both revisions are
within 2 ps of release 1.0 in the flow, for the same reason.

The models of release 1.1 were read back like release 1.0's
(``make handoff-check`` with ``HANDOFF_RELEASE=1.1``, on build ``e2`` of the
same run record, whose layouts equal the ``make signoff`` run's): every
budgeted port of both revisions within its bound at SS and FF.

Release 1.2 (spare cells)
-------------------------

Release 1.2 adds spare cell groups to release 1.1 of each revision, so that
a later fix can be made in the metal layers alone. Nothing else changes for
an integrator:

* Ports, pins, pin order, the outline, the memories, the power straps, the
  clock tree, the logic and every placed cell are those of release 1.1
  (sign-off's frozen check), and the abstract's pins equal release 1.0's
  (``make handoff-check`` with ``HANDOFF_RELEASE=1.2``).
* The netlist holds 1,488 spare cells in revision A and 1,320 in B, in 124
  and 110 groups of 12, each named ``spare_<column>_<row>_<cell>`` with its
  inputs on the group's tie net and its outputs open. Equivalence with
  release 1.1's RTL is unchanged, since no spare cell reaches a port or a
  register.
* The spare flops are on no chain and have their clock pin tied, so the 17
  chains, their lengths and polarities, the shift cycles and the clock tree
  are those of release 1.1.
* Leakage grows by the spares' own (about 1.5 uW at TT), and the timing,
  IR drop and power figures are release 1.1's within the amounts in the
  table below.

The groups lie on a 24 um grid, with those under a memory moved into the
memory channels, the channel between the memory rows or the core's edge,
and eight more among the control units. Every standard-cell site is within
20 um of a whole group. ``spares.csv`` of the hand-off gives every cell's
place. A metal-only change connects the cells that it needs and leaves the
rest tied. A spare flop must take its clock from a leaf of the same clock,
behind the same gate, as the registers that it joins (for the AHB-Lite
registers an ungated ``hclk`` leaf), and the change must measure that
leaf's skew and the flop's hold at FF, where the margin is 5 to 7 ps
(specification, "Spare cells and metal-only changes (release 1.2)"). The
views of such a change replace all of release 1.2's but the abstract.

The figures of release 1.2 come from the ``make signoff`` run of the run
record "Spare cells: release 1.2" (flow of commit d05d624), and release
1.1's from the same run's slack, placement, power and ir checks of release
1.1. The run record's tables compare every figure of the two releases.
Where a cell gives two figures, the first is at SS and the second at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A, 1.1 / 1.2
     - revision B, 1.1 / 1.2
   * - ``core_clk`` insertion delay and skew (clock tree check), ``hclk``
       (flow)
     - unchanged
     - within 0.1 ps (367.4 / 367.5 ps max at SS)
   * - port class slacks (flow)
     - within 0.2 ps
     - within 0.1 ps
   * - worst setup slack at SS, function mode (sign-off)
     - +27.4 / +27.4 ps
     - +3.9 / +3.9 ps
   * - worst hold slack at FF (sign-off)
     - +6.4 / +7.9 ps
     - +5.2 / +5.2 ps
   * - static IR drop, power
     - unchanged (1.56% and 1.43%, 225.6 mW)
     - unchanged (1.56% and 1.42%, 225.0 mW)
   * - leakage at TT
     - 2.692 / 2.694 mW
     - 2.690 / 2.692 mW
   * - placed cells, utilization
     - 96,608 / 98,096, 54.33 / 54.57%
     - 94,549 / 95,869, 59.25 / 59.49%

In revision A the port paths from ``frame_sync``, ``core_rst_n`` and
``scan_in`` and to ``res_valid`` and ``scan_out`` move by 1.3 ps at TT and
1.5 ps at FF, in opposite directions for inputs and outputs, with their
cells and delays unchanged. Sign-off counts these budgets from the register
nearest the mean clock arrival, and a neighbouring register became that
reference, as it did in release 1.1. A top that balances its registers to
the block's mean arrival sees no change.

Release 1.3 (ECO 2)
-------------------

Release 1.3 adds an interrupt for a finished configuration commit,
IRQ_STATUS bit 1 (CFG_DONE) with its enable in CTRL bit 4 (CFG_IRQ_EN). The
change is made in the metal layers alone on release 1.2 of each revision,
with 24 of its spare cells. For software:

* CFG_DONE is set when a commit has reached the core and no further
  transfer is outstanding, that is when CTRL.COMMIT falls to 0. It is set
  whatever its enable, so IRQ_STATUS reads bit 1 after every finished
  commit, and it is cleared by writing 1.
* With CFG_IRQ_EN at 0, ``irq`` is as in release 1.1. A driver that sets it
  commits, waits for ``irq``, and clears CFG_DONE, instead of polling COMMIT.
* A core reset after the acknowledge can leave CFG_DONE set while
  STATUS.CORE_CFG reads 0, so the driver reads CORE_CFG before it trusts
  the configuration. The interface document gives the rules.

For an integrator:

* Ports, pins, pin order, the outline, the memories, the power straps, the
  clock tree buffers and every placed cell, fill included, are those of
  release 1.2 (sign-off's frozen check with the base layers kept), and the
  abstract's pins equal release 1.0's (``make handoff-check`` with
  ``HANDOFF_RELEASE=1.3``).
* Scan chain 16 holds 220 flops (218 before) and still delivers its input
  not inverted, in both revisions. The two used spare flops,
  ``spare_05_07c_flop`` and ``spare_05_07_flop``, sit after
  ``u_regs.err_irq_enable`` in it. The other 16 chains are unchanged.
* ``hclk`` drives 220 registers. The two new ones hang on existing leaf
  nets, and each arrives within 0.4 ps of its leaf's other registers.
* ``spares.csv`` of the hand-off marks the 24 used cells in its column
  ``used_by``. Five groups beside ``u_regs`` are no longer whole, so a site
  there can now lie up to 29.3 um (revision A) from a whole group.
* The views of release 1.3 replace all of release 1.2's but the abstract.

Release 2.0 (1.65 GHz grade)
----------------------------

Release 2.0 is the same block, with release 1.3's function and register
map, closed with ``core_clk`` at 1.65 GHz (606.1 ps) in revision A's
outline. Its pins equal revision A's release 1.0 pins by name, layer and
place (``make fast-pins``), and its abstract's pins equal release 1.0's
routed pins (``make handoff-check HANDOFF_RELEASE=2.0``), so it drops into
revision A's place in the chip. Release 2.1 (below) is revision B of the
grade. For an integrator, what changes is:

* The function-mode SDC sets ``core_clk`` at 606.1 ps. ``hclk`` stays at
  1683.5 ps, and shift mode stays at 200 MHz on both clocks. The port
  budgets are the same numbers of picoseconds, counted from the mean clock
  arrival as before.
* ``core_rst_n`` is bounded at half the core period, 303.05 ps (336.7 ps in
  releases 1.0 to 1.3). The crossing bounds are one core period, 606.1 ps.
* The block holds SLVT cells beside the LVT ones. The hand-off views are
  written from the grade's own inputs (the 606.1 ps SDC and the Liberty of
  both flavours at SS and FF), and the readback checks that each view's
  ``core_clk`` period is 0.6061 ns. A top that times the netlist flat needs
  the kit's SLVT Liberty too. The GDS carries both flavours' cell layouts.
* Every flop is still ``SDFHx1_ASAP7_75t_L`` and every clock gate
  ``ICGx1_ASAP7_75t_L``. The 17 scan chains keep their ports, the core
  chains hold 1,449 or 1,450 flops, and chain 16 holds 220 (``u_regs``'s
  CFG_DONE and CFG_IRQ_EN registers are ordinary flops here).
* The block carries 124 whole spare groups, placed as release 1.2 places
  them. No spare cell is used, and the farthest site lies 19.3 um from a
  whole group. ``spares.csv`` of the hand-off lists them.

The figures below are from the sign-off run signoff-fast-1 of release 2.0
and release 1.3's figures run, both in one ``make signoff`` at commit
b0bf521, and from the flow's and own checks' reports of the same layouts
(``make fast-compare``, run record "The 1.65 GHz grade: release 2.0").
Where a cell gives two figures, the first is at SS and the second at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 1.3, revision A
   * - ``core_clk`` period
     - 606.1 ps
     - 673.4 ps
   * - ``core_clk`` insertion delay, mean and most (registers and SRAMs)
     - 310.2 and 337.2 ps, 191.5 and 210.2 ps
     - 340.4 and 365.9 ps, 207.0 and 231.2 ps
   * - ``core_clk`` skew
     - 43.6 ps, 32.7 ps
     - 45.6 ps, 37.8 ps
   * - ``hclk`` insertion delay, mean
     - 180.2 ps, 116.8 ps
     - 178.8 ps, 119.7 ps
   * - sign-off's mean clock arrival that the budgets count from,
       ``core_clk`` and ``hclk``
     - 298.6 and 166.8 ps, 194.3 and 108.9 ps
     -
   * - sign-off's port register skew in function mode, ``core_clk``
     - 18.4 ps, 16.3 ps (at most 30.3 ps)
     - 16.6 ps, 12.9 ps (at most 33.7 ps)
   * - worst setup and hold over every mode and corner (sign-off)
     - +10.2 ps, +7.3 ps
     - +27.4 ps, +6.9 ps
   * - power at the workload, each release at its own clock, and leakage
     - 250.4 mW, 2.80 mW
     - 225.6 mW, 2.69 mW
   * - static IR drop, VDD and VSS
     - 1.70%, 1.66%
     - 1.56%, 1.43%
   * - standard cells (final) and their area
     - 96,036 cells, 15,564 um2
     - 98,096 cells, 15,605 um2
   * - SLVT share
     - 9.5% (9,093 cells)
     - 0%

Release 2.1 (1.65 GHz grade, revision B)
----------------------------------------

Release 2.1 is revision B of the grade: release 2.0's scan netlist laid out
in revision B's outline (352.566 x 195.48 um), with only sizing (threshold
voltage included), buffering and chain order free, so its function, register
map, scan chains and flops are release 2.0's. Its 172 pins equal revision B's
release 1.0 pins by name, layer and place (``make fastb-pins``), every pin but
the 24 result pins equals release 2.0's, and every SRAM sits where revision A
has it (``make fastb-kept-pins``). The abstract's pins equal revision B's
release 1.0 routed pins (``make handoff-check HANDOFF_RELEASE=2.1``). What
release 2.0 says of the SDC, ``core_rst_n``, the SLVT cells and the views
holds here too. What differs from release 2.0 is:

* The outline, the result pins on the east edge and the utilization, 57%
  with the spare cells apart.
* The block carries 110 whole spare groups, as release 1.2 places them in
  revision B, and the farthest site lies 19.6 um from a whole group.
* The port buffer of ``core_rst_n`` is LVT, and no hold cell sits on
  ``frame_sync``'s buffer output: its hold delay is on the branches.

The figures below are from the sign-off run fastb-dev-1 on the flow of
commit 6091002 and from the flow's and own checks' reports of the same
layout (run record "The grade in revision B's outline: release 2.1"). Where
a cell gives two figures, the first is at SS and the second at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.0
   * - ``core_clk`` insertion delay, mean and most (registers and SRAMs)
     - 323.2 and 352.8 ps, 197.7 and 220.1 ps
     - 310.2 and 337.2 ps, 191.5 and 210.2 ps
   * - ``core_clk`` skew
     - 45.4 ps, 40.4 ps
     - 43.6 ps, 32.7 ps
   * - ``hclk`` insertion delay, mean
     - 180.0 ps, 115.6 ps
     - 180.2 ps, 116.8 ps
   * - sign-off's mean clock arrival that the budgets count from,
       ``core_clk`` and ``hclk``
     - 309.2 and 174.5 ps, 198.6 and 113.5 ps
     - 298.6 and 166.8 ps, 194.3 and 108.9 ps
   * - sign-off's port register skew in function mode, ``core_clk``
     - 15.6 ps, 11.8 ps (at most 30.3 ps)
     - 18.4 ps, 16.3 ps (at most 30.3 ps)
   * - worst setup and hold over every mode and corner (sign-off)
     - +10.3 ps, +11.1 ps
     - +10.2 ps, +7.3 ps
   * - power at the workload and leakage
     - 249.2 mW, 2.80 mW
     - 250.4 mW, 2.80 mW
   * - static IR drop, VDD and VSS
     - 1.70%, 1.64%
     - 1.70%, 1.66%
   * - standard cells (final) and their area
     - 96,213 cells, 15,570 um2
     - 96,036 cells, 15,564 um2
   * - SLVT share
     - 9.0% (8,652 cells)
     - 9.5% (9,093 cells)

Figures of the latest runs
--------------------------

These figures change with each run, and are kept in this one table. Route-7
is revision A and revb-5 revision B, both on the flow of commit 10f5823 and
from the same scan netlist. The clock figures and the flow's slacks are the
flow's own, with its own extraction, at the routing stage. Sign-off's
figures first came from short runs of some checks on route-7 and revb-5,
and the whole runs signoff-5 and signoff-revb-1 of one ``make signoff``
then passed on a rebuild whose routed DEFs equal these (runs, "Sign-off of
both revisions from one make signoff"), with the same slacks, clock and IR
figures. Sign-off times each corner alone with its own extraction. Where a cell gives two figures, the first is at SS
and the second at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - route-7 (revision A)
     - revb-5 (revision B)
   * - ``core_clk`` insertion delay, mean (registers and SRAMs)
     - 340.4 ps, 207.0 ps
     - 337.9 ps, 205.5 ps
   * - ``core_clk`` insertion delay, least to most
     - 320.3 to 365.9 ps, 193.4 to 231.2 ps
     - 315.9 to 367.4 ps, 193.8 to 222.2 ps
   * - ``core_clk`` skew
     - 45.6 ps, 37.8 ps
     - 51.5 ps, 28.4 ps
   * - ``hclk`` insertion delay, mean
     - 178.0 ps, 119.2 ps
     - 180.1 ps, 116.3 ps
   * - ``hclk`` insertion delay, least to most
     - 175.0 to 180.0 ps, 117.4 to 120.8 ps
     - 178.2 to 181.2 ps, 113.9 to 117.4 ps
   * - sign-off's arrival at the register that the budgets count from,
       ``core_clk`` and ``hclk``
     - 325.8 and 165.1 ps, 208.0 and 111.3 ps
     - 320.3 and 169.5 ps, 204.0 and 110.4 ps
   * - sign-off's port register skew and clock slew at TT
     - 26.2 ps, 28.6 ps
     - 22.0 ps, 25.8 ps
   * - worst setup slack at SS, function mode
     - +28.1 ps (flow), +29.4 ps (sign-off)
     - +6.3 ps (flow), +3.9 ps (sign-off)
   * - worst hold slack at FF
     - +11.6 ps (flow), +8.9 ps (sign-off, function mode), +6.8 ps (sign-off,
       shift mode)
     - +8.8 ps (flow), +5.2 ps (sign-off, both modes)
   * - static IR drop, VDD and VSS
     - 1.56% (10.9 mV), 1.43% (10.0 mV)
     - 1.56% (10.9 mV), 1.42% (10.0 mV)
   * - share of the 3% left to the levels above, VDD and VSS
     - 1.44% (10.1 mV), 1.57% (11.0 mV)
     - 1.44% (10.1 mV), 1.58% (11.0 mV)
   * - power at the workload (sign-off's power check)
     - 225.6 mW (estimate, signoff-5)
     - 225.0 mW (estimate, signoff-revb-1)

The insertion delays are the flow's late arrivals, derates included, at
23,186 registers and 20 SRAM clock pins for ``core_clk`` and 217 registers
for ``hclk``. Sign-off's arrivals at the registers that the budgets count
from lie 14.6 ps (route-7) and 17.6 ps (revb-5) below the flow's means of
``core_clk`` at SS, and within 1.5 ps of them at FF. The cause was not looked
into, and the budgets follow sign-off's figures. A top balances to the
figures of the run that is handed off. The power is that of sign-off's power
check at the workload's activity, with the SRAMs at their fixed powers.

The slack that each class of ports leaves inside the block against its
budget, at its worst port, in function mode, comes from sign-off's slack runs
on each revision (setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - ports
     - route-7 setup, hold
     - revb-5 setup, hold
   * - ``pix_left``, ``pix_right``, ``pix_valid``
     - +39.7 ps, +15.6 ps
     - +16.3 ps, +14.9 ps
   * - ``pix_ready``
     - +168.1 ps, +87.0 ps
     - +116.7 ps, +117.6 ps
   * - ``frame_sync``
     - +29.4 ps, +16.2 ps
     - +8.9 ps, +23.5 ps
   * - ``res_ready``
     - +46.5 ps, +13.6 ps
     - +40.1 ps, +17.6 ps
   * - ``res_left_*``, ``res_right_*``, ``res_sof``, ``res_eol``, ``res_valid``
     - +113.2 ps, +45.2 ps
     - +81.2 ps, +47.4 ps
   * - AHB-Lite inputs, ``hresetn``
     - +385.9 ps, +16.1 ps
     - +392.3 ps, +15.6 ps
   * - ``hrdata``, ``hreadyout``, ``hresp``, ``irq``
     - +406.5 ps, +58.9 ps
     - +347.4 ps, +59.1 ps
   * - ``scan_in[15:0]``
     - +163.3 ps, +8.9 ps
     - +168.7 ps, +14.4 ps
   * - ``scan_out[15:0]``
     - +212.0 ps, +34.6 ps
     - +212.3 ps, +37.9 ps
   * - ``scan_in[16]``
     - +1184.9 ps, +48.3 ps
     - +1116.5 ps, +80.9 ps
   * - ``scan_out[16]``
     - +1083.6 ps, +121.8 ps
     - +983.8 ps, +166.0 ps
   * - ``core_rst_n``, bound in function mode and hold in shift mode
     - +213.1 ps, +6.8 ps
     - +172.2 ps, +26.6 ps

Sign-off's tables keep the worst path of each endpoint, so an input's figure
is read at the endpoints where its own path is the worst. The flow's report of
port classes on the same layouts agrees within 7 ps on input setup, except on
revb-5's AHB-Lite inputs (+332.5 ps in the flow), and reads input hold
0.3 to 5.4 ps better than sign-off. The worst hold slack inside the block
(+5.2 ps on revb-5) is at an SRAM write data pin, and the figures that rest
on the typical-only SRAM views are estimates.

Not checked
-----------

* The DRC deck ran on 156 of the die's 780 windows, which sign-off draws, and
  ASAP7 has no LVS deck, so lvs traced the GDS's metal and vias to the cells'
  pins, with the SRAMs as black boxes.
* No run has fed the block from a top's grid. The share of the IR limit left
  to the levels above assumes ideal supplies on the M9 straps.
* Whether a top's grid can reach the M9 supply pins under the abstract's M9
  obstruction has not been tried.
* Capture in test mode (``scan_en`` 0, ``test_mode`` 1) has no constraints,
  and no test patterns are delivered. The chains were shifted in simulation
  without timing, so shift mode rests on static timing alone.
* Flat timing of the block inside a top has not been run. Hold inside the
  block may read a few picoseconds worse when the top is timed flat;
  sign-off's notes on closing give 4 to 6 ps on another design. Revision B's
  worst hold at sign-off is +5.2 ps (an SRAM write data pin at FF), so a flat
  top may read it near zero.
