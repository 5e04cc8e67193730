Hand-off views and their readback
=================================

``make handoff`` now writes the views of one revision into ``build/handoff/<a|b>/``
(``HANDOFF_REVISION=b`` reads revision B from ``build/revb``, ``make handoff-all`` writes
both), and ``make handoff-check`` reads every view back. Both ran on the routed build of the
old outline (RTL and flow at ada2e52, the build that the fifth routing run left), with the
scripts of commits 209142c and 0dd46ea. Revision B and the new outline of revision A had no finished
layout yet, so neither was handed off or read back.

Constraints that stand alone
----------------------------

The committed SDCs source the sign-off's procedures for the mean clock arrival, which an
integrator does not have. ``flow/handoff_sdc.tcl`` reads the committed SDC in a plain OpenROAD
session on the routed DEF and SPEF at SS and FF, takes the reference pins that the procedures
chose from ``write_sdc``, and writes the SDC again with each ``[at_mean_arrival CLOCK]`` replaced
by those words::

    set core_outside [list -clock core_clk -reference_pin [get_pins {u_match_lr.g_seg[5].u_seg.term[2][7][1]$_DFF_P_/CLK}]]
    set fabric_outside [list -clock hclk -reference_pin [get_pins {u_regs.disocc_left[24]$_SDFFE_PP0P_/CLK}]]

In a fresh session that reads only the delivered file, every port slack equals the committed
SDC's to 0.001 ps: 566 port checks in function mode and 476 in shift mode, at both corners.

The pins are chosen in a session with both corners loaded. Sign-off reads each corner in a
session of its own and may choose another register there, so its port slacks can differ from
the delivered SDC's. How much was not measured. One sign of the size: a first session that
read the SPEF once for both corners chose another core_clk register and gave frame_sync
+2.0 ps of setup at SS, against +2.9 ps here.

Timing models against the routed block
--------------------------------------

``scripts/handoff_readback.py`` writes a wrapper with the block as a macro of its abstract and
model, and the delivered function SDC for it. Each reference pin becomes a virtual clock whose
source latency is that pin's early and late arrival at the corner (``report_arrival`` on the
flat block), and the derates, which the models already hold, are left out. The wrapper is then
timed at each corner and compared port by port with flat timing of the netlist and SPEF.

.. list-table:: Worst slack per class (ps); the difference is taken at the port where it is largest
   :header-rows: 1

   * - class
     - corner
     - setup flat / model
     - setup difference
     - hold flat / model
     - hold difference
   * - pixel in
     - SS / FF
     - 9.6 / 9.9, 184.8 / 185.1
     - +0.3, +0.3
     - 61.0 / 60.0, 21.1 / 19.9
     - -13.8, -7.7
   * - frame_sync
     - SS / FF
     - 2.9 / 2.9, 133.6 / 132.9
     - -0.0, -0.7
     - 74.6 / 75.0, 33.9 / 34.0
     - +0.4, +0.1
   * - res_ready
     - SS / FF
     - 27.4 / 27.1, 178.1 / 178.2
     - -0.2, +0.1
     - 66.9 / 63.3, 23.3 / 21.4
     - -3.6, -1.9
   * - AHB-Lite in
     - SS / FF
     - 433.6 / 429.8, 573.0 / 572.3
     - -4.0, -1.9
     - 39.1 / 39.4, 11.8 / 11.0
     - -9.2, -6.8
   * - pix_ready
     - SS / FF
     - 122.3 / 100.7, 261.6 / 247.8
     - -21.7, -13.8
     - 232.4 / 208.1, 119.3 / 104.7
     - -24.4, -14.6
   * - results
     - SS / FF
     - 108.8 / 87.3, 234.3 / 220.9
     - -30.4, -17.9
     - 96.2 / 64.4, 50.2 / 31.9
     - -31.8, -18.3
   * - AHB-Lite out and irq
     - SS / FF
     - 417.3 / 410.5, 584.6 / 578.7
     - -14.6, -10.5
     - 90.9 / 78.5, 44.4 / 36.8
     - -12.5, -8.2

The models are never more than 0.4 ps optimistic. Input setup agrees to within 4 ps. Outputs,
and the hold of a few inputs, read worse in the model by up to 32 ps at SS and 18 ps at FF.
Flat timing removes the pessimism of the clock path that a port's register shares with the
reference pin (both hang on the same trunk and root), while a model folds the register's whole
early or late latency into its arcs. The reference pin's early to late spread bounds that
credit: 52.7 ps for ``core_clk`` and 28.3 ps for ``hclk`` at SS, 31.1 and 17.8 ps at FF.

