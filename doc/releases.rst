=====================
Zaniah-WFQ Releases
=====================

Release 1.0 is the design and layout of both levels, ``wfq_slice`` and ``wfq_top``, at commit abfdcad. Release 1.1
keeps those layouts and adds the fix for design review S7 as a functional ECO. Release 1.2, spare cells on release
1.1's layouts, is not released, and release 1.3 adds the scrub's new force rule to release 1.1's slice as a second
functional ECO. Release 1.4, in progress, gives every flow an age and removes the scrub, as a functional ECO of
release 1.3's slice. Each figure below names the run that made it, ``runs/runs.csv`` gives each run's commit, and
the run records are listed in the `run index <../runs/README.rst>`__. The current state of the design, with its
targets and open items, is given in the `README <../README.rst>`__.

Release 1.0
===========

Release 1.0 is the design and layout of both levels at commit abfdcad. The tag ``v1.0`` adds to it only the
release's records and documents. The slice (run R28, signed off again in R30) and the top (run R30, closed against
the views of that slice) each give SIGNOFF PASS, and both pass the release bars of ``signoff run --release``. The
top reads setup +13.3 ps at SS and hold +8.1 ps at FF, port skew 31.2 ps (at most 58.8 ps) and the few-flow goals
met (841 and 842 per mille). Flat timing across the hierarchy, the project's own check, passes in both modes at SS
and FF (setup +5.9 ps, hold +8.1 ps). The release run is recorded in `run R30 <../runs/r30_release.rst>`__.

.. image:: ../runs/images/wfq_slice_r28.png
   :alt: routed wfq_slice, run R28
   :width: 300

The routed slice of run R28 after its ECO stage: macros in blue, flops in green, other cells in grey.

Contents
--------

Release 1.0 contains the RTL, constraints, flow and sign-off configuration of both levels at commit abfdcad, and
the layouts and views that ``make signoff-1.0`` and ``make handoff-1.0`` build from them. These are the slice's
GDS, LEF, Liberty views at SS, TT and FF, netlists and SPEF, the top's GDS, netlists and SPEF, the SDC of both
modes, the cell and Vt audits and a manifest with checksums (``build/handoff/``). The
`Zaniah-WFQ Integration Notes <integration.rst>`__ describe them for the chip team.

The slice's flow ends with one ECO stage on the finished layout and a Vt swap for setup on the ECO's routed layout,
which changes no wire. The slice's LEF and its Liberty views at SS, TT and FF are each written in a session of
their own from the newest routed slice, with the slice's derates in their setup and hold times. The top's flow
takes the same stages on those views, with one ECO stage on the routed layout (slew drivers sized up, hold repaired
to 12 ps, a delay buffer on any hold endpoint that repair leaves), the Vt swap for setup after it, and a last Vt
step on the ports' paths (20 ps of setup into the slices, slew within 6% of its limit, hold kept at 5 ps).

RTL freeze
----------

RTL freeze was declared at commit 23f7005 with the die outlines of run R12 (slice 74.30 x 304.02 um, 22,590 um2)
and run R14 (top 694.2 x 360.2 um). The level-1 serve changed the RTL after the freeze, for the few-flow rate that
the bench measured at 219 per mille. The slice's outline at the head is 74.358 x 304.56 um (22,646 um2, run R28),
within the die-area goal of 23,050 um2.

Release run
-----------

The release run is run R30. ``make signoff`` started at commit 5a914c8 in a checkout without local changes. The
slice's stages from synthesis to its Vt swap were taken from the build folder, where run R28 had built them from
the same sources (their inputs' content hashes matched), and the slice was signed off again (SIGNOFF PASS). The top
was built from its views onwards, and its Vt step left one port path at -23.6 ps, so the run was stopped there. A
last Vt step for the ports' paths was added to the top's flow (``make eco-top``, corrected twice on the way,
commits c6911d4 to f350cb5), and the rest of ``make signoff`` was then run step by step with the same commands at
commit abfdcad: the top's sign-off with ``--record`` (SIGNOFF PASS) and the project's checks. ``make release`` then
ran ``signoff run --release`` on both levels and ``make handoff`` built the views. These targets are now
``make release-1.0`` and ``make handoff-1.0``.

Both release runs give SIGNOFF PASS (slice 29 checks, top 30, the figures within 2% of the record), and the slice
views written afresh by the hand-off equal those that the top was closed against.

The top's last Vt step was corrected twice during R30 and ran each time on its own output (12 cells to LVT in
all). A clean build runs it once. R31 rebuilt the top so, and its log names the same 12 cells as R30's three
runs together, in another order.

