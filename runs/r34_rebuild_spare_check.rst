Run R34: release 1.1 rebuilt from an empty build folder, and the spare check loop
==================================================================================

The build folder was empty at the start of R34, so release 1.1's layouts and the spare slice were made again from
committed files at commit f346e1e's flow (``make eco-slice``, ``patch-slice``, ``spare-slice``, ``eco-top``,
``patch-top``), with threads pinned as before: four for every step, eight for the slice's routes and twelve for the
top's. The slice's ECO and the top's flow ran side by side, then the slice's functional ECO and spare stage beside
the top's ECO.

Rebuild
-------

Every figure of the earlier runs came back:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - R34
     - Earlier
   * - slice ECO and Vt step
     - 55 cells swapped, +5.87 / +18.43 ps
     - the same (R28, R31)
   * - slice functional ECO
     - 13 cells added, 5 removed, DRT-1231 once, 40 markers, 806 nets released, 815 routed again, 36 cells to LVT,
       +6.42 / +17.87 ps
     - the same (R31)
   * - slice spare stage
     - 760 spares, 4,794 places passed over, one net crossing a spare, held route in two rounds (4 markers on 4
       held nets, then none), 81 nets
     - the same (R33)
   * - slice spare repair
     - 650 markers around 38 groups, 61 on a spare's net, naming 55 nets, routed again with no marker left
     - the same (R33)
   * - top detailed route
     - 19,015 violations after the first pass, none at the end
     - the same (R30, R31)

Check loop
----------

The top's repair routed the marked nets in the whole layout, and its incremental detailed route ran its first pass
over the whole top for more than half an hour (R33). The top's stage now checks the merged layout around each group
(``flow/common/spare_check.tcl``), adds the held nets that markers on a spare name to the scratch route's release
list, and routes the tie nets and those nets again in the scratch copy, whose windows now also cover each released
net. The merge and the check then repeat, up to four checks (``make spare-check-top``).

The loop was tried on the slice's merged layout before its repair, in a scratch folder with four threads:

.. code-block:: text

   spare check: 650 markers around 38 groups, 61 of them on a spare or its net, naming 32 held nets not yet routed again
   spare route: 75 windows, 41162 cells outside them dropped from the scratch copy
   spare route: 59124 nets held as special wires (943857 shapes), 113 nets to route
   spare route: 113 nets routed, written to .../check_test/6_0_spare_route.odb
   spare merge: 113 nets copied shape for shape into .../check_test/6_1_fill.odb, 37 of them held nets routed again
   spare check: 660 markers around 38 groups, 14 of them on a spare or its net, naming 6 held nets not yet routed again

Eight of the fourteen are corner-spacing faults between a tie wire and an old wire, and six are end-of-line keep-outs
of ``eco_spare_g31_tie0`` that name no other net. The check then also releases the nets of the cells within 1 um of
a marker that names no held net still to route, as the slice's repair does. The third check cleared every
corner-spacing fault:

.. code-block:: text

   spare route: 81 windows, 39062 cells outside them dropped from the scratch copy
   spare route: 2 markers left on routed nets only, which a longer route may clear
   spare route: 119 nets routed, written to .../check_test/6_0_spare_route.odb      (the round of 64 passes)
   spare merge: 119 nets copied shape for shape into .../check_test/6_1_fill.odb, 43 of them held nets routed again
   spare check: 666 markers around 38 groups, 6 of them on a spare or its net, 6 naming no held net still to route,
     49 held nets to route again

The six left are the same end-of-line keep-outs of ``eco_spare_g31_tie0`` on M2 at (53.825, 247.392), whose route
came out the same in each round. Each check took about nine minutes and each route round eight to fifteen on four
threads beside the flow runs. The fourth check's route, of 168 nets, had not ended when R34 stopped.

Not done in R34
---------------

* Release 1.1's top was still in its ECO stage when R34 stopped, so the spare top, its check loop, its sign-off and
  the spare slice's fresh views were not made. The top's nets-rerouted bound is to be derived again from the loop's
  lists.
* The spare slice was not signed off again; its stage gave R33's figures at every step.
* The loop's trial on the slice ran in a scratch folder and does not change the slice, whose stage keeps its repair.