The readback therefore fails where a model is more than 5 ps optimistic, or more pessimistic
than that spread plus 5 ps (``HANDOFF_BOUND``). The 5 ps cover the table lookup at the
wrapper's slews, which cost up to 4 ps on the inputs' setup.

What the models can't hold
--------------------------

``core_rst_n`` is bounded in the block by ``set_max_delay -ignore_clock_latency`` of 336.7 ps
with no hold check, which the layout tool's model writer leaves out (it warns that it drops
exceptions with ``-through`` or ``-to``). Flat, the bound leaves 145.2 ps at SS and 233.0 ps at
FF. The model instead holds a plain setup check with 771.2 and 739.5 ps, and a hold check that
the block doesn't have. ``doc/integration.rst``, which is copied into every hand-off folder, says
what the top must add for it. The crossings between the clocks lie inside the block, and no port
path crosses.

These ports have no path in either the block or the model in function mode: ``hrdata[25]`` to
``[31]``, ``hwdata[16]`` to ``[31]`` and ``htrans[0]``, which the register map leaves unused, and
``scan_en`` and ``test_mode``, which case analysis holds.

Abstract and other views
------------------------

``scripts/check_abstract.py`` found the abstract's 172 pins equal to the routed DEF's in name,
direction, layer and shape (206 shapes), with VDD and VSS as 19 M9 straps each. The abstract
also blocks M9 over the whole die, as it does every layer that the block uses, so the supply
pins lie under an obstruction. Whether a top's grid can still reach them was not tried.

The two SPEF files are copies of the one extraction. ASAP7 has a single set of rules, so the
corners differ only in their libraries. No model is written for shift mode, and the GDS,
netlist and SPEF were copied, not read back.

Timing of the targets
---------------------

On this build, with the layout tool at 4 threads, ``make handoff`` took 7 min 52 s and
``make handoff-check`` took 5 min 44 s. Most of that time went to the two modes' sessions on
the flat layout, which run side by side at 2 threads each. The sessions of the
constraint writer spend about two minutes in the sign-off procedures, and the port slacks
(``find_timing_paths`` for each of 170 ports, two corners and two sides) take about three.

Revision B
----------

A later run handed off and read back the first routed revision B build (``BUILD/revb`` of run
r1 in the revision B record, ``HANDOFF_REVISION=b``). ``make handoff`` took 6 min 9 s and
``make handoff-check`` 4 min 2 s. The abstract's 172 pins (202 shapes) equal the DEF's, and the
delivered SDCs give the committed port slacks (566 in function mode, 460 in shift mode). The
models' readback fails with 24 faults. On every ``core_clk`` class the model is off by 66 to
193 ps at SS, with setup and hold moved in opposite directions, for example::

    frame_sync ss setup 50.4 116.7 +66.3 frame_sync -43.9..+5.0
    frame_sync ss hold 73.7 -42.0 -115.8 frame_sync -43.9..+5.0
    results ss setup 168.4 -24.3 -192.7 res_valid -43.9..+5.0

So the model sees the port registers' clock arrive later than flat timing does, by more than
the tree's spread. Its cause was not found in this run, and revision B's models must not be
delivered until it is.

Cause of revision B's faults
----------------------------

The views of build r1 came from two layouts. Its final stage was written at 18:34, and the
floorplan to routing stages of the same folder ran again from 18:42 to 18:47 without it. The
hand-off then took the DEF, GDS and netlist of the first layout, and the database and SPEF of
the second. The model sessions read the database with its own SPEF. The flat sessions, which
give the readback its reference slacks and the wrapper its clock latencies, read the DEF with the
other layout's SPEF. ``read_spef`` only warns of that (STA-1651, past its limit of 1000
messages), and a session with the same inputs and the new check below reports::

    handoff: .../revb/r1/revb/route/stereo_occ.spef is not of this layout, 2672 drivers with a
    load have no parasitics (such as clkbuf_0__025589__copy_7/Y clkbuf_0__025604__copy_10/Y
    clkbuf_0_clock_trunk_05009/Y) and 26247 have them in part

Part of the clock tree had no wire delay, so the flat clock arrived 106 to 118 ps early at the
``core_clk`` reference pin, while the model's arcs hold the tree's full latency. A session on
r1's routing DEF with the same SPEF, in which all drivers with a load are annotated, gives the
figures that the flat side should have had (SS, delivered function SDC of that run):

