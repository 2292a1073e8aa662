Record M04: the scrub's survivors at the slice ports
====================================================

Record M03 left the mutant check of the mended slice at 12 of 20 control-logic mutants caught, below the bar of 14,
with five new survivors that were taken to show at the slice ports only once V had moved 2^45. Four of them change
the cycles in which a flow-state port is free. A weight access waits for a free port and takes it by force only
after 16 cycles, so it sees such a change at once, and V need not move. The onebank run of the patched testbench
(``eco/scrub/wfq_tb.patch``) therefore gains two cases on every slice, each after a core reset, with 1,024-byte
frames at inverse weight 1 and GRAN 16. V leaves fine bin 0 in the warm-up, so the scrub writes the idle flows it
visits, and stays inside level 0.

In steady_pair, flows 0 and 9 take turns on flow-state bank 0, and the two-place reuse leaves both ports of the bank
free. The weights of four idle flows of bank 0 and one of each other bank in slice 0, and of flow 100 in the other
slices, are written and read back within the window. In steady_burst, flows 0, 9 and 18 take turns on bank 0 in
bursts of 30 rounds, with one descriptor of flow 300 (bank 2) between bursts. The scrub then passes bank 0 only in
that gap, and its next visit is to bank 1, which no enqueue uses. The weights of eight idle flows of bank 1 and two
of bank 3 in slice 0, and of flow 200 in the other slices, are written and read back. Each access must end within
12 wait states (specification, AHB-Lite slave and crossing), and each case must give 1,000 per mille each way with
``ingress_ready`` high throughout. V moves less than one level-1 bin in either case, far below the 31 x 2^40 tag
units after which the mended rule may force, so no cycle may be lost.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - What the onebank run sees
   * - 94
     - the scrub's write grant inverted
     - the scrub waits for an enqueue write to an idle bank, so a weight write there is forced (15 wait states)
   * - 98, 103
     - two-place reuse off
     - bank 0 is read in every cycle, so each weight read of it is forced (15 or 16 wait states), and slice 0 takes
       1,996 of 2,000 with ``ingress_ready`` low in 11 cycles
   * - 99
     - the neighbouring bank's write request read
     - the scrub's write to bank 1 waits while a burst writes bank 0, so three of eight weight writes to bank 1 of
       slice 0 are forced (15 wait states)

The mended RTL gives 8 and 9 wait states for these accesses, and 1,000 per mille each way with ``ingress_ready``
never low in both cases. Each mutant was also planted by hand in a scratch copy of the RTL, and the onebank run
failed on each.

.. code-block:: text

   signoff wfq_slice_scrub --only mutants   26 of 30 caught (2 others proved equivalent); 16 of 20 caught
                                            fail pending/*: nothing fails under the pending row wfq_slice_scrub:mutants
   signoff wfq_top_scrub --only coverage,mutants   lines 100 %, branches 99.371 %; 29 of 30; 18 of 20

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - M03
     - M04
   * - slice mutants, all and control
     - 26 of 30, 12 of 20
     - 26 of 30, 16 of 20
   * - top mutants, all and control
     - 28 of 30, 17 of 20
     - 29 of 30, 18 of 20
   * - onebank run
     - 20,368 cycles
     - 27,683 cycles
   * - the top bench's 12 runs, one at a time
     - 272,026 cycles, 39.2 s
     - 279,341 cycles, 39.9 s

The pending row was then removed. The survivors of the top are 16, 91 and 93, with their answers in record M01. Top
mutants 14 and 104, which M03 answered with the bound test and scrub_pair, are now caught by the onebank run. On the
slice, 9, 10, 30, 31, 97, 102 and 104 keep their answers in records M02 and M03.

Mutant 109, a pass that skips 16 rows after each write, still survives. It changes only which flows the scrub raises
and when a pass ends. At the ports that shows only as a forced access once V has moved 31 x 2^40 tag units, or as a
tag that falls 2^47 behind V. V advances by at most one maximum increment (1,073,659,905 tag units) per descriptor
served, so either needs at least 31,746 descriptors through one slice. At one descriptor in six cycles, one
level-2 step each at GRAN 18, that is about 190,000 cycles, while the bench's runs together must stay under 40
seconds. The bound test catches it as its fault 6.

Forced weight accesses in the bound test
----------------------------------------

Design review S12 found that a forced weight access can take a flow-state port ahead of the scrub, so that a visit
takes 20 cycles. The scrub's bound test (``tests/directed/scrub_bound_tb.sv``) drove no weight access. It now ends
with a phase that models the enqueue's weight request and drives ``read_blocked`` and ``write_blocked`` at the
crossing's fastest rate, one forced access a slice in 35 cycles (specification, AHB-Lite slave and crossing), first
at random and then aimed at the cycles of the scrub's forced reads and writes. A seventh planted fault, a forced read
that ignores ``read_blocked``, is seen only by this phase (418 port collisions).

.. list-table::
   :header-rows: 1
   :widths: 46 22 14 18

   * - Case
     - Worst tag behind V
     - Longest visit
     - Longest pass
   * - no weight access
     - 76,828,374,972,960
     - 19
     - 9,728
   * - weight accesses at random, fastest rate
     - 76,012,415,072,990
     -
     -
   * - weight accesses aimed at the scrub's forced cycles
     - 77,721,795,279,184
     - 20
     - 9,984
   * - bound of Range of G in the test (10,240-cycle pass)
     - 79,182,017,069,056
     -
     -

.. code-block:: text

   scrub-bound          scrub_bound: PASS on scrub                                   2.6 s
   scrub-bound-eco      listed miss on eco (forced accesses with V standing still)   2.3 s
   scrub-bound-fault    7 of 7 faults caught                                          18.2 s

Not run here: gate-level simulation and the four-state check, directed tests and proofs of ``make test-scrub``,
which the layout run's record repeats. The two benches and the two mutant checks ran at the same time beside layout
runs, and under that load the bench's runs together took 39.9 s against the 40 s that the bench's description
allows. The weight accesses of the older case with three flows that keep both ports busy still take their port by
force (17 wait states), as the specification allows. The length of an enqueue stall that holds a read tag while V
moves was not bounded: the append stage's back-pressure depends on write queues that drain only in cycles that the
dequeue and migration reads leave free.
