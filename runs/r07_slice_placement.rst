Slice placed with the write-queue ring
======================================

Run R07 is the slice's global placement made by ``make test`` in a clean checkout of commit 3301add, in which
the write queues are rings written whenever a source targets their bank and the append stage raises a waiting
level-0 tag to V's fine bin. Timing is at SS with ideal clocks and placement parasitics.

.. code-block:: text

   worst slack max -185.83
   tns max -464949.47
   Startpoint: u_time/time_fine[4]$_SDFF_PP0_
   Endpoint: u_level2/count[288]$_SDFFE_PN0P_
   549.77 v u_migrate/_5506_/Y (AO21x1_ASAP7_75t_L)
  1079.06 ^ u_append/_3475_/Y (AND2x2_ASAP7_75t_R)
  1285.65 data arrival time

.. list-table::
   :header-rows: 1

   * - Figure
     - R05
     - R07
   * - WNS / TNS at placement
     - -274.6 ps / -784 ns
     - -185.8 ps / -465 ns
   * - worst endpoints
     - write-queue entries
     - bin tails and counts
   * - die
     - 73.60 x 301.32 um
     - 74.36 x 304.56 um
   * - utilisation
     - 54%
     - 54.5%

The write-queue entries left the list of worst endpoints. What remains is one chain: V's fine bin enters the
engine's target clamp (550 ps), whose chosen bank decides whether the append stage has room in a shared queue, and
the append's fire decision then selects a bin's tail and count (1,286 ps). The next step is to take the clamp out
of the append's room check, by judging room against both banks the engine may target or by registering the
engine's target bank a cycle earlier, and to check the migrating figure again after it. The floorplan and scan
check passed.
