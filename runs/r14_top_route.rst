Top through clock tree and routing on the placed slice's views
==============================================================

Run R14 took ``wfq_top`` (the working tree of commit 651f324, on the RTL of commit 23f7005) through placement, clock
tree and global route, and started detailed route, with ``TOP_SLICE_RESULTS`` set to a copy of a placed slice (run R09's
placement), because the routed slice of run R13 came later in the session. The slice views were therefore written
from a database without a clock tree: the view's clock pin drives one buffer and models no insertion delay. Each
openroad run used four threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - floorplan
     - die 694.2 x 360.2 um (1.93), 75% of the core with the slices
   * - placement
     - setup met at the slow corner with ideal clocks, worst +51 ps
   * - clock tree
     - latency 314 to 566 ps, skew about 290 ps; after repair setup WNS +2.0 ps and hold WNS -64.5 ps with 11,136 hold
       buffers (RSZ-0064), the misses on scan inputs
   * - global route
     - no overflow on any layer, 8.5% of the resources, 637 mm of wire
   * - cells
     - 48,016 standard cells at global route, every one approved, 96.6% RVT, 3.4% LVT, no SLVT

The tree builder put the top's clock gates on the macro tree, so the branches behind them arrive 250 to 290 ps
before the ungated registers. That skew is the cause of the hold buffers and of hold repair stalling at global
route (about 70 buffers a minute for no gain), and it must be removed by delaying the gated branches before the top
can close hold. A first detailed route stopped during its first pass, and a second started from the same global
route. When this record was written the second detailed route was in
its second pass, after 17,918 violations in the first, so the top has no routed layout, no GDS and no full sign-off
run. A partial sign-off run on the top's sources passed lock, design, size, coverage, bench and mutants.
