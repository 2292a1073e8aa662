=============================
Zaniah-WFQ Integration Notes
=============================

Zaniah-WFQ is handed to the chip as one hard block, ``wfq_top``, which the chip places four times, one for each
group of eight egress ports. Inside it the hardened partition ``wfq_slice`` is placed eight times in a row along the
south edge, and the top level's logic (ingress crossbar, AHB-Lite slave with its clock crossing, configuration path and
counters) runs in a band along the north edge. What is seen at the ports is given in the Zaniah-WFQ Interface
specification, and the scheduling rules, floorplan and clocking in the Zaniah-WFQ Specification.

Release 1.0 is described here, release 1.1 in `Release 1.1`_, release 1.2 in `Release 1.2`_ and release 1.3 in
`Release 1.3`_. The slice's layout comes
from run R28, which rebuilt it at the RTL of the level-1 serve, and was signed off again in run R30. The top's
layout comes from R30, which closed it against the views of that slice layout, and both levels give SIGNOFF PASS and
pass the release bars. The figures come from R28 and R30, and the few that their reports do not give name the older
run they come from. Flat timing across the hierarchy, which sign-off does not make, is the project's own check
(`Timing at sign-off`_). One serious fault of the slice's enqueue, found after the layouts, is in release 1.0
(`Open items`_).

Release 1.1
===========

Release 1.1 fixes design review S7 (a weight write against two flows that alternate on one flow-state bank) as a
functional ECO on release 1.0's layouts. Run R31 made it on the slice:

* The slice keeps its outline, pins and LEF (the LEF written afresh from the ECO slice equals release 1.0's, byte
  for byte), its clock tree and every cell that the fix does not touch. Sign-off's frozen check reads 13 cells added
  (the new register ``u_enqueue/chain2_blocked`` as a scan flop, and 12 gates named ``eco_s7_cell_*``), 5 removed,
  35 swapped to LVT of the same footprint, none moved, and 682 nets routed again, all near the new cells but those
  of one flop of the store (``runs/r31_functional_eco.rst``).
* The new scan flop sits in the chain right after ``chain_blocked``, on its clock leaf and scan-enable leaf, so the
  slice's chain that holds it is one flop longer.
* The slice's setup at SS is +6.42 ps (release 1.0: +5.87 ps) and its worst hold +17.87 ps (+18.43 ps), on a scan
  input inside the slice.
* The slice's Liberty views, written afresh from the ECO slice, are not covered by release 1.0's: at SS 1,197 output
  delays rise by at most 2.93 ps (``ingress_ready``), 166 hold times by at most 6.0 ps (``rst_n``), 11 setup times
  by at most 3.8 ps (``ingress_desc[44]``) and the clock insertion by 0.76 ps; at FF the largest moves are 1.58 ps
  (output delay), 2.64 ps (hold) and 1.40 ps (setup). The files of each move are handed off beside the views
  (``compare_CORNER.txt``, ``moves_CORNER.txt``). The top's own layout is release 1.0's, unchanged, and sign-off's
  timing of it on these views (R32) reads setup +13.3 ps at SS and hold +8.1 ps at FF, as on release 1.0's views.
  The ECO top's sign-off gives SIGNOFF PASS (R32), with no cell of the top added, removed, resized or moved and no
  net routed again. Flat timing across the hierarchy on the ECO layouts reads setup +6.4 ps at SS (inside a
  slice) and hold +8.1 ps at FF in function mode, and passes in shift mode too (R32). Both ECO configurations pass the release bars of
  ``signoff run --release`` (R32).

The chip team takes again the slice's GDS, netlist, SPEF and Liberty views and the top's GDS merged with the ECO
slice. The slice's LEF and the top's netlist, SPEF, DEF and SDC are release 1.0's. The rest of these notes gives
release 1.0's figures unless a line names R31 or R32.

Release 1.2
===========

Release 1.2 adds groups of spare cells to release 1.1's finished layouts at both levels as a placement ECO (run R33,
`Spare cells`_). Neither level's netlist, placement, clock tree, pins or outline changes apart from the spares and
their tie nets, and the slice's LEF written afresh from the spare slice equals release 1.0's, byte for byte. A few
old nets are routed again beside the spares: those that the tie nets' route could not pass while holding them, and
those of the spacing faults that the repair stage found.

The chip team takes again the GDS, netlist and SPEF of both levels and the slice's Liberty views. Against release
1.1's views, the views written from the repaired spare slice (R33) move at SS by at most 1.29 ps in an output delay
(``egress_desc[40]``), 1.48 ps in a setup time (``ingress_desc[43]``), 0.32 ps in a hold time (``egress_pull``) and
0.67 ps in the clock insertion, with smaller moves at TT and FF (``compare_patch_CORNER.txt`` and
``moves_patch_CORNER.txt`` beside the views). Against the views that the top was closed against, the largest moves
at SS are 2.26 ps in an output delay (``ingress_ready``), 5.23 ps in a hold time (``rst_n``) and 4.39 ps in a setup
time (``ingress_desc[44]``). The top's sign-off on these views had not run when this was written, so release 1.2's
top is not signed off (run record R33).

Release 1.3
===========

Release 1.3 changes the scrub's rule for taking a flow-state port by force (design review S10) as a functional ECO on
release 1.1's slice (run R35). It does not carry release 1.2's spare cells.

