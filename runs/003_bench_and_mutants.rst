Bench, coverage and mutants
===========================

The top-level bench was written from the specification and interface, and
checks every result against the reference model. Its ten runs passed on
the RTL at commit 3530ef0 in 10 s under Verilator, with
``FIGURE pairs_per_cycle 1.000000`` from the workload. Sign-off's function
checks then ran on the same RTL (``--only lock,design,bench`` and
``--only coverage,mutants``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        14 of 14 items passed, 65 s
    PASS  coverage     3 of 3 items passed, 77 s
    PASS  mutants      2 of 2 items passed, 242 s

Four mutants survived, and each was worked through cycle by cycle.

.. list-table::
   :header-rows: 1

   * - survivor
     - what it changes
     - outcome
   * - ``res_out`` ``head_sof`` reset to 1
     - ``res_sof`` reads 1 after a core reset before the first result
     - The interface now says that ``res_sof`` and ``res_eol`` are 0 from
       the reset until the first result, and every run checks it.
   * - ``cfg_sync`` ``done`` with the acknowledge inverted
     - A remembered commit raises the request again after a one-cycle
       low, which a core clock slower than two ``hclk`` periods cannot
       see, so the second configuration is lost.
     - New run ``slow_commit`` with ``core_clk`` 6.3 times slower; it
       failed for 40 of 40 seeds. It passes at ratios of 1.5 to 2.5 and at
       exactly 10, where the clocks lock.
   * - ``stream_ctrl`` ``start`` without ``!done``
     - The next start is taken one cycle earlier after a flush.
     - Not visible at the ports: ``done`` is 1 only in the cycle in which
       the state becomes idle, the counts are loaded before they are
       cleared, and the interface gives no cycle count from the flush end
       to the start. No test.
   * - ``warp_window`` compare bit forced to 1
     - Differs only when an entry holds 0xDF.
     - An entry only ever holds 0xFF or a disparity below D, and the
       array's valid is held low for 255 positions after a reset, which
       clears every entry first. No test.

After the two new checks (commit 026a26f)::

    mutants: 28 of 30 (93.3%), control logic 20 of 20
    coverage: lines 100% (731 of 731), branches 99.3% (283 of 285)

The bench also ran on the synthesized netlist in Verilator: all eleven
runs passed in 63 s, 7.7 times the RTL's time. The kit's flip-flop model
moved a value through a three-flop shift register in one edge under
Verilator, so the netlist runs use the kit's plain flip-flop models
instead.
