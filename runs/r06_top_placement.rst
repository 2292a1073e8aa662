Top placed on the slice view of run R05
=======================================

Run R06 wrote the slice's views from the detailed placement of run R05 (commit 0102e00, one corner a session, ideal
clock) and took ``wfq_top`` through synthesis, floorplan, grid, scan and placement (``make place-top``). Timing is
at SS in mode ``func`` with placement parasitics and ideal clocks. Global routing used an adjustment of 0.25 on
M2 to M7.

.. list-table::
   :header-rows: 1

   * - Figure
     - R04
     - R06
   * - WNS / TNS
     - +47.1 ps / 0
     - +57.5 ps / 0
   * - hold (ideal clocks)
     - +21.8 ps
     - +22.1 ps
   * - band utilisation
     - 19.3%
     - 19.1% (34,062 cells, 7,116 um2)
   * - global-route overflow
     - 0
     - 0 (M4 16.3%, M6 7.5%, 595 mm)

.. code-block:: text

   worst slack max 57.45
   tns max 0.00
   worst slack min 22.11
   Total         11220319        885716            7.89%             0 /  0 /  0

The worst setup paths are slice scan outputs crossing the band to the east edge. The slices' egress paths through
the top meet with the views of this run, but those views come from a slice that misses its own timing, so the top's
figures are estimates until the slice is closed. No clock tree, routing or sign-off run was made at the top.