* The slice keeps its outline, pins and LEF (written afresh, equal to release 1.0's byte for byte), its clock tree
  and every start cell's place. Sign-off's frozen check reads 100 cells added (17 scan flops named
  ``u_enqueue/u_scrub/pass_time``, ``previous_pass_time`` and ``time_moved``, 82 gates named ``eco_scrub_cell_*``
  and the buffer ``eco_scrub_reset_buffer``), 23 removed, 15 swapped to a faster Vt of the same footprint, none
  moved, and 258 nets routed again.
* Each new scan flop sits in a chain right after the register named for it in ``eco/scrub/twins``, on that
  register's clock leaf and scan-enable leaf, so the slice's chains grow by 17 flops in all.
* The slice's setup at SS is +6.92 ps and its worst hold +15.77 ps (release 1.1: +6.42 ps and +17.87 ps).
* Against the views that the top was closed against, the new slice's Liberty views move at SS by at most 2.79 ps in
  an output delay (``ingress_ready``), 9.78 ps in a hold time (``ingress_desc[0]``) and 3.99 ps in a setup time
  (``ingress_desc[44]``), and at FF by at most 1.42, 3.03 and 1.13 ps (``compare_CORNER.txt``,
  ``moves_CORNER.txt`` beside the views).
  The top's own layout is release 1.0's, unchanged, and sign-off's timing of it on these views (R35) reads setup
  +13.3 ps at SS and hold +8.1 ps at FF, as on release 1.0's views, with SIGNOFF PASS. Flat timing across the
  hierarchy reads setup +6.9 ps at SS (inside a slice) and hold +8.1 ps at FF in function mode, and passes in shift
  mode too (R35).

The chip team takes again the slice's GDS, netlist, SPEF and Liberty views and the top's GDS merged with the new
slice. The slice's LEF and the top's netlist, SPEF, DEF and SDC are release 1.0's.

Hand-off views
==============

``make handoff`` builds the views into ``build/handoff/`` from each level's final layout, which for the slice is
the ECO layout after its Vt swap (R28) and for the top the ECO layout after its two Vt steps (R30). The slice's LEF
and Liberty views are copied from the top's own build, because they are the views that the top was closed against,
and the hand-off stops unless the top read them from the slice layout that is handed off. It also writes the views
afresh into ``build/handoff/views_fresh`` and compares them with the top's: the LEF must be equal, and a Liberty
view may differ only by lower setup or hold times. A manifest lists each file with its checksum and the commit that
it was built from.

The slice's last ECO step swaps cells of failing setup paths from RVT to LVT on the routed layout without changing a
wire, and leaves alone the cells on each input's fastest path and on the outputs' paths, so the views' hold times
and output delays do not move. In R28 the swap took 55 cells. The top of R30 was closed against views written after
that swap, and the hand-off of R30 wrote them again with every value equal.

.. list-table::
   :header-rows: 1
   :widths: 22 12 30 36

   * - View
     - Level
     - Made from
     - Notes
   * - LEF abstract
     - ``wfq_slice``
     - ``write_abstract_lef`` on the ECO layout
     - M1 to M6 are blocked over the whole outline. The M5 obstruction stops 0.2 um short of the north and south
       edges, so the pins are reached on M5 from outside.
   * - Liberty at SS, TT and FF
     - ``wfq_slice``
     - ``write_timing_model`` on the ECO layout with the flow's extraction, one corner loaded per session
     - Written from an SDC that holds the clock and the SRAM derate and sets no driving cell, with the slice's
       own derates added to the setup and hold times (`Clock pin of the slice`_).
   * - GDS
     - both
     - final layout
     - The top's GDS contains the slice's. The SRAM macro cells are empty, because the kit's macros have no
       layout.
   * - netlist with physical cells
     - both
     - final layout
     - fill, decap and tap cells included, for LVS
   * - netlist without physical cells
     - both
     - final layout
     - for simulation and timing
   * - SPEF at SS, TT and FF
     - both
     - sign-off extraction
     - one set of RC rules serves all three corners, so the files carry the same wire parasitics
   * - SDC, modes ``func`` and ``shift``
     - both
     - the level's constraints as sign-off's timer read them back, for each mode and corner
     - port budgets against the level's mean clock arrival (`Port timing`_)
   * - cell-list and Vt audit
     - both
     - final layout
     - the instances against the approved list, and the share of each Vt (slice R28: 142,166 instances, RVT
       81.5%, LVT 18.5%, no SLVT)
   * - manifest
     - both
     - ``make handoff``
     - checksums and commit

No abstract or timing model of ``wfq_top`` is handed off. The chip reads ``wfq_top`` from its netlist and SPEF, with
the slice's Liberty views or its netlist and SPEF below it.

Corners
-------

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 12 48

   * - Corner
     - Cells
     - Supply
     - Temperature
     - Judged there
   * - SS
     - slow
     - 0.63 V
     - 100 C
     - setup, slew, capacitance, port budgets
   * - TT
     - typical
     - 0.70 V
     - 25 C
     - power, static IR drop, clock slew
   * - FF
     - fast
     - 0.77 V
     - 0 C
     - hold

The SRAM macros have one typical view for all corners (clock-to-output 218 ps, setup and hold 50 ps) and carry a
10% derate against the cells' 5%. Inside the slice's Liberty views the macros get 5% and the top adds the other 5%.

Timing at sign-off
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level and mode
     - SS (setup / hold)
     - TT (setup / hold)
     - FF (setup / hold)
   * - ``wfq_slice``, ``func`` (R28)
     - +5.9 / +40.0 ps
     - +137.2 / +28.3 ps
     - +183.8 / +18.4 ps
   * - ``wfq_slice``, ``shift`` (R28)
     - +6,425 / +40.0 ps
     - +6,549 / +28.3 ps
     - +6,613 / +18.4 ps
   * - ``wfq_top``, ``func`` (R30)
     - +13.3 / +15.7 ps
     - +129.2 / +16.3 ps
     - +185.4 / +8.1 ps
   * - ``wfq_top``, ``shift`` (R30)
     - +399.5 / +15.7 ps
     - +630.3 / +16.3 ps
     - +750.9 / +8.1 ps
   * - flat, ``func`` (R30)
     - +5.9 / +24.7 ps
     -
     - +183.6 / +8.1 ps
   * - flat, ``shift`` (R30)
     - +399.5 / +24.7 ps
     -
     - +750.9 / +8.1 ps

The top's rows are timed on the slice's Liberty views. The flat rows come from the project's check of both netlists
with their sign-off extractions (``make -f checks.mk flat-sta``), which references the top's ports from the mean
clock arrival at the top's own registers, as sign-off does when the slices are blocks. Its worst setup path at SS
lies inside a slice.

Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 20 22

   * - Level
     - Die (um)
     - Core (um)
     - Signal layers
     - Supply pins
   * - ``wfq_slice`` (R28)
     - 74.358 x 304.56
     - 72.198 x 302.4
     - M2 to M6
     - M6
   * - ``wfq_top`` (R30)
     - 694.224 x 361.8 (1.92:1)
     - 692.064 x 359.64
     - M2 to M7
     - M9

The core is 1.08 um inside each edge at both levels. M8 and M9 carry power only, so no layer is left for chip
signals over the block. The slices stand unrotated (R0) at y = 2.16 um and x = 9.072 + 85.968 s um for slice s, with
11.610 um channels between them (R30, top floorplan check).

Pins of wfq_top
---------------

Pins are 0.024 x 0.2 um, on M5 on the north and south edges and on M4 on the west and east edges. Positions are in
the top's frame and come from R25's layout, whose die was 0.54 um lower. R30's floorplan check reads the same
ranges for the ingress and egress pins, and the west and east pins were not read back.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Ports, in order
     - Place
   * - north
     - ``ingress<i>_valid``, ``ingress<i>_ready``, ``ingress<i>_desc[0:47]``, west to east
     - spread over the column of slice i, x = 10.5 to 81.9 um for port 0, 85.968 um further for each port up to
       612.3 to 683.7 um for port 7
   * - north
     - ``clk``, ``rst_n``
     - middle of the edge, x = 346.62 and 347.58 um
   * - south
     - ``egress<i>_pull``, ``egress<i>_valid``, ``egress<i>_desc[0:47]``, west to east
     - straight below the pins of slice i, x = 38.7 to 59.9 um for port 0 up to 640.5 to 661.7 um for port 7
   * - west
     - ``hclk``, ``hresetn``, ``ahb_hsel``, ``ahb_hready``, ``ahb_htrans[0:1]``, ``ahb_hwrite``, ``ahb_hsize[0:2]``,
       ``ahb_hburst[0:2]``, ``ahb_hprot[0:3]``, ``ahb_haddr[0:31]``, ``ahb_hwdata[0:31]``, ``ahb_hreadyout``,
       ``ahb_hresp``, ``ahb_hrdata[0:31]``, south to north
     - beside the band, y = 306.6 to 359.7 um
   * - east
     - ``scan_en``, ``test_mode``, ``scan_in[0:36]``, ``scan_out[0:36]``, south to north
     - beside the band, y = 306.9 to 359.5 um

Pins of wfq_slice
-----------------

All signal pins are on M5, on a 0.432 um pitch, so that they land on the top's M5 tracks. Positions are in the
slice's frame and come from the slice's LEF view as written for R30.

.. list-table::
   :header-rows: 1
   :widths: 12 52 36

   * - Edge
     - Ports, west to east
     - Place
   * - north
     - ``scan_in[0:3]``, ``scan_out[0:3]``, ``scan_en``, ``test_mode``, ``cfg_valid``, ``cfg_write``,
       ``cfg_addr[0:9]``, ``cfg_wdata[0:15]``, ``cfg_done``, ``cfg_error``, ``cfg_rdata[0:15]``, ``stat_deq``,
       ``stat_enq``, ``stat_mig``
     - x = 9.8 to 34.9 um
   * - north
     - ``rst_n``, ``clk``
     - x = 37.452 and 37.884 um
   * - north
     - ``ingress_valid``, ``ingress_ready``, ``ingress_desc[0:47]``
     - x = 50.8 to 72.0 um
   * - south
     - ``egress_pull``, ``egress_valid``, ``egress_desc[0:47]``
     - x = 29.7 to 50.8 um, under the descriptor banks' channel

Port timing
===========

A budget is the chip's share of the period on the far side of a pin: the input delay is the latest arrival of the
data at the pin, and the output delay is the time that the chip needs after the pin. Both count from the mean clock
arrival at the level's own registers at that corner, not from the clock pin. Macros (the SRAMs, and the slices at the
top) are left out of that mean. The minimum input and output delay is 0 at all ports. The SDC names the clock pin of
the register nearest the mean as reference pin, so it resolves against the level's netlist and SPEF.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - Clock
     - SS
     - TT
     - FF
   * - ``wfq_top``
     - ``core_clk``
     - 663.6 ps
     - 484.5 ps
     - 381.2 ps
   * - ``wfq_top``
     - ``hclk``
     - 190.2 ps
     - 133.8 ps
     - 102.0 ps
   * - ``wfq_slice``
     - ``core_clk``
     - 334.2 ps
     - 240.2 ps
     - 186.9 ps

