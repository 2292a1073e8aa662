Release run
===========

Run R30 is the release run of 1.0. ``make signoff`` ran at commit 5a914c8 in a checkout without local changes and
with the build folder of the earlier runs. The slice's stages from synthesis to its Vt swap were taken from that
folder, where R28 had built them from the same sources (no input of the slice's flow changed after 901ecd9, and each
stage's input hash matched), and the slice was signed off again. The top's views, written afresh from that slice,
changed the top's input hashes, so every stage of the top ran from synthesis. Later commits up to the release change
only documents, records and the directed tests, which neither the flow nor sign-off reads. Threads are pinned as in
R29: four for every step, twelve for the top's detailed routing and ECO route, four jobs for the slice's sign-off
and twelve for the top's.

Cause of R29's flat-timing miss
-------------------------------

Flat timing of R29 missed hold at FF by 0.3 ps on the path from ``egress6_pull`` into ``pull_q`` of slice 6, which
timing on the views passed with +9.2 ps. In the top's report the slice's pin takes the view's hold time of 135.5 ps
as it stands, while the top's 5% derate moves every delay of the path. Flat timing puts the same derate on the
slice's own clock tree (196.7 ps from the pin to ``pull_q``, late) and on its input path (57.3 ps, early), which is
12.4 ps that the view left out. ``write_timing_model`` does not put derates into a model's setup and hold times (a
second model written with the slice's derates set came out identical), and the top's cell derate reaches only a
model's delay arcs, not its checks.

Fix in the flow
---------------

The slice's views now carry the slice's own derates in their checks (``flow/wfq_top/slice_views.tcl``). After the
model is written, each data input is timed inside the slice with an input delay of 0, once plain and once with the
slice's derates (5% on cells and nets, 10% on the SRAMs), and the loss of worst slack for each edge is added to that
input's setup or hold time. The delay arcs stay plain, because the top derates them:

.. code-block:: text

   slice views: 336 setup and hold times grown by the slice's derates, at most 35.6 ps     (SS)
   slice views: 336 setup and hold times grown by the slice's derates, at most 26.9 ps     (TT)
   slice views: 336 setup and hold times grown by the slice's derates, at most 23.5 ps     (FF)

The hold time of ``egress_pull`` at FF rose from 135.5 to 147.5 ps. Taking the slacks from each port's timing
properties gave the same times, to 0.001 ps, as a path search from each port for each edge, in a third of the time
(47 s a corner). ``make signoff`` now runs the slice's sign-off beside the top's flow and the top's sign-off on
twelve jobs, and the release bars are a target of their own (``make release``), because ``signoff`` refuses to
record figures in a release run.

Top
---

The views took 4 minutes, synthesis to placement 7, the clock stage 6, global routing 5, detailed routing 65 on
twelve threads (19,015 violations after the first pass, none at the end), the final report 7, the ECO 73 with its
report, the common Vt step 8 and the new port step (below) 8. The clock stage moved 3 port registers:

.. code-block:: text

   port skew (after the tree): 808 port registers, arrival 698.9 to 779.2 ps, mean 723.4, furthest
     g_slice\[7\].u_ingress.ingress_ready$_SDFF_PN0_ at +55.8 ps
   port skew: 3 port registers moved
   port skew (after repair): 808 port registers, arrival 701.8 to 750.4 ps, mean 726.1, furthest
     g_slice\[3\].u_ingress.g_entry\[0\].value\[37\]$_DFF_P_ at +24.4 ps

The slice clock pins read 29.0 to 35.0 ps at SS and 16.7 to 20.1 ps at FF after repair, within the views' edge. After
the tree the top read setup -9.4 ps and hold +13.4 ps on placement estimates, and on the global route's estimate,
after slew repair, setup -48.9 ps (TNS -1.23 ns) and hold -3.3 ps (R29: -40.0 ps, -0.82 ns and -4.5 ps). The
derated views made setup into the slices up to 36 ps harder, and the extracted routed layout still read setup
+0.4 ps and hold -0.2 ps.

The ECO brought 66 hold endpoints to the 12 ps margin with 46 buffers, mended two more with a delay buffer each
(``egress_pull`` of slices 0 and 6, at 7.8 and 10.4 ps), repaired 15 slew misses with 18 buffers and routed 40,676
nets again (19,223 violations after the first pass, none at the end). The common Vt step then found 7 endpoints
under its 5 ps margin, swapped 6 cells and stopped on one it could not reach:

.. code-block:: text

   eco vt: round 1: 7 endpoints under 5 ps, worst -23.65 ps
   eco vt: round 2: 1 endpoints under 5 ps, worst -23.65 ps
   eco vt: no cell left to swap on the failing paths

That path runs from ``egress0_pull`` through its port buffer, a delay buffer of the clock stage's hold mend, a wire
buffer, the ECO's delay buffer and a second wire buffer into slice 0's ``egress_pull`` (setup time 178.5 ps at SS).
Every cell on it lies on the port's fastest path, which the common Vt step leaves alone so that the slice's views
keep their hold times. The top writes no views, so a new last step of the top (``flow/wfq_top/eco_ports.tcl``,
``make eco-top``) swaps cells of the worst failing path from RVT to LVT and keeps each swap only while the worst hold
slack stays at or above 5 ps. The path held 36.5 ps of hold at FF. The step was added after the common Vt step had
run, and ``make eco-top`` then ran it alone (commit c6911d4), since the stages before it had not changed:

.. code-block:: text

   eco ports: round 1: worst setup -23.65 ps, input75 BUFx4f_ASAP7_75t_R -> BUFx4f_ASAP7_75t_L, hold 8.10 ps
   eco ports: round 2: worst setup -16.53 ps, place12061 BUFx6f_ASAP7_75t_R -> BUFx6f_ASAP7_75t_L, hold 8.10 ps
   eco ports: round 3: worst setup -10.53 ps, cts_hold_mend_1_115626 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L, hold 8.10 ps
   eco ports: round 4: worst setup -2.64 ps, wire15732 BUFx12_ASAP7_75t_R -> BUFx12_ASAP7_75t_L, hold 8.10 ps
   eco ports: 4 cells swapped to LVT
   worst slack max 6.16

The ECO's own mend caused most of the loss. Its delay cell, a ``BUFx2``, drives the slice's pin, which the view gives
16 fF and an 80 ps slew limit, and the slew repair after it then put a ``BUFx12`` between the two (``wire15797``,
47 ps at SS). A mend cell that drives the pin within its limit would avoid it, but that changes the ECO stage and
needs its 73 minutes again, so it was left for a later run.

.. image:: images/wfq_top_r30.png
   :width: 400

A first sign-off of the top after the four swaps (``--record``, twelve jobs) failed on two items and was stopped
before its drc check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst g_slice[3].g_crosspoint[0].u_crosspoint.g_entry[1].value[28]$_DFF_P_/SI
         0.3218 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.001706 ns (at least 0), egress0_pull to g_slice[0].u_slice/egress_pull

Flat timing on that layout read the same path at -10.5 ps. Two causes lie outside the views: flat timing clocks
slice 0's pin 6.3 ps earlier than the view's pin load gives it, and sign-off's SDC, read afresh, takes a port
reference register whose clock comes 7.8 ps later than that of the flow's SDC written after the tree. The port step
therefore takes paths into a slice's pins up to 20 ps, and moves to LVT the drivers of pins within 6% of their slew
limit. The crosspoint flop that drives the scan input (an ``SDFHx1``) was first skipped, because a name with
brackets found no instance, which f350cb5 corrects. Two more runs of the step on its own output then swapped 8
cells:

.. code-block:: text

   eco ports: slew at scan_out[32]: wire12574 BUFx24_ASAP7_75t_R -> BUFx24_ASAP7_75t_L, hold 8.10 ps
   eco ports: slew at ingress0_ready: output937 BUFx4f_ASAP7_75t_R -> BUFx4f_ASAP7_75t_L, hold 8.10 ps
   eco ports: slew at scan_out[34]: wire12557 BUFx24_ASAP7_75t_R -> BUFx24_ASAP7_75t_L, hold 8.10 ps
   eco ports: slew at scan_out[36]: wire12588 BUFx24_ASAP7_75t_R -> BUFx24_ASAP7_75t_L, hold 8.10 ps
   eco ports: round 1: worst setup 6.16 ps: hold_mend_1_115779 BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L, hold 8.10 ps
   eco ports: round 2: worst setup 14.19 ps: wire15797 BUFx12_ASAP7_75t_R -> BUFx12_ASAP7_75t_L, hold 8.10 ps
   eco ports: round 3: worst setup 19.39 ps: input81 BUFx4f_ASAP7_75t_R -> BUFx4f_ASAP7_75t_L, hold 8.10 ps
   eco ports: slew at g_slice[3].g_crosspoint[0].u_crosspoint.g_entry[1].value[28]$_DFF_P_/SI:
     g_slice[2].g_crosspoint[0].u_crosspoint.g_entry[2].value[11]$_DFF_P_ SDFHx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_L
   worst slack max 13.33

The top's sign-off on the final layout (``--record``, twelve jobs, 38 minutes, commit f350cb5's flow):

