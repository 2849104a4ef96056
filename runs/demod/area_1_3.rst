Partition area for release 1.3
==============================

Release 1.2's routed partition held 564,707 um2 of standard cells, 55.4%
of its core less the two SRAMs, against the specification's 54%. The
floorplan sizes the core for the synthesized cells with their scan twins
and 6% more for the later stages, at 54%. Release 1.2 grew by 8.4% after
synthesis, so we counted where that growth arose and took it out at its
causes, with the RTL and the bench unchanged.

The tables come from ``make area-demod`` (``scripts/cell_area.tcl`` lists
every cell of a stage's netlist or database, ``scripts/cell_area.py``
sorts them by kind), on the release 1.2 build (``AREA_BUILD`` set to the
build of commit eaffc79, the release commit, whose layouts equal those of
its recorded run) and on the layouts of release 1.3's recorded run, from a
clean clone of commit dc9c074. A flow-made
cell is known by the name that its step gives it, and a synthesized cell
by its own name; a synthesized cell counts at its size at the floorplan,
after the scan swap, and later changes of its size count in their own row.
Fill is left out. Utilization is cells over the core less the SRAMs.

Where the area went in release 1.2
----------------------------------

.. table:: Cell area by kind and stage, release 1.2 (um2)

   ===================================  =======  ===========  ==============  =======  =======  =======  =========  =======
   kind (um2)                           1_synth  2_floorplan  3_global_place  3_place  4_cts    5_1_grt  5_2_route  5_3_eco
   ===================================  =======  ===========  ==============  =======  =======  =======  =========  =======
   logic                                237,861  237,861      236,447         234,615  231,272  231,272  231,272    231,272
   buffers from synthesis               12,316   12,316       112             103      103      103      103        103
   flip-flops                           208,770  270,620      270,620         270,620  270,620  270,620  270,620    270,620
   clock gates                          31       31           31              31       31       31       31         31
   tie cells                            15       15           15              2,308    2,308    2,308    2,308      2,308
   resizing of synthesized cells        0        0            532             -172     230      2,611    2,611      2,611
   clock tree                           0        0            0               0        11,246   11,246   11,246     11,246
   reset tree                           0        0            8,878           8,878    8,878    8,878    8,878      8,878
   port and scan buffers                0        0            1,047           1,047    1,816    1,816    1,816      1,816
   timing-driven placement buffers      0        0            19,510          19,367   19,031   19,238   19,238     19,238
   setup repair                         0        0            0               1,647    4,594    4,692    4,692      4,692
   slew, capacitance and fanout repair  0        0            0               1,025    1,323    2,854    2,854      2,854
   hold repair                          0        0            0               0        8,985    8,999    8,999      8,999
   antenna diodes                       0        0            0               0        0        38       38         38
   all cells                            458,992  520,842      537,191         539,468  560,437  564,707  564,707    564,707
   utilization (%)                               51.09        52.70           52.92    54.98    55.40    55.40      55.40
   ===================================  =======  ===========  ==============  =======  =======  =======  =========  =======

- Hold repair, 9,000 um2: 825 of the 1,020 hold cells ended on scan data
  inputs (``SCD``). The chains' hops from one flop's Q to the next one's
  ``SCD`` are timed in the functional mode too, and the tree stage repaired
  them with the partition's hold margin of 0.18 ns, which covers the
  losses of long paths and SRAM inputs. Their own loss from the tree to
  sign-off was at most 0.13 ns, and 0.02 ns on 99 hops in 100.
- Reset tree, 8,878 um2: 612 buffers, 503 of them ``sg13g2_buf_4``
  leaves, each sized to drive its eight reset pins within 0.2 ns. The
  Liberty's fanout limit of 8 sets the count (4,259 pins need 533 leaves),
  so only the size could change. Recovery had 4.9 ns to spare.
- Tie cells, 2,308 um2: the placement's repair gave each of the SRAMs'
  316 tied BIST and mask inputs a tie cell of its own.
- Setup repair, resizing and slew repair, 10,157 um2 together: the tree
  stage and global route sized all cells together wherever a path missed
  the margin, 907 cells up at global route alone, most on paths that met.
