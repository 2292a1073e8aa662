Rebuild with one ECO round a level
==================================

Runs R26 (slice) and R27 (top) rebuild both levels from an empty build folder at commit e6c006c. The flow there
has one ECO stage a level, written from shared procedures (``flow/common/eco_steps.tcl``), in place of the top's
three rounds. What the top's second and third rounds repaired now happens where it arises: slew drivers are sized
on the global route's wires, hold endpoints that repair leaves under the margin get a delay buffer after the
tree, and each slice's clock pin is driven by a buffer beside it. The slice's ECO repairs hold to 21 ps instead
of 15, to leave the margin that flat timing needs. Threads are pinned as before: four for every step, eight for
detailed routing.

Slice (R26)
-----------

``make eco-slice`` took 20 minutes from synthesis to the clock tree, 11 for global routing, 42 for detailed
routing (22,190 violations after the first pass, none at the end), 3 to finish and 45 for the ECO stage. The ECO
read setup -15.2 ps and hold +8.8 ps on the extracted layout. It swapped 61 cells to a faster Vt for setup and
then brought 1,221 hold endpoints to the 21 ps margin, for 0.7% more cell area:

.. code-block:: text

   [INFO RSZ-0051] Resized 61 instances: 0 up, 0 up match, 0 down, 61 VT
   [INFO RSZ-0046] Found 1221 endpoints with hold violations.
       final |       0 |      42 |            0 |    +0.7% |  21.000 |   0.000 | ...
   eco: 1269 cells changed, 55930 nets to route again

A whole ``signoff`` run on the ECO layout (``--record``, four jobs, 25 minutes) gave SIGNOFF PASS:

.. code-block:: text

   PASS  slack        36 of 36 items passed      PASS  drc          3 of 3 items passed
   PASS  electrical   13 of 13 items passed      PASS  lvs          7 of 7 items passed
   PASS  clocks       10 of 10 items passed      PASS  mutants      2 of 2 items passed
   SIGNOFF PASS wfq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: setup_slack_ns=0.004868 hold_slack_ns=0.01748 power_mw=82.235 cell_area_um2=7318
            die_area_um2=22590 wire_length_um=3.6924e+05 synth_cells=57160

.. list-table::
   :header-rows: 1

   * - Figure
     - R15 / R22
     - R26
   * - setup slack at SS
     - +1.9 ps
     - +4.9 ps
   * - hold slack at FF
     - +11.5 ps
     - +17.5 ps
   * - cell area
     - 7,236 um2
     - 7,318 um2
   * - power
     - 82.23 mW
     - 82.23 mW

The project's checks on the ECO layout pass: the scan shift simulation finds the four chains intact (1,621,
1,621, 1,621 and 1,618 flops), and the cell and Vt audit finds every one of 141,017 instances on the approved
list, RVT 82.2%, LVT 17.8% and no SLVT. The mutant check leaves survivors 10, 30, 97 and 101, as before. Survivor
30 is now caught by the directed test ``migrate_pair`` outside sign-off's bench (``make mutant30-directed``).

.. image:: images/wfq_slice_r26.png
   :width: 200

Top (R27)
---------

``make eco-top`` on R26's views took 11 minutes from the views to the clock tree, 4 for global routing, 70 for detailed routing (14,142 violations after the first pass, none at the end), 6 to finish and 97 for
the ECO stage, of which about 90 were its detailed route of every signal net.

The clock stage drives each slice's clock pin from a buffer beside it, and checks the edge there against the edge
that the views are written with (40 ps at SS, 30 at TT, 25 at FF). After the tree's repair it read 29.0 to 34.9 ps
at SS and 16.7 to 20.0 ps at FF on the eight pins, where R25 left about 175 ps at the clock roots of slices 0 and 7.
On the routed ECO layout, with the flow's extraction and the slices' views, the pins read:

.. list-table::
   :header-rows: 1

   * - Slice
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - SS, rise / fall (ps)
     - 29.2 / 26.2
     - 33.0 / 28.0
     - 34.7 / 29.8
     - 33.7 / 28.8
     - 33.6 / 28.7
     - 33.4 / 28.4
     - 33.7 / 28.7
     - 28.8 / 25.9
   * - FF, rise / fall (ps)
     - 17.2 / 16.5
     - 18.1 / 16.7
     - 20.0 / 18.7
     - 18.9 / 17.6
     - 18.9 / 17.5
     - 18.5 / 17.1
     - 18.9 / 17.5
     - 16.6 / 15.8

These were read with the views, not in flat timing, whose report gives no slews. After the tree the top read setup
+0.7 ps and hold +14.6 ps on placement estimates. Global routing with the slew repair on its wires (81 slew
misses, 109 buffers) read setup -26.5 ps and hold -19.1 ps on the global route's estimate. On the extracted routed
layout the ECO read setup +11.5 ps and hold -27.9 ps, sized up 10 slew drivers (nine INVx1 to INVx3 and an input
BUFx2 to BUFx6f) that the global route's estimate had passed, and brought 219 hold endpoints to the 12 ps margin.
No endpoint was left for the delay-buffer mend:

