Top: second and third ECO rounds and sign-off
=============================================

Runs R24 and R25 continue run R23, whose build folder held the top's first ECO layout (equal to R20's) on the
views of the slice of run R22. Flow threads stay pinned: four for every step, eight for detailed routing.

Second ECO round (R24)
----------------------

Run R24 is ``make eco2-top`` at commit 368f922 (``flow/wfq_top/eco_fix.tcl`` with its hold margin of 12 ps). It
sized up the six slew drivers of R20 (five INVx1 to INVx3, a BUFx3 to BUFx6f), and ``repair_timing -hold`` found
51 endpoints under the margin and inserted 56 buffers. It stopped with RSZ-0064 at +3.4 ps on slice 0's
``egress_pull``, where every pass added a buffer elsewhere and none on that path, although its setup slack at SS
read +70 ps. Every signal net was routed again (40,704 nets): 13,601 violations after the first pass, none at the
end. The stage took 100 minutes, 91 of them in detailed routing.

``signoff`` on R24's layout ran every check that judges a layout but drc (sources at commit 6d8f420, ``top`` set
to the ``eco2`` variant; bench, coverage and mutants ran in the test command at that commit):

.. code-block:: text

   PASS  slack        36 of 36 items passed      PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed      PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed        PASS  routing      6 of 6 items passed
   SIGNOFF PARTIAL wfq_top (not signed off): 24 passed; not applicable: antenna;
   not run: bench, coverage, mutants, frozen, drc, rebuilt, goals, faults, record
   figures: setup_slack_ns=0.013428 hold_slack_ns=0.002187 power_mw=664.7 ir_drop_pct=2.174
            clock_slew_ps=55.073 port_skew_ns=0.052844 placed_cells=40556 router_violations=0

Flat timing across the hierarchy (``python3 scripts/flat_sta/run.py``, the top's flow extraction with the
slice's sign-off extraction) still failed hold at FF:

.. code-block:: text

   mode   corner  setup WNS    setup TNS   ends   hold WNS     hold TNS   ends
   func   SS            1.8          0.0      0       27.1          0.0      0
   func   FF          198.5          0.0      0       -6.5        -16.5      6
   shift  SS          290.7          0.0      0       27.1          0.0      0
   shift  FF          698.0          0.0      0       -6.5        -16.5      6

The worst path is ``egress0_pull`` to slice 0's pull register (-6.5 ps, the path that repair left at +3.4 ps on
the view); the other five run from the configuration registers at the top (``g_slice[0].u_config.cfg_wdata``) to
slice 0's configuration data registers, -1.7 to -2.8 ps, which the view reads at 12 ps or better.

Why the views read slice 0 better
---------------------------------

A probe of R24 in flat timing at FF read the input slew at each slice's clock root buffer
(``clkbuf_0_clk``): about 90 ps on slices 1 to 6, 170 ps on slice 7 and 178 ps on slice 0, the two slices at the
ends of the row. The Liberty views hold the slice's insertion delay and its setup and hold times as scalars,
written with a sharp edge at the clock pin, so they cannot follow the slew that the top's wire brings. Slice 0's
root buffer fires at 292 ps in flat timing against 245 to 267 ps on slices 1 to 6. The views therefore read hold
into slices 0 and 7 up to 15 ps better than flat timing does, and a margin on the views covers it only where
repair reaches the margin.

A second probe gave the top's ports the mean of the top's own registers as reference, as sign-off does when it
reads the slices as blocks, instead of the mean over every register of the flat netlist. That mean is 12 ps
earlier at FF, and hold from ``egress0_pull`` read -18.2 ps instead of -5.5 ps on R23's layout. The flat check
keeps the mean over all registers, which is the definition applied to the flat netlist; the difference is listed
here as a weakness of the views at the ports.

Third ECO round (R25)
---------------------

Run R25 is ``make eco3-top`` at commit 6d8f420 (``flow/wfq_top/eco_mend.tcl``). It reads R24's layout and
extraction and gives each hold endpoint under 12 ps one BUFx2 at the driver of its net, so that the new buffer
drives the old wire and the endpoint's slew stays as it was; an endpoint whose setup slack is under 42 ps would be
left as it is and named. Six endpoints were under the margin on R24's extraction, and all six got a buffer:

