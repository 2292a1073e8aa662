Record M03: the scrub's force rule (release 1.3's RTL)
======================================================

Steady traffic with three or more flows in turn on one flow-state bank lost about one enqueue in 24 on release 1.1's
RTL. The enqueue then reads and writes that bank in nearly every cycle, so every scrub visit to it was kept out for 16
cycles and took its ports by force, and each forced access held the enqueue for a cycle (design review S10). The
mend, ``eco/scrub/scrub_force.patch`` after release 1.1's patch, keeps the 16-cycle count but forces only once bits
47:40 of V differ by 32 or more from their value at the start of the scrub's previous pass, which is at most 2^45
tag units of V (specification, Flow-state scrub and Range of G). It adds 17 flops, an 8-bit subtract and a compare a
slice. The testbench's change is a patch too (``eco/scrub/wfq_tb.patch``), so release 1.0's and 1.1's sign-off runs
read the testbench they were signed off with. ``make eco-scrub-rtl`` and ``make eco-scrub-tb`` make the copies in
``build/eco_scrub/``, and ``signoff/wfq_top_scrub.toml`` and ``signoff/wfq_slice_scrub.toml`` judge them. No layout
carries the mend yet.

Figures
-------

The patched testbench's onebank run holds the two steady cases, 64-byte frames at inverse weight 1 and GRAN 16 with
100 descriptors a slice taken before a window of 2,000 cycles. Lowest slice, per mille, with the cycles in which an
input's ``ingress_ready`` was low while its valid was high, summed over the eight inputs:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - Release 1.1's RTL (``make onebank-eco``)
     - Mended RTL (sign-off bench)
   * - flows 0, 9 and 18 in turn on bank 0, enqueued and dequeued
     - 958 and 997, 800 cycles low
     - 1,000 and 1,000, none
   * - flows 0 to 511 in order
     - 962 and 1,000, 720 cycles low
     - 1,000 and 1,000, none
   * - eight flows in turn on bank 0, descriptors moved
     - 1,860 of 2,000
     - 2,000 of 2,000
   * - idle flows in half of bank 0's rows
     - 3,386 of 3,584
     - 3,584 of 3,584

The workload run gives the same figures on both copies (steady 1,000 and 1,000, migrating 981 and 973 per mille,
few-flow 841 and 842, pull latency 4 cycles). The onebank run is a listed miss on release 1.1's copy
(``eco/scrub/misses``).

Checks on the mended copy
-------------------------

``make test-scrub`` at three jobs, beside a flow rebuild (58 minutes):

.. code-block:: text

   signoff wfq_slice_scrub --only lock,design,bench    lock, design PASS, bench 14 of 14          79 s
   signoff wfq_top_scrub --only lock,design,bench      lock, design PASS (12 runs), bench 16 of 16 73 s
   signoff wfq_top_scrub --only coverage,mutants       lines 100%, branches 99.4%; 28 of 30, 17 of 20  1,287 s
   onebank-eco                                         listed miss on release 1.1's copy          75 s
   scrub-bound / -eco / -fault                         PASS / listed miss / 6 of 6 faults caught
   directed-scrub / -fault                             8 tests and scrub_pair PASS / every fault caught
   xcheck-scrub / -fault                               PASS / fault caught
   mutant-proofs-scrub                                 mutant 10 proved (new miter), 97 proved, controls fail

The bound test (``tests/directed/scrub_bound_tb.sv``) drives the scrub alone with ports busy in every cycle, or at
random a bank, and V at 2^32 - 1 a cycle through a wrap of V. Its worst tag was 76,828,374,972,960 tag units behind
V, against 76,982,993,813,504 for its own traffic, with 7,562 forced accesses, and on release 1.1's scrub it fails on
forced accesses with V still. ``tests/directed/scrub_pair_tb.sv`` drives two flows in turn on bank 0 and requires the
scrub to read all 512 flows in 3,000 cycles without force, which sees the two-place reuse that bank_pair saw only
through the old forced holds. bank_pair's two planted faults are listed misses on the mended copy
(``eco/scrub/directed_misses``) and scrub_pair catches both.

Mutants
-------

Top: 28 of 30 and 17 of 20, survivors 14, 16, 91, 93 and 104. 16, 91 and 93 keep their answers of record M01. New
survivor 14 (the scrub writes only while the enqueue writes the bank) is caught by the bound test as its fault 3, and
104 (the second reuse block set in every cycle) by scrub_pair.

Slice: 26 of 30 (two proved equivalent) and 12 of 20, which fails the control bar of 14. Release 1.1's slice had 27
of 30 and 15 of 20. Survivors 9, 10, 30, 31, 94, 97, 98, 99, 102, 103, 104 and 109.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Mutant
     - Change
     - Answer
   * - 94
     - the scrub's write grant inverted
     - bound test, fault 4
   * - 99
     - the neighbouring bank's write request read
     - bound test, fault 5 (its random phase)
   * - 109
     - a pass skips rows after each write
     - bound test, fault 6
   * - 98, 103
     - two-place reuse off
     - scrub_pair
   * - 10
     - ``kept_out[2]`` stuck at 1 while the scrub is not enabled
     - proved equivalent from reset with the mended copy's miter
   * - 9, 30, 31, 97, 102, 104
     - as on release 1.1
     - record M02

None of 94, 98, 99, 103 and 109 shows at the slice's ports before V has moved 2^45, which takes 8,192 cycles or more
at the fastest V and far longer with the bench's traffic, so the bench cannot catch them within its time. The miss
stands in ``signoff/pending`` as ``wfq_slice_scrub:mutants``.

Review
------

The rule was reviewed from the requirements, both specifications, the patch and the scrub's RTL (design review,
Review of the scrub's force rule). It found that traffic with every tag in level 0 still forces about two passes of
a busy bank once in every 2^45 of V (S11), that a forced weight access can take the port first (S12) and that the
flag lags V by two cycles (S13). The specification now counts all three. S11's cost, at most about 4 x 10^-5 of the
enqueue cycles, needs 1.26 x 10^7 cycles to show and no test measures it, and S12's case is not driven by the bound
test.

Not run
-------

Gate-level simulation and every layout check of the mended RTL (no netlist of it exists), the weight sweep's long
run, and the mutant-30 test on the mended copy. The reference model still counts the scrub's visits as before; the
range of G it gives, 16 to 18, is unchanged.
