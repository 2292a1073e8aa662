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