Mutants
-------

Sign-off's mutant check of R28 (the same RTL in R30) leaves slice mutants 9, 10, 30, 31, 97, 98, 102 and 103. 10
and 97 are proved equivalent from reset (``make mutant-proofs``), 30 is caught by ``make mutant30-directed``, 9, 31
and 103 by the directed test ``level1_serve`` and 98 by ``bank_pair`` (``make directed``, each seen to fail on its
planted mutation). Mutant 102 is argued to cost one more empty pull a level-1 step (`record M02
<../runs/m02_slice_mutants.rst>`__). On the top testbench it leaves the few-flow figure at 841 and 842 per mille and
every run passing, so no test tells it apart. Sign-off's own check was not run again with the new tests, which lie
outside its bench.

Open items
----------

Release 1.0 contains design review S7. After a weight write, the enqueue's weight reuse can hand the old weight on
to later descriptors of the flow for as long as two flows alternate on one flow-state bank, against the interface
specification's rule that every descriptor taken after the write uses the new weight. The directed tests
``weight_write`` and ``weight_sweep`` show it on release 1.0's RTL (listed misses of ``make directed``). Release
1.1 carries the fix.

Design review S8 was also open in release 1.0. A descriptor that the store's back-pressure holds ahead of the
flow-state read when a weight write is granted takes the new weight, although it was taken before ``cfg_valid``.
The interface specification now allows it, and the directed test ``weight_hold`` shows it (``make directed``; it
fails with the old promise planted, ``make directed-fault``).

Release 1.1
===========

Release 1.1 changes one rule of the slice's enqueue. A granted weight write keeps both weight-reuse paths away from
the descriptors then in the enqueue's first three stages (``eco/s7_weight_reuse.patch``, design review S7 and its
review, S9). Nothing else of the design changes, and the slice keeps its outline, pins, LEF and every cell that the
fix does not touch.

``rtl/``, the flow and the sign-off configurations ``signoff/wfq_slice.toml`` and ``signoff/wfq_top.toml`` hold
release 1.0's design (commit abfdcad), so that ``make`` rebuilds release 1.0's layouts from committed files. The RTL
change is a patch in ``eco/`` that ``make eco-rtl`` applies to a copy (``build/eco/rtl``), and
``signoff/wfq_slice_eco.toml`` and ``signoff/wfq_top_eco.toml`` sign off the ECO layouts against it. Both ECO
configurations give SIGNOFF PASS and pass the release bars (run R32, on the design, flow and configurations of
commit 7c32a66). The tag ``v1.1`` adds only the release's records and documents.

Slice ECO
---------

