First placement at BINS = 32, clock tree without setup repair
=============================================================

Run R03 took ``wfq_slice`` at BINS = 32 (the RTL as it stood between commits 1516107 and 78710d7, with the GRAN
decode registered but before the parallel tail lookups) through synthesis, the derived floorplan, placement and
a clock tree. Two synthesis settings were compared on the same RTL and floorplan, judged at global placement.

.. list-table::
   :header-rows: 1

   * - Setting
     - Cells
     - Area with macros
     - WNS / TNS at global placement
   * - ``-noabc`` (kept)
     - 54,292
     - 10,870 um2
     - -364 ps / -1,409 ns
   * - ABC with ``ABC_AREA = 1``
     - 57,821
     - 11,157 um2
     - -385 ps / -1,448 ns

With the later RTL of that afternoon the kept setting gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS / TNS (SS)
     - Hold
     - Utilisation
   * - global placement
     - 53,652
     - -124.2 ps / -291.0 ns (4,534 endpoints)
     -
     - 54.4%
   * - detailed placement
     -
     - -125.9 ps / -294.1 ns
     -
     -
   * - clock tree, hold repair only
     - 56,559
     - -213.5 ps / -615 ns
     - SS +39.9 ps, FF +14.0 ps (2,365 hold buffers)
     - 56%

.. code-block:: text

   -125.9  u_level0/count[290]   from u_time/time_fine[0] -> u_migrate -> u_append -> u_level0 (26 cells)
   -124.2  u_store/g_bank[0].u_queue/entry_data[*] and head_data[*]
   failing endpoints: store write queues 1,161, node pool 1,058, bin tails and counts about 1,900

The die came out at 73.44 x 300.78 um from the derived width. The clock tree has 318 buffers in 6 levels over
6,224 sinks, 390 to 520 ps of insertion delay and 149 ps of skew at SS. The SRAM clock pins were taken off the tree
before it was built and hung on the nearest leaf afterwards; one bin table's read clock arrives at 518 ps against
388 ps at a register, which is still to be settled as useful skew. The post-clock-tree setup repair made about 3
moves a minute over 8,000 failing endpoints and was stopped, so the saved clock-tree database holds hold repair
only. Routing was not started.

The audit passed at every stage (RVT 78.4%, LVT 21.6%, SLVT 0%), and so did the floorplan and scan check. The
grid failure of run R01 was traced to the bin tables' tie cells checked before placement, not to the grid.