- The timing-driven placement took out the synthesized buffers (12,316
  um2) and buffered anew (19,510 um2); the clock tree took 11,246 um2.

What was changed
----------------

- Scan class: the chains' hops form a path class of their own at both
  levels (``scan``), with a hold margin of 0.13 ns after the tree and
  0.12 ns after global route, set from their measured losses. The hold
  repairs turn the scan data checks off while they repair the other paths
  to the stage's margin, then repair every path to the scan margin. The
  correlation record judges the class like the others.
- Reset tree: the partition's buffers are sized for 0.5 ns. Of its 612
  buffers 493 are now ``sg13g2_buf_1`` and 105 ``buf_2``, and recovery at
  the tree stage is +3.88 ns.
- SRAM ties: the placement gives the tied inputs shared tie cells, eight
  neighbouring pins to a cell at their centre, marked so that the repairs
  leave them (41 cells in the partition).
- Setup repair after placement changes only the cells of failing paths
  (``-few_cells``), and the partition's repair closes against its inside
  paths' margin, and against its ports' margin only where a port path
  misses it. Port paths keep over 1.1 ns at placement.
- Synthesis keeps 0.30 ns inside the partition in place of 0.50 ns. Its
  measured loss was 0.215 ns in release 1.2 and is 0.071 ns now. The
  synthesized cells shrink by 1,560 um2, and the core, sized from them,
  by four sites (1,166.40 um wide, was 1,168.32).
- The global route's estimate takes its own layer values
  (``tcdemod/correlation_estimate.rst``), which priced the partition's
  wires 20% high before; its repairs now buffer and size less.

.. table:: Cell area by kind and stage, release 1.3 (um2)

   ===================================  =======  ===========  ==============  =======  =======  =======  =========  =======
   kind (um2)                           1_synth  2_floorplan  3_global_place  3_place  4_cts    5_1_grt  5_2_route  5_3_eco
   ===================================  =======  ===========  ==============  =======  =======  =======  =========  =======
   logic                                236,972  236,972      235,571         233,203  233,203  233,203  233,203    233,203
   buffers from synthesis               11,643   11,643       138             129      129      129      129        129
   flip-flops                           208,772  270,621      270,621         270,621  270,621  270,621  270,621    270,621
   clock gates                          31       31           31              31       31       31       31         31
   tie cells                            15       15           312             312      312      312      312        312
   resizing of synthesized cells        0        0            1,651           577      581      544      544        544
   clock tree                           0        0            0               0        11,291   11,291   11,291     11,291
   reset tree                           0        0            4,743           4,743    4,743    4,743    4,743      4,743
   port and scan buffers                0        0            1,047           1,054    2,121    2,130    2,130      2,130
   timing-driven placement buffers      0        0            18,670          18,572   18,579   18,570   18,570     18,570
   setup repair                         0        0            0               2,580    2,580    2,580    2,580      2,580
   slew, capacitance and fanout repair  0        0            0               947      1,225    1,996    1,996      1,996
   hold repair                          0        0            0               0        2,500    2,537    2,537      2,537
   antenna diodes                       0        0            0               0        0        54       54         54
   all cells                            457,432  519,281      532,784         532,770  547,916  548,742  548,742    548,742
   utilization (%)                               51.03        52.36           52.36    53.85    53.93    53.93      53.93
   ===================================  =======  ===========  ==============  =======  =======  =======  =========  =======

.. table:: Routed partition by kind (um2)

   ===================================  ===========  ===========  ========
   kind                                 release 1.2  release 1.3  change
   ===================================  ===========  ===========  ========
   logic                                231,272      233,203      +1,931
   buffers from synthesis               103          129          +26
   flip-flops                           270,620      270,621      +1
   clock gates                          31           31           0
   tie cells                            2,308        312          -1,996
   resizing of synthesized cells        2,611        544          -2,067
   clock tree                           11,246       11,291       +45
   reset tree                           8,878        4,743        -4,135
   port and scan buffers                1,816        2,130        +314
   timing-driven placement buffers      19,238       18,570       -668
   setup repair                         4,692        2,580        -2,112
   slew, capacitance and fanout repair  2,854        1,996        -858
   hold repair                          8,999        2,537        -6,462
   antenna diodes                       38           54           +16
   all cells                            564,707      548,742      -15,965
   utilization (%)                      55.40        53.93
   growth after synthesis (%)           8.4          5.7
   ===================================  ===========  ===========  ========

