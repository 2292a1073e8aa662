Slice ECO on the routed layout and sign-off
===========================================

Run R15 ran ``make eco-slice`` on the finished layout of run R13 (commit b9c58f3), and a full ``signoff`` run with
``--record`` followed on the ECO's layout. The ECO read R13's layout with its extracted parasitics at both corners
and found -15.2 ps of setup at the slow corner, from ``rst_n`` into the node pool's free bits.

Its repair resized 61 cells to a faster threshold voltage and reached +3.2 ps on the extracted wires, and hold repair
added 54 buffers, 142 changed cells in all. In R13 the ECO released the wires of the changed cells' nets and of
their neighbours' nets, and the detailed route stopped in its third pass on DRT-1231 (a pin without an access
point) on a flop that kept its wires. R15 released every signal wire (57,521 nets) and routed again from the global
route's guides. That took 33 minutes on eight threads and ended with no violation. A first attempt with a repair
margin of 10 ps stopped in the repair itself on RSZ-0074 (no tree from the incremental global route for a net that
the repair had made), so the margin stays at 0.

.. code-block:: text

   signoff 1.6d: wfq_slice, R15 ECO layout (make eco-slice), signoff run --record
   PASS  structure    7 of 7      PASS  clocks       10 of 10
   PASS  electrical  13 of 13     PASS  routing       6 of 6
   PASS  lvs          7 of 7      PASS  ir            2 of 2
   PASS  drc          3 of 3      PASS  gatesim      22 of 22
   PASS  equiv        6 of 6      PASS  mutants       2 of 2
   PASS  slack       36 of 36     PASS  rtl           7 of 7
   figures: setup_slack_ns=0.001904 hold_slack_ns=0.011478 synth_cells=57160 die_area_um2=22590 power_mw=82.231
   SIGNOFF PASS wfq_slice: 27 passed

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, SS
     - +1.9 ps
     - +34.3 ps
   * - func, TT
     - +131.6 ps
     - +21.5 ps
   * - func, FF
     - +183.9 ps
     - +11.5 ps
   * - shift, SS and FF
     - +6,425 ps
     - +11.5 ps

The setup margin at the slow corner is 1.9 ps. The run's notes say that the drc deck ran on 50 of the die's 248
windows and left 17,746 markers in 15 rules that stock blocks also break, which it does not judge, that equivalence
was compared with ``scan_en`` low only, and that power and IR drop count the SRAMs only as their Liberty states. The
mutant check passed its bar with eight survivors in the enqueue scrubber, the node pool, a write queue and the
migration engine.

Later testbench checks catch four of them (commits 60757b2 and 9fd781b): a full store must answer its earliest tag
first (22), the scrub must hold a busy bank's enqueue (94, 98), and with idle flows in half of bank 0's rows the
enqueue must move at most 3,400 descriptors in 3,584 cycles (106). A ``--only mutants`` run on commit 9fd781b
caught 28 of 30 and 18 of 20. Four survivors remain:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Mutant
     - Why it survives
   * - 10
     - The stuck bit of the scrub's wait count acts only during the 128 cycles of initialisation. The first visit
       after it finds bank 0 free and clears the count long before the 12 cycles that would force a read, so
       the mutant behaves exactly as the design from any reset. The proof did not settle it, and it is counted as
       a survivor. A later miter of the whole enqueue stage, with the flow-state memories' read words free, proved
       it equivalent from reset with abc's PDR (``make mutant-proofs``).
   * - 30
     - The newest-match select of bank 1's write queue matters only when two queued writes to the same node meet
       a migration read of that node. Writes drain in any cycle that the bank is not read, and no port sequence
       that reaches this state within a bench run was found. That it cannot be reached is not proved. A later
       miter of the store (``make mutant30-proof``) proved the mutant equal to the design whenever a granted
       migration read of bank 1 finds at most one queued write of its node, and found a difference at step 14
       without that assumption. A search of about 411 million slice cycles in 3,500 runs, random and aimed at the case
       (``tests/proofs/mutant30/slice_search.sv``, built with Verilator, its seeds and modes not scripted), saw
       dequeue reads meet two queued writes of one node many times, but never a migration read.
   * - 97
     - The level-1 term of the engine's pass-ready condition is never true while level 2 drains, because a
       level-2 step starts only with the engine idle and every write in flight then comes from level 2. The
       mutant is equivalent by this argument. A later miter of two engines with free inputs, in which the store
       grants only a requested read, proved it equivalent from reset with abc's PDR (``make mutant-proofs``). The
       term is redundant in every state: the read that starts a level-1 write also queues its move.
   * - 101
     - Delaying the level-2 table's address at a level-1 step costs one cycle of the due bin's head load. Order
       and content are unchanged, and the migrating rate falls from 981/973 to 976/968 per mille, while the
       specification asks for at least 750 and gives no cycle count for the load. No check written from the
       specification catches it.


The scan shift simulation (``make scan-shift-slice``) on the ECO's layout found all four chains intact (1,621,
1,621, 1,621 and 1,618 flops). The top's slice views (``make slice-views-top``) are written from this layout, one
corner a session. Their insertion delay at the slow corner is 274 to 336 ps (min and max clock tree paths).

.. image:: images/wfq_slice_r15.png
   :width: 300
