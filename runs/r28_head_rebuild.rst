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