Logic grows by 1,931 um2 because the repairs rebuilt fewer cones (their
new cells count as setup repair) and synthesis mapped for less slack.

What was tried and not kept
---------------------------

Each attempt was a build of the partition to the ECO, judged by its cell
area at each stage and, where it got that far, by ``signoff run --only
slack`` and the correlation record.

.. list-table:: Attempts
   :header-rows: 1
   :widths: 35 12 53

   * - attempt
     - routed (um2)
     - outcome
   * - slack given back for area in placement and setup repair
       (``set_opt_config -spend_slack``)
     - -1,100
     - the placed area did not fall (the placement's repair put back what
       the timing-driven placement had given away), and it was dropped
       there, before its routed figure was read; it gives slack away in
       every later repair, as the recovery below does, and was not tried
       again
   * - timing-driven placement leaving the netlist as synthesized
       (``-keep_resize_below_overflow 0``)
     - +6,200
     - the synthesized buffers stayed and the repairs buffered the placed
       nets again
   * - scan shift's hold margin lowered
     - 0
     - no change: the hold cells came from the functional mode's repair of
       the same scan data checks
   * - area recovery at global route (``repair_timing -recover_power 100``)
     - -1,400
     - signed-off setup fell to +0.449 ns, and the record counted the slack
       that it spent as losses of the earlier stages (tree inside 0.429 ns
       against 0.30, placement inside 0.656 against 0.60); kept above every
       margin's window (1.1 ns) it recovered nothing
   * - no slew repair at global route
     - -1,300
     - with release 1.2's estimate; with the estimate's new layer values it
       cost 700 um2, and the repair stayed

Each change is against the build before it, with the changes above it
in place. A recovery stage on the routed database was not built: at
global route, before the router's time, it already traded the stage
margins for 0.25% of the area.

Sign-off's router check
-----------------------

The first recorded run of the new flow (commit a170ed8) failed one check:
sign-off's check of the routes found a Metal2 spacing fault on ``net2332``
at 883.9, 519.7 um, a 0.15 um notch inside the U-turn of the wire that
reaches the ``A2`` pin of ``_39048_``. The router's own check counts no
violation there, and the kit's DRC deck passed the same layout. Routing
the net again alone drew the same wire. The partition's ECO stage now
moves ``_39048_`` one site east, where two sites were free, and routes its
six nets again; ``signoff run --only routing`` then passed, and the
recorded run of dc9c074 passed every check. The move is tied to this
netlist: a changed netlist that lacks the cell stops the ECO stage.

Checks
------

The floorplan check now holds the routed partition to 52.5 to 54.0% and
the placed one to 50.2 to 52.7% (the specification derives both). On
release 1.2's layouts::

    FAIL  placed partition utilization 52.92 % lies between 50.2 and 52.7 %
    FAIL  routed partition utilization 55.40 % lies between 52.5 and 54.0 %

and its floorplan, read as a routed layout, fails the lower bound::

    FAIL  routed partition utilization 51.09 % lies between 52.5 and 54.0 %

On the release 1.3 build::

    ok    placed partition utilization 52.36 % lies between 50.2 and 52.7 %
    ok    routed partition utilization 53.93 % lies between 52.5 and 54.0 %

Not done
--------

- The hold delay cell for each delay was left to the repair, which takes
  ``sg13g2_buf_1`` for the short delays and the ``dlygate4sd`` cells for
  the long ones; with the scan class, hold is 0.5% of the area.
- The hold margins of the other classes were not lowered.
- The clock tree's leaves (``sg13g2_buf_4``) were not resized.
- The partition's global route still leaves gcell edges one track over
  their adjusted capacity: two at the global-route stage and one in the
  route for the guides in the recorded run. Each lies on a TopMetal1
  strap's column of supply stacks, which leave five or six vertical
  tracks in the gcell; leaving the pin-access reservation out of the
  stack columns did not change that capacity in a trial build, and the
  edges move with the netlist (x = 420, 620 and 630 um in different
  builds). The detailed router completes without a violation.
