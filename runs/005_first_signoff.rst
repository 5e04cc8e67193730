First sign-off runs
===================

Three whole sign-off runs (``signoff run signoff/stereo_occ.toml``, 8 jobs,
one at a time) were made on the routed design, each followed by the fixes
that its report called for.

Signoff-1, on route-1
---------------------

41 minutes. Nineteen checks passed, slack among them (36 of 36 items, both
modes, every corner). Eight checks failed on one fault: the clock tree
stage had named each memory's clock buffer and its output net alike
(``clock_memory_0``), so the final netlist could not be read::

    ERROR rtl  error run: yosys exited with 1: ... ERROR: Cannot add cell `\clock_memory_0'
               because a signal with the same name was already created ...
    FAIL  parasitics  fail SS: 20 of 103063 loaded nets have no or partial parasitics

The same fault stopped equiv, structure, crossings, power, ir and the final
netlist's gatesim. The buffers are now ``clock_memory_buffer_N``. DRC found
one rule that stock blocks do not break::

    FAIL  drc  fail rule/M6.W.2: 216 of 'Max. vertical width of M6 : 640nm' at (294.25, 92.61),
               (83.65, 27.81), (89.05, 27.81) and 213 more

The markers sat on the via stacks from the 0.12 um M5 straps to the 1.6 um
M8 straps, which left M6 pads 1.57 um tall on a horizontal layer. A scan
of the floorplan's supply vias found 3,873 such pads. With at most four
rows of cuts (``add_pdn_connect -max_rows 4``) none is left.

Signoff-2, on route-3
---------------------

59 minutes, with ``--record``. 25 checks passed, DRC among them. Three
failed.

``structure`` listed 17 unread inputs and 7 constant outputs. They are
``htrans[0]`` and ``hwdata[31:16]``, which the register map never reads,
and ``hrdata[31:25]``, which a count of at most 4096 x 4096 results never
reaches. Each now stands under ``[[allow]]`` with that reason.

``rtl`` could not read the RTL::

    ERROR rtl  error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

Its reader took each warp window for a memory with one write clock for each
segment's clock gate, and could not map it. The window entries are now
registers of their own (commit 7f1e7d5). The bench, the synthesized count
(80,552 cells) and the equivalence of the synthesized netlist with the RTL
are unchanged.

``ir`` read a ground drop of 6.25 V, and 3.27% on the supply::

    FAIL  ir  fail drop/VDD: 3.2679 % (at most 3), 22.9 mV at clkbuf_leaf_2__025617_ (253.098, 61.83)
              fail drop/VSS: 892.33 % (at most 3), 6.25e+03 mV at clkbuf_leaf_8__025584_ (259.74, 194.4)

The memories' ground pins read 5 mV and every standard cell 3.5 to 6 V, so
the cells' ground rails were fed from the memory grids alone. In the core
grid the ground M8 straps lay 0.8 um lower than planned, because the grid
script took a stripe's offset for its lower edge where it gives the centre
line. Each ground M8 strap then crossed a supply M6 strap, and every ground
stack from M5 to M8 outside the memories was left out (432 ground stacks
against 859 supply stacks). With the offset corrected both straps of each
M8 pair lie in the gap between the M6 pairs.

The RTL change moved the placement, and the clock tree then missed its
insertion limit (407.4 ps at SS, run route-3w). The trees below the line
buffers' and the census's clock gates spanned up to 270 um and took six
levels. The clock tree stage now copies a clock gate for each group of its
registers that spans at most 60 um and holds at most 320 registers (90
copies), which gave route-4:

.. list-table::
   :header-rows: 1

   * - run
     - SS insertion mean / max (ps)
     - SS skew (ps)
     - SS setup WNS (ps)
     - FF hold WNS (ps)
     - cells
   * - route-3 (RTL 9cf6cda)
     - 343.1 / 366.1
     - 47.6
     - +44.3
     - +8.7
     - 105,202
   * - route-3w (warp change)
     - 389.2 / 407.4
     - 45.1
     - +26.2
     - +11.6
     - 105,759
   * - route-4 (gate copies, ground stacks)
     - 333.8 / 351.2
     - 37.3
     - +12.5
     - +8.8
     - 107,912

The equivalence checker found no partner for the registers behind the copies, so the job
writer now joins each copy to its original before the proof, after it has
followed both gates' clock, enable and test enable back through buffers and
inverters to the same net with the same polarity. The final netlist is then
EQUIVALENT. Sign-off's own equiv, rtl and structure checks passed on
route-4 with the copies in place (a run with ``--only equiv,rtl,structure``).

Placement of the changed RTL
----------------------------

The placement stage has no setup repair, and after the warp change its
worst path at SS went from -15.4 ps (place-2) to -142.5 ps, from the
``frame_sync`` port through an inverter chain of 87 ps and an enable
buffer with a fanout of 39 to ``u_stream.frame_rows``::

    330.0  330.0 v input external delay
     87.5  450.6 ^ rebuffer4199/Y (INVx8_ASAP7_75t_L)
     61.1  690.9 v load_slew4581/Y (BUFx6f_ASAP7_75t_L)
     80.7  771.5 v _145917_/Y (AO331x1_ASAP7_75t_L)
                  -142.5   slack (VIOLATED)

The repair after the clock tree closes it (route-4 +12.5 ps at SS), but
the placed figure is outside the -34 ps that the placement stage should
reach, and is listed here as open.

Signoff-3, on route-4
---------------------

48 minutes, with ``--record`` (runs/signoff.csv). 26 checks passed and two
failed::

    PASS  slack        36 of 36 items passed, 668 s
    PASS  rtl          7 of 7 items passed, 1607 s
    PASS  gatesim      22 of 22 items passed, 1682 s
    FAIL  electrical   11 of 13 items passed, 657 s
            fail slew/func/SS: 2 pins over; worst u_census_left.u_gate.u_icg_copy_5/SE 0.3392 ns (at most 0.32),
                               u_census_left.u_gate.u_icg_copy_4/SE 0.339 ns (at most 0.32)
    FAIL  ir           0 of 2 items passed, 1716 s
            fail drop/VDD: 3.7353 % (at most 3), 26.1 mV at clkbuf_5_11__f_clock_trunk_04569 (253.098, 167.67)
            fail drop/VSS: 3.8257 % (at most 3), 26.8 mV at clkbuf_0__025582_ (259.092, 36.18)
    PASS  drc          3 of 3 items passed, 2833 s
    SIGNOFF FAIL stereo_occ (not signed off): 26 passed; failed: ir, electrical

Sign-off's slack was +9.7 ps for setup and +6.2 ps for hold over both
modes and corners, and the workload's power 226.7 mW. Both misses stand in
signoff/pending.

The clock gate copies take their test enable from the original gate's
branch of the scan enable tree. For the census copies that is a long wire,
and repair does not see its slew while case analysis holds ``scan_en``. A
trial that connects each copy to the branch at its group's first register
lowered the worst test enable slew from 120 to 75 ps in our own shift-mode
timing, but its placement-dependent clock tree then left the ``frame_sync``
port path at -10.9 ps, so it was not taken in yet.

The drop is worst in the channels of about 8 um between the warp z-buffer
and alignment memories (x 252 to 260 um), where one pair of M5 straps feeds
the rails. Of the standard cells, 370 on VDD and 393 on VSS read more than
21 mV. The channels between memories are to get denser M5 straps.

The DRC deck ran on 156 of the die's 780 windows, which sign-off draws.
ASAP7 has no LVS deck, so lvs traced the GDS's metal and vias to the cells'
pins, and no device was extracted.

Signoff-4, on route-5
---------------------

Three changes answered signoff-3 and the placed timing of the changed RTL
(commit ada2e52):

- The placement stage now repairs setup under ideal clocks. The placed WNS
  at SS went from -142.5 to -19.5 ps.
- Each clock gate copy takes its test enable from the scan enable branch at
  its group's first register.
- The core grid's M5 straps stand every 2.7 um instead of 5.4 um.

A trial without the placement repair (route-5a) routed at -12.1 ps on the
``frame_sync`` port path and was dropped. Route-5 routed at +2.2 ps. The run
was made on a build folder that a rebuild of this commit matched exactly
(DEF, netlist and SPEF). 52 minutes, with ``--record``::

    PASS  electrical   (worst slew rebuffer1024/A 0.2786 ns, at most 0.32)
    PASS  ir           drop/VDD: 2.8786 % (at most 3), 20.2 mV at u_median_left.u_class_row_0.u_ram
                       drop/VSS: 2.794 % (at most 3), 19.6 mV at u_median_right.u_class_row_1.u_ram
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.003892 ns (at least 0), frame_sync to u_stream.frame_rows[5]$_DFFE_PP_/D;
                                13 of 49201 endpoints miss, by 0.03115 ns in all
    PASS  drc          3 of 3 items passed, 3073 s

Electrical and ir failed only on the pending rows of signoff-3, which
nothing fails under any more, and those rows are gone. Hold was +10.5 ps,
and the workload's power 227.2 mW.

The setup miss is the ``frame_sync`` input, whose budget of 330 ps counts
from the mean clock arrival (355 ps at SS in the flow's timing), while the
stream controller's registers that capture it are clocked at about 305 ps.
The flow's routed repair aims at 0 ps on its own extraction, which reads
this path 6 ps faster than sign-off's. A trial with a routed setup margin
of 10 ps (route-5b) gained 0.5 ps only, so the next fix is either to
place the stream controller's capture registers on a later branch of the
tree or to delay their clocks after the tree. The miss stands in
signoff/pending.
