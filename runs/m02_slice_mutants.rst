Mutants of the slice at the level-1 serve
=========================================

The mutant check of the R28 sign-off, run on the slice at the level-1 serve RTL, left eight survivors. Mutants 10
and 97 are answered by ``make mutant-proofs`` and mutant 30 by ``make mutant30-directed``. The other five are
answered below. Four are caught by two new directed tests, and one is argued to be invisible at the ports.

.. list-table::
   :header-rows: 1
   :widths: 8 42 22 28

   * - Mutant
     - Change
     - Answer
     - Planted fault in ``make directed-fault``
   * - 9
     - ``level1_ready`` of the dequeue stuck at 0 (engine's level-1 activity stuck at 1)
     - directed test ``level1_serve``
     - caught: the pull with level 1 occupied is answered empty
   * - 31
     - bit 0 of the level-1 bin that a serve gives V inverted
     - directed test ``level1_serve``
     - caught: X leaves ahead of W
   * - 98
     - flow match two places behind stuck at 0 when the port entry advances
     - directed test ``bank_pair``
     - caught: 958 per mille each way
   * - 102
     - the engine's load of the new due level-1 bin in the step cycle removed
     - argument, not a test or a proof
     - not planted
   * - 103
     - a level-1 serve from a later bin no longer moves V
     - directed test ``level1_serve``
     - caught: X leaves ahead of W

Level-1 serve test
------------------

Flow 50 holds level 0 with one descriptor while the list of level-2 bin 1 is built at G = 16: A in level-1 bin
0, twelve descriptors of flow 2 in bin 3, 24 of flow 3 in bins 4 to 27, and W in level-2 bin 2. A single pull then
removes flow 50's descriptor, V steps to level-2 bin 1, and the engine moves A and flow 2 into level 1 with no pull
made. A keeps V's level-1 bin due, so no level-1 step is announced. From then on every cycle pulls. By the
Dequeue section of the Zaniah-WFQ Specification the first of these pulls must get A by a level-1 serve, four cycles
later, and the serves of bin 3 must set V to the start of bin 3. X, a fresh flow with an increment of 29 level-1
bins, reaches the tag stage during those serves, so its tag is exactly the start of level-2 bin 2 and it must leave
after W, which reached that bin first. The test checks the answer of that pull, that every answer comes four cycles
after a pull, the full order of the 40 handles and an empty store.

The three mutants fail it in different ways. With mutant 9 the first pull is answered empty. With mutant 103, V
stays at the start of level-1 bin 0 while serves go on, since a serve in every cycle keeps the level-1 step off,
and with mutant 31 it is set to bin 2 instead of 3. Either way X's tag falls inside level-2 bin 1 (level-1 bin 29
or 31), and X leaves ahead of W.

Earlier forms of this test missed mutants 31 and 103. With the level-1 bin of the serve only reached by single pulls,
the announced level-1 step moved V to that bin before the serve, so the serve found e = l_V and set nothing. The
late-tag raise and the engine's clamp to V also repair a tag formed against a stale V while it stays inside the due
level-2 bin. Only a tag that leaves that bin shows a wrong V at the ports, which is why X's increment takes it to the
edge of the next level-2 bin.

Flow-state bank pair test
-------------------------

Flows 1 and 2, both on flow-state bank 0, alternate at one descriptor a cycle with a pull in every cycle, after a
backlog of 16. Every tag stays in fine bin 0. The test counts both ways over a window of 2,000 cycles against the
steady figure of 1,000 per mille (Figures the testbench confirms), then drains the slice and checks that every
descriptor leaves once and in flow order.

With mutant 98, a descriptor two behind one of its flow reads bank 0 again instead of taking the word from the
pipeline. The enqueue then reads bank 0 in every cycle, the scrub takes the port by force once per visit of a bank-0
row, and each forced read holds the pipeline for a cycle, as the Throughput section describes for this traffic.

.. list-table::
   :header-rows: 1

   * - RTL
     - Enqueued (per mille)
     - Dequeued (per mille)
     - Result
   * - head
     - 1,000
     - 1,000
     - BANK PAIR PASS, 2,216 descriptors
   * - mutant 98 planted
     - 958
     - 958
     - BANK PAIR FAIL

Mutant 102
----------

This is an argument from the RTL. It is not a proof, and no test shows it.

In the cycle of an announced level-1 step, the engine's load logic reads the head of the new due bin (``step_bin``)
when ``level2_draining`` is low and the level-1 table is free. The mutant removes that branch. Nothing else happens in
the step cycle, and in the next cycle the engine takes the branch for a due level-1 bin that holds descriptors. By
then ``step_level1`` is low, because a step lasts one cycle and no second step is wanted while the new due bin is
occupied, ``level2_draining`` is still low, since the level-2 state returns only with a level-2 step, which needs
level 1 empty, and ``time_level1`` equals ``step_bin``, because the step wrote it. The same head is therefore read one
cycle later, with the same table-free condition, and the moves that follow are the same moves, each one cycle
later. The change of the level-2 table's read address has no effect, because that table is not enabled for a read in
either cycle.

The later load shifts every reader of the engine's state by one cycle: the moved descriptors become available to
the dequeue a cycle later, and the draining flag of the due level-1 bin is held by its occupancy in both versions.
At the ports this is seen only as one more empty answer after a level-1 step. In the level-1 serve test each such
step then costs six pulls instead of five, with the same handles in the same order and every answer four cycles
after its pull. The specification fixes the order, the answer latency and the throughput bounds, not the number of
empty answers around a step, so no check written from it can tell the two apart in a directed test.

The mutant could still lower the few_flow figures, whose bound is 750 per mille against 841 measured. The top
testbench was therefore run on it (commit 5a914c8, sign-off's bench check alone, ``signoff run signoff/wfq_top.toml
--only bench``, once on the RTL and once with ``step_level1`` replaced by 0 in the load condition on line 150 of
``rtl/wfq_migrate.sv``, which the eight slices share). All twelve runs pass both ways. The mutant lowers two of the
nine few_flow cases and the migrating figure, and leaves the lowest few_flow cases, which give the figure, as they
were:

.. list-table::
   :header-rows: 1

   * - Figure (per mille, enqueue / dequeue)
     - RTL
     - mutant 102
   * - few_flow (lowest case)
     - 841 / 842
     - 841 / 842
   * - few_flow, G = 16, four flows, inverse weight 65,535
     - 914 / 913
     - 907 / 913
   * - few_flow, G = 18, two flows, inverse weight 32,768
     - 983 / 979
     - 979 / 979
   * - migrating
     - 981 / 973
     - 976 / 968
   * - pull to answer (cycles)
     - 4
     - 4

The source edit disables the condition at every use on that line. Sign-off's mutant names the read address of the
level-2 table as the logic it reaches, and whether its mutation is narrower than this edit was not checked.

Notes
-----

Both new benches release ``rst_n`` at a falling clock edge. A release in the time step of a rising edge, as written
in the benches ``late_fine``, ``stale_head`` and ``stage_compare``, lets the node pool's spare register leave reset
one edge before the bank's candidate register in Icarus. The first allocated node of bank 0 (node 24) is then handed
out twice, and a bin that takes six descriptors before its first dequeue loses four of them. The three older benches
hold too few descriptors to reach the second allocation from bank 0 and are not affected, but they keep the race.

The mutant check was not run again with the new tests. ``make directed`` passes with all five benches, and ``make
directed-fault`` reports every planted fault caught.