.. code-block:: text

   PASS  slack        36 of 36 items passed      PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed      PASS  ir           2 of 2 items passed
         port_skew/func/SS/core_clk 0.031159 ns (at most 0.0588); 0 of 808 port registers over
         slew/func/TT 50.813 ps (at most 60), g_slice[7].u_ingress.ingress_ready$_SDFF_PN0_/CLK
   SIGNOFF PASS wfq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.0133 hold_slack_ns=0.0081 power_mw=665.12 die_area_um2=2.5117e+05
            placed_cells=40523 bench_few_flow_enq_permille=841 bench_few_flow_deq_permille=842

.. list-table::
   :header-rows: 1

   * - Figure
     - R29
     - R30
   * - setup slack at SS
     - +6.4 ps
     - +13.3 ps
   * - hold slack at FF
     - +7.6 ps
     - +8.1 ps
   * - port skew at SS (at most 58.8 ps)
     - 39.7 ps
     - 31.2 ps
   * - clock slew at TT (at most 60 ps)
     - 57.5 ps
     - 50.8 ps
   * - flat timing, setup at SS / hold at FF
     - +5.9 / -0.3 ps
     - +5.9 / +8.1 ps
   * - IR drop, VDD, top / with the slice
     - 2.18% / 2.86%
     - 2.18% / 2.86%
   * - placed cells at the top
     - 40,840
     - 40,523
   * - LVT share at the top (all instances)
     - 1.9%
     - 1.9%

