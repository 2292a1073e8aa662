run,date,level,commit,stage,wns_ps,tns_ns,hold_ps,overflow,drc,die_um,cells,note
R00,2026-12-22,both,4e5c722+core,synthesis (generic),,,,,,,,"slice 46915 core + 6762 enqueue at BINS 64; top 39765"
R01,2026-12-22,wfq_slice,fe0de27+wip,global placement,-754,-4524,,,,66.1x419.0,78781,"BINS 64, -noabc; gran to write-queue path"
R02,2026-12-22,wfq_top,2f6392e,global placement,-219,-78.4,-12.9,,,630x300,33522,"placeholder slice view; egress outputs only"
R03,2026-12-22,wfq_slice,1516107+wip,clock tree (hold repair only),-213.5,-615,+14.0,,,73.44x300.78,56559,"placement -125.9 ps; -noabc kept over ABC_AREA (-385 ps); 149 ps skew"
R04,2026-12-22,wfq_top,9c881ce+wip,global route,+47.1,0,+21.8,0,,687.3x358.0,32088,"on R03's slice view; band utilisation 19.3%"
R05,2026-12-22,wfq_slice,0102e00,detailed placement,-274.6,-784.1,,,,73.60x301.32,,"write-queue push path from the append stage's fire"
R06,2026-12-22,wfq_top,0102e00,global route,+57.5,0,+22.1,0,,687.3x358.0,,"on R05's slice view; band utilisation 19.1%"
R07,2026-12-23,wfq_slice,3301add,global placement,-185.8,-465,,,,74.36x304.56,,"clean checkout, make test; engine clamp to append room to bin counts"
R08,2026-12-23,wfq_slice,266a7d3,global placement,-120.3,-149,,,,74.25x304.02,,"append room judged as if the engine's write shared the bank; bin table to bypass compare"
R09,2026-12-23,wfq_slice,68bb2a5+wip,global placement,-129.0,-151.5,,,,74.30x304.02,,"bypass choice registered; write-queue entries behind the engine's late push"
R10,2026-12-23,wfq_slice,68bb2a5+wip,global placement,-60.4,-20.9,,,,74.30x304.02,,"pushes staged a cycle; engine held before a level-1 step"
R11,2026-12-23,wfq_slice,ad36c6d,detailed placement,-137.5,-75.9,,,,74.30x304.02,,"every step announced by a register; global placement -136.9/-72.6; source-bin mux to grant to removal"
R12,2026-12-23,wfq_slice,23f7005,routed (signoff),-5.4,-0.034,+8.0,0,0,74.30x304.02,57160,"placement -45.6/-4.6 (global), -37.2/-4.4 (detailed); SRAM clocks on register leaves: clock slew 102 ps at TT on 133 pins; signal slew 0.341 ns on 18 pins"
R13,2026-12-23,wfq_slice,925fc29,routed (signoff),-11.5,-0.172,,0,0,74.30x304.02,,"SRAM clock buffers; ECO stopped on DRT-1231; signoff reads the base layout"
R14,2026-12-23,wfq_top,651f324+wip,global route,+2.0,0,-64.5,0,,694.2x360.2,48016,"on a placed slice's views; gated branches 250-290 ps early; detailed route not finished"
R15,2026-12-23,wfq_slice,b9c58f3,routed ECO (signoff),+1.9,0,+11.5,0,0,74.30x304.02,57160,"ECO: 61 cells to faster Vt, 54 hold buffers, every signal net routed again from the guides in 33 min; SIGNOFF PASS"
R16,2026-12-23,wfq_top,6e3f35e+wip,clock tree (stopped),-387.5,,-177.0,,,694.2x360.2,,"on the routed slice's views; stock tree put the slices and 275 clock gates on one macro tree, registers at about 800 ps; stopped after more than 10,000 hold buffers"
R17,2026-12-23,wfq_top,6e3f35e+wip,global placement,,,,,,694.2x360.2,,"scan chains grouped by clock gate; clock tree probe sessions only; stopped when the slice's views were written again from its ECO layout"
R18,2026-12-23,wfq_top,b9c58f3,routed (signoff --only),-0.57,-0.001,-8.4,0,0,694.2x360.2,40064,"slices clocked by chains of their own, top tree delayed at its root; 3,175 hold buffers; detailed route 71 min; slew 0.78 ns at SS on 44 pins, clock slew 98.6 ps at TT on 13 pins"
R19,2026-12-23,wfq_top,b9c58f3+wip,ECO (stalled),,,,,1647,694.2x360.2,,"377 cells changed, 6,484 nets released; DRT-1231, then a second route in the same session stalled at 1,647 violations"
R20,2026-12-23,wfq_top,5848d10,routed ECO (signoff),+17.5,0,-8.0,0,0,694.2x360.2,40500,"ECO: 27 clock split buffers, 264 hold and 85 slew buffers, every signal net routed again in 79 min; SIGNOFF FAIL on hold (3 endpoints) and slew (6 pins)"
R21,2026-12-23,wfq_top,be7a698,routed ECO2 (signoff cut off),,,+2.3,0,,694.2x360.2,,"second ECO round: 6 slew drivers sized up, 13 hold buffers, every signal net routed again; sign-off cut off in drc with every finished check passed; flat timing hold -4.8 ps at FF on 7 paths between the top and the slices"
R22,2026-12-23,wfq_slice,5f71095,routed ECO (signoff),+1.9,0,+11.5,0,0,74.30x304.02,57160,"rebuilt from an empty build folder at R15's thread counts; every sign-off figure equals R15's; SIGNOFF PASS"
R23,2026-12-24,wfq_top,1b66017,routed ECO (signoff --only),+17.5,0,-8.0,0,,694.2x360.2,40500,"rebuilt from an empty build folder on R22's views; first ECO round repeats R20 exactly (hold -8.0 ps on 3 endpoints, slew 0.374 ns on 6 pins); drc left out; second round not run"
R24,2026-12-24,wfq_top,368f922,routed ECO2 (signoff --only),+13.4,0,+2.2,0,,694.2x360.2,40556,"second ECO round on R23 with a 12 ps hold margin: 6 slew drivers sized up, 56 hold buffers, RSZ-0064 at +3.4 ps on slice 0's egress_pull; every check but drc passes; flat timing hold -6.5 ps at FF on 6 paths into slice 0"
R25,2026-12-24,wfq_top,6d8f420,routed ECO3 (signoff),+12.0,0,+12.4,0,0,694.2x361.3,40562,"third ECO round: a BUFx2 at the driver of each of 6 hold endpoints under 12 ps; SIGNOFF PASS; flat timing hold -4.7 ps at FF on 6 paths from the top's configuration registers into slice 0"
R26,2026-12-24,wfq_slice,e6c006c,routed ECO (signoff),+4.9,0,+17.5,0,0,74.30x304.02,57160,"rebuilt from an empty build folder with the shared ECO procedures; ECO repairs hold to 21 ps (1221 endpoints, +0.7% cell area); SIGNOFF PASS"
R27,2026-12-24,wfq_top,e6c006c,routed ECO (signoff),+2.1,0,+6.2,0,0,694.2x361.3,40275,"rebuilt from an empty build folder on R26 views; one ECO round (10 slew drivers, 219 hold endpoints to 12 ps); flat timing hold passes, setup -95.9 ps at SS on 5 scan input paths; SIGNOFF FAIL on port skew at SS (63.4 ps against 58.8 on 2 of 806 port registers), goals open; first signoff run ended by the out-of-memory killer"
R28,2026-12-24,wfq_slice,901ecd9,routed ECO + Vt swap (signoff),+5.9,0,+18.4,0,0,74.358x304.56,57203,"level-1 serve RTL (unchanged since 748c0a5) from an empty slice folder; ECO repairs hold to 21 ps (1307 endpoints, 514 buffers); first sign-off FAIL on setup only (-2.2 ps at SS, 3 endpoints); Vt-swap step (55 cells RVT to LVT, none on the ports' views paths) then SIGNOFF PASS"
R29,2026-12-24,wfq_top,0cf8881,routed ECO + Vt swap (signoff),+6.4,0,+7.6,0,0,694.2x361.8,40840,"on R28's views from before the slice's Vt swap; port-register mend after the tree (10 moved), views' 80 ps data-input slew limit, BUFx4f port buffers; ECO repairs hold only (109 endpoints), Vt swap 5 cells for setup (-9.2 to +6.4 ps); SIGNOFF PASS with port skew 39.7 ps and the few-flow goals met; flat timing hold -0.3 ps at FF on egress6_pull into slice 6"
R30,2026-12-25,both,abfdcad,routed ECO + Vt steps (signoff; release),+13.3,0,+8.1,0,0,694.2x361.8,40523,"release run of 1.0: make signoff at 5a914c8 reused R28's slice stages by content hash (slice SIGNOFF PASS again); top rebuilt on views whose setup and hold times carry the slice's derates; ECO 66 hold endpoints; common Vt step left -23.6 ps on egress0_pull; new top port step (12 cells to LVT over three runs) then top SIGNOFF PASS; flat timing passes (setup +5.9 SS, hold +8.1 FF); make release and make handoff"
R31,2026-12-25,wfq_slice,7d5725a,functional ECO (S7) + Vt step (signoff),+6.4,0,+17.9,0,0,74.358x304.56,56833,"release 1.0 slice rebuilt from an empty folder with every R28 figure; patch 13 cells added, 5 removed; router stop DRT-1231 on a kept pin answered by releasing its cell, 40 markers cleared by a repair of 806 nets; 36 cells to LVT; frozen: 0 moved, 35 resized, 682 nets rerouted; SIGNOFF PASS (wfq_slice_eco); fresh Liberty views move against the top (SS: outputs +2.93 ps, hold +6.0 ps); top in R31t"
R31t,2026-12-26,wfq_top,cf7787e,release 1.0 top rebuilt + GDS merged with the ECO slice (signoff),+13.3,0,+8.1,0,0,694.2x361.8,32088,"make eco-top from committed files repeats R30 (19015 first-pass violations, 12 port cells to LVT in one run, +13.33/+8.10); make patch-top; wfq_top_eco sign-off on the fresh slice views: 28 checks pass incl. slack, bench, mutants; SIGNOFF FAIL on frozen (start is the final layout itself) and goals (no figures); IR split, floorplan check, scan shift and audit pass; flat timing not run"
R32,2026-12-26,both,7c32a66,ECO sign-off of both levels + release bars (signoff; release),+13.3,0,+8.1,0,0,694.2x361.8,32088,"release 1.1: frozen starts from release 1.0's final top DEF; wfq_top_eco SIGNOFF PASS on the ECO slice views (frozen 0 changes, goals 0 cells added/removed/resized/moved, 0 nets rerouted); flat timing on ECO layouts passes (func setup +6.4 SS, hold +8.1 FF); checks-patch and handoff pass; make release passes both ECO configurations; make signoff in one piece at fa485ac reusing R31's stages by content hash"
R33,2026-12-26,wfq_slice,40064f8,spare ECO (38 groups of 20) + held tie route + repair (signoff),+4.7,0,+18.4,0,0,74.358x304.56,56833,"release 1.1 slice rebuilt (DEF and netlist byte-equal to R31); 760 spares placed in fill clear of old M1/V1/M2 (first try had 91 lvs shorts under SDFHx1/ICGx1 M2); tie nets routed in a scratch copy with other nets held as special wires in 2 rounds (4 held nets released); held route missed 45 corner/EOL spacing faults, repaired in the layout (55 nets, 32 old); frozen: 760 added, 0 moved/removed/resized, 117 nets rerouted; setup -1.7 ps on R31's worst path from coupling; wfq_slice_spare SIGNOFF PASS (29 checks, recorded)"
R33t,2026-12-26,wfq_top,40064f8,spare ECO (22 groups of 21) + held tie route (first signoff),,,,0,,694.2x361.8,32088,"462 spares in the north band; held route 2 rounds (2 held nets, one a crosspoint clock leaf), 46 nets; first wfq_top_spare sign-off: 26 checks pass incl. slack, lvs, frozen; routing FAIL 5 corner-spacing faults; repair stage stopped in its first router pass (whole-top incremental route over 30 min); not signed off"
R34,2026-12-27,both,e868f46,release 1.1 rebuilt from an empty build folder + spare slice + check loop trial on the slice,+6.4,0,+17.9,0,0,74.358x304.56,56833,"slice ECO (55 swaps, +5.87/+18.43), functional ECO (13 added, 5 removed, 40 markers, 815 nets, 36 swaps, +6.42/+17.87) and spare stage (760 spares, 81 nets, repair 55 nets, 0 markers) repeat R28/R31/R33; top route 19015 first-pass violations as R30, top still in its ECO stage at the stop; spare check loop on the slice merged layout: 61 markers on spares, then 14 (6 new held nets)"
R35,2026-12-27,wfq_slice,e3c2c04,functional ECO of the scrub's force rule on release 1.1's slice (signoff; release),+6.9,0,+15.8,0,0,74.358x304.56,56938,"17 flops + 82 gates + reset buffer added, 23 removed; reset pins moved off the rst_n port net (first try -31.7 ps, 446 endpoints); 156 nets routed with other wires kept, 0 markers; 18 Vt swaps (15 start cells); compare PASS on 7907 points; wfq_slice_scrub SIGNOFF PASS (29 checks, recorded; frozen 100 added, 23 removed, 15 resized, 0 moved, 258 nets rerouted); release bars pass (30 checks)"
R35t,2026-12-27,wfq_top,e3c2c04,release 1.0 top merged with the scrub slice on its fresh views (signoff),+13.3,0,+8.1,0,0,694.2x361.8,32088,"slice views move up to 9.78 ps (hold, SS); first wfq_top_scrub run FAIL on levels only (began before the slice's run ended, 7.03 mW without slice power); second run ended by out-of-memory; third SIGNOFF PASS (30 checks, recorded; 665.3 mW, IR 2.176%); flat timing, IR split (2.855%), scan shift, port skew, floorplan checks and audits pass; release bars pass"
R36,2026-12-27,wfq_slice,a79eee4+wip,functional ECO of the flow ages on release 1.3's slice (final report; stage stopped in the Vt step),-379.0,-232.08,-42.5,0,0,74.358x304.56,62741,"5713 cells added (1026 flops), 1587 gates and 83 scrub flops removed; 6136 new cells placed in fill below 70% a 5 um bin; route left 1021 markers, the repair at 1 um routed 11231 nets to 0 markers; new gates unsized and unbuffered (NOR2x1 on four banks' write data, 726 ps slew), hold on chain links between new clock leaves; Vt step STA-2204; not signed off"
R37,2026-12-27,wfq_slice,2a52d16,functional ECO of the flow ages with repair on estimated wires (extraction after a route of every signal net),-357.9,-260.62,-0.03,0,0,74.358x304.56,62741,"patch 5433 cells (no held port or constant net reused), 1589 gates and 83 scrub flops removed; repair_design 270 buffers, setup to 30 ps and hold to 21 ps (62 buffers) on placement estimates (-13.5 ps after); route with nets near new cells released left 288 markers, local repair at 1 and 5 um stalled at 804 (3 DRT-1231 stops), route of all 63524 signal nets 0 markers; fails on age-flop scan enable (91 fF, 725 ps slew), reverted upsizes on init_count[7] paths and write data shared by four banks; not signed off"
R38,2026-12-28,wfq_slice,26e8e61,functional ECO of the flow ages with bank copies of write-data gates and own scan-enable tree; repair on the extraction and two hold steps (signoff),+7.89,0,+2.96,0,0,74.358x304.56,62741,"144 write-data gate copies; scan-enable tree 1024 pins under 2 levels; repair on estimates +7.6 ps; route of all signal nets 0 markers; extraction -124.3 ps (patch gates at synthesis sizes on nets three times the estimate); setup repair on the extraction +4.4 ps and 240 hold buffers, second route of all nets 0 markers, +4.92/-15.10; Vt 1 swap +8.14; second hold step 94 buffers, 3749 nets near them routed, 0 markers, +7.89/+2.96, Vt 0 swaps; compare PASS and signoff --only frozen PASS before the second hold step; wfq_slice_age SIGNOFF FAIL, 28 checks passed: clocks (slew 74.4 ps at TT on 14 age-flop clock pins, limit 60) and mutants (pending row with nothing under it, removed; 27/30 with age_wrap, 25/30 bench alone); 29 figures recorded; not signed off"