These are the mean arrivals after the clock pin (top R30, slice R28). For the budgets to hold as written, the chip
clocks ``wfq_top``'s ``clk`` pin ahead of the registers that face its ports by the mean arrival of ``core_clk``, as
the top does for each slice.

Budgets of wfq_top
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Ports
     - Clock
     - Input (``func``)
     - Output (``func``)
     - ``shift``
   * - ``ingress<i>_valid``, ``ingress<i>_desc`` in, ``ingress<i>_ready`` out
     - ``core_clk``
     - 530 ps
     - 530 ps
     - 3,000 ps
   * - ``egress<i>_pull`` in, ``egress<i>_valid``, ``egress<i>_desc`` out
     - ``core_clk``
     - 765 ps
     - 765 ps
     - 3,000 ps
   * - ``ahb_*``
     - ``hclk``
     - 1,250 ps
     - 1,250 ps
     - 3,000 ps
   * - ``scan_in[35:0]``, ``scan_out[35:0]``, ``scan_en``, ``test_mode``
     - ``core_clk``
     - 58.8 ps
     - 58.8 ps
     - 3,000 ps
   * - ``scan_in[36]``, ``scan_out[36]``, ``scan_en``, ``test_mode``
     - ``hclk``
     - 125 ps
     - 125 ps
     - 3,000 ps
   * - ``rst_n``, ``hresetn``
     - none
     - 1,176 ps
     -
     - 1,176 ps

