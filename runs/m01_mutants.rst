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
