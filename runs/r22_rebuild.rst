Rebuild from an empty build folder
==================================

The machine that held runs R15 to R21 was replaced, and its build folder went with it. Run R22 rebuilt the slice
from the sources alone with ``make eco-slice`` (flow sources as at commit 5f71095, which equal R15's), at the same
thread counts: four for every step and eight for detailed routing. Synthesis to the clock tree took 15 minutes,
global and detailed routing 40, and the ECO stage 45.

A whole ``signoff`` run on R22's ECO layout (sources at commit 2d48374) gave SIGNOFF PASS in 32 minutes on four
jobs, and every figure equals run R15's, so the slice flow repeats exactly:

.. code-block:: text

   PASS  slack        36 of 36 items passed      PASS  drc          3 of 3 items passed
   PASS  electrical   13 of 13 items passed      PASS  lvs          7 of 7 items passed
   PASS  clocks       10 of 10 items passed      PASS  mutants      2 of 2 items passed
   SIGNOFF PASS wfq_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: setup_slack_ns=0.001904 hold_slack_ns=0.011478 power_mw=82.23 ir_drop_pct=0.692
            clock_slew_ps=32.052 port_skew_ns=0.024852 utilisation_pct=54.94 router_violations=0

The scan shift simulation (``make -f checks.mk scan-shift-slice``) found all four chains intact (1,621, 1,621,
1,621 and 1,618 flops).
