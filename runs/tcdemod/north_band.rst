The north band cleared
======================

Release 1.1's top ended global route with 284 gcell edges over their
adjusted capacity in the north band, every one with free tracks
(``runs.rst``). The cause is in ``north_edge.rst``: the supply stacks of
every band row at each TopMetal1 strap, the register file packed into the
band, and the pins and scan chains that crossed it. For release 1.2 we
built the floorplan change of that record on the main line, on the 1.1
flow, and took it to no edge over. Every run here used the routed
partition's views, the flow's eight threads and seed 1, and stopped at
global route unless a spread over seeds is given.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - build
     - edges over, seed 1
     - note
   * - the earlier floorplan (band rows kept over the pin groups of
       partitions 1 and 2, two corridors, north pins over the register
       file, chains 8 to 17 from the south band) on the 1.1 flow
     - 12
     - all at the column's north end, under the north pins
   * - the same, placement density 0.50 in place of 0.65
     - 8
     - the edges moved to the partitions' corners
   * - the same, cell density held to 40% or 50% over the band above the
       column and beside the alignment buffer
     - not routed
     - placed setup -1.43 and -1.27 ns (the selector's SNR compare spread)
   * - the same, 50% over the band above the column only
     - 1,210
     - cells pushed into the kept rows
   * - every other supply stack in the band from 1,823 to 3,659 um
     - 8
     -
   * - rows cut across the column to the register file (review N2)
     - 3
     - seed 2: 52, all at the column's east edge
   * - and the scan nets of partitions 2 and 3 through the channel
       between them (review N1)
     - 5
     -
   * - and Metal2 and Metal3 reserved over the rows only
     - 0
     -
   * - and lanes beside the alignment buffer cleared from its pin edge
     - 0
     - seeds 1 to 6: 0, 2, 3, 2, 2, 0
   * - and the scan nets through fixed buffers along the bands
     - 0
     -
   * - and the reset trees of release 1.2
     - 1
     - a kept-row stack at 2,585 um
   * - and every other stack in the kept rows of the cleared spans, and
       the memories' keep-outs left out of the reservation (release 1.2)
     - 0
     - seeds 1 to 6: 0, 0, 1, 1, 0, 0

The density trials did not touch the cause. The remaining edges sat where
every bus of two partitions crosses one line into the column: the column's
east edge for partitions 2 and 3 (about 232 nets against 227 tracks, review
N1), and the column's band west of the register file for partitions 0 and 1
(about 220 against 203 with all 20 rows, review N2). Three changes gave
those lines their tracks:

- The band keeps only its lowest eight rows from partition 1's pin group
  to 28 um east of the alignment buffer, not only over the pin groups.
- The 16 scan nets of partitions 2 and 3 climb the channel between the two
  partitions, not the column, through a fixed buffer at the channel's foot
  and one at its head.
- The global router's reservation of 65% of Metal2 and 50% of Metal3 for
  pin access stands over the rows where cells can stand. The cleared rows,
  the corridors, the channels and the memories' keep-outs hold no pins,
  and the reservation had taken those tracks there too.

The lanes beside the alignment buffer, cleared down to its pin edge, took
the edges at its south-east corner, and thinning the kept rows' stacks took
the last edge at a strap. Without the thinning the reset-tree build left
1, 2, 0, 0 and 1 edges at seeds 1 to 5; with it, 1, 0, 0 and 0 at seeds 1,
2, 4 and 5 (the other seeds then stopped on a fault of the reset tree's
marks, mended before the last build). The keep-outs then took the last
edge at seed 1.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2 build
   * - edges over the adjusted capacity, first and final global route
     - 294 and 284
     - 0 and 0
   * - over seeds 1 to 6, final global route
     - 310 to 427 (earlier floorplan, 1.0 flow)
     - 0, 0, 1, 1, 0, 0
   * - edges over the physical capacity
     - 0
     - 0
   * - detailed-route violations
     - 0
     - 0
   * - placed, tree and global-route setup (flow, slow)
     - +0.397, +0.350, +0.363 ns
     - +0.228, +0.204, +0.312 ns
   * - routed setup and hold (flow)
     - +0.399, +0.126 ns
     - +0.379, +0.138 ns
   * - cells, cell area at the end
     - 9,668, 170,142 um2
     - 10,065, 177,561 um2

.. code-block:: text

   1.1   [INFO GRT-9010] 284 gcell edges exceed the adjusted capacity by 379 tracks; all have free tracks.
   1.2   routing capacity: Metal2 and Metal3 reserved over 32 row areas
         band stacks: 492 shapes removed over the cleared spans
         (no GRT-9010 line at either global route)

The top now has 10,065 cells, over the 10,000 above which sign-off leaves
the kit's extra DRC rules out of a release run. The extra rules run on the
top's GDS in ``make decks-extra-tcdemod``.

The seeds that end with an edge over (3 and 4) leave one track over in the
kept rows over partition 1's pin group, at 1,600 and 1,825 um. The band
still runs within a few tracks of its capacity there, and the pinned seed
is the flow's.

The floorplan check holds the new plan: the scan pins in their bands, no
band row above the eighth over the cleared spans, the north pins between
the alignment buffer and partition 2, and every scan net of partitions 2
and 3 through the channel's head and foot. On the release 1.1 layout each
of these items fails (20 scan pins, 22 rows, 11 to 118 north pins of each
group, and 0 of 16 channel routes).

Not run
-------

IR drop of the thinned stacks was left to sign-off's IR check on the
release runs. The spread over seeds was taken at global route only.
