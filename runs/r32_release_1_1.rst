Run R32: release 1.1's top signed off, flat timing and hand-off on the ECO layouts
=================================================================================

R32 works on the layouts that R31 built (``runs/r31_functional_eco.rst``): release 1.0's slice and top rebuilt from
committed files, the slice's functional ECO for design review S7 (flow variant ``patch``), the slice's views
written afresh from it, and the top's GDS merged again with the ECO slice. No layout was built or changed in R32.
Every run below is at commit 7c32a66 unless another is named.

Frozen check of the top
-----------------------

In R31 the ECO top's sign-off failed on ``frozen`` alone ("frozen.start is the final layout itself") and on the
goals that need its figures: the configuration's start was release 1.0's final top database, and the ECO top's
database is that file byte for byte. Commit 7c32a66 names release 1.0's final top DEF
(``build/flow/wfq_top/results/asap7/wfq_top/eco/6_final.def``, written by the same flow step) as the start. The
frozen check alone (``signoff run signoff/wfq_top_eco.toml --only frozen``, 110 s) then passed 25 of 25 items.

Sign-off of the ECO top
-----------------------

``signoff run signoff/wfq_top_eco.toml --out build/signoff/wfq_top_eco -j 12 --record`` (55 minutes; the drc check,
which ran beside the others, ended last at 3,279 s), on the slice views written from the ECO slice:

.. code-block:: text

   PASS  slack        36 of 36 items passed       PASS  frozen       25 of 25 items passed
   PASS  clocks       16 of 16 items passed       PASS  goals        13 of 13 items passed
   PASS  electrical   13 of 13 items passed       PASS  ir           2 of 2 items passed
   PASS  bench        16 of 16 items passed       PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed         PASS  lvs          7 of 7 items passed
         note: the deck ran on 518 of the die's 2590 windows; --seed draws others
   figures: setup_slack_ns=0.013327 hold_slack_ns=0.008099 port_skew_ns=0.031159 clock_slew_ps=50.813
            bench_few_flow_enq_permille=841 bench_few_flow_deq_permille=842 cells_added=0 cells_removed=0
            cells_resized=0 cells_moved=0 nets_rerouted=0 ir_drop_pct=2.175 power_mw=665.13
   SIGNOFF PASS wfq_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures written to ``runs/signoff.csv`` equal those of R31's run, so the file did not change. The mutant
survivors are 16, 91, 93 and 107 (106 in release 1.0's numbering), as in R31.

Flat timing and the project's checks
------------------------------------

``make -f checks.mk checks-patch`` (24 minutes) on the two ECO layouts and both ECO sign-off folders:

.. code-block:: text

   mode   corner  setup WNS    setup TNS   ends   hold WNS     hold TNS   ends
   func   SS            6.4          0.0      0       24.5          0.0      0
   func   FF          183.7          0.0      0        8.1          0.0      0
   shift  SS          399.5          0.0      0       24.5          0.0      0
   shift  FF          750.9          0.0      0        8.1          0.0      0
   flat timing: PASS

   rail    slice %    top %    sum %  limit %
   VDD       0.679    2.175    2.855     3.00
   VSS       0.677    1.973    2.650     3.00

   scan shift slice: PASS    scan shift top: PASS    port skew: PASS    top floorplan: PASS    AUDIT PASS (both)

Against release 1.0's flat timing (R30) the function mode's setup at SS moves from +5.9 to +6.4 ps, inside a
slice, and its hold at SS from +24.7 to +24.5 ps; the hold at FF stays at +8.1 ps.

The port-skew table (figures only; the requirements set no limit on them) gives, for the ECO slice at SS, ingress
registers at 328.3 to 345.8 ps and egress registers at 323.1 to 351.2 ps of insertion.

Hand-off
--------

``make handoff`` (commit 7c32a66, tree clean) wrote the slice's views once more from the ECO slice: the LEF equals
the one the top was closed against, and each Liberty view equals the one that the top's sign-off read. Against the
views the top was closed against, 1,379 (SS), 1,353 (TT) and 1,358 (FF) values moved against the top, and 164, 165
and 166 setup or hold times fell (``moves_CORNER.txt`` in the hand-off). The manifest records SIGNOFF PASS for
both ECO configurations and the checksums of every file.

Release bars
------------

``make release`` (commit 7c32a66, both levels side by side, twelve and four jobs, 54 minutes) ran ``signoff run --release`` on both ECO configurations:

.. code-block:: text

   PASS  record       22 of 22 items passed
   SIGNOFF PASS wfq_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  record       19 of 19 items passed
   SIGNOFF PASS wfq_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each level's figures lie within the release bars' 2% of ``runs/signoff.csv``, and nothing is open.

``make signoff`` in one piece
-----------------------------

``make signoff SIGNOFF_SLICE_JOBS=12`` ran at commit fa485ac with no local change and no step run by hand, in the
project's checkout with the build folder that R31 had filled from empty. Every stage of both levels, release 1.0's
and the ECO's, was reused: the content hashes of their inputs matched, and no stage ran. The run then made, in 2 h 2
min:

.. code-block:: text

   SIGNOFF PASS wfq_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record   (20 minutes)
   SIGNOFF PASS wfq_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record            (58 minutes)
   scan shift slice: PASS   scan shift top: PASS   flat timing: PASS   port skew: PASS   ir split: PASS
   top floorplan: PASS   AUDIT PASS (both levels)
   scan-shift-test, flat-sta-test, port-skew-test, ir-split-test, check-top-test, audit-final-test (2),
   views-compare-test, patch-compare-test: each check rejected its bad input

``--record`` left ``runs/signoff.csv`` unchanged, and flat timing read the same table as above. The slice's sign-off
ran at twelve jobs rather than the target's four, since the top's stages had nothing to do beside it.

The slice's floorplan check had run only on the placed slice in the flow, not in ``checks-patch``. After ``make
signoff`` it ran on the ECO slice (``make -f checks.mk check-slice-final`` with the patch variant's results, now a
part of ``checks`` and so of ``checks-patch``, on R31's ECO slice): outline, macros, pins, the four chains
(1,626, 1,627, 1,626 and 1,624 flops, 6,503 of 6,503 scan flops on chains), routing layers and both grids pass
(FLOORPLAN CHECK PASS).

Tests on the patched copy
-------------------------

``make directed-eco``, ``make directed-eco-fault``, ``make mutant-proofs-eco``, ``make mutant30-directed-eco`` and
``make mutant30-directed-eco-fault`` passed. Each planted fault was caught, among them the three that are the ECO
slice's mutant survivors 9, 31 and 104 (``level1_serve``), 98 and 103 (``bank_pair``; 103 also ``weight_write``) and
30 (the mutant-30 test and its replay), and the proofs of 97 passed with their control failing.

The top's port step
-------------------

The ECO top's flow log (``6_0_eco_ports.log`` of the ``eco`` variant, from R31's rebuild) swaps 12 cells to LVT in
one run: ``wire12574``, ``output937``, the crosspoint flop ``g_slice[2]...value[11]``, ``wire12557``,
``wire12588``, ``input75``, ``place12061``, ``cts_hold_mend_1_115626``, ``wire15732``, ``hold_mend_1_115779``,
``wire15797`` and ``input81``. These are the 12 cells of R30's three runs, in another order.

Not done in R32
---------------

* ``make signoff`` did not run in one piece from an empty build folder, which takes more than eight hours. R31 ran
  its targets from empty one at a time, and R32's run in one piece reused those stages.
* The layout pictures are R30's for the top, whose database is unchanged, and R31's for the ECO slice.
