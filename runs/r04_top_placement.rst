Top placed on the first BINS = 32 slice view
============================================

Run R04 placed ``wfq_top`` on views of the placed slice of run R03 (ideal clock, estimated parasitics), written
one corner a session. The die is derived from the slice's LEF: 687.3 x 358.0 um, ratio 1.92, channels of
11.664 um, band 45.9 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - R04
   * - synthesised cells
     - 32,088 (RVT 92.5%, LVT 7.5%, audit passed)
   * - scan flops and chains
     - 13,336 swapped; chains 32 to 35 of 3,314 to 3,316 flops on core_clk, chain 36 of 74 flops on hclk
   * - WNS / TNS at placement (SS)
     - +47.1 ps / 0
   * - egress valid, pulls into the slices, ingress ready
     - +72.0 ps, +114.8 ps, +228 ps
   * - hold, ideal clocks
     - +21.8 ps
   * - band utilisation
     - 19.3%
   * - global route
     - no overflow, 596 mm of wire, M4 16.4%, M6 7.3%

.. image:: images/wfq_top_r04.png
   :alt: placed wfq_top, run R04

The worst path is a slice chain's ``scan_out[3]`` crossing the band to the east edge under the 5% functional budget
given to scan ports. ``--early`` gave PARTIAL with lock, placement, constrained, exceptions and sdc passing; a first
try failed ``constrained:port_hold`` on ``scan_out[36]`` because the hclk chain ended on a register whose hold
check is cut, and the stitch rule now avoids such ends.

Not met: the columns above slices 0 and 7 sit thin at the band's north side, because region fences had no effect
on global placement. No clock tree, routing or full sign-off run was made.