The egress budget is larger than the ingress one because the egress buffer manager launches its read in the same
cycle as the pull. The scan and test ports carry nothing in ``func``, so they get 5% of the period there. A reset
pin is bounded by ``set_max_delay -ignore_clock_latency`` of 1,176 ps to its synchroniser and has no hold check. The
egress ports have no register at the top: each connects through buffers to the port registers at the south edge of
its slice, which leaves 411 ps between a slice's port register and its south pin.

Budgets of wfq_slice
--------------------

The top already spends these, and they are given for a chip that reads the slice's netlist below the top.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Ports
     - Input (``func``)
     - Output (``func``)
     - ``shift``
   * - ``egress_pull`` in, ``egress_valid``, ``egress_desc`` out
     - 825 ps
     - 825 ps
     - 3,000 ps
   * - ``rst_n``, ``ingress_valid``, ``ingress_desc``, ``cfg_*`` in, ``ingress_ready``, ``cfg_done``, ``cfg_error``,
       ``cfg_rdata``, ``stat_*`` out
     - 588 ps
     - 588 ps
     - 3,000 ps
   * - ``scan_en``, ``test_mode``, ``scan_in`` in, ``scan_out`` out
     - 588 ps
     - 588 ps
     - 3,000 ps

Drivers and loads
-----------------

The SDC of both levels drives each input, the clock pins included, from a ``BUFx4_ASAP7_75t_R`` and loads each
output with 10 fF, and the sign-off configuration states the same for each port group. Each port meets a buffer
before any logic (sign-off, R28 and R30). The slice's Liberty views are the exception, with no driving cell on any
pin (`Clock pin of the slice`_).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 10 18 14 44

   * - Clock
     - Pin
     - ``func`` period
     - ``shift`` period
     - Domain
   * - ``core_clk``
     - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - slices, crossbar, counters, core half of the AHB crossing
   * - ``hclk``
     - ``hclk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - AHB slave and the fabric half of the crossing

The two clocks are asynchronous. Each path between them ends on a synchroniser or leaves a register held by the
handshake, and the block's SDC bounds those paths by 1,176 ps with the clock latencies ignored and cuts their hold
check, so the chip needs no constraint between the two. Setup uncertainty is 35 ps and hold uncertainty 8 ps in
both modes. OCV is 5% on cells and nets, early and late.

The slice has one tree from ``clk`` built from ``BUFx12f``, ``BUFx8`` and ``BUFx4f`` in RVT, with its root buffer
(``clkbuf_0_clk``) beside the pin. Each SRAM has a separate clock buffer beside its pins, fed from the net above
the nearest register leaf. At the top, the ``core_clk`` tree clocks the band's registers and 275 clock gates and is
delayed at its root, and each slice's ``clk`` pin is fed by a buffer chain of its own from the ``clk`` port's net,
run along the strip north of the slices. The chains were sized so that no slice's registers (pin arrival plus the
view's insertion delay) come more than 15 ps after the top's mean. In the tree stage of R18, which R23 repeats, the
slice pins arrived at 344.1 to 359.2 ps at SS on estimated wires.

