Runs
====

``runs.csv`` holds one row a run: the level, the commit of the sources (``+wip`` where the run read a working tree
ahead of that commit), the last stage reached and its figures. WNS, TNS and hold are at the slow corner for setup
and the fast corner for hold, with the SDC of the run. Empty cells were not measured in that run.

The records below describe each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Record
   * - R00
     - First synthesis and the choice of BINS
   * - R01
     - First placement of the slice
   * - R02
     - Top placed around a placeholder slice
   * - R03
     - First placement at BINS = 32, clock tree without setup repair
   * - R04
     - Top placed on the first BINS = 32 slice view
   * - R05
     - Slice placed with the served move and the shortened paths
   * - R06
     - Top placed on the slice view of run R05
   * - R07
     - Slice placed with the write-queue ring
   * - R08
     - Slice placed with the append stage's room judged without the engine's bank
   * - R09 to R12
     - Slice placed with the late decisions taken off the wide enables
   * - R12, R13
     - Slice through clock tree, routing, GDS and full sign-off
   * - R14
     - Top through clock tree and routing on the placed slice's views
   * - R15
     - Slice ECO on the routed layout and sign-off
   * - R16 to R21
     - Top on the routed slice's views: clock tree, routing, two ECO rounds and sign-off
   * - R22, R23
     - Rebuild of both levels from an empty build folder
   * - R24, R25
     - Top: second and third ECO rounds, and its sign-off
   * - R26, R27
     - Rebuild with one ECO round a level (``r26_rebuild.rst``)
   * - R28, R29
     - Rebuild at the level-1 serve RTL, Vt-swap step, both levels signed off (``r28_head_rebuild.rst``)
   * - R30
     - Release run of 1.0: views with the slice's derates, the top rebuilt and signed off, flat timing met, release
       bars on both levels (``r30_release.rst``)
   * - R31
     - Release 1.1: release 1.0's layouts rebuilt from committed files, the slice's functional ECO for design review
       S7 signed off, the top's GDS merged again (``r31_functional_eco.rst``)
   * - R32
     - Release 1.1: the ECO top signed off, flat timing and checks on the ECO layouts, hand-off
       (``r32_release_1_1.rst``)
   * - R33
     - Release 1.2: spare cells at both levels as a placement ECO on release 1.1's layouts, with the held route of
       their tie nets, the repair of its spacing faults and the sign-off of both spare layouts
       (``r33_spare_eco.rst``)
   * - R34
     - Release 1.1's layouts and the spare slice rebuilt from an empty build folder with every earlier figure, and
       the spare top's check loop tried on the slice (``r34_rebuild_spare_check.rst``)
   * - R35
     - Release 1.3: the scrub's force rule as a functional ECO of release 1.1's slice, the top merged with it, and
       sign-off of both levels (``r35_scrub_eco.rst``)
   * - R36
     - Release 1.4: the flow ages as a functional ECO of release 1.3's slice, routed with no marker but far from
       timing (``r36_age_eco.rst``)
   * - R37, R38
     - Release 1.4's slice again, with repair of the new logic on estimated wires and on the extraction, routes of
       every signal net, and hold steps on the routed layout (``r37_age_timing.rst``)
   * - M01
     - Mutants at the top
   * - M02
     - Mutants of the slice at the level-1 serve (``m02_slice_mutants.rst``)
   * - M03
     - Release 1.3's scrub force rule: bench figures on both RTLs, mutants and their tests (``m03_scrub_force.rst``)
   * - M04
     - Release 1.3's slice mutants answered by the onebank run, and forced weight accesses in the scrub's bound test
       (``m04_scrub_survivors.rst``)
   * - M05
     - Release 1.4's mutants, and the extra bench that answers the ages' survivors (``m05_age_mutants.rst``)