Flat timing across the hierarchy
--------------------------------

``make -f checks.mk flat-sta`` ran with one job beside the top's sign-off, on that sign-off's extraction and
netlist of the final layout:

.. code-block:: text

   mode   corner  setup WNS    setup TNS   ends   hold WNS     hold TNS   ends
   func   SS            5.9          0.0      0       24.7          0.0      0
   func   FF          183.6          0.0      0        8.1          0.0      0
   shift  SS          399.5          0.0      0       24.7          0.0      0
   shift  FF          750.9          0.0      0        8.1          0.0      0
   flat timing: PASS

The worst setup path at SS lies inside the slices (``u_append`` to ``u_level2`` of each slice, at the slice's own sign-off figure of +5.9 ps),
and the worst hold path at FF between two of the top's registers. The hold of ``egress6_pull`` into slice 6, which
R29 missed by 0.3 ps, is no longer among the five worst.

Project checks
--------------

The back-end checks of ``checks.mk`` ran one by one on the final layouts (one timing job, beside the release's
sign-off), as ``make checks`` runs them:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - PASS: 4 slice chains (1,626, 1,626, 1,626 and 1,624 flops) and 37 top chains (3,316, 3,316, 3,316, 3,314
       and 74 flops at the top, the slices' chains inside the first 32), none broken or inverted
   * - flat timing
     - PASS (above)
   * - port registers
     - PASS (figures only): top ingress 632.5 to 676.8 ps at SS and 363.2 to 394.5 ps at FF over 800 registers,
       AHB 177.9 to 196.3 ps and 95.5 to 106.3 ps; slice ingress 327.4 to 345.0 ps and egress 322.9 to 351.1 ps
       at SS
   * - IR split
     - PASS: VDD 0.679% + 2.175% = 2.855%, VSS 0.677% + 1.973% = 2.650% (at most 3%)
   * - top floorplan
     - PASS: 694.2 x 361.8 um (1.92:1), channels of 11.610 um, port groups on their edges
   * - cell and Vt audit
     - PASS: slice 142,166 instances (RVT 81.5%, LVT 18.5%), top 296,700 (RVT 98.1%, LVT 1.9%), no SLVT, every
       instance on the approved list

``make checks-test`` (each check against its planted fault) then passed: every check rejected its bad input (scan shift at both levels, flat timing, port registers, IR
split, top floorplan, both audit cases and the view comparison).

Hand-off and release
--------------------

``make handoff`` (commit abfdcad, with the records and documents of this run being edited in the tree, none of
which the hand-off reads) wrote the views afresh from the slice layout and found them equal to those the top was
closed against:

.. code-block:: text

   views: build/handoff/views_fresh/wfq_slice_SS.lib is covered by .../wfq_slice_SS.lib: 0 setup or hold times lower, every other value equal
   views: build/handoff/views_fresh/wfq_slice_TT.lib is covered by .../wfq_slice_TT.lib: 0 setup or hold times lower, every other value equal
   views: build/handoff/views_fresh/wfq_slice_FF.lib is covered by .../wfq_slice_FF.lib: 0 setup or hold times lower, every other value equal

``make release`` (commit abfdcad, both levels side by side, twelve and four jobs) ran ``signoff run --release``:

.. code-block:: text

   PASS  record       22 of 22 items passed
   SIGNOFF PASS wfq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       19 of 19 items passed
   SIGNOFF PASS wfq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.0 is the design of commit abfdcad. A slice run of the release bars made earlier at the same slice content
(while the top was being routed) also passed.

Not run or not met
------------------

* ``make signoff`` did not run in one piece: it was stopped after the common Vt step, the port step was added and
  corrected twice, and the rest of its steps ran one by one with the same commands. The port step ran three times,
  each on its own output, and that a single run picks the same 12 cells was not shown.
* The first top sign-off of this run (four swaps) was stopped before its drc check, once slack and electrical had
  failed.
* The ECO's hold mend, which caused the lost setup, was not changed.
* A design review made during this run found that the released enqueue keeps an old weight after a weight write
  while two flows alternate on one flow-state bank (design review S7). The release contains it, and its fix was
  not laid out.
