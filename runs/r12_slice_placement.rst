Slice placed with the late decisions taken off the wide enables
================================================================

Runs R09 to R12 placed ``wfq_slice`` four times while the paths behind run R08's miss were taken apart. Each run
was ``make place-slice`` (R12 also ``make detail-slice``) at 4 threads, and its timing was read at the slow corner
with placement parasitics, ideal clocks and the flow's SDC (``report_checks`` in OpenSTA on the placed database).

R09 registered the store's bypass choice as a one-hot pick of bank and slot and took the entry's word a cycle
later beside the bank's read data. The bypass registers left the list, and the queue entries' write enables took
their place: the engine's push waited on the V step rules and on the served move, and its late decision reached
288 entry flops a bank. R10 therefore staged each source's word for a cycle, so that a push only counts its entry,
and held the engine a cycle from a register before a level-1 step. R11 announced every step a cycle ahead from a
register, which holds both the append stage's loads and the engine's write. Its worst chain then ran from the
occupancy bits through a 32-way mux of the engine's source bin, the read request and the bank grant into the count
update of the removal. R12 keeps the source bin one-hot as well, registered at the load, so the occupancy is a
two-level and-or.

.. code-block:: text

   R12, global placement                         R12, detailed placement
   worst slack max -45.55                        worst slack max -37.23
   tns max -4644.91                              tns max -4363.27
   u_level2/occupied[26]  -45.55                 u_level2/occupied[26]  -37.23
   u_level2/count[78]     -32.52                 u_level2/count[240]    -31.30
   u_level2/tails[288]    -31.69                 u_level2/tails[76]     -27.22

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS / TNS at global placement
     - Worst endpoints
   * - R08
     - (before)
     - -120.3 ps / -149 ns
     - store bypass registers
   * - R09
     - bypass choice registered
     - -129.0 ps / -151.5 ns
     - write-queue entries
   * - R10
     - staged pushes, engine held before a level-1 step
     - -60.4 ps / -20.9 ns
     - node pool candidates
   * - R11
     - every step announced by a register
     - -136.9 ps / -72.6 ns
     - level-1 counts
   * - R12
     - one-hot source bin in the engine
     - -45.6 ps / -4.6 ns (detailed: -37.2 ps / -4.4 ns)
     - level-2 occupancy and counts

R12 meets the placement aim of -59 ps. The die is 74.30 x 304.02 um with 54.1% of the core used, the floorplan
check passes and every instance is on the approved list (57,160 standard cells after placement, 55,493 at
synthesis, no SLVT). The testbench passes with unchanged figures after every step (steady 1000/1000, migrating
981/973 per mille, pull latency 4). R11's setback came from a path that R10's placement had left short, not from the
announcement, which removed one late input. Runs R09 and R10 read working trees between commits 68bb2a5 and ad36c6d.

.. image:: images/wfq_slice_r12.png
   :width: 300
