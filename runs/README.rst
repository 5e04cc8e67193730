Runs
====

One line for each run that decided something. Timing is at the slow
corner (SS, 0.63 V, 100 C) in function mode with 5% OCV and the
specification's uncertainty; before the clock tree the clocks are ideal.
Cells exclude the 20 SRAMs. Figures that rest on the typical-only SRAM
views are estimates. Commits name the RTL and flow that the run used.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - record
   * - synth-d64 .. d144
     - 6a6012e
     - synthesis
     - -44 .. -75
     -
     -
     -
     -
     - 60,440 .. 110,116
     - 8,715 .. 16,193
     - `first synthesis <001_first_synthesis.rst>`_
   * - place-1
     - 6a6012e
     - placement
     - -187.0
     - -7,589
     - +10.7
     - 0 (trial route)
     -
     - 81,064 + scan buffers
     - 13,920 (scan flops)
     - `first placement <002_first_placement.rst>`_
