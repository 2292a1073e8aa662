Top placed around a placeholder slice
=====================================

Run R02 placed ``wfq_top`` before any slice view existed, with a placeholder of the planned slice size
(66 x 245 um) and pins, whose flops stand for the slice's port registers. It tested the top's floorplan, power
grid and constraints, not the slice.

.. list-table::
   :header-rows: 1

   * - Figure
     - R02
   * - synthesised cells
     - 33,522 (13,328 flops, 278 clock gates)
   * - placed cells in the band
     - 33,476 of 33,876
   * - band height and utilisation
     - 51.6 um, 21.8%
   * - WNS / TNS, setup at global placement
     - -219 ps / -78.4 ns, all on the 392 egress outputs
   * - register to register
     - +77.9 ps
   * - hold before repair
     - -12.9 ps on 18 pull inputs

The egress misses come from the placeholder's clock-to-output of about 500 ps. The plan leaves 351 ps inside the
slice for that path, so the real slice view decides it. ``--early`` gave PARTIAL with lock, placement, sdc,
constrained and exceptions passing. The die of 630 x 300 um cannot hold the slice as synthesised in R01, so the top's
die is derived from the slice's view (run R04).
