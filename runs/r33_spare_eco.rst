Run R33: spare cells at both levels as a placement ECO (release 1.2)
======================================================================

R33 adds groups of spare cells to release 1.1's finished layouts of both levels, so that a fix after tape-out needs
metal and via masks alone. The plan (mix, count, pitch and reach) is in the specification's sections Spare groups,
Spare cells and Reach of a group. The stage is ``make spare-slice`` and ``make spare-top`` (flow variant ``spare``),
run on release 1.1's layouts, which ``make patch-slice`` and ``make patch-top`` rebuilt in this run from committed
files: the slice's ``6_final.def`` and ``6_final.v`` came out byte-equal to those of R31.

Stage
-----

``flow/common/spare_plan.py`` cuts each level's area into tiles of the plan's pitch, keeps a group in each tile that
holds enough of the level's own cells, and places the group's cells into runs of fill nearest the centroid of those
cells. A place is taken only where every signal pin of the cell has at least two M2 track crossings free of the old
wires, with a via pad's clearance. ``flow/common/spare_place.tcl`` legalises the spares alone with every other cell
locked (no spare moved), fills the slivers and connects the supplies. ``flow/common/spare_route.py`` then routes the
tie nets in a scratch copy read from the DEF, in which every other net is a special net made of its own shapes, and
cells and wires farther than 3 um from a group are dropped. A round runs three router passes. The held nets that its
markers name lose their wires and are routed again with the tie nets in the next round, and a round whose markers
name no held net is followed by a full route of 64 passes. ``flow/common/spare_merge.py`` copies the routed nets into
the layout, checks each copy shape for shape, and the flow's final report and GDS merge finish it.

Trials that decided the stage
-----------------------------

All on the slice, with every other net held:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Trial
     - Outcome
   * - whole die, spares in the nearest fill
     - first pass 15 min on one thread, 452 markers; stopped
   * - windows of 10 um around the groups (they cover the die)
     - 92 markers left after 64 passes (53 of them M2 shorts at the spares' pins), 22 GB; stopped
   * - windows of 3 um, 20 passes
     - 484 markers falling to 100 after nine passes, then the router grew to 28 GB and was killed by the kernel's
       out-of-memory killer
   * - windows of 3 um, places with free M2 at every pin (997 places passed over)
     - 449 markers falling to 38 after nine passes; stopped at 25 minutes
   * - the same, in rounds of three passes that route the marked held nets again
     - round 1: 19 markers on 9 held nets, round 2: 1 marker on 1 held net, round 3: no marker

The markers were end-of-line and spacing faults between a tie wire and a held wire at the spares' input pins, which
the router cannot repair while the held wire stays. Releasing the few held nets in the way cleared them.

The first layout made so passed every check of the slice's sign-off that had ended but one: ``lvs`` found 91
shorts, such as ``eco_spare_g32_tie1`` to ``scan_out[2]`` and "the inside of ``eco_spare_g33_sdfhx1_1``" to
``u_enqueue/net10334``. ``SDFHx1`` and ``ICGx1`` carry M2 and V1 of their own (the LEF's obstructions), and a held
M2 wire ran across them. The router takes both the cell and a held wire as fixed and checks neither against the
other, so its report was clean. The placement now takes only places where the old wires keep the layer's spacing
from every pin and obstruction of the cell on M1, V1 and M2 (4,794 places passed over in the slice). Where no
such place lies within forty rows of the group's point, the place that the fewest old nets cross is taken, and those
nets are routed again with the tie nets (one net in the slice, none at the top).

The first plans named the spares ``spare_``, which also begins the slice's own nets ``spare_node[*]`` and
``spare_valid``. The prefix is ``eco_spare_``, which no net or cell of either level uses.

First sign-off and the repair stage
-----------------------------------

With the placement clear of the old wires, the slice's sign-off (``signoff/wfq_slice_spare.toml``) passed every
check but two:

.. code-block:: text

   PASS  lvs          7 of 7 items passed       PASS  frozen       7 of 7 items passed
   PASS  slack        36 of 36 items passed     PASS  equiv        6 of 6 items passed
   FAIL  routing      5 of 12 items passed
         fail rules/Corner_Spacing/M2: 11 ... eco_spare_g03_tie0 and u_store/net9926 at 37.145 36.783 um, ...
         fail rules/Corner_Spacing/M3: 19 ...
         fail rules/Lef58EolKeepOut/M2: 9 ...
         fail rules/Metal_Spacing/M4: 1 ... eco_spare_g21_tie1 and u_level1/_03623_ at 39.788 172.668 um
   FAIL  drc          3 of 5 items passed
         fail rule/M2.S.6: 1, rule/M3.S.6: 7 (corner-to-corner spacing)
   figures: setup_slack_ns=0.005666 hold_slack_ns=0.017898 cells_added=760 cells_removed=0 cells_resized=0
            cells_moved=0 nets_rerouted=81

The top's first sign-off passed 26 checks, ``slack``, ``lvs`` and ``frozen`` among them, and failed ``routing`` on
five corner-spacing faults, one of them between an old net and the M2 of a spare flop (its ``drc`` had not ended
when the run was stopped). Every fault lay between a tie wire or a spare and a held wire. The scratch route had
ended with no marker, because the router checks a routed wire against a special net's shapes only in part. The
repair stage (``flow/common/spare_repair.tcl``) therefore checks the merged layout around each group
(``drt::check_drc``, 5 um beyond the group) and routes again, in the layout itself, the nets of every marker that
names a spare or its net. Its first run left 23 tie nets open: a net whose wires are destroyed has no guide, and
incremental global routing takes up only nets whose pins changed. Each released net now leaves and joins one of its
pins before the incremental global route.