Insertion delay and skew
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``wfq_slice``
     - ``wfq_top``
   * - mean register arrival after the clock pin, SS / TT / FF
     - 342.7 / 245.6 / 190.5 ps
     - ``core_clk`` 663.6 / 484.5 / 381.2 ps, ``hclk`` 190.2 / 133.8 / 102.0 ps
   * - clock tree path in the Liberty view, min to max
     - SS 280.6 to 358.0 ps, TT 205.1 to 260.8 ps, FF 160.4 to 204.0 ps
     -
   * - clock skew (sign-off figure)
     - 42.2 ps
     - 121.0 ps
   * - port registers off the mean, SS / TT / FF (at most 58.8 ps, 125 ps on ``hclk``)
     - 25.6 / 19.7 / 16.3 ps
     - ``core_clk`` 31.2 / 22.5 / 18.1 ps (808 registers), ``hclk`` 12.3 / 8.3 / 6.4 ps (68)
   * - port register insertion at SS
     - ingress 327.4 to 345.0 ps, egress 322.9 to 351.1 ps
     - ingress 632.5 to 676.8 ps, AHB 177.9 to 196.3 ps
   * - port register insertion at FF
     - ingress 181.5 to 194.9 ps, egress 177.4 to 196.1 ps
     - ingress 363.2 to 394.5 ps, AHB 95.5 to 106.3 ps
   * - clock slew at TT (at most 60 ps)
     - 35.9 ps
     - 50.8 ps

The slice's figures are from the sign-off of R28, the clock tree path from the views written from R28's layout for
R30, and the port register insertion at both levels from the project's port check on R28 and R30, which gives
figures only (it counts 800 ingress registers at the top, where sign-off counts 808 port registers). The top's
other figures are from R30's sign-off.

Clock pin of the slice
----------------------

The slice's Liberty views are written with an input transition on ``clk`` of 40 ps at SS, 30 ps at TT and 25 ps at
FF. Their clock tree paths and their setup and hold arcs are scalars for that edge, so they hold only while the
clock pin's slew stays within it. The top drives each slice's clock pin from a buffer beside the pin and checks the
edge there after its clock tree and after repair. On the routed top of R29 the eight pins read 29.0 to 35.1 ps at
SS and 16.7 to 20.2 ps at FF. The views are written with no driving cell, because ``write_timing_model`` would add
the driver's delay to each arc and the top would then read hold as better. The slice's own sign-off times ``clk`` as
driven from a ``BUFx4_ASAP7_75t_R``, like the other inputs.

The setup and hold times at the data inputs are scalars too, taken with a sharp edge at the pin. Each data input
of the views therefore carries a ``max_transition`` of 80 ps at every corner (the slow corner's is the one that
binds), which the top's repair and sign-off's electrical check hold. In run R27, before the limit, a ``BUFx3`` at
the top drove 71 fF and 9.8 kohm into a scan input of slice 3, and the slice's first buffer then took 789 ps in flat
timing (-95.9 ps of setup) while timing on the views read +2.1 ps.

The views' setup and hold times also carry the slice's own 5% derate (10% on the SRAMs). The derate that the top
sets on its cells reaches a view's delay arcs but not its timing checks, and ``write_timing_model`` leaves the
derates out of them, so a plain view reads each check without the derate on the slice's clock tree and input paths.
In R29 the top read hold into slice 6 at FF 9.5 ps better than flat timing did (+9.2 against -0.3 ps). The flow
writes each view, then times every data input inside the slice with and without the derates and adds the
difference in worst slack to that input's setup and hold times. In R30 the largest growth was 35.6 ps at SS,
26.9 ps at TT and 23.5 ps at FF, and the hold time of ``egress_pull`` at FF rose from 135.5 to 147.5 ps. The delay
arcs stay plain, because the chip's own derate applies to them.

A chip that reads the slice through its views must hold each slice clock pin within that edge and each data input
within its slew limit, and derate the slice's delay arcs as its own cells, or check the slice boundary flat.

Resets
======

Each reset pin feeds only its two-flop synchroniser, which asserts at once and releases at the second edge of
its clock after the pin rises. Every other flop has a synchronous reset or none. The top drives each slice's
``rst_n`` from one register per column, so all columns leave reset at the same edge. In ``test_mode`` both
synchronisers are bypassed and the reset pins reach their flops directly.

.. list-table::
   :header-rows: 1
   :widths: 12 12 18 58

   * - Pin
     - Clock
     - Minimum length
     - Effect when asserted alone
   * - ``rst_n``
     - ``core_clk``
     - 2 ``clk`` cycles, both clocks running
     - Empties the crossbar and the slices (held descriptors are dropped), clears the counters and snapshots and
       starts each slice's initialisation. The AHB slave keeps running and ends core register accesses with ERROR
       until STATUS bit 0 is 1.
   * - ``hresetn``
     - ``hclk``
     - 16 ``hclk`` cycles
     - Resets the AHB slave and the fabric half of the crossing. Traffic, weights, GRAN and the counters are
       unchanged.

