Timing of the flow ages' ECO (release 1.4, runs R37 and R38)
=============================================================

Runs R37 and R38 make release 1.4's slice again as a functional ECO of release 1.3's finished slice (``make
age-slice``), after run R36 had routed it with no marker but missed setup by 379 ps at SS and hold by 42.5 ps at FF.
Both route with no marker. R37 misses setup by 358 ps at SS. R38 reads setup +7.89 ps at SS and hold +2.96 ps at FF in the flow's
final report, after a repair on the routed layout's extraction and two hold steps. Its sign-off fails on the clock
slew of 14 new flops (74.4 ps at TT against 60 ps), so the slice is not signed off, and the top was not merged with
it.
Threads are pinned as in R36: four for every step and eight for the ECO's routes.

Run R37
-------

R37 adds to R36's stage a timing repair between legalisation and the route, a hold step on the routed layout
(``flow/wfq_slice/age_timing.tcl``), clock branches one level higher in the tree, and the release of every net on a
cell within 1 um of a new cell before the route. The patch itself changed in one rule: an input held in functional
mode no longer stands in for a logic net, nor does a net that is constant on every vector. R36's patch had given
one new gate the ``scan_en`` port's net in place of a net that was 0 on every vector, and that port, with two cells
on its net, had stopped the Vt step's path search on STA-2204. The patch now adds 5,433 cells (R36: 5,713), removes
1,589 gates and the scrub's 83 flops, and compares with no mismatch on 8,850 points of fresh values; no new gate
reads ``scan_en``.

