Rebuild at the level-1 serve RTL
================================

Runs R28 (slice) and R29 (top) rebuild both levels with the RTL of the level-1 serve and the served level-2 move
(Dequeue and Throughput in the Zaniah-WFQ Specification). The slice stages from synthesis to the ECO ran at commit
748c0a5's sources; the top and the slice's Vt-swap step at the commits named below, which change only the flow.
Threads are pinned: four for every step, eight for the slice's detailed routing and ECO route, twelve for the
top's.

Diagnosis of R27's two misses
-----------------------------

Both were read on R27's databases before this rebuild.

*Port skew.* The clock path of ``g_slice[4].u_ingress.count[1]`` runs from the free tree's root through
``clkbuf_1_0_*`` and ``clkbuf_3_3_0`` (at x = 227 um) to ``clkbuf_leaf_25`` (x = 359 um) and then through
``clock_split_12`` (a BUFx4f at x = 403 um, put there by the leaf split after the tree) to the register at x = 411
um. Its neighbour ``count[0]``, 1 um away, hangs on another branch with one stage less. On R27's tree, with the
placement estimate at SS, the 806 port registers (the top's registers on paths from and to its ports, found in
functional mode, the same count that sign-off gives) spread from 653.1 to 780.0 ps around a mean of 700.4 ps, and
the furthest, ``ingress_ready`` and ``count[1]`` of slice 4, sat 79.6 ps late.

*Flat-timing setup on the scan inputs.* In the top's parasitics, ``place10775`` (a BUFx3) drives 70.9 fF through
9.76 kohm into ``scan_in[3]`` of slice 3; inside the slice that pin's net is 0.13 fF. The delay is the top's wire,
and the slow edge it leaves at the pin. The slice's views give each data input scalar setup and hold times taken
with a sharp edge and no slew limit, so neither the top's repair nor sign-off's electrical check saw the edge: on
R27's placement, with the views given a limit, 331 data pins of the slices read over 60 ps and the scan inputs of
slices 2 to 5 up to 781 ps.

Fixes in the flow
-----------------

* The top's clock stage moves each port register that stands more than 30 ps from the port registers' mean onto
  the leaf of a register of the same branch within 40 um whose arrival is nearest the mean, at most two a leaf, and
  undoes the moves onto a leaf whose clock slew would then exceed the tree's own worst (``flow/wfq_top/port_skew.tcl``).
  On R27's tree it took the furthest port register from +79.6 to +54.1 ps of the mean. A first attempt of R29 also
  hung every split buffer from its leaf buffer's input, so that a split group sees no extra stage. It loaded the
  tree's upper nets: the free registers came 56 ps later on average and setup at global route read -56.7 ps
  (R27: -26.5 ps), so that attempt was stopped during detailed routing and the split buffers stay on the leaf net.
* Each data input of the slice's views carries a ``max_transition`` of 80 ps at every corner. The first choice,
  60, 45 and 35 ps at SS, TT and FF, stopped the top's timing-driven placement on RSZ-2008 (no wire step meets the
  limit) at the buffer of ``egress7_pull``.
