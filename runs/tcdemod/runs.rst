Top layout runs
===============

Every run used seed 1 and four threads. Setup is the worst slack at the
slow corner and hold the worst at any corner, both from the flow's own
extraction. Overflow counts gcell edges over their physical capacity, and
DRC the detailed router's markers. Cell area excludes fill and the
partitions.

.. list-table::
   :header-rows: 1

   * - run
     - partition views
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - ``placed_abstract.rst``
     - placed
     - final, extracted
     - +0.731
     - 0
     - +0.021
     - 0
     - 0
     - 9,671
     - 170,035
   * - ``routed_views.rst``, first pass
     - routed
     - final, extracted
     - +0.352
     - 0
     - -0.027
     - 0
     - 0
     - 10,020
     - not kept
   * - ``routed_views.rst``, ECO stage
     - routed
     - GDS and hand-off views
     - +0.744
     - 0
     - +0.089
     - 0
     - 0
     - 10,055
     - 173,092
   * - ``signoff_full.rst``, whole sign-off, stopped in DRC
     - routed, second
     - GDS and hand-off views
     - +0.860
     - 0
     - +0.089
     - 0
     - 0
     - 9,956
     - 171,967
   * - ``signoff_full.rst``, last build
     - routed, third
     - GDS and hand-off views
     - +0.696
     - 0
     - +0.084
     - 0
     - 0
     - 9,997
     - 172,832
   * - ``clock_skew.rst``, ``estimate_rc.rst`` and ``offgrid_drc.rst``,
       rebuilt from the frozen synthesis
     - routed, frozen
     - GDS and hand-off views
     - +0.179
     - 0
     - +0.092
     - 0
     - 0
     - 10,346
     - 178,004

   * - ``reset_crossing.rst``, new resets and the partitions' reset route
       bound, before the clock-pin skew
     - routed, frozen
     - GDS and hand-off views
     - +0.089
     - 0
     - +0.086
     - 0
     - 0
     - 10,595
     - 183,195
   * - ``signoff_whole.rst``, the top's layer values in every step
       (sign-off layout, commit 3e0de9e)
     - routed, frozen
     - GDS and hand-off views
     - +0.253
     - 0
     - +0.070
     - 0
     - 0
     - 10,179
     - 174,957
   * - ``reset_crossing.rst``, all fixes of the round (first sign-off
       layout, commit ebbea63)
     - routed, frozen
     - GDS and hand-off views
     - +0.203
     - 0
     - +0.094
     - 0
     - 0
     - 10,135
     - 175,240
   * - ``strip_54.rst``, first build on the partition at 54%, core equal
       to the die
     - routed, 54%
     - GDS and hand-off views
     - +0.315
     - 0
     - +0.087
     - 0
     - 0
     - 9,794
     - 173,560
   * - ``strip_54.rst``, core one row and two sites inside the die, north
       band sized from its buses (signed off, commit 812a49e)
     - routed, 54%
     - GDS and hand-off views
     - +0.402
     - 0
     - +0.095
     - 0
     - 0
     - 10,078
     - 172,384
   * - ``../stage_margins.rst``, estimates and margins by class
       (recorded for release 1.1, commit 089c527)
     - routed, 54%
     - GDS and hand-off views
     - +0.399
     - 0
     - +0.126
     - 0
     - 0
     - 9,668
     - 170,142
   * - ``../reset_tree.rst``, core reset trees built at placement, on the
       release 1.1 synthesized netlist
     - routed
     - GDS
     - +0.318
     - 0
     - +0.147
     - 0
     - 0
     - 9,639
     - 170,877
   * - ``north_band.rst``, the north band cleared, scan route and reset
       trees (release 1.2 build)
     - routed
     - GDS and hand-off views
     - +0.379
     - 0
     - +0.138
     - 0
     - 0
     - 10,065
     - 177,561
   * - ``correlation_estimate.rst``, per-layer values of the routed
       estimate, both levels rebuilt
     - routed
     - GDS and hand-off views
     - +0.457
     - 0
     - +0.124
     - 0
     - 0
     - 9,777
     - 175,612
   * - ``crossing_clock.rst``, the crossings' hold repaired at placement
       0.10 ns past the tree's margin
     - routed
     - GDS and hand-off views
     - +0.355
     - 0
     - +0.120
     - 0
     - 0
     - 10,016
     - 176,356
   * - ``../antenna.rst``, antennas repaired after detailed routing, on
       the release 1.2 global route
     - routed (release 1.2)
     - GDS and hand-off views
     - +0.379
     - 0
     - +0.138
     - 0
     - 0
     - 10,065
     - 177,561
   * - ``../antenna.rst``, the same flow from the floorplan
     - routed, antennas repaired
     - GDS and hand-off views
     - +0.378
     - 0
     - +0.137
     - 0
     - 0
     - 9,830
     - 175,472
   * - ``../demod/area_1_3.rst``, release 1.3's flow: scan class, shared
       SRAM ties, margins from the record, the crossing, antenna and
       estimate changes merged, on the new partition
     - routed (release 1.3)
     - GDS and hand-off views
     - +0.301
     - 0
     - +0.116
     - 0
     - 0
     - 9,667
     - 174,817
   * - ``../repairs_1_5.rst``, the repaired RTL after release 1.5 (the
       partition's die over its goal)
     - routed
     - GDS and hand-off views
     - +0.333
     - 0
     - +0.224
     - 6
     - 0
     - 13,148
     - 223,091
   * - ``../repairs_1_5.rst``, the same with the handover test trimmed, the
       partition's eight-site margins and the raised global-route margins
     - routed
     - GDS and hand-off views
     - +0.504
     - 0
     - +0.239
     - 2
     - 0
     - 13,174
     - 223,783
   * - ``../demod/acquisition_fine.rst``, the partition with the aid's fine
       stage (commit 6b88bb9, eight threads; four own margins missed)
     - routed
     - GDS and hand-off views
     - +0.317
     - 0
     - +0.247
     - 14
     - 0
     - 13,043
     - 222,491
   * - ``../demod/acquisition_fine.rst``, the same with the top's own
       margins raised (commit bead18f, eight threads)
     - routed
     - GDS and hand-off views
     - +0.266
     - 0
     - +0.166
     - 4
     - 0
     - 13,046
     - 222,224

Global routing ended each run with no edge over its physical capacity. Up
to release 1.1 the layer adjustments left some 300 to 500 edges along the
north edge of the die over the adjusted capacity (284 in the release 1.1
run), every one of them with free tracks. The release 1.2 build leaves none
at the flow's seed (``north_band.rst``), and so does the release 1.3 build;
a development build of the same flow on the partition before its ECO move
left one edge, one track over, in the route that makes the detailed
router's guides, in the column's north band east of the alignment buffer
(2,966 um, 1,022 um), and seeds 2 and 4 leave one (``../release_1_3.rst``).