.. list-table:: Build r1 at SS (ps)
   :header-rows: 1

   * - session
     - ``core_clk`` reference arrival, early / late
     - frame_sync setup
     - res_valid setup
   * - final DEF with the routing SPEF (the readback's flat side)
     - 196.7 / 235.6
     - 50.4
     - 168.4
   * - routing DEF with the routing SPEF
     - 302.3 / 353.5
     - -1.0
     - 101.9
   * - model in the wrapper
     - 196.7 / 235.6 (given)
     - 116.7
     - -24.3

The models were not at fault, and neither was the block. The wrapper's virtual clock got the
early flat latency, which moves input setup up and hold down by about 106 to 118 ps, and outputs
the other way. The models of r1 were not read back again against the matched session.

Two checks now stop a hand-off from mixed layouts. The final stage writes the ECO stage's
database out unchanged, so ``make handoff`` and ``make handoff-check`` require the final DEF to
equal ``eco/stereo_occ.def`` byte for byte, and fail with "is not the layout of" otherwise. Every
session that reads the SPEF (the constraint writer, the flat readback and the model writer) stops
when a driver with a load has no parasitics or has them only in part
(``scripts/handoff_parasitics.tcl``). Drivers without a load have no wire and are allowed. Both
checks were seen to fail, the first on a final DEF that differs from the ECO's, the second on
r1's inputs above and on build a3's revision B database with revision A's SPEF (2801 drivers with
a load unannotated, 25348 in part). No case for them was added to ``make check-cases``.

Build a3
--------

Both revisions of build a3 were handed off with ``make handoff-all``, the layout tool at 2
threads, before the checks above existed. Both final DEFs equal the ECO stage's. Revision A's
readback passes, with the models at most 0.4 ps optimistic (frame_sync hold at SS) and 26.6 ps
pessimistic (results hold at SS). Revision B's ``make handoff-check`` ran again on the same views
with the checks, which found every driver with a load annotated (6 drivers without a load have no
parasitics), and passes too:

.. list-table:: Revision B of build a3, model minus flat at the port where it is largest (ps)
   :header-rows: 1

   * - class
     - setup SS / FF
     - hold SS / FF
   * - pixel in
     - -2.7 / -1.4
     - -10.8 / -7.4
   * - frame_sync
     - -0.3 / +0.0
     - +0.2 / -0.1
   * - res_ready
     - -3.8 / -1.9
     - -4.2 / -2.2
   * - AHB-Lite in
     - -3.1 / +2.5
     - -13.3 / -8.5
   * - pix_ready
     - -18.1 / -11.5
     - -24.0 / -13.9
   * - results
     - -30.0 / -16.9
     - -31.1 / -17.3
   * - AHB-Lite out and irq
     - -10.3 / -8.5
     - -7.8 / -5.0

The ``core_clk`` reference pin arrives at 287.7 to 338.7 ps at SS, so the bound is -56.0 to
+5.0 ps there. The 566 and 460 port slacks of the delivered SDCs equal the committed ones, and
the abstract's 172 pins (202 shapes) equal the DEF's. Revision A's SPEF was not put through the
annotation check, and the sign-off's sessions of one corner each were not compared with the
delivered SDCs.

Build a3's revision A was later rebuilt in place by a clock tree trial while its views were
read back, so its readback above does not describe route-7.

The build of make signoff
-------------------------

The build of ``make signoff`` (run 11), whose routed DEFs equal route-7's and revb-5's, was
handed off with ``make handoff-all`` and read back with ``make handoff-check-all``, both
revisions with every check above (44 minutes for both, beside the whole sign-off)::

    abstract: 172 pins, 206 shapes; DEF: 172 pins
    ABSTRACT PASS
    READBACK PASS: every budgeted port of the model within its bound of the routed block at ss, ff
    ABSTRACT PASS
    READBACK PASS: every budgeted port of the model within its bound of the routed block at ss, ff

.. list-table:: Model minus flat at the port where it is largest (ps), SS / FF
   :header-rows: 1

   * - class
     - revision A setup
     - revision A hold
     - revision B setup
     - revision B hold
   * - pixel in
     - +0.3 / +0.2
     - -8.4 / -5.1
     - -2.7 / -1.4
     - -10.8 / -7.4
   * - frame_sync
     - -0.2 / -0.0
     - +0.4 / +0.2
     - -0.3 / +0.0
     - +0.2 / -0.1
   * - pix_ready
     - -18.5 / -11.0
     - -21.3 / -12.5
     - -18.1 / -11.5
     - -24.0 / -13.9
   * - results
     - -25.7 / -14.3
     - -26.6 / -14.7
     - -30.0 / -16.9
     - -31.1 / -17.3

The delivered function SDC of revision A counts the budgets from
``u_lb_left.captured[1][115]$_DFFE_PP_/CLK`` (``core_clk``) and
``u_regs.disocc_left[6]$_SDFFE_PP0P_/CLK`` (``hclk``), and names no installed file.
