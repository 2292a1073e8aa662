Rebuild from an empty build folder
==================================

The machine that held runs R15 to R21 was replaced, and its build folder went with it. Runs R22 (slice) and R23
(top) rebuild both levels from the sources alone.

Slice
-----

Run R22 rebuilt the slice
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

Top
---

Run R23 took the top from synthesis through the first ECO round with ``make eco2-top`` (flow sources at commit
1b66017, whose top stages before the second round equal R20's) on the views of R22's slice. Synthesis to the clock
tree took 11 minutes, global routing 3, detailed routing 72 (19,263 violations after the first pass, none at the
end) and the first ECO round 83, of which 74 were its detailed route. It changed 437 cells, as R20's did. The
second round, which now repairs hold to 12 ps, was stopped as it began and has not run.

The checks of ``signoff`` that judge a layout were run on the first round's layout (sources at commit 1d9c7fb),
with the variable ``top`` set to the ``eco`` variant and drc, bench, coverage and mutants left out. The bench,
coverage and mutants ran at the same commit in the test command and passed. Every figure equals R20's, down to
the failing pins and endpoints, so the top flow repeats exactly too:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 6 pins over; worst _41099_/Y 0.374 ns (at most 0.32)
   FAIL  slack        hold/func/FF: -0.007959 ns, g_slice[5].u_config.initialised to
                      g_slice[5].u_config.cfg_valid/SI; 3 of 27559 endpoints miss
   SIGNOFF FAIL wfq_top (not signed off): 22 passed; failed: slack, electrical; not applicable: antenna;
   not run: bench, coverage, mutants, frozen, drc, rebuilt, goals, faults, record
   figures: setup_slack_ns=0.017537 hold_slack_ns=-0.007959 power_mw=664.70 ir_drop_pct=2.174
            clock_slew_ps=52.162 port_skew_ns=0.052795 placed_cells=40500 router_violations=0

Flat timing across the hierarchy (``make -f checks.mk flat-sta``) on this layout also reads as it did on R20's:
setup +1.8 ps at SS, and hold -8.0 ps at FF on 10 endpoints. These are the misses that the second round takes (run
R21). The top's sign-off therefore rests on running ``make eco2-top`` and a whole ``signoff`` run on its layout,
about two and a half hours on this machine.

Runs R24 and R25 (``runs/r24_top_signoff.rst``) carry the top on from this layout through its second and third
ECO rounds to sign-off.
