Functional ECO of the scrub (release 1.3)
=========================================

Run R35 makes the scrub's new force rule (design review S10, record M03) as a functional ECO on release 1.1's
finished slice, and merges the top's own layout, release 1.0's and unchanged, with that slice. Threads are pinned as
in R31: four for every step, eight for the slice's ECO route, twelve for the top's routes, and four jobs for the
slice's sign-off, twelve for the top's. Release 1.1's layouts of both levels came from the build folder of run R34,
whose top ECO stage was finished here (``make eco-top``: 12 port cells to LVT, setup +13.33 ps, hold +8.10 ps, as
in R30).

The patch
---------

``make synth-slice-scrub`` synthesised the mended copy (``make eco-scrub-rtl``) with release 1.0's settings in
three minutes, and its cell audit passed. ``flow/wfq_slice/eco_patch.py`` compared release 1.1's finished slice with
it and wrote the edits, checked on fresh values:

.. code-block:: text

   new registers: u_enqueue/u_scrub/pass_time[7:0], previous_pass_time[7:0], time_moved
   changed nets: 1653, earliest: 2, mended at observed pins: 0
     driven again: u_enqueue/u_scrub/_353_
     driven again: u_enqueue/u_scrub/_463_
   cells added: 99     (17 flops and 82 gates named eco_scrub_cell_*)
   cells removed: 23   (the scrub's old force and count gates)
   observed points compared on fresh values: 7907, mismatches: 0

``eco/scrub/twins`` gives each new flop a register of release 1.1 whose clock leaf, scan-enable leaf and chain it
joins. ``time_moved`` takes ``kept_out[4]``, whose value makes the new force condition equal to release 1.1's, so
the script's check that both designs agree where the mend changes nothing holds. Only the mend's logic reads
``pass_time`` and ``previous_pass_time``, and they take the copies of V's bits 47:40 that ``pass_time`` samples.

Attempts
--------

The first ``make scrub-slice`` placed the cells in fill, routed the 155 touched nets with every other wire kept, and
left no marker. ``eco_repair.tcl`` then stopped on the empty report, because its early return lies outside a
procedure. The stage now runs the repair only where the route left markers.

The second attempt read -31.73 ps at SS after the route, with 446 failing endpoints (431 from ``rst_n``, 11 from
``scan_en`` and 4 from one register of the enqueue), and the Vt step stopped on a port with several cells on its net (STA-2204):

.. code-block:: text

   worst slack max -31.73
   tns max -4567.83
   Startpoint: rst_n (input port clocked by core_clk)
      1043.7 ^ input466/Y (BUFx8_ASAP7_75t_L)
      1156.0 ^ place11159/Y (BUFx6f_ASAP7_75t_L)     112.3 ps
   Endpoint: u_store/dequeue_pick_q[13]$_SDFF_PN0_

The patch had tied the reset inputs of 17 new gates to the first net that carries the reset, the ``rst_n`` port's
own net. Their wires loaded the input buffer of the whole reset tree from the slice's edge. ``flow/wfq_slice/
scrub_edits.tcl`` now makes the patch's edits and moves those 17 pins onto a new buffer,
``eco_scrub_reset_buffer``, fed from the reset-tree net whose driver is nearest to them (``u_enqueue/net11307``,
30.5 um away).

The third attempt (commit e3c2c04's stage) took 39 minutes: 100 cells added, 134 fill cells taken out under them, 156
nets routed again with no marker, and 18 cells swapped to a faster Vt, 3 of them new gates:

.. code-block:: text

   eco patch: routed with 156 nets routed again, 0 markers left
   eco repair: no markers in the route's DRC report, the repair does not run
   eco vt: round 1: 36 endpoints under 6 ps, worst -25.07 ps
   eco vt: 18 cells swapped to a faster Vt
   worst slack max 6.92
   worst slack min 15.77
   eco compare: PASS   (7907 observed points on 16384 random values)

``make scrub-compare-test`` shows the comparison failing on release 1.1's slice, at the flow-state macros' pins.

.. image:: images/wfq_slice_r35_scrub.png
   :alt: wfq_slice of release 1.3 with the new cells marked, run R35
   :width: 300

The slice of release 1.3 with the 100 new cells marked in magenta, beside the enqueue near the north edge.

Slice sign-off
--------------

``signoff run signoff/wfq_slice_scrub.toml -j 4 --record`` gave SIGNOFF PASS in 40 minutes (29 checks):

.. code-block:: text

   frozen    pins, pin_order, outline, placement, clock_tree: 0 changes (23 placement and 17 clock-tree
             changes allowed by frozen.except)
   goals     cells_moved 0, cells_added 100 (at most 100), cells_removed 23 (23), cells_resized 15 (200),
             nets_rerouted 258 (1000)
   slack     setup/func/SS +6.917 ps, hold/func/SS +40.5 ps, hold/func/TT +27.4 ps
   mutants   26 of 30 (2 others proved equivalent), 16 of 20
   coverage  lines 100 %, branches 99.183 %
   ir        VDD 0.679 %, VSS 0.677 %
   SIGNOFF PASS wfq_slice_scrub: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (R31)
     - Release 1.3 (R35)
   * - setup at SS
     - +6.42 ps
     - +6.92 ps
   * - worst hold
     - +17.87 ps
     - +15.77 ps
   * - cells added, removed, resized
     - 13, 5, 35
     - 100, 23, 15
   * - nets routed again
     - 682
     - 258
   * - synthesised cells
     - 56,833
     - 56,938

The slice's LEF written afresh equals the one the top was closed against. Against the top's views, the Liberty
views of the new slice move at SS by at most 2.79 ps in an output delay (``ingress_ready``), 9.78 ps in a hold time
(``ingress_desc[0]``) and 3.99 ps in a setup time (``ingress_desc[44]``), and at FF by 1.42, 3.03 and 1.13 ps
(``build/flow/wfq_top/slice_scrub/moves_CORNER.txt``).

Top
---

``make eco-top`` finished release 1.1's top from R34's build folder, and ``make scrub-top`` copied its finished
files into the flow variant ``scrub`` and merged its GDS with the new slice. The top's sign-off
(``signoff/wfq_top_scrub.toml``, twelve jobs) first ran beside the slice's, which had not ended when it began. It
passed every check but ``levels`` and judged nothing of the top's own layout differently:

.. code-block:: text

   FAIL  levels       wfq_slice: no run of its own has judged this GDS
   frozen    netlist, placement, clock_tree, pins, pin_order, outline, base_layers, V0 to M9: 0 changes
   goals     cells added, removed, resized and moved 0, nets_rerouted 0
   slack     setup/func/SS +13.33 ps, hold/func/FF +8.10 ps, setup/shift/SS +399.5 ps
   clocks    port skew 31.2 ps at SS (at most 58.8 ps), slew 50.8 ps at TT
   mutants   29 of 30, 18 of 20; coverage lines 100 %, branches 99.371 %

Without a passing run of the slice on the same GDS, the top counts no power of the slices, so that run read 7.03 mW
and 0.51% of drop, against 665 mW and 2.18% in R32. The sign-off of a hardened block must end before the top's
begins, so the top's run was made again once the slice's had passed. The second run was ended after 24 minutes when
the machine ran out of memory with flat timing's four sessions beside it, and the third took 58 minutes:

.. code-block:: text

   PASS  levels       wfq_slice: build/signoff/wfq_slice_scrub/report.json says PASS
   power     665.3 mW at TT on the workload run, each wfq_slice with the 82.29 mW of its own run
   ir        VDD 2.176 %, VSS 1.973 % (at most 2.25)
   SIGNOFF PASS wfq_top_scrub: 30 passed; not applicable: antenna, rebuilt, faults, record

The extraction of both runs is the same but for the date in each SPEF's header.

Project checks
--------------

The checks of ``make checks-scrub`` ran on the scrub layouts while the top's second run was going, so they read the
top's extraction and IR report from a copy of its first run's folder. Scan shift passed through the slice's 4 chains and the
top's 37, the port skew check, both floorplan checks and the cell and Vt audit passed (slice 142,401 standard cells,
RVT 81.5%, LVT 18.5%; top 296,692, RVT 98.1%, LVT 1.9%; no SLVT). Flat timing first failed in shift mode at SS,
because the machine ran out of memory and ended its session while both sign-off runs were going; run again with two
sessions at a time on the first top run's extraction, it passed:

.. code-block:: text

   mode   corner  setup WNS    setup TNS   ends   hold WNS     hold TNS   ends
   func   SS            6.9          0.0      0       23.7          0.0      0
   func   FF          184.3          0.0      0        8.1          0.0      0
   shift  SS          399.5          0.0      0       23.7          0.0      0
   shift  FF          750.9          0.0      0        8.1          0.0      0
   flat timing: PASS

The IR split, run on the final reports of both levels, gives 2.855% on VDD and 2.651% on VSS against 3%.

Release bars and what was not run
---------------------------------

``signoff run signoff/wfq_slice_scrub.toml --release`` passed (30 checks, 31 figures within 2% of the record). The
top's (``--release``, twelve jobs) passed too (31 checks, 34 figures within 2% of the record). ``make signoff`` did not run in one piece: its
stages were built by their own targets in R34 and here. CI's test command ran from a clean clone of commit e3c2c04
with an empty home folder and passed in 23 minutes, beside the sign-off runs.