* The top's port buffers are named BUFx4f: ``buffer_ports`` on its own had taken the delay cell HB3xp67, which is
  off the approved list (later sizing had replaced it in R27's layout).
* The slice gets a last ECO step that repairs setup by Vt swap alone (``flow/common/eco_vt.tcl``, below).

Slice (R28)
-----------

``make eco-slice`` (commit 748c0a5's sources, 216c84b's Makefile) took 25 minutes from synthesis to the clock
tree, 17 for global routing (setup +0.017 ps after repair on the global route's estimate), 37 for detailed routing
(23,910 violations after the first pass, none at the end), 3 to finish and 49 for the ECO stage. The ECO read
setup -2.65 ps and hold +6.9 ps on the extracted layout, swapped or sized 6 cells for setup and brought 1,307 hold
endpoints to the 21 ps margin with 514 buffers (+0.8% cell area):

.. code-block:: text

   [INFO RSZ-0051] Resized 6 instances: 2 up, 0 up match, 0 down, 4 VT
   [INFO RSZ-0046] Found 1307 endpoints with hold violations.
       final |       0 |     514 |            0 |    +0.8% |  21.004 |   0.000 | ...
   eco: 1294 cells changed, 56392 nets to route again

A whole ``signoff`` run on that layout (``--record``, four jobs, 36 minutes) failed on setup alone:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.002242 ns (at least 0), u_level1/occupied[10]$_SDFFE_PN0P_/QN to
         u_level2/count[108]$_SDFFE_PN0P_/D; 3 of 13919 endpoints miss, by 0.004861 ns in all
   SIGNOFF FAIL wfq_slice (not signed off): 27 passed; failed: slack
   figures: setup_slack_ns=-0.002242 hold_slack_ns=0.018428 die_area_um2=22646 cell_area_um2=7367.9
            power_mw=82.261 synth_cells=57203

The path runs from a level-1 occupancy flop through the time unit and the append stage into a level-2 count, 27
cells, most of them RVT. The flow's own extraction of the ECO layout reads the same -2.24 ps.

*Vt-swap step.* The new step (``make eco-slice``, after the ECO) loads the ECO layout with its extraction, and
on each path under 5 ps swaps the first RVT cell from the start to the LVT cell of the same name, round after
round, taking only approved cells. LVT and RVT cells share footprint and pins, so no wire changes; the step writes
the ECO variant's layout again and the final report and GDS merge run again. It leaves alone every cell on an
input's fastest path and on either path of an output, which are what the views' hold times and output delays come
from; a swap on an input's slowest path can only lower that input's setup time. The step can also take LVT cells to
SLVT, but the slice's flow loads no SLVT library, so it never does. On R28's layout it swapped 55 cells in four
rounds:

.. code-block:: text

   eco vt: 718 cells on the inputs' fastest paths and the outputs' paths are left alone
   eco vt: round 1: 50 endpoints under 5 ps, worst -2.24 ps
   eco vt: round 2: 3 endpoints under 5 ps, worst -0.89 ps
   eco vt: round 3: 1 endpoints under 5 ps, worst 0.59 ps
   eco vt: round 4: 1 endpoints under 5 ps, worst 3.74 ps
   eco vt: 55 cells swapped to a faster Vt
   worst slack max 5.87
   worst slack min 18.43

The views written afresh from the swapped layout have the same LEF, and in the Liberty views only two inputs'
setup times changed, both lower: ``rst_n`` (SS 156.5 to 151.7 ps and 161.1 to 152.7 ps) and ``egress_pull`` (under
0.01 ps). The top of R29 was closed against the views from before the swap, which are therefore the stricter ones;
the hand-off checks exactly this (``scripts/handoff/views_dominate.py``).

.. image:: images/wfq_slice_r28.png
   :width: 200

Top (R29)
---------

The top was built on R28's slice views written before the slice's Vt swap (commits 5955747 to 901ecd9 for the
views to the detailed route, 0cf8881 for the ECO and the Vt swap; the RTL is that of 748c0a5). The views, synthesis
and placement took 9 minutes, the clock stage 18, global routing 5, detailed routing 65 on twelve threads (19,109
violations after the first pass, none at the end) and the final report 8.

The clock stage split 19 wide leaves and then moved 10 port registers:

.. code-block:: text

   port skew (after the tree): 806 port registers, arrival 704.8 to 778.0 ps, mean 727.8, furthest
     g_slice\[3\].u_ingress.count\[0\]$_SDFF_PN0_ at +50.2 ps
   port skew: 10 port registers moved
   port skew (after repair): 806 port registers, arrival 707.3 to 762.7 ps, mean 730.2, furthest
     g_slice\[0\].u_ingress.g_entry\[0\].value\[13\]$_DFF_P_ at +32.5 ps

The slice clock pins read 29.0 to 35.1 ps at SS and 16.7 to 20.2 ps at FF after repair, within the views' edge.
After the tree the top read setup +7.6 ps and hold +14.2 ps on placement estimates, and on the global route's
estimate, after slew repair (91 nets, 137 buffers), setup -40.0 ps and hold -4.5 ps (R27: -26.5 and -19.1 ps).

On the extracted routed layout the ECO read setup -8.5 ps on 4 endpoints and hold -4.7 ps. Its first attempt
stopped in ``repair_timing -setup`` on RSZ-0074 (no tree from the incremental global route for net ``_01204_`` of
slice 7's arbiter, 1 of 9 pins reached). The ECO now repairs hold only and leaves setup to the Vt-swap step after
the reroute. The second attempt brought 109 hold endpoints to the 12 ps margin with 105 buffers, repaired 15 slew
misses with 19 buffers, and routed 40,871 nets again in 66 minutes. The routed ECO layout read setup -9.2 ps and hold
+9.9 ps, and the Vt swap took five cells to LVT (two inverters or AO cells and three buffers), for +6.4 ps:

.. code-block:: text

   eco vt: 4336 cells on the inputs' fastest paths and the outputs' paths are left alone
   eco vt: round 1: 4 endpoints under 5 ps, worst -9.22 ps
   eco vt: round 2: 1 endpoints under 5 ps, worst 2.31 ps
   eco vt: 5 cells swapped to a faster Vt
   worst slack max 6.41

.. image:: images/wfq_top_r29.png
   :width: 400

A first whole ``signoff`` run on this layout stopped in its clocks check only because the pending row for R27's
port skew no longer covered a miss (``nothing fails under the pending row wfq_top:clocks: remove the row``); it was
ended, the row removed, and the run repeated (``--record``, twelve jobs, 47 minutes):

.. code-block:: text

   PASS  slack        36 of 36 items passed      PASS  drc          3 of 3 items passed
   PASS  clocks       17 of 17 items passed      PASS  lvs          7 of 7 items passed
         port_skew/func/SS/core_clk 0.039732 ns (at most 0.0588), g_slice[7].u_ingress.count[0]$_SDFF_PN0_/CLK
         at 0.6945, mean 0.6548; 0 of 806 port registers over
         slew/func/TT 57.526 ps (at most 60), g_slice[7].u_config.cfg_valid$_SDFF_PN0_/CLK
   SIGNOFF PASS wfq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: bench_few_flow_enq_permille=841 bench_few_flow_deq_permille=842 setup_slack_ns=0.006414
            hold_slack_ns=0.007631 power_mw=665.05 die_area_um2=2.5117e+05 placed_cells=40840

.. list-table::
   :header-rows: 1

   * - Figure
     - R27
     - R29
   * - setup slack at SS
     - +2.1 ps
     - +6.4 ps
   * - hold slack at FF
     - +6.2 ps
     - +7.6 ps
   * - port skew at SS (at most 58.8 ps)
     - 63.4 ps
     - 39.7 ps
   * - clock slew at TT (at most 60 ps)
     - 46.4 ps
     - 57.5 ps
   * - few-flow rate, enqueue / dequeue
     - 219 / 218
     - 841 / 842
   * - IR drop, VDD, top / with the slice
     - 2.17% / 2.85%
     - 2.18% / 2.86%

The clock slew at TT rose from 46.4 to 57.5 ps, near the limit, on a register of slice 7's configuration; the
cause was not read. The project's checks on R29: the top floorplan check passes (694.2 x 361.8 um, 1.92:1,
channels of 11.610 um), the IR split passes (VDD 0.679% + 2.175% = 2.855%, VSS 2.650%), and the cell and Vt audit
finds every one of 297,117 instances on the approved list, RVT 98.1%, LVT 1.9% and no SLVT. The scan shift
simulation finds all 37 chains of the top intact and the slice's four chains intact on R28's final layout, and the
slice audit passes (142,166 instances). The project's port check (insertion at the port registers) was not run on
R28 or R29.

Flat timing across the hierarchy
--------------------------------

Flat timing (``make -f checks.mk flat-sta``, one job, run beside the top's sign-off, since four jobs beside it
filled the machine's memory and were stopped) reads:

.. code-block:: text

   mode   corner  setup WNS    setup TNS   ends   hold WNS     hold TNS   ends
   func   SS            5.9          0.0      0       13.1          0.0      0
   func   FF          197.1          0.0      0       -0.3         -0.3      1
   shift  SS          335.5          0.0      0       13.1          0.0      0
   shift  FF          722.4          0.0      0       -0.3         -0.3      1

The setup misses of R27 on the scan inputs are gone: with the views' slew limit the top now buffers those nets.
Hold misses by 0.3 ps at FF on one path in both modes, from the port ``egress6_pull`` through its port buffer
(``input81``, BUFx4f) and ``place12093`` into ``u_dequeue/pull_q`` of slice 6. In R27 the flow's port buffer was
the slower delay cell HB3xp67; timing on the views passes the path. The fix, a delay buffer at the top on that
net, needs another ECO round and was not made; the miss stands in ``signoff/pending`` (``top_flat_timing``). The
summary names sign-off's extraction for the top; the first of the four sessions started while the top's sign-off
was writing its parasitics, and which extraction it read was not recorded.

Hand-off
--------

``make handoff`` on R28 and R29 (commit 006218a, clean tree) passed. The slice views written afresh from the swapped
slice have the same LEF, and each Liberty view is covered by the one the top was closed against:

.. code-block:: text

   views: .../views_fresh/wfq_slice_SS.lib is covered by .../wfq_slice_SS.lib: 3 setup or hold times lower, every other value equal
   views: .../views_fresh/wfq_slice_TT.lib is covered by .../wfq_slice_TT.lib: 4 setup or hold times lower, every other value equal
   views: .../views_fresh/wfq_slice_FF.lib is covered by .../wfq_slice_FF.lib: 2 setup or hold times lower, every other value equal
