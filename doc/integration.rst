Integrating stereo_occ
======================

The block is delivered as a hard macro. Each revision's folder holds these views:

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``stereo_occ.gds``
     - the layout, with the SRAMs as their LEF abstracts
   * - ``stereo_occ.v``
     - the routed netlist with the scan chains, without fill, decap and tap cells
   * - ``stereo_occ.lef``
     - the abstract: signal pins on M4 and M5 at the die edge, VDD and VSS straps on M9 as
       pins, and obstructions over every layer that the block uses
   * - ``stereo_occ_ss.lib``, ``stereo_occ_ff.lib``
     - timing models of the function mode at SS and FF, each written in a session of its own
   * - ``stereo_occ_ss.spef``, ``stereo_occ_ff.spef``
     - parasitics of the routed wires. The kit has one set of extraction rules, so both files
       hold the same values, and the corners differ only in the cells' libraries.
   * - ``stereo_occ_func.sdc``, ``stereo_occ_shift.sdc``
     - the block's constraints for function and scan shift mode, for timing the netlist flat

Port budgets
------------

The budgets of the specification count from the mean clock arrival at the block's registers.
In the delivered SDC that arrival is written as the clock pin of the register nearest the mean,
for example ``-clock core_clk -reference_pin [get_pins {...}/CLK]``, which serves at both
corners. Timed flat with the netlist and SPEF, these files give exactly the port slacks of the
block's own constraints.

A timing model has no inner pins, so at the top the budgets must be written against the
latency of that pin. The readback reads it with ``report_arrival`` and uses a virtual clock with
that source latency (early and late) for each clock.

What the models leave out
-------------------------

The models hold the port arcs of the function mode only. An integrator must add:

* ``core_rst_n``: the block bounds this asynchronous input by ``set_max_delay
  -ignore_clock_latency`` of half a core cycle to the reset synchronizer, with no hold check.
  The model can't hold the bound and shows a plain setup and hold check against ``core_clk``
  instead. At the top, set ``set_false_path -hold`` to the block's ``core_rst_n`` pin and bound
  the path from the reset source to that pin; the block's own part of the bound is given in
  the readback report (``runs/010_handoff_views.rst``).
* The clock domain crossings between ``core_clk`` and ``hclk`` lie inside the block and are
  bounded by its own SDC. No port path crosses, so the top needs no crossing bound of its own,
  but the two clocks must be declared asynchronous to each other where the top times them.
* Scan shift: no model is written for it. Time shift flat with ``stereo_occ_shift.sdc``.

The models are somewhat pessimistic against flat timing. Flat timing credits the clock path that
a port's register shares with the reference pin, and a model can't, so an output or a hold check
may read up to the reference pin's early to late spread worse (about 53 ps for ``core_clk`` at
SS and 31 ps at FF).
