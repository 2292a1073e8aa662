Functional ECO of the slice (release 1.1)
=========================================

Run R31 makes the fix for design review S7 as a functional ECO on release 1.0's finished slice: release 1.0's
layouts are rebuilt from committed files, the patched RTL is synthesised with release 1.0's settings, and a scripted
stage brings the changed logic into the slice's final database. Threads are pinned as in R28 to R30: four for every
step, eight for the slice's detailed routing, its ECO routes and the functional ECO's routes, twelve for the top's
detailed routing, and four jobs for the slice's sign-off.

Release 1.0's slice, rebuilt
----------------------------

The build folder was empty. ``make eco-slice`` at commit fc58f72 (whose slice flow, RTL and configuration are
release 1.0's) took 38 minutes from synthesis through global routing, 36 for detailed routing, 3 to finish and
49 for the ECO stage and its Vt step. Every figure that R28 recorded came back: 23,910 violations after the first
routing pass and none at the end, the ECO's 6 resized cells and 1,307 hold endpoints, 1,294 cells changed and
56,392 nets routed again, and the Vt step's 55 swaps:

.. code-block:: text

   eco: 1294 cells changed, 56392 nets to route again
   eco vt: 55 cells swapped to a faster Vt
   worst slack max 5.87
   worst slack min 18.43

This layout (``results/asap7/wfq_slice/eco/6_final.odb``) is the start of the functional ECO and the ``[frozen]``
start of ``signoff/wfq_slice_eco.toml``.

The patch
---------

``make synth-slice-patch`` synthesised the patched copy of the RTL (``make eco-rtl``) with release 1.0's settings,
and its cell audit passed. ``flow/wfq_slice/eco_patch.py`` compared the finished layout with that synthesis by
simulation (8,192 random vectors with index-aligned and common-value classes), found the earliest changed net, and
wrote the edits, which it checked on fresh values before the stage made them:

.. code-block:: text

   new registers: u_enqueue/chain2_blocked$_SDFFE_PN0P_
   changed nets: 1224, earliest: 1, mended at observed pins: 1
     driven again: u_enqueue/_01631_
   cells added: 13     (the new flop and 12 gates: AND3x1 x2, INVx1 x2, NOR3x1, AND2x2, OA21x2 x2, AO21x1,
                        AOI21x1, OR5x1, NOR2x1, named eco_s7_cell_2 to eco_s7_cell_24)
   cells removed: 5    (u_enqueue/_06125_ AOI21x1, _06128_ OA21x2, _11722_ OR5x1, _11723_ OA21x2, _11724_ NOR2x1)
   nets touched: 15
   observed points compared on fresh values: 7890, mismatches: 0

The new register is the second copy of ``chain_blocked`` that the fix needs; ``eco/twins`` names
``chain_blocked`` as its twin, whose value it holds wherever the patch changes nothing.

First attempt
-------------

The first ``make patch-slice`` (commit eea7700) placed the 13 cells in runs of fill cells near their nets (16 fill
cells taken out, no start cell moved) and released the 36 nets that the patch and the new cells touch. The router
then stopped in its first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_store/g_bank\[1\].u_queue/entry_word\[48\]$_DFF_P_/SE does not have access point

That pin lies far from the new cells, on a net that kept its wires; a trial on release 1.0's base layout had stopped
the same way on ``u_enqueue/stage2_desc[46]/SI``, 7 um from the nearest new cell, and the timing ECOs of R13 and R19
had stopped so too. The router's source raises this error where none of a pin's access points lies in a worker's
box, and with kept wires its first passes run in an incremental mode whose workers also take up the kept nets' pins
(read from the source, not traced). The stage now releases the nets of the named pin's cell and routes again, up to
three times (``flow/wfq_slice/eco_route.tcl``). One such round was enough, and the route of 41 nets then ended with
39 markers next to the new cells (21 shorts, 15 end-of-line keep-outs), unchanged over its last 40 passes. A repair
stage (``flow/wfq_slice/eco_repair.tcl``) was added: the nets that the markers name and the nets of every cell
within 1 um of a marker (then 5 um, if markers remain) lose their wires and are routed again. It left no marker.

The routed layout then read setup -21.6 ps at SS (-814 ps in all) and hold -39.1 ps, and the Vt step stopped in its
path search on STA-2204. The hold miss was the new flop's ``SE``, which the stage had put on the ``scan_en`` port's
own net, ahead of the scan-enable tree that every other flop hangs from; the same port net, now with two cells on
it, stopped the Vt step's search from the port. The new flop now takes its twin's scan-enable leaf, as it takes its
twin's clock leaf. The setup miss lies on paths through the patch's new logic:

.. code-block:: text

   u_enqueue/stage1_valid$_SDFFE_PN0P_/QN -> place10644 (BUFx2) -> u_enqueue/_11714_ (INVx1)
     -> eco_s7_cell_6 (AND3x1) -> eco_s7_cell_8 (NOR3x1) -> u_enqueue/_07969_ (AO32x1) -> ... -> u_enqueue/_06144_
     -> u_enqueue/_06146_ (INVx13, 38 loads) -> place7272 -> _10536_ -> place6972 -> _10678_
     -> u_enqueue/stage3_last[5]$_DFFE_PP_/D                             slack -21.57 ps at SS

In release 1.0 ``_07969_`` took its input from one gate; the fix puts an AND3 and a NOR3 ahead of it, and the cone
of ``_06146_`` fans out to some fifty registers of the enqueue's third stage. The Vt step is the answer for that,
as it was for release 1.0's last picoseconds, and it now aims at 6 ps, so that the slice ends no worse than
release 1.0's +5.87 ps. The clock nets keep their wires in the repair and in the router's retry unless the stopping
pin is on one (in the first attempt the retry had released the stopping cell's clock leaf).

Second attempt
--------------

``make patch-slice`` at commit 7d5725a ran the whole stage again from release 1.0's layout (54 minutes):

.. code-block:: text

   eco patch: u_enqueue/chain2_blocked$_SDFFE_PN0P_ is a scan flop after u_enqueue/chain_blocked$_SDFFE_PN0P_,
     on clock net clknet_leaf_127_clk
   eco patch: 15 fill cells taken out under the new cells
   eco patch: 36 nets touched, 23 lost their wires
   [ERROR DRT-1231] Pin u_store/g_bank\[1\].u_queue/entry_word\[48\]$_DFF_P_/SE does not have access point
   eco patch: ... the 4 nets of its cell lose their wires (4 had wires) and the route is tried again
   eco patch: routed with 40 nets routed again, 40 markers left
   eco repair: 40 markers in the route's DRC report
   eco repair: radius 1 um: 806 nets of the markers and of 994 cells near them, 806 lost their wires
   eco patch: routed with 815 nets routed again, 0 markers left
   worst slack max -12.87     (after the repair, before the Vt step)
   worst slack min 17.87
   eco vt: round 1: 50 endpoints under 6 ps, worst -12.87 ps
   eco vt: 36 cells swapped to a faster Vt
   worst slack max 6.42
   worst slack min 17.87
   eco compare: PASS          (7890 observed points on 16384 random values against the patched synthesis)

The new cells stand at x 34.5 to 43.0 um and y 261.6 to 273.2 um, in the enqueue's area near the slice's north end
(``make picture-slice-patch``; the new cells and the new flop in magenta, drawn 2 um wider on each side):

.. image:: images/wfq_slice_r31_eco.png
   :width: 200

The Vt step swapped 36 cells, among them the new ``eco_s7_cell_6`` and, from release 1.0's cells,
``stage1_valid``'s flop, ``place10644``, ``_06146_``, ``place7272``, ``_10536_``, ``place6972`` and 29 more of the
enqueue's third-stage cone and five of level 1's (``logs/.../patch/6_0_patch_vt.log`` lists them). Against release
1.0 the slice's setup at SS rose from +5.87 to +6.42 ps; its worst hold fell from +18.43 to +17.87 ps, on a scan
input inside the slice (``u_node_pool/g_bank[3].free[61]/SI``), not on a port's path.

Sign-off's frozen check (``signoff/wfq_slice_eco.toml``) reads against release 1.0's layout:

.. code-block:: text

   pass pins, pin_order, outline, clock_tree (the new flop excepted)
   placement: the five removed gates, excepted by name
   figures: cells_added=13 cells_removed=5 cells_resized=35 cells_moved=0 nets_rerouted=682

``nets_rerouted`` counts 682 of the 815 nets that lost their wires (the router laid the others as before). Its bound
of 1,000 in the configuration was set after this run, from the steps' own sizes that the configuration gives; the
bounds of the other figures follow from the patch and from the Vt step's limit of 200 swaps.

The whole sign-off of the ECO slice (``signoff run signoff/wfq_slice_eco.toml -j 4 --record``, 33 minutes, commit
ca0fcc9's configuration) passes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed     (6503 of 6503 registers proved equal to the patched synthesis)
   PASS  frozen       6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed     (27 of 30 caught, 3 proved equivalent; control 15 of 20)
   PASS  goals        6 of 6 items passed     (cells_moved 0, cells_added 13, cells_removed 5, cells_resized 35,
                                               nets_rerouted 682)
   figures: bench_steady_enq_permille=1000 bench_migrating_enq_permille=981 bench_migrating_deq_permille=973
            synth_cells=56833 cell_area_um2=7368.8 power_mw=82.263 setup_slack_ns=0.006417
            hold_slack_ns=0.017868 timed_endpoints=27992
   SIGNOFF PASS wfq_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

IR drop reads 0.679% on VDD (at most 0.75%). The slice's mutant survivors on the patched copy are 9, 30, 31, 97, 98,
102, 103 and 104. Scan shift through the ECO slice's four chains passes (chain 1 now holds 1,627 flops, 6,503 in
all), and the routed cell and Vt audit passes (142,202 instances, RVT 81.5%, LVT 18.5%, no SLVT).

Views written afresh
--------------------

``make slice-views-patch`` wrote the slice's views from the ECO slice. The LEF equals the one the top was closed
against. The Liberty views do not: values moved against the top at every corner (``moves_CORNER.txt``):

.. code-block:: text

   SS: output delay (rising_edge) 1197 values, largest +2.930 ps at ingress_ready
       hold_rising 166 values, largest +5.993 ps at rst_n; setup_rising 11 values, largest +3.769 ps at ingress_desc[44]
       max_clock_tree_path +0.762 ps; cell area +0.965 um2
   FF: rising_edge largest +1.582 ps; hold_rising largest +2.641 ps at ingress_desc[37]; setup_rising +1.395 ps

The clock insertion in the views rises by 0.76 ps at SS; the new flop's clock pin is the only change on the clock
tree, so that is the likely source of most of the output delays' moves. ``net538``, which drives the output buffer
of ``ingress_ready`` (2.9 ps), is among the nets that the repair routed again; where the move of 6.0 ps on
``rst_n``'s hold time comes from was not traced. The top has not been timed on these views yet.

Top
---

``make eco-top`` rebuilt release 1.0's top from the views of the rebuilt slice: 19,015 violations after the first
routing pass as in R30, the ECO's 66 cells changed and 40,676 nets routed again, and the ports' Vt step took 12
cells to LVT in one run (R30: 12 over three runs), ending at setup +13.33 ps and hold +8.10 ps as R30 did. Whether
they are the same 12 cells was not compared. ``make patch-top`` copied that layout unchanged into the patch variant
and merged its GDS with the ECO slice's (its first run failed because the variant's log folder did not exist; the
rule now makes it).

The ECO top's sign-off (``signoff run signoff/wfq_top_eco.toml -j 12 --record``, 40 minutes, on the fresh slice
views) passed 28 checks and failed two:

.. code-block:: text

   ERROR frozen       0 of 1 items passed
         error run: frozen.start is the final layout itself
   PASS  slack        36 of 36 items passed
   PASS  clocks, electrical, corners, sdc, constrained, crossings, equiv, rtl, bench, coverage, gatesim, mutants,
         power, ir, routing, lvs, drc, placement, grid, macros, structure, size, design, lock, levels
   ERROR goals        8 of 13 items passed    (cells_added, cells_removed, cells_resized, cells_moved and
                                               nets_rerouted: no such figure measured)
   figures: bench_few_flow_enq_permille=841 bench_few_flow_deq_permille=842 setup_slack_ns=0.013327
            hold_slack_ns=0.008099 power_mw=665.13
   SIGNOFF FAIL wfq_top_eco (not signed off): 28 passed; failed: frozen, goals

So the top absorbs the slice views' moves: setup +13.3 ps at SS and hold +8.1 ps at FF, as in release 1.0, the
few-flow goals met and the mutant survivors 16, 91, 93 and 107 (106 in release 1.0's numbering). The frozen check
refuses a final layout that is its start: the top's database is by design release 1.0's, byte for byte, and only its
GDS is merged again, so the check has nothing to compare, and the goals on its figures then have none. The
configuration's start has to name a form of release 1.0's top that sign-off accepts (its DEF, for one), or the item
becomes a pending row with the database's byte equality standing in; neither was done in this run. The IR split on
the two ECO reports passes (VDD 0.679% + 2.175% = 2.855%, at most 3%), and the top's floorplan check, scan shift
through the top's 37 chains and the top's cell and Vt audit on the ECO layout pass. Flat timing across the hierarchy
(``make -f checks.mk flat-sta`` through ``make checks-patch``) was not run.

Weaknesses
----------

* The route of the touched nets alone does not work in this OpenROAD: it stops on a kept net's pin, and after that
  it leaves markers where the new wires meet kept ones. The repair releases some 800 nets around the markers, which
  is more than the patch's 36, though every one of them lies within 1 um of a marker or is named by one.
* The patch puts two gate levels on a near-critical path of the enqueue, and 36 cells went to LVT to recover it. The
  patch's own gates keep the sizes that synthesis gave them; no sizing of the new cells was tried.
* The first attempt's route and repair ran at commits eea7700 and 1d21e1e; its layout was set aside, and the second
  attempt's layout, built by the committed rule in one run, is the one signed off.
