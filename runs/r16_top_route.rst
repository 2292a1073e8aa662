Top on the routed slice's views: clock tree, routing, ECO and sign-off
=====================================================================

Runs R16 to R21 took ``wfq_top`` from synthesis to GDS on views written from the slice's ECO layout of run R15,
one corner a session. Each view carries the slice's insertion delay (274 to 336 ps at the slow corner), and the
top's tree has to clock the slices that much ahead of its own registers.

Clock tree
----------

Run R16 built the tree with the stock settings. The tree builder put the eight slices and the top's 275 clock
gates on one macro tree, clocked it early by the slices' insertion delay, and then delayed the register tree by
twelve buffers to match it. The top's registers came out at about 800 ps, almost none of it shared between the
free and the gated registers, and the worst hold was -177 ps on scan shift paths. Repair had inserted more than
10,000 hold buffers, most of them on scan inputs, when the run was stopped.

Two changes followed, each seen in a probe session of the tree stage before the flow took it:

- The slices' clock pins leave the clock net before the tree is built, so the macro tree holds the clock gates
  alone, and the tree builder balances them against the free registers (mean arrival 550 ps free, 550 ps gated).
  Afterwards each slice gets a buffer chain of its own from the clock port's net, 60 um a stage, and the top's tree
  is delayed at its root by six buffers until no slice's registers come more than 15 ps after the mean at the top's
  registers. The near slices then get delay buffers beside their pins (``flow/wfq_top/slice_clocks.tcl``). A tap
  inside the tree was tried first and failed, because a tap behind the root delay moves with it.
- The top's scan chains keep the flops of one clock gate together, in the serpentine order of the groups' centres
  (``flow/wfq_top/scan_stitch.tcl``). Three shift steps in four had crossed between gated branches before.

Run R18 is the flow with both changes (commit b9c58f3).

.. code-block:: text

   clock groups (after repair), slow corner, rising arrival in ps: count min mean max
     clock root clk
       free      1027    629.1    682.6    746.8
       gated    12237    639.9    688.4    791.5
       gates      275    481.5    561.4    661.6
       slices       8    344.1    353.5    359.2     (registers at pin + 336 ps: 679 to 695)
     clock root hclk
       free        14    203.5    204.3    204.8
       gated       62    217.2    221.3    224.6

Repair after the tree took 3,175 hold buffers (against 11,136 in run R14) and left -5.9 ps of setup and +7.5 ps of
hold on estimated wires.

Routing
-------

Global route had no overflow on any layer (8.9% of the resources, 654 mm of wire). Detailed routing on eight
threads took 71 minutes: 18,972 violations after the first pass, 2,055 after the second, none at the end. The
routed top holds 40,064 standard cells besides fill and taps, 95.9% RVT and 4.1% LVT.

.. image:: images/wfq_top_r18.png
   :width: 500

Sign-off of the routed layout
-----------------------------

A ``signoff`` run of every check but drc, bench, coverage, mutants, gatesim and rtl on R18's layout
(``--only``, so no sign-off) found four failures:

.. code-block:: text

   FAIL  structure    40 unread inputs not listed (ahb_haddr[31:16], ahb_hburst, ahb_hprot, ahb_htrans[0],
                      ahb_hwdata[31:16])
   FAIL  electrical   slew at SS on 44 pins, worst 0.78 ns at the enables of slice 7's counter clock gates
   FAIL  slack        setup -0.57 ps at SS on 1 endpoint; hold -8.4 ps at FF on 8 endpoints (egress0_pull)
   FAIL  clocks       clock slew at TT 98.6 ps on 13 pins (limit 60), one leaf over 190 um of the strip north
                      of the slices
   figures: setup_slack_ns=-0.000574 hold_slack_ns=-0.008396 power_mw=664.6 timed_endpoints=56136

The unread inputs are unread by the interface's definition and are now listed under ``[[allow]]`` with that
reason. The other three are taken by the ECO stage of run R19.

ECO
---