.. code-block:: text

   eco: 10 slew drivers sized up
   [INFO RSZ-0046] Found 219 endpoints with hold violations.
   hold mend: pass 1: 0 hold endpoints under 12 ps, 0 mended
   eco: 193 cells changed, 40173 nets to route again

One ECO round now takes the top to a layout that sign-off reads, where R20 to R25 needed three.

The first whole ``signoff`` run on R27's layout (``-j 12``, from a checkout of commit bb60260) passed its first 12
checks and was then ended by the machine's out-of-memory killer, because flat timing, the audit and the scan shift
simulation ran beside it. The second run, alone, took 50 minutes:

.. code-block:: text

   PASS  slack        36 of 36 items passed      PASS  electrical   13 of 13 items passed
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.063412 ns (at most 0.0588), g_slice[4].u_ingress.count[1]$_SDFF_PN0_/CLK
         at 0.7009, mean 0.6375; 2 of 806 port registers over
   PASS  drc          3 of 3 items passed      PASS  lvs          7 of 7 items passed
   SIGNOFF FAIL wfq_top (not signed off): 27 passed; failed: clocks; open: goals
   figures: setup_slack_ns=0.002127 hold_slack_ns=0.006197 power_mw=664.75 ir_drop_pct=2.174
            clock_slew_ps=46.435 port_skew_ns=0.063412 placed_cells=40275 router_violations=0

Setup at SS is +2.1 ps (R25: +12.0 ps) and hold at FF +6.2 ps (R25: +12.4 ps). The goals are open because this RTL
reads 219 and 218 per mille on the few-flow run. Two ingress port registers of slice 4 are clocked 63.4 ps after
the mean at SS, 4.6 ps over the limit; they pass at TT (57.4 ps) and FF (51.5 ps). The top's port check shows the
same spread (587.5 to 700.9 ps at SS over the 800 ingress registers). The leaf split that now runs after the tree
(27 clock buffers) is the likely cause, since it adds a buffer stage to the far groups of a wide leaf, but the
clock path of these two registers was not read in this run. The miss stands in ``signoff/pending``
(``wfq_top:clocks``).


Project checks on R27 (sources at commit bb60260): the top floorplan check passes (694.2 x 361.3 um, 1.92:1,
channels of 11.664 um), the scan shift simulation finds all 37 chains intact, the port check reports the
insertion at the port registers (figures only), and the cell and Vt audit finds every one of 285,981 instances on
the approved list, RVT 98.0%, LVT 2.0% and no SLVT.

Flat timing across the hierarchy
--------------------------------

Flat timing (``make -f checks.mk flat-sta``) now takes the ports' reference from the mean clock arrival over the
top's own registers (637.5 ps at SS for ``core_clk``, against 640.7 ps over every register). Hold passes in both
modes at both corners, where R25 missed by 4.7 ps: the sharp edge at each slice's clock pin and the slice's 21 ps
hold margin closed it. Setup fails at SS in function mode on five paths:

.. code-block:: text

   mode   corner  setup WNS    setup TNS   ends   hold WNS     hold TNS   ends
   func   SS          -95.9       -125.2      5       30.4          0.0      0
   func   FF          192.7          0.0      0        0.6          0.0      0
   shift  SS          289.6          0.0      0       30.4          0.0      0
   shift  FF          721.1          0.0      0        0.6          0.0      0

Each of the five runs from a scan input port (``scan_in[15]``, ``scan_in[9]`` and three more) to a scan input pin
(SI) of a register in slice 2 or 3. The first stage inside the slice, a hold buffer that the slice's ECO put on
the port's net, takes 613 to 789 ps in flat timing, against a few tens of picoseconds on every later stage:

.. code-block:: text

   58.8  750.0 ^ input external delay
   31.7  787.3 ^ wire4342/Y (BUFx16f_ASAP7_75t_R)
   72.7  860.1 ^ place10775/Y (BUFx3_ASAP7_75t_R)
  789.3 1649.4 ^ g_slice[3].u_slice/hold11901/Y (BUFx2_ASAP7_75t_R)
   43.9 1693.3 ^ g_slice[3].u_slice/hold11756/Y (BUFx2_ASAP7_75t_R)
    1.5 1789.8 ^ g_slice[3].u_slice/u_enqueue/stage1_forward_tag[32]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_R)
  -95.9   slack (VIOLATED)

The slice's sign-off (R26) and the top's, on the views, pass these paths. The views are written with no driving
cell, so their arc from the scan input to the register holds the slice's own net from the pin to its first buffer
as driven by a sharp edge, while in flat timing the top's buffer drives that net. The cause was not read further
in this run: the length of that net inside slices 2 and 3 and the slew at its buffer are the next things to read.
In function mode ``scan_en`` is held at 0, so the SI pins carry no data, but the check times them, and this stays a
miss in ``signoff/pending`` (``top_flat_timing``). Shift mode passes setup at SS by +289.6 ps on its worst path;
why these paths read differently there was not read.

.. image:: images/wfq_top_r27.png
   :width: 400