No order between the releases of the two resets is required. After ``rst_n`` rises each slice initialises its
memories for 128 cycles, and the ingress ports open within 136 ``clk`` cycles. STATUS bit 0 follows within 3
``hclk`` cycles. After ``hresetn`` rises, address phases at the first and second ``hclk`` edges are ignored, so the
manager keeps ``ahb_htrans`` IDLE there, and the first transfer is taken at the third edge. An egress answer in the
first two cycles after ``rst_n`` falls may still carry a descriptor, which then counts as delivered. The derivation
of both minimum lengths is in Clocks and resets of the Zaniah-WFQ Specification, and what each reset shows at the
ports is in Resets of the Zaniah-WFQ Interface specification. The testbench applies both resets at these minimum
lengths, alone and together, in mid-traffic and in each cycle of a crossing transfer (runs ``resets`` and
``both_resets``, passing in R30's sign-off).

Scan
====

Every flop is a scan flop (``SDFHx1``) except the four flops of the top's two reset synchronisers. The flow stitches
the chains by location after global placement. No chain mixes clocks, and no chain starts or ends on the first stage
of a synchroniser or on a register held by the AHB handshake.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 14 40

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Notes
   * - ``func``
     - 0
     - 0
     - 1.176 ns, 2.5 ns
     - reset synchronisers and clock gates in normal use
   * - ``shift``
     - 1
     - 1
     - 10 ns, both
     - synchronisers bypassed, clock gates open

``test_mode`` is static during test. The slice's logic has no clock gate and no reset synchroniser, so nothing in the
slice reads its ``test_mode`` pin.

.. list-table::
   :header-rows: 1
   :widths: 18 30 14 22 16

   * - Top chains
     - Path
     - Clock
     - Flops
     - Run
   * - 0 to 31
     - ``scan_in[4s+c]`` through chain c of slice s to ``scan_out[4s+c]``
     - ``core_clk``
     - 1,626 for c = 0, 1, 2 and 1,624 for c = 3
     - R28, R30
   * - 32 to 35
     - the band's ``core_clk`` flops
     - ``core_clk``
     - 3,316, 3,316, 3,316, 3,314
     - R30
   * - 36
     - the AHB slave's flops
     - ``hclk``
     - 74
     - R30

The scan shift simulation found the four slice chains intact with all 6,502 scan flops of R28's layout, and the 37
top chains intact on R30's layout, none inverted, with the slices' chains inside the first 32.

Spare cells
===========

Release 1.2 adds groups of spare cells to release 1.1's finished layouts at both levels, so that a fix after
tape-out needs new metal and via masks only. Their mix, places and reach are derived in Spare cells, Reach of a group
and Spare groups of the Zaniah-WFQ Specification, which also holds the slack and delay figures measured on release
1.1's layouts (R31, R32). The groups as placed are measured in the run record of the spare ECO.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 12 24

   * - Level
     - Group
     - Groups
     - Cells
     - Places
   * - ``wfq_slice``
     - 2 ``TIELOx1``, 2 ``AO21x1``, ``OA211x2``, 2 ``NAND2x1``, 2 ``NOR2x1``, ``AND2x2``, ``AO22x1``, ``OA21x2``,
       ``XNOR2x2``, 2 ``INVx1``, ``INVx4``, ``BUFx4``, 2 ``SDFHx1``, ``ICGx1`` (20 cells)
     - 38
     - 760
     - one group in each tile of about 24 x 24 um of the core, at the centroid of the tile's standard cells, with
       no spare cell within 5 um of a macro
   * - ``wfq_top``
     - 2 ``TIELOx1``, 2 ``OA222x2``, 2 ``NOR2x1``, 2 ``NAND2x1``, ``AND2x2``, ``AND3x1``, ``OR3x1``, ``AO21x1``,
       ``OA211x2``, 2 ``INVx1``, ``INVx4``, ``BUFx4``, 3 ``SDFHx1``, ``ICGx1`` (21 cells)
     - 22
     - 462
     - one group in each tile of about 48 x 26 um of the band north of the slices that holds at least 100 um2 of the
       top's own cells, at their centroid

Every master is an RVT cell on the approved list. Spare cells are named ``eco_spare_gGG_<cell>_k`` (group GG, copy k)
and are found with the pattern ``eco_spare_*``. Each group has two tie nets, each driven low by one of its two
``TIELOx1`` cells. ``eco_spare_gGG_tie0`` holds every input of its gates, inverters and buffers, and ``eco_spare_gGG_tie1``
holds ``CLK``, ``D``, ``SI`` and ``SE`` of its flops and ``CLK``, ``ENA`` and ``SE`` of its clock gate. Every output
is open. The spare flops are on no clock net and no scan chain, so the clock trees and chains are those of release
1.1.

A metal-only fix that uses spares may change wires and vias on M1 to M6 and V1 to V5 in the slice and on M1 to M7
and V1 to V6 at the top, and nothing below M1, so it adds, moves, resizes or swaps no cell. A gate takes its inputs
off ``tie0`` and drives the fix's load. A flop takes its clock from the nearest leaf net of its clock, which adds a
sink to that leaf, so the fix re-times the leaf's skew and the hold through the flop. To keep full scan it joins the
nearest chain between two chain flops, with ``SE`` on their scan-enable leaf, and because ``SDFHx1`` has only ``QN``
the chain beyond it inverts and the scan shift check runs again. The clock gate takes a leaf in the same way, with
``ENA`` from the fix's logic and ``SE`` on the net that opens the top's clock gates in test, or in the slice, which
has no other clock gate, on a scan-enable leaf. The fix's sign-off keeps ``placement``, ``base_layers``, ``pins``,
``pin_order``, ``outline`` and ``clock_tree`` of the layout with the spares, with the spare flops and clock gates
that it puts on a clock leaf named as exceptions.

A detour through a spare adds about 21 ps plus 3.1 ps per um of distance to the group at SS. At the top every cell
of the band but its buffers, inverters and tie cells is within 78 um of a group, a detour of 296 ps that 91% of the
top's register paths can afford. In the slice the farthest cell is 26 um from a group, which costs 113 ps, and 42%
of the slice's register paths have that much slack, so a fix on a tighter path in the slice may not close with
spares alone.

Power
=====

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 64

   * - Level
     - Nets
     - Layer
     - Supply pins
   * - ``wfq_slice``
     - VDD, VSS
     - M6
     - 56 horizontal straps of each net, 0.288 um wide on a 5.4 um pitch, across the core (x = 1.08 to 73.224 um
       in the older layout of R15, whose core is 0.054 um narrower than R28's)
   * - ``wfq_top``
     - VDD, VSS
     - M9
     - vertical straps 1.6 um wide over the whole core height, one of each net every 10 um, VSS at
       x = 5.28 + 10k um and VDD at x = 10.28 + 10k um

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Level
     - Layers
     - Straps
   * - ``wfq_slice``
     - M1, M2
     - rails along the rows, 0.018 um
   * - ``wfq_slice``
     - M5, M6
     - 0.12 um and 0.288 um on a 5.4 um pitch, with M5 straps on a 2.7 um pitch over each SRAM to meet its M4
       supply bars
   * - ``wfq_top``
     - M1, M2, M5, M6
     - rails, and M5 and M6 straps on a 10.8 um pitch in the band and the channels
   * - ``wfq_top``
     - M7
     - 0.544 um on a 10.8 um pitch, crossing the slices and meeting their M6 pins
   * - ``wfq_top``
     - M8, M9
     - 1.6 um, one strap of each net every 10 um

The chip feeds each rail from bumps on a 40 um pitch. In the top's frame the VDD bump sites are at
x = 20.28 + 40i um, y = 20 + 40j um (17 x 9 sites) and the VSS sites at x = 45.28 + 40i um, y = 40 + 40j um
(16 x 8 sites). The IR-drop analysis models each bump as three ideal points 6 um apart on its M9 strap, under a
16 um pad.

The static IR-drop limit of 3% a rail is shared out between the levels because their drops add: 0.75% in a slice
and 2.25% at the top, 5.25 mV and 15.75 mV at the 0.7 V of the typical corner.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 20 24

   * - Rail
     - ``wfq_slice`` (R28)
     - ``wfq_top`` (R30)
     - Sum (IR-split check, R30)
     - Worst place at the top
   * - VDD
     - 0.679% (4.76 mV)
     - 2.175% (15.2 mV)
     - 2.855%
     - over slice 0
   * - VSS
     - 0.677% (4.74 mV)
     - 1.973% (13.8 mV)
     - 2.650%
     - over slice 7

The slice draws 82.3 mW at TT on the workload run's activity (R28). The block draws 665.1 mW in R30, with each slice
counted at that figure. The SRAM powers in both are estimates (`Estimates and checks not made`_).

The block leaves the bumps, the package and any distribution of the chip's between the bumps and the supply to the
chip. The analysis holds the bump points ideal, so none of that drop is in the figures above, and the block's sum
of R30 leaves 0.145% (1.0 mV) of the 3% on VDD.

Configuration
=============

Two kinds of register set how a slice schedules: GRAN, which sets the fine-bin width 2^G, and the inverse weight of
each of the 512 flows. Both are reached over AHB-Lite (GRAN[s] at 0x0100 + 16 s, WEIGHT[s][f] at 0x8000 + 0x800 s +
4 f) and carried to the slice over ``cfg_*``. See Configuration port in the specification and AHB register map in the
interface specification.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Register
     - Values
     - Reset
     - When it may be written
   * - GRAN[s]
     - G = 16 to 18
     - 16
     - Only while slice s is empty, by the rule of Slice registers in the interface specification. Otherwise the
       write is refused with ERROR and changes nothing. Ingress traffic to the slice is stopped and the slice
       drained (OCC[s] = 0) before the write. Values below 16 are stored as 16 and above 18 as 18.
   * - WEIGHT[s][f]
     - 0 to 65,535
     - 1
     - At any time. Every descriptor taken at an ingress pin after the write's data phase ends uses the new weight,
       except in release 1.0 while two flows alternate on one flow-state bank (design review S7, `Open items`_).
       A weight of 0 gives a zero increment.

A core register access ends within 24 ``hclk`` cycles of its address phase, and a weight access takes at most 20
``clk`` cycles at the slice. A weight read or write that has waited 16 cycles for its flow-state bank's port takes
the port and holds the slice's enqueue for one cycle, which can lower ``ingress_ready``.

The increment of a descriptor is its length times its flow's inverse weight, at most 1,073,659,905 tag units. G = 16
is the smallest width at which one such increment fits in the level-2 window, and G = 18 is the top of the legal
range, to which GRAN clamps a larger value (Range of G in the specification). A larger G widens all
bins, and with them the bounds on service order, and it widens the window W, which must cover a flow's backlog
times its increment for the flow's share to follow its weight. The bounds below are in tag units, and divided by a
flow's inverse weight they give bytes of that flow (Approximations and their bounds in the specification).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Quantity
     - G = 16
     - G = 17
     - G = 18
   * - fine bin, bound on FIFO service within it
     - 65,536
     - 131,072
     - 262,144
   * - level-1 bin, bound on moves from level 2 and from level 1 behind V
     - 2,097,152
     - 4,194,304
     - 8,388,608
   * - level-2 bin, bound on moves from level 2 behind V
     - 67,108,864
     - 134,217,728
     - 268,435,456
   * - level-2 window W, beyond which a tag is held at its end
     - 2,080,374,784
     - 4,160,749,568
     - 8,321,499,136
   * - largest error of a tag raised to V
     - 2,147,483,648
     - 4,294,967,296
     - 8,589,934,592

Estimates and checks not made
=============================

* The SRAM macros have a typical timing view only, with a 10% derate. The slack of each path to or from a macro
  (the back-to-back dequeue loop, the flow-state read, the bin-table read) and the hold repair at the SRAM inputs
  are estimates, and so are the macro powers and the power and IR-drop figures that include them.
* The drc deck ran on a sample of windows: 50 of the slice's 248 (R28) and 518 of the top's 2,590 (R30). It left
  unjudged the markers of rules that stock blocks also break: 17,880 markers in 15 rules on the slice (R28) and
  175,041 in 18 rules on the top (R30).
* The kit has no LVS deck. LVS traced the GDS's metal and vias to the cells' pins and extracted no device. The SRAMs
  are taken as their LEF pins, and at the top the slices were traced to their pins only.
* Antenna rules were not judged at either level (reported as not applicable).
* Equivalence was compared with ``scan_en`` low only, and the ``scan_out`` ports were not compared. At the slice
  (R28), 32 of 21,001 compare points between RTL and netlist rest on 20,000 random cycles instead of a proof.
* Only ``func`` and ``shift`` are timed modes. Capture (``scan_en`` low with ``test_mode`` high) is not a sign-off
  mode.
* The clock-crossing check is structural. Pulse widths and the stability of held data are covered by the testbench,
  and the ``shift`` mode was not searched for crossings.
* Power comes from a zero-delay simulation of the workload run, so glitch power is left out.
* The slow and fast corners share one set of RC rules, so the SPEF files carry the same wire parasitics (the
  slice's SS and FF extractions of R28 both hold 66.54 pF of wire capacitance).
* The top was closed on the slice's Liberty views, whose arcs are scalars for the edge that they were written with.
  Flat timing, the project's own check, passes in R30 in both modes at SS and FF.

Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Item
     - Figure
     - Run
   * - weight write against the weight reuse (design review S7)
     - With two flows in turn on one flow-state bank, descriptors of the written flow keep its old weight after a
       weight write for as long as the two alternate (directed tests ``weight_write`` and ``weight_sweep``, listed
       misses on release 1.0's RTL, which breaks the rule of the interface specification for weight writes).
       Release 1.1 carries the fix; its slice is laid out and signed off (R31), and the top with it is signed
       off (R32).
     - R31
   * - the ECO's hold mend on slice pins
     - The ECO's delay cell (a ``BUFx2``) drives a slice pin of 16 fF under an 80 ps slew limit, and the slew repair
       after it adds a wire buffer. On ``egress0_pull`` into slice 0 this left -23.6 ps of setup, which the top's
       last Vt step recovered (12 cells to LVT in all). The mend itself was not changed.
     - R30
   * - the top's last Vt step
     - It was corrected twice during R30 and each time ran on its own output, so its 12 swaps came from three runs.
       A clean ``make signoff`` runs it once, and that it then picks the same cells was not shown.
     - R30
   * - size (``slice_size``, ``top_size``)
     - 57,203 synthesised cells a slice against 24,000 planned (50,712 without buffers and ties, as sign-off
       counts them), and 32,088 at the top against 14,000, within the locked limits of 72,000 and 42,000
     - R28, R04
   * - slice mutant survivors
     - 9, 10, 30, 31, 97, 98, 102 and 103 in sign-off's mutant check. Survivors 10 and 97 are answered by
       proofs from reset and 30 by the directed test ``migrate_pair``. The directed test ``level1_serve`` catches
       9, 31 and 103, and ``bank_pair`` catches 98. Mutant 102 is argued, not tested or proved, to add only an
       empty answer after a level-1 step. On the top testbench it leaves the few-flow figure at 841 and 842 per
       mille and every run passing. The mutant check has not been run again with the new tests.
     - R28, R30
   * - top mutant survivors
     - 16, 91 and 93, none visible at the ports, each with its reason in the mutant record (for 91 and 93 no reader
       takes the changed value, given the configuration port as its RTL reads; the proofs of the whole enqueue
       stage were left undecided), and 106, caught by the directed test ``stage_compare``. With the head's RTL the
       last is numbered 107.
     - R30
   * - ECO stage
     - The top's ECO routes every signal net again (73 minutes in R30), because a route of the changed nets alone
       stopped on DRT-1231 in R21.
     - R30