The repair runs on wires estimated from the placement, with every old cell and net away from the patch's nets marked
dont_touch. Its first two tries stopped: ``repair_design`` cannot insert a buffer ahead of a dont_touch load
(RSZ-3006, at a flow-state bank's write-data pin), and a pin swap connected a free cell to a dont_touch net
(ODB-0373). Old cells on the patch's nets are now free, and pin swaps, gate clones and buffer removal are off. The
third try read:

.. code-block:: text

   age repair: before, on placement estimates   worst slack max -208.27   worst slack min -26.84
   repair_design: 61 slew and 2 capacitance violations, 270 buffers in 62 nets, 5 cells resized
   repair_timing -setup (30 ps) and -hold (21 ps): 62 hold buffers
   age repair: after, on placement estimates    worst slack max  -13.54   worst slack min -25.56
   age repair: 11 old cells took their own masters back (another width), 3 resized in place

The route released 7,178 touched nets and 6,505 nets beside the new cells, stopped once on DRT-1231
(``u_enqueue/stage3_desc[25]/SI``) and left 288 markers, most on M2 in the enqueue's upper part and the band above
it. ``eco_repair.tcl`` then released the nets around them: at 1 um (4,966 nets) it stopped twice on DRT-1231 at new
flops' D pins and left 804 markers, and at 5 um (20,043 nets) it left the same 804, unchanged over its last 60
passes. A route of every signal net from the global route's guides, with clock nets kept
(``flow/wfq_slice/age_reroute.tcl``), left none in 31 minutes:

.. code-block:: text

   age reroute: 63524 signal nets, 63207 lost their wires
   eco patch: routed with 63568 nets routed again, 0 markers left

Its extraction read setup -357.9 ps at SS with 2,806 failing endpoints, and hold -0.03 ps at FF:

* 986 were the age flops' scan-enable pins. Each 64 flops had one buffer on the nearest old scan-enable net, and a
  row of the grid is some 54 um wide: the routed net read 91.3 fF and 725 ps of slew at SS.
* Paths from ``u_enqueue/init_count[7]`` into the levels and the migration read -124 to -160 ps. The repair had
  sized that register and the gates after it, which the stage then gave their own masters back, and the hold repair
  on estimated wires had put a delay buffer of 95 ps on its net.
* The flow-state banks' write data read -133 ps: one gate of the patch drove a write-data pin of all four banks,
  and the path carried three delay buffers of the hold repair and two wire buffers.

Run R38
-------

R38 keeps R37's repair and changes five things:

* Each gate of the patch that drives the same write data into several flow-state banks gets a copy for each further
  bank (144 copies), so that each bank's pins have a net of their own, as in release 1.3.
* The age flops' scan-enable pins hang from a tree of their own, 16 pins a buffer by location, fed by a buffer beside
  the ``scan_en`` input buffer.
* An old cell that the repair sizes grows into the fill beside it, and takes its own master back only where the fill
  leaves no room; the old cells that this moves are listed for the sign-off's [frozen] table.
* No hold repair runs on estimated wires; ``age_timing.tcl`` mends hold on the routed layout's extraction, to 21 ps on
  the new cells' nets and to 10 ps on old nets.
* Every signal net is routed again from the global route's guides, with clock nets kept.

The first try stopped in the legaliser (DPL-0036) on two old buffers sized from BUFx6f to BUFx12f, which found no
room; the room check above was added for that. The second try read:

.. code-block:: text

   age patch: 144 copies of gates that drove several flow-state banks
   age patch: 1024 scan-enable pins under 2 levels of buffers from net466
   age patch: 7735 fill cells taken out under 6063 new cells
   age repair: before, on placement estimates   worst slack max -149.47   worst slack min -27.17
   repair_design: 8 slew and 1 capacitance violations, 18 buffers in 9 nets
   repair_timing -setup (30 ps): 2 buffers, 111 cells resized (22 up, 89 to a faster Vt)
   age repair: after, on placement estimates    worst slack max    7.58
   age repair: 44 old cells resized; 5 took their own masters back for want of room, 3 of the 39 others moved
   age patch: 7143 nets touched and 56308 other signal nets, 57204 lost their wires
   eco patch: routed with 63451 nets routed again, 0 markers left

Its extraction read setup -124.3 ps at SS (TNS -6.69 ns, 341 endpoints) and hold -28.7 ps at FF. The scan-enable
pins no longer fail. The failing paths run through the patch's gates at their synthesis sizes into nets that the
route made about three times longer than estimated:

.. code-block:: text

   u_enqueue/port_desc[36]/QN -> load_slew13361 -> eco_age_buffer_54_1_4 (16 loads)
     -> eco_age_cell_8197 (INVx1, 10 loads, 17.4 fF, 274 ps slew) -> eco_age_cell_8487 (OA211x2) -> OR3x1 ...
     -> u_enqueue/stage1_aged/D                                          -124.3 ps at SS
   u_enqueue/stage3_last[37] -> ... -> eco_age_cell_9319 (INVx1, 16.6 fF, 256 ps slew)
     -> eco_age_bank_copy_32 (NOR2x1) -> g_bank[2] write data               -79.3 ps at SS

The failing endpoints are 94 ``u_migrate/move_desc``, 62 write-data and 30 write-mask pins of the flow-state banks,
27 ``u_level0/count``, 27 ``u_migrate/serve_desc`` and smaller groups in the levels and the migration, most through
the enqueue's tag and write logic.

``age_timing.tcl`` therefore repairs setup on the extraction as well, before it mends hold, with the same dont_touch
rule as the stage's repair, a margin of 10 ps, and every signal net routed again afterwards. Its first version gave
every old cell that the repair sized to another width its own master back, and the six such cells on the failing
paths took the repair's +4.4 ps back to -49.5 ps; it was stopped during its route, and the step now lets such a
cell grow into the fill beside it, as the stage does. The run then went on from the routed layout above:

.. code-block:: text

   repair_design: 9 slew violations, 10 buffers in 9 nets, 5 cells resized
   repair_timing -setup (10 ps): 152 cells resized (36 up, 116 to a faster Vt), worst slack +4.36 ps
   old cells: 7 swapped in place, 5 grown into fill (3 moved), 1 kept for want of room
   hold: 240 delay buffers in four passes (385 endpoints under 21 ps before)
   age timing: 378 cells changed, 63654 signal nets released
   eco patch: routed with 63706 nets routed again, 0 markers left
   final report: worst slack max +4.92 ps, worst slack min -15.10 ps
   eco vt: u_migrate/_3070_ AND2x2_ASAP7_75t_R -> AND2x2_ASAP7_75t_L, worst slack max +8.14 ps

The three hold misses were write-address pins of the flow-state banks after ``stage3_desc[41]`` and
``stage3_desc[42]`` (-15.1, -3.2 and -0.5 ps at FF); the second register is one that the repair sized up and moved.
A second hold step (``AGE_TIMING_SETUP=0``, ``AGE_TIMING_ROUTE=near``: no setup repair, and only the nets on the
new buffers and on cells within 1 um of them routed again) was added to the stage after the Vt step, with the Vt
step once more after it. Its
first pass put 90 delay buffers on endpoints under the margin, most of them new nets that the route had left
between 0 and 21 ps, and it released 3,749 nets around its 94 buffers:

.. code-block:: text

   age timing: 94 delay buffers mend hold (344 endpoints under 21 ps before, 267 after, all on old nets above 10 ps)
   eco patch: routed with 63800 nets routed again, 0 markers left
   final report: worst slack max +7.89 ps at SS, worst slack min +2.96 ps at FF
   eco vt: 0 cells swapped to a faster Vt

On the layout before the second hold step:

.. code-block:: text

   layout equal to the synthesis with the ages on 8,850 observed points and 16,384 random values (eco compare: PASS)
   signoff --only frozen: PASS (6,338 cells added, 1,672 removed, 51 resized, 6 moved, 49,601 nets routed again)

The frozen check was run alone, with the table that ``flow/wfq_slice/age_frozen.py`` writes from the patch's report
and the stage's list of the six old cells that moved; no other sign-off check ran on that layout. The figures above
are the flow's own final report; sign-off's follow below.

.. image:: images/wfq_slice_r38_age.png
   :width: 200

R38's layout after its first hold step and the Vt step (the second hold step adds 94 delay buffers): the patch's
cells, the new flops and their clock, scan-enable and delay buffers in magenta, in the band between the four
flow-state banks above the enqueue.

Sign-off
--------

``signoff run signoff/wfq_slice_age.toml -j 10 --record`` on R38's final layout gave SIGNOFF FAIL with 28 checks
passed (14 minutes at ten jobs):

.. code-block:: text

   PASS  slack        36 of 36 items passed      setup +7.886 ps at SS, hold +2.958 ps
   PASS  frozen       6 of 6 items passed        1,678 placement and 1,149 clock-tree changes listed
   PASS  equiv, rtl, gatesim, bench, coverage, lvs, drc, routing, ir, power, electrical, crossings, rebuilt, goals
   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 74.385 ps (at most 60), u_enqueue/age_low[368]$_DFF_P_/CLK; 14 of 7463 pins over
   FAIL  mutants      2 of 3 items passed
         fail pending/*: nothing fails under the pending row wfq_slice_age:mutants: remove the row

The clock slew misses lie on the new leaves: each BUFx12f leaf drives 32 age flops along a row of the grid some
54 um wide, and the far flops see 74 ps at TT. The stage needs smaller leaves (16 flops) or leaves in the middle of
their rows. The mutant check passes in this run, with ``age_wrap`` as extra bench (27 of 30), so the pending row
``wfq_slice_age:mutants`` was removed; the release bar, which counts the bench alone (25 of 30, 83.3%, record
M05), is therefore unmet without a pending row, and a release run will fail on it. The run wrote its 29 figures to
``runs/signoff.csv``.

What remains
------------

* The clock slew of the new leaves (above), then a sign-off of ``wfq_slice_age`` that passes. ``make age-slice`` has
  not run in one piece with the stage as
  committed: R38's steps after the stage's route were run by hand in the recipe's order, with the stage's scripts as
  committed, except that the first hold step was first tried in a form that gave old cells their masters back and
  was stopped in its route, and the second hold step first stopped on reading a setup margin that it does not use.
* The top's views of this slice, the merge of the top with it and the sign-off of ``wfq_top_age``.
* Routes that keep the wires of nets beside thousands of new cells do not converge here; each route of every signal
  net takes about 31 minutes on eight threads, and the stage now routes every net twice.
* Repair on estimated wires saw about a third of the wire that the route then drew for the patch's nets in the
  enqueue's upper part; the repair on the extraction closes setup, at the cost of a second route.

Not done
--------

Sign-off of ``wfq_top_age`` did not run, and release 1.3 stays the current release.