.. code-block:: text

   g_slice[0].u_slice/egress_pull                          hold  2.9 ps, setup   71.0 ps
   g_slice[7].u_counters.event_pulse[0]/SE                 hold  7.9 ps, setup 8185.7 ps
   g_slice[7].u_slice/egress_pull                          hold  9.5 ps, setup   64.7 ps
   g_slice[7].u_counters.event_pulse[0]/D                  hold 10.6 ps, setup  773.3 ps
   g_slice[3].g_crosspoint[2].u_crosspoint.read_pointer[1] hold 11.7 ps, setup  459.1 ps
   g_slice[7].u_counters.event_pulse[2]/D                  hold 11.9 ps, setup  790.5 ps

A second pass found none left. Every signal net was routed again (40,828 nets, 13,670 violations after the first
pass, none at the end); the stage took 95 minutes, 81 of them in detailed routing.

A whole ``signoff`` run on R25's layout (sources at commit 08357e5, 12 jobs, about 50 minutes, drc alone 48) gave
SIGNOFF PASS:

.. code-block:: text

   PASS  bench        15 of 15 items passed      PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed        PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed      PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed        PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed        PASS  routing      6 of 6 items passed
   SIGNOFF PASS wfq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.012008 hold_slack_ns=0.012361 power_mw=664.7 ir_drop_pct=2.174
            clock_slew_ps=55.159 port_skew_ns=0.052423 placed_cells=40562 router_violations=0

Coverage read 100% of lines and 98.9% of branches, mutants 29 of 30 and 18 of 20, and drc found no violation in
518 of the die's 2,590 windows. As on the slice, drc ran on a sample of windows and left the markers of 18 rules that stock blocks also break
unjudged (signoff's own notes), and lvs traced the GDS's metal to the cells' and the slices' pins. The same
three top mutants survive as at commit 5f2ab2c (15, 91 and 93, ``runs/m01_mutants.rst``).

The project's own checks on R25 (``make -f checks.mk``):

.. code-block:: text

   scan shift top: PASS     37 chains, 13,336 scan flops, every chain intact
   port skew: PASS          top ingress spread 75.3 ps at FF, 87.3 ps at SS (figures only, no limit)
   top floorplan: PASS      694.2 x 361.3 um, 1.92:1; channels 11.664 um; pins on their sides
   ir split: PASS           VDD 0.676% + 2.174% = 2.850%, VSS 0.692% + 1.989% = 2.681% (at most 3%)
   flat timing: FAIL

   mode   corner  setup WNS    setup TNS   ends   hold WNS     hold TNS   ends
   func   SS            1.8          0.0      0       27.2          0.0      0
   func   FF          196.1          0.0      0       -4.7        -20.0      6
   shift  SS          292.8          0.0      0       27.2          0.0      0
   shift  FF          698.7          0.0      0       -4.7        -20.0      6

``make -f checks.mk checks-test`` on R25 saw each of the five checks reject its planted fault (a broken scan
chain at each level, a setup uncertainty above the period, a slice database without a clock tree, IR reports
that add up to 3.05%, and a top with slice 4 moved east).

Flat timing read both levels from sign-off's own extraction. The third round took the path from
``egress0_pull`` (+ about 12 ps), and the six misses left all run from ``g_slice[0].u_config.cfg_wdata`` to
slice 0's ``u_enqueue/config_data`` registers (-4.7 to -2.3 ps), which the views read at 12 ps or better and which
the round therefore did not touch. ``top_flat_timing`` stays in ``signoff/pending`` with these figures.

With the ports' reference taken from the top's own registers instead (the probe above), flat timing of R25 at
FF reads -7.2 ps on ``egress0_pull`` to slice 0's pull register besides the six configuration paths.

The slew at the clock roots of slices 0 and 7 is the cause that the records point to, and neither a sharper edge
at those clock pins nor views that follow the clock pin's slew has been tried.

.. image:: images/wfq_top_r25.png
   :width: 500