Run R19 (``make eco-top``) read R18's layout and its extracted parasitics, split every clock leaf whose register
pins spread over more than 60 um (27 buffers on 24 leaves), repaired setup to a margin of 5 ps and hold (264
buffers), legalised the 377 changed cells with every other cell locked, and released the 6,484 nets on them and on
their neighbours. A first attempt that estimated every net from the global route had read setup 66 ps worse than
extracted and stopped on GRT-0228, so timing repair reads the extraction. The router then stopped on a pin without
access point (DRT-1231) on a net that had kept its wires. A second route in the same session, with that cell's nets
released too, stalled at 1,647 violations (spacing on M1 and M2 around the gated clock nets) through all 64 passes,
and R19's layout is not used.

The same ECO also showed why the slew misses had survived: with only extracted parasitics loaded, repair_design saw
no wire (EST-0027) and found 16 violations where sign-off found 44. The enables and test enables of slice 7's
counter clock gates are driven from 370 um away, and the extraction gave them 0.78 ns at SS.

Run R20 (commit 5848d10) repairs setup and hold as R19 did, then slew on placement-estimated wires with a margin of
20% (85 buffers in 58 nets), and routes every signal net again from the guides, as the slice's ECO does. It
changed 437 cells.

Detailed routing took 79 minutes on eight threads (19,263 violations after the first pass, 2,131 after the
second, none at the end). A whole ``signoff`` run on R20's layout (sources at commit 7fdbf8c) took 50 minutes on
12 cores and failed two checks:

.. code-block:: text

   FAIL  electrical   slew at SS on 6 pins, worst _41099_/Y 0.374 ns (at most 0.32)
   FAIL  slack        hold -8.0 ps at FF on 3 endpoints, g_slice[5].u_config.initialised to
                      g_slice[5].u_config.cfg_valid/SI
   figures: setup_slack_ns=0.017537 hold_slack_ns=-0.007959 power_mw=664.7 ir_drop_pct=2.174
            clock_slew_ps=52.162 port_skew_ns=0.052795 drc_violations=0 (518 of 2,590 windows)

Every other check passed, drc, lvs, ir, clocks and mutants (28 of 30, 17 of 20) among them. The six slew pins
belong to five INVx1 cells that drive 80 um of wire to slice 1's ingress pins and a BUFx3 that drives 300 um to
slice 3's scan input, which placement estimates had read within the limit. The hold misses sit behind a clock
leaf that the ECO split, whose new wires had no parasitics when its hold repair ran. The flat timing check read
the same -8.0 ps on 10 endpoints.

Second ECO round
----------------

Run R21 (``make eco2-top``, ``flow/wfq_top/eco_fix.tcl``) reads R20's layout and its extraction, sizes the six
drivers up (INVx3, BUFx6f), repairs hold to 5 ps (13 buffers, hold +3.4 ps estimated), and legalises the 19
changed cells. Its first attempt released only the 271 nets on and beside them, and the router stopped on a pin
without access point (DRT-1231) on a net that had kept its wires. The stage now routes every signal net again, as
round one does. It routed with no violation.

A whole ``signoff`` run on R21's layout (sources at commit be7a698 with the pending list of this record) was cut
off in drc when the machine it ran on was shut down. Every check that had finished by then passed, slack (hold
+2.3 ps at FF) and electrical among them, so the run gave no verdict. The machine's build folder was lost with it,
so the reports of R21 are not kept, and the figures here are those read while it ran.

The project's own checks on R21 passed the scan shift through every chain, the top's floorplan check and the skew
at the port registers. Flat timing across the hierarchy (``make flat-sta``) failed hold at FF on 7 paths between
the top and the slices, from -2.3 to -4.8 ps. The worst runs from ``egress0_pull`` to slice 0's pull register, and
the others from slice 5's ``stat_enq`` to its counter at the top and from ``cfg_wdata`` to slice 0's configuration
data register.

Setup in flat timing read +1.8 ps at SS. Sign-off on the slices' views read these paths at +2.3 ps or better, so
the views are about 7 ps optimistic at the interface. The second round now repairs hold to 12 ps instead of 5
(``flow/wfq_top/eco_fix.tcl``), and the miss stands in ``signoff/pending`` as ``top_flat_timing`` until a run
shows it closed.

.. image:: images/wfq_top_r21.png
   :width: 500
