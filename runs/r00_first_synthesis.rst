First synthesis and the choice of BINS
======================================

Run R00 synthesised each level with Yosys (``read_slang``, ``synth``), the SRAM macros and the slice kept as black
boxes, to count cells before any floorplan was drawn. The mapped counts used ABC on the ASAP7 RVT slow-corner
Liberty with the barred cells removed.

.. list-table::
   :header-rows: 1

   * - Level and BINS
     - Generic cells
     - Mapped cells
     - Flops
   * - slice core, BINS = 64
     - 46,915
     - 42,992
     - 7,472
   * - enqueue unit
     - 6,762
     - 7,101
     - 987
   * - slice, BINS = 32
     - 38,791
     - 36,655
     - 6,046
   * - top without slices
     - 39,765
     - 28,275
     - 13,339

At BINS = 64 the slice held about 50,000 cells, twice the planned 24,000. BINS moves the count most, so it was set
to 32, the accepted value nearest the plan. Even so the slice stays about 1.5 times the plan. The largest units at
BINS = 32 are the node pool (11,700 cells, four 256-bit free bitmaps with their find-first logic, which do not
depend on BINS), the four write queues with the store (6,300) and the enqueue unit (6,500). The free bitmaps
answer the finding that freed nodes could overflow a bank's write queue, so they were kept.

The top's count is set by the 64 crosspoint buffers (9,280 of its 13,339 flops), which the credit round trip
needs at three entries. The plan's 14,000 cells, already raised to 18,000, is corrected to the measured figure.

Not checked in this run: timing, and the flow's own synthesis settings, which give other counts (run R01).