Run R31 (`record <../runs/r31_functional_eco.rst>`__) rebuilt release 1.0's slice from committed files from an empty
build folder, with every figure of R28, and synthesised the patched RTL. It then made the slice's ECO on release
1.0's final slice (``make patch-slice``). ``flow/wfq_slice/eco_patch.py`` compares release 1.0's finished slice with
the patched RTL's synthesis by simulation and writes the edits: one new register (``u_enqueue/chain2_blocked``), 12
gates and the removal of the 5 that the patch leaves dead. ``flow/wfq_slice/eco_apply.tcl`` makes them on the
layout, turns the new register into a scan flop on its twin's clock and scan-enable leaves and in its twin's chain,
places the new cells in runs of fill with every other cell locked, and routes the touched nets. The router stops
once on a pin of a kept net (DRT-1231), which the stage answers by releasing that cell's nets, and it leaves 40
markers beside the new cells, which the repair stage (``eco_repair.tcl``) clears by routing again the nets within
1 um of them (815 nets released, 682 of them laid differently, against the patch's 36). The Vt step of release 1.0
then takes 36 cells to LVT for the setup that the patch's two extra gate levels cost.

The slice's ECO configuration (``signoff/wfq_slice_eco.toml``) keeps pins, pin order, outline, placement and clock
tree against release 1.0's slice, with the new flop and the removed gates excepted by name, and bounds the frozen
figures. Its frozen check reads 13 cells added, 5 removed, 35 swapped to LVT, none moved and 682 nets routed
again. The ECO layout equals the patched synthesis by simulation (7,890 points on 16,384 random values). The ECO
slice's sign-off (recorded) gives SIGNOFF PASS with setup +6.417 ps at SS, hold +17.868 ps, the bench figures of
release 1.0 and mutants 27 of 30 and 15 of 20. Scan shift through all four of the ECO slice's chains and its cell
and Vt audit pass.

.. image:: ../runs/images/wfq_slice_r31_eco.png
   :alt: wfq_slice after the functional ECO, run R31, with the ECO's cells marked
   :width: 300

The ECO slice of run R31, with the ECO's cells marked (``make picture-slice-patch``).

Slice views
-----------

The slice's views written afresh from the ECO slice keep release 1.0's LEF, but their Liberty values move against
the views the top was closed against. At SS, 1,197 output delays rise by up to 2.93 ps, 166 hold times by up to
6.0 ps and 11 setup times by up to 3.8 ps, and the clock insertion by 0.76 ps (at FF up to 1.58, 2.64 and 1.40 ps).
The new flop loads a clock leaf, and the larger moves were not traced.

Top
---

Run R31 also rebuilt release 1.0's top from committed files with R30's figures (setup +13.33 ps, hold +8.10 ps,
the same 12 port cells taken to LVT as R30's three runs took) and merged its GDS again with the ECO slice (``make
patch-top``). The ECO top's first sign-off in R31 failed on the frozen check, because its start was release 1.0's
final top database, which is the ECO top's database byte for byte, and on the goals that need its figures. The
top's ECO configuration (``signoff/wfq_top_eco.toml``) now starts its frozen check from release 1.0's final top
DEF, and its goals allow no cell added, removed, resized or moved and no net routed again.

The ECO top's sign-off (recorded, run R32 at commit 7c32a66, `record <../runs/r32_release_1_1.rst>`__) gives
SIGNOFF PASS on the fresh slice views: setup +13.3 ps at SS and hold +8.1 ps at FF, as on release 1.0's views, the
few-flow goals met (841 and 842 per mille), frozen with no change to the top's netlist, placement, tree, pins,
outline or any layer's wires, and no cell added, removed, resized or moved. Flat timing across the hierarchy on the
ECO layouts passes in both modes at SS and FF (setup +6.4 ps at SS inside a slice, hold +8.1 ps at FF), as do the
IR split (2.855%), both levels' floorplan checks, scan shift through both levels, port skew and the cell audits
(R32, ``make -f checks.mk checks-patch``).

Tests on the patched copy
-------------------------

Every CI run checks the patched copy of the RTL: the slice's and the top's bench (twelve runs), the top's coverage
and mutants, the four-state check, the directed tests with ``weight_write`` and ``weight_sweep`` passing and the S8
test ``weight_hold``, the mutant-30 test and the mutant proofs, each with its planted faults. The directed benches
``late_fine``, ``stale_head`` and ``stage_compare`` release reset between clock edges, as the newer ones do.

Sign-off's mutant check in R31, drawn on the patched RTL, catches 27 of 30 and 15 of 20 slice mutants, proves 10,
19 and 29 equivalent, and leaves 9, 30, 31, 97, 98, 102, 103 and 104. 103 (``chain2_blocked``'s update inverted,
the patch's own register) is caught by the directed tests on the patched copy and planted in ``make
directed-eco-fault``. 104 (``wfq_dequeue.sv`` line 164, the level-1 take compare stuck at 0) is release 1.0's 103,
and ``level1_serve`` catches it on the patched copy, as it does 9 and 31. ``bank_pair`` catches 98 and the
mutant-30 test 30, and 97 is proved equivalent from reset on the patched copy (R32: ``make directed-eco-fault``,
``make mutant30-directed-eco-fault`` and ``make mutant-proofs-eco``, each with its planted fault). 102 rests on
the argument under release 1.0's numbering (`Mutants`_). Sign-off's own check was not run again with these tests,
which lie outside its bench. Top mutant 106 of release 1.0 is 107 on the patched copy.

Release and hand-off
--------------------

``make handoff`` built release 1.1's views, and the slice views written once more equal those the top was signed
off on (R32). ``make release`` passes the release bars on both ECO configurations (top 31 checks, slice 30, every
figure within 2% of ``runs/signoff.csv``). ``make signoff`` ran in one piece at commit fa485ac with no local change
and no step run by hand (``SIGNOFF_SLICE_JOBS=12`` on its command line), reusing by content hash the stages that
R31 had built from an empty build folder. Both ECO configurations gave SIGNOFF PASS again with the recorded figures
unchanged, and every project check on the ECO layouts and every check's planted fault passed (2 h 2 min).

``make signoff`` has not run in one piece from an empty build folder (more than eight hours). R31 ran the same
targets from empty one at a time.

What the chip team takes again for 1.1 is the slice's GDS, netlist, SPEF and Liberty views and the top's GDS merged
with the ECO slice. The slice's LEF, the top's netlist, SPEF, DEF and SDC, and the pin tables of the integration
notes are those of release 1.0.

Release 1.2
===========

Release 1.2 adds groups of spare cells to release 1.1's finished layouts at both levels as a placement ECO, so that
a fix after tape-out needs new metal and via masks only (run R33, ``runs/r33_spare_eco.rst``). Release 1.1's
layouts are rebuilt from committed files first (``make patch-slice`` and ``make patch-top``), and the slice's DEF
and netlist came out byte-equal to R31's.

Spares
------

The slice holds 38 groups of 20 cells (760 cells, 1.34% of its 56,833 synthesised cells, 94.2 um2) and the top 22
groups of 21 cells in the band north of the slices (462 cells, 1.44% of 32,088, 63.5 um2). Their mix, pitch and
reach are derived in the specification's sections Spare groups, Spare cells and Reach of a group, and the measured
table is in the run record. Every spare is named ``eco_spare_*`` and is on the approved list.

Stage
-----

The spare stage of each level (``make spare-slice``, ``make spare-top``) places the groups into fill with every
start cell locked, where the old wires keep their spacing from the spare's own metal, and routes the tie nets in a
scratch copy with every other net held as special wires. Held nets that the router's markers name are routed again
in the next round. The merged layout is then checked around each group with every net as it is, because the
scratch route checked the held wires only in part. In the slice the nets of markers on a spare are routed again in
the layout (``spare_repair.tcl``). At the top, whose incremental detailed route takes more than half an hour a pass,
the held nets that those markers name are routed again in the scratch copy, and the merge and the check repeat
(``spare_check.tcl``, up to four checks).

State
-----

The spare slice passes every check of ``signoff/wfq_slice_spare.toml`` (R33): setup +4.71 ps at SS against release
1.1's +6.42 ps, on the same path, from coupling of the new wires to its clock branches; hold +18.37 ps at FF; 760
cells added and none moved, removed or resized; 117 nets routed again, 76 of them the tie nets. Its scan shift,
floorplan check and cell audit pass. The spare top's held route and merge ran, and its first sign-off failed
``routing`` alone on five corner-spacing faults. Its repair stage was stopped in its first router pass and then
replaced by the check loop above, which has not yet run on the top (run R34 rebuilt release 1.1's layouts from an
empty build folder first), so the spare top is not signed off, and release 1.2 is not released.

Release 1.3
===========

Release 1.3 changes the scrub's rule for taking a flow-state port by force, because release 1.1's RTL loses about one
enqueue in 24 with three or more flows in turn on one flow-state bank, or with flows in order (design review S10). In
releases 1.0 to 1.2 a scrub visit kept out of the ports for 16 cycles takes the port it waits for whatever V has done.
In release 1.3 it does so only while a registered flag is set, once bits 47:40 of V differ by 32 or more (modulo 256)
from their value at the start of the scrub's previous pass, that is once V has moved more than 31 x 2^40 and at most
2^45 tag units. With the flag set a pass ends within 10,240 cycles, and the specification's Range of G required
2^45 + 5,123 x 2^(G+15) < 2^47, which keeps G <= 19 (design review S12 and S13). The RTL change
(``eco/scrub/scrub_force.patch``) and the testbench's (``eco/scrub/wfq_tb.patch``) are patches applied after release
1.1's, to copies in ``build/eco_scrub/`` (``make eco-scrub-rtl``, ``make eco-scrub-tb``), and
``signoff/wfq_slice_scrub.toml`` and ``signoff/wfq_top_scrub.toml`` judge them. The rule was reviewed before any
layout work (design review, Review of the scrub's force rule). Release 1.3 is built on release 1.1's layouts and does
not carry release 1.2's spare cells.

Slice
-----

Run R35 made the rule a functional ECO of release 1.1's finished slice (``make scrub-slice``, flow variant
``scrub``), in the way release 1.1's fix was made. The patch adds 17 flops, 82 gates and a reset buffer and removes
23 gates. Each new flop is a scan flop on the clock leaf and in the chain of the register that ``eco/scrub/twins``
names for it. The 156 nets that the patch touches were routed with every other wire kept and left no marker, 15
start cells moved to a faster Vt of the same footprint, and no start cell moved. The finished slice equals the
mended synthesis at all 7,907 observed points on random values (``scrub-compare-test`` shows the comparison failing
on release 1.1's slice). ``signoff/wfq_slice_scrub.toml`` gives SIGNOFF PASS (29 checks, recorded): setup +6.92 ps
at SS, worst hold +15.77 ps, 258 nets routed again, mutants 26 of 30 and 16 of 20 (record M04). The run is recorded
in `run R35 <../runs/r35_scrub_eco.rst>`__.

.. image:: ../runs/images/wfq_slice_r35_scrub.png
   :alt: wfq_slice of release 1.3 with the new cells marked, run R35
   :width: 300

The slice of release 1.3 with the 100 new cells marked in magenta, beside the enqueue near the north edge.

Top
---

The top's own layout is release 1.0's, unchanged, and its GDS is merged with the slice of release 1.3 (``make
scrub-top``). The slice's LEF written afresh equals release 1.0's, and its Liberty views, each corner written in a
session of its own, move against those the top was closed against by at most 2.79 ps in an output delay, 9.78 ps in a
hold time and 3.99 ps in a setup time at SS (``build/flow/wfq_top/slice_scrub/moves_CORNER.txt``).
``signoff/wfq_top_scrub.toml`` gives SIGNOFF PASS on those views (30 checks, recorded): setup +13.3 ps at SS, hold
+8.1 ps at FF, port skew 31.2 ps, 665 mW at TT with each slice's own run, and 2.18% of drop, with no cell of the top
added, removed, resized or moved and no net routed again. Its first run began before the slice's had ended, so its
``levels`` check found no passing run of the slice on that GDS and it counted no slice power. It was run again once
the slice's run had passed.

State
-----

Release 1.3 is the current release. Both scrub configurations give SIGNOFF PASS and pass the release bars. Flat timing
across the hierarchy passes in both modes at SS and FF (function mode setup +6.9 ps at SS inside a slice, hold +8.1 ps
at FF), as do the IR split (2.855% together on VDD), both floorplan checks, scan shift through every chain, port skew
and the cell audits. The onebank run measures 1,000 per mille each way with ``ingress_ready`` high throughout in all
four of its steady cases, against 958 and 962 per mille enqueued on release 1.1's RTL. Traffic with every tag in
level 0 on a bank that the enqueue uses in every cycle still loses enqueue cycles once V has moved 2^45 since the
start of the scrub's previous pass (``ingress_ready`` low in 9,643 of 285,396 offered cycles in ``make
age-bank-scrub``), and earlier traffic can have made most of that advance (design review S14). Design review S11 had put the loss at about 4 x 10^-5 of the cycles in episodes at
least 1.26 x 10^7 cycles apart. Release 1.4 removes the scrub and with it that loss. ``make handoff`` built release
1.3's views and manifest in ``build/handoff/``, and the slice's views written once more equal those the top was
signed off on. The chip team takes again the slice's GDS, netlist, SPEF and Liberty views and the top's GDS merged
with the new slice.

Release 1.4
===========

Release 1.4 gives every flow a two-bit age in flops and removes the flow-state scrub. Release 1.3's scrub took
flow-state ports by force once V had passed a multiple of 2^45, and with three flows in turn keeping one flow-state
bank busy it lowered ``ingress_ready`` in 9,643 of the 285,396 cycles offered by the directed test of the flow ages
(``make age-bank-scrub``, design review S14). With the ages the enqueue's read takes V in place of a last tag that V has
passed by two crossings of a multiple of 2^45 (specification, Flow ages), so a stale tag raised to V by the scrub
would change no finish tag, and the scrub has no function left. No enqueue cycle is lost to stale tags. Weight
accesses meet only the enqueue at the flow-state ports. They use a port that the enqueue leaves free, where
release 1.3's also gave way to the scrub, and take it by force after 16 cycles kept out, holding the enqueue for
that cycle, as before. The second bound of Range of G becomes 2^(G+15) <= 2^45 (G <= 30) in place of release 1.3's
G <= 19, and the legal range and GRAN's clamp stay 16 to 18.

RTL
---

The RTL change is ``eco/age/age.patch``, applied after release 1.1's and release 1.3's patches to a copy in
``build/eco_age/rtl`` (``make eco-age-rtl``). It adds 1,026 flops a slice: the 1,024 age bits (8,192 in the block), a
register of bit 45 of the enqueue's copy of V and the age flag of c1. It deletes ``wfq_scrub.sv`` and with it the
scrub's 83 flops as synthesised (flow 9, state 3, kept-out count 5, written flag 1, write tag 48, the two pass times
16 and the flag 1), the enqueue's hold for a forced scrub access and the scrub's address and data paths into the
flow-state banks. A bank's read address is now the enqueue's row or the weight access's row, its write address the
weight access's row or that of c3, and its write data the weight and the new tag together, with the write mask
selecting the weight bits or the tag bits. ``signoff/wfq_slice_age.toml`` and ``signoff/wfq_top_age.toml`` judge
release 1.4, with release 1.3's testbench patched once more by ``eco/age/wfq_tb.patch`` (``make eco-age-tb``), which
changes only its messages. The directed tests ``age_bank`` and ``age_wrap`` cover design review S14, and the slice's
configuration runs ``age_wrap`` as an extra bench.

Layout
------

The slice is a functional ECO of release 1.3's finished slice (``make age-slice``), and the top's own layout is to
stay unchanged, with its GDS merged with the new slice (``make age-top``). The first attempt, run R36, added 5,713
cells and 423 clock, scan-enable, tie and buffer cells, removed 1,587 gates and the scrub's 83 flops, and routed
with no marker, but read setup -379 ps at SS and hold -42.5 ps at FF, because the stage neither sized nor buffered
the patch's gates and repaired no hold. Runs R37 and R38 (``runs/r37_age_timing.rst``) add a repair of the new logic
on estimated wires, a copy of each write-data gate for each flow-state bank, a scan-enable tree of the age flops' own,
a route of every signal net, and a repair of setup and hold on the extraction with a second route, then a second
hold step and release 1.3's Vt step. Run R38 routes with no marker and passes sign-off's slack check (setup +7.89 ps at SS, hold +2.96 ps), but its
sign-off fails on the clock slew of 14 new flops (74.4 ps at TT against 60 ps), so the slice is not signed off. The
slice's mutants reach 27 of 30 with the extra bench ``age_wrap`` and 25 of 30 (83.3%) with the bench alone, which is
what a release counts, against 85%. The top has not been merged
with this slice, so release 1.4 is not released.
