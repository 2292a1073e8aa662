First placement of the slice
============================

Run R01 took ``wfq_slice`` at BINS = 64 through the flow's synthesis (hierarchical, ``-noabc``, empty adder
map), the floorplan, scan swap and stitching, and global placement. Timing is at the slow corner with ideal clocks
and estimated wires, with 5% derates and 10% on the SRAMs.

.. code-block:: text

   worst slack max -753.86
   tns max -4524447.50
   Startpoint: u_enqueue/gran[0]$_SDFFE_PN1P_
   Endpoint: u_store/g_bank[1].u_queue/entry_data[204]$_DFFE_PP_
    231.00 1483.43 v u_store/_3938_/Y (AND3x4_ASAP7_75t_R)
           1863.64   data arrival time

The worst paths start at the GRAN register, run through the virtual-time fields in ``wfq_time`` and 16 levels of
the migration engine's target choice, and end on every word of a write queue, whose push enable is one net of
about 300 loads (231 ps on one gate). An earlier build of the same RTL showed the append stage's rule choice
feeding the bin counts, 45 levels deep (-924 ps). Both are RTL faults: GRAN is decoded again in every cycle,
although it changes only while the slice is empty, and the write queue shifts every entry on a push.

.. list-table::
   :header-rows: 1

   * - Figure
     - R01
   * - synthesised cells (buffers, ties)
     - 78,781 (11,381, 9)
   * - flops
     - 8,493
   * - die
     - 66.1 x 419.0 um
   * - utilisation (cells, taps and macros over the core)
     - 55.2%
   * - placed WNS / TNS
     - -754 ps / -4,524 ns
   * - Vt shares (placed)
     - RVT 79.9%, LVT 20.1%, SLVT 0%

The floorplan and scan check passed: 11 macros in their columns and orientations, pins on their sides in order,
four chains of 2,121 to 2,122 flops on one clock. The ``--early`` sign-off run gave PARTIAL with lock, placement,
sdc, constrained and exceptions passing.

Fixes that follow: GRAN decoded into registered selects, the write queues rebuilt so a push writes one entry, and
the flow's synthesis settings compared against ABC at BINS = 32 (run R03). ``check_power_grid`` also fails on
VDD at the three bin-table macros (PSM-0069); the cause is open. The die height of 419 um does not fit the top's
planned 300 um, so the slice's shape is derived again for a 2:1 top.
