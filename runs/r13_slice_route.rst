Slice through clock tree, routing, GDS and full sign-off
========================================================

Run R12 took the slice placed at commit 23f7005 through ``make cts-slice``, ``grt-slice``, ``route-slice`` and
``final-slice``, and a full ``signoff`` run followed. Run R13 repeated the clock tree and everything after it with
the fix that R12's sign-off called for, and then the ECO stage.

In R12 the SRAM clock pins were hung on the nearest register leaves. Sign-off failed the clock slew limit at TT
(102 ps against 60 ps on 133 of 6,481 clock pins), exactly on the seven leaves that carried SRAM pins, and the setup
check by 5.4 ps on 11 endpoints. R13 gives each SRAM a clock buffer of its own beside its pins, driven from the net
above the nearest leaf. Its repair after the tree took 297 s and 745 hold buffers and left -0.3 ps. Global route had
no overflow (25.9% of the resources) and its repair ended at +0.06 ps with 51 more hold buffers. Detailed routing on
eight threads took 29 minutes and ended with no violation.

.. code-block:: text

   signoff 1.6d: wfq_slice, R13 base layout (make final-slice), signoff run --record
   PASS  structure    7 of 7      PASS  clocks       10 of 10
   PASS  electrical  13 of 13     PASS  routing       6 of 6
   PASS  lvs          7 of 7      PASS  ir            2 of 2
   PASS  drc          3 of 3      PASS  gatesim      22 of 22
   PASS  equiv        6 of 6      PASS  mutants       2 of 2
   FAIL  slack       35 of 36
         fail setup/func/SS: -0.011497 ns (at least 0), rst_n to u_node_pool/g_bank[3].free[80]$_SDFF_PN1_/D;
         30 of 13877 endpoints miss, by 0.172 ns in all
   figures: setup_slack_ns=-0.011497 hold_slack_ns=0.0088 synth_cells=57160 die_area_um2=22590 power_mw=82.23
   SIGNOFF FAIL wfq_slice (not signed off): 26 passed; failed: slack

The run recorded its figures in ``runs/signoff.csv``. Its drc check ran the deck on 50 of the die's 248 windows, and
equivalence left 32 of 20,938 compare points to random simulation, as its notes say. The run began before the setup
miss was entered in ``signoff/pending``, so its verdict is FAIL rather than OPEN. A run of the slack check alone
after the entry reports the same figures and ``open: slack``.

.. list-table::
   :header-rows: 1

   * - Figure
     - R12
     - R13
   * - clock slew at TT
     - 102 ps on 133 pins (limit 60 ps)
     - within the limit
   * - signal slew at SS
     - 0.341 ns on 18 pins (limit 0.32 ns)
     - within the limit
   * - setup at SS (sign-off)
     - -5.4 ps, 11 endpoints
     - -11.5 ps, 30 endpoints
   * - hold buffers (tree, global route)
     - 982 + 93
     - 745 + 51
   * - detailed route
     - 38 min, no violation
     - 29 min, no violation

The ECO stage (``make eco-slice``) repaired R13's extracted layout to +3.2 ps of setup with 61 resized cells and
54 hold buffers, 142 changed cells in all, and released the wires of 4,807 nets on them and on their neighbours. Its
detailed route then stopped in the third pass with DRT-1231 (a pin without an access point) on a flop next to the
changes, as it had in R12 with the changed nets alone. The ECO therefore has not produced a layout, sign-off reads
the base layout of R13, and the setup miss stays open. The worst endpoints start at ``rst_n``, whose input budget is
588 ps, and end on the node pool's free bits.

The project's own checks were run on R13's base layout. The scan shift simulation (``make scan-shift-slice``) found
all four chains intact (1,621, 1,621, 1,621 and 1,618 flops). Insertion at the port registers (``make port-skew``,
which gives no bar) is below.

.. code-block:: text

   level  corner group    clock      regs     min    mean     max  spread  offset
   slice  SS     ingress  core_clk    101   322.8   330.7   336.8    14.1    -3.2
   slice  SS     egress   core_clk     50   321.1   333.3   340.6    19.5    -0.6
   slice  FF     ingress  core_clk    101   180.4   185.6   190.2     9.7    -1.2
   slice  FF     egress   core_clk     50   179.4   188.1   193.1    13.7     1.3
   top    SS     ingress  core_clk    800   523.0   550.7   607.2    84.2     1.6   (R14 tree, estimated wires)
   top    SS     ahb      hclk         67   185.4   203.3   206.6    21.2     2.1   (R14 tree, estimated wires)

.. image:: images/wfq_slice_r13.png
   :width: 300
