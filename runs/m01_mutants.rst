Mutants at the top
==================

``signoff run signoff/wfq_top.toml --only mutants -j 4`` at commit 78710d7 caught 27 of 30 mutants over all modules
and 16 of 20 in control logic, against bars of 26 and 14, in 1,077 s. The survivors were answered as follows.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Answer
   * - column arbiter, one request bit stuck at 0 in the round-robin mask
     - caught by a new phase of the stream run that holds a slice full with all eight inputs waiting and checks each
       input's eighth of the transfers
   * - column arbiter, grant register loaded every cycle
     - caught by the same phase
   * - multiply, one partial-product bit stuck at 1
     - caught by a new phase of the weights run that drains tags placed on fine-bin edges in exact order
   * - AHB slave, read-data clock gate left on during fabric reset
     - not visible: ``ahb_hrdata`` has a meaning only in a read data phase, and every read loads it
   * - slice configuration, read data register loaded outside a request
     - not visible: ``cfg_rdata`` is defined only with ``cfg_done``, and later assignments win in that cycle
   * - scrub, read port taken on every bank
     - not visible: the extra reads reach no output and no decision, like an unused enable
   * - scrub, tag written one cycle early
     - not visible: the written V is one cycle older, still at or below V, so every later tag is the same

The three caught answers were shown by applying each mutant by hand to a copy of the RTL. The mutant run was not
repeated on the new bench in this session; CI runs it on every landing.

Second pass
-----------

``signoff run signoff/wfq_top.toml --only mutants -j 4`` at commit 1b66017 caught 28 of 30 and 17
of 20, against bars of 26 and 14, with five survivors.

Two of them are caught by testbench checks added since. In the weights run, flow 400 of each slice holds one
descriptor in each fine bin 1 to 24 and six pulls move V to the start of the last bin served. Flow 401, idle until
then, must get V plus 4.5 fine bins as its tag and leave after flow 400's descriptors of the bins below its own
(105). The backlog run's far-future phase has 12 rounds of pull bursts instead of 8, so the bank write queues are
full behind the bank reads more often, and the scoreboard finds the descriptors that a misplaced queued write
duplicates or loses (10). A ``--only mutants`` run with these checks (commit 5f2ab2c) caught 29 of 30 and 18 of
20. Three survivors remain:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Mutant
     - Why it survives
   * - 15
     - With the reset term of the read-data clock gate stuck, a fabric reset no longer clears ``ahb_hrdata``, which
       keeps the last read's data until the next read. The specification gives ``ahb_hrdata`` a value only in a
       read data phase that ends OKAY, and every such read loads it before its data phase ends, so no check
       written from the specification can see the difference.
   * - 91
     - The stuck condition loads slice 7's ``cfg_rdata`` from the flow-state bank in every cycle. Every cycle that
       raises ``cfg_done`` also writes ``cfg_rdata`` later in the same block. A one-copy proof on the enqueue stage
       (``make mutant-proofs``, abc's PDR, flow-state read words free) shows the mutant's register equal to the
       design's whenever ``cfg_done`` is high. At the top, the configuration port also loads ``cfg_rdata`` on a
       counter request or a snapshot, but the AHB core reads slice 7's answer only after ``cfg_done`` or a counter
       value from slice 7, which rests on reading the RTL. A two-copy miter of the whole enqueue stage was left
       undecided after an hour.
   * - 93
     - The scrub's read also enables flow-state bank 1 of slice 2, so that bank's read word may change while no
       reader of bank 1 asked for it. A one-copy proof (``make mutant-proofs``) shows that no reader takes bank 1's
       word in that state, given one configuration request at a time, as the top's configuration port sends them.
       Without that rule the enqueue stage does show the difference at its own ports (a counterexample at step
       130), so the answer rests on the configuration port, whose one request at a time rests on reading the RTL.
       A two-copy miter was left undecided after an hour.
