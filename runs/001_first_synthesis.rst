First synthesis and the search range
====================================

The whole RTL was synthesized at every accepted search range with the
slow-corner LVT libraries, every register kept with its own polarity
(``make synth-ranges``, four threads each, 88 s for all six).

.. list-table::
   :header-rows: 1

   * - DISP_RANGE
     - cells
     - flops
     - cell area (um2)
     - with SDFH flops (um2)
     - estimated miss (ps)
   * - 64
     - 60,440
     - 17,798
     - 8,715
     - 10,498
     - 44
   * - 80
     - 70,518
     - 20,533
     - 10,207
     - 12,189
     - 61
   * - 96
     - 81,064
     - 23,268
     - 11,738
     - 13,920
     - 63
   * - 112
     - 90,789
     - 26,003
     - 13,218
     - 15,599
     - 71
   * - 128
     - 100,292
     - 28,738
     - 14,687
     - 17,267
     - 75
   * - 144
     - 110,116
     - 31,473
     - 16,193
     - 18,972
     - 69

Each step of 16 disparities adds about 9,800 cells and 2,735 flops, almost
all of it in the two match arrays. The plan assumed 57,000 array cells at
D = 128; the arrays came out at about 37,000 each, because about 8,200
cells of each array are inverters: ASAP7's flops have only QN, and every
register keeps its polarity so that the equivalence and register checks
can name it.

The requirements accept 64 to 144 after trial synthesis and ask for about
80,000 cells, so ``DISP_RANGE`` is 96 (81,064 cells). The misses are
synthesis estimates with wires by fan-out; placement judges them.

With 13,920 um2 of cells after the scan swap and 23,880 um2 of macros, 52%
utilization gives a core of about 72,700 um2. At two to one that is about
381 x 191 um; the floorplan rounds it to the rows and tracks as
385.0 x 192.5 um (51.3% measured on the placed design).
