The north band over the top column
==================================

We took out nearly all the gcell edges over their adjusted capacity that
the top's global route left in the north band (``strip_54.rst``), on the
release 1.0 flow. Every build here used seed 1, four threads and the
partition's placed views (``make tcdemod-grt``), and stopped at global
route. That floorplan was tried beside the release 1.1 flow and not kept
in the repository, and release 1.1's top is the 1.0 floorplan under the
new estimates and margins, whose global route leaves 284 edges over
(``runs.rst``). Release 1.2 builds the floorplan below on the main line,
with the further changes that took it to no edge over
(``north_band.rst``).

Cause
-----

On this build the flow ended global route with 339 gcell edges over their
adjusted capacity by 462 tracks, none of them over the physical capacity.
They filled the band from y 1,015 to 1,092 um between x 1,800 and 3,500 um,
over the pin groups of partitions 1 and 2 and over the column. The worst
took 37 tracks against an adjusted 32 in the top gcell row. A second global
route of the stage's database with ``-verbose`` put 418 of the tracks on
Metal3, 140 on Metal5, 21 on Metal2 and 4 on Metal4.

The edges over capacity stand at the TopMetal1 straps, every 75.6 um. Each
row rail has a via stack from Metal1 to every strap that it crosses, and
each stack takes about one Metal3 and one Metal5 track from its gcell, so a
band of 20 rows loses some 40 tracks at every strap. The band was sized at
3.21 tracks a micron without them. With the stacks in the band between
1,700 and 3,800 um deleted from the same database in a side session, the
same global route left 11 edges over instead of 414.

Three other things crowd the band beside the column:

- The placer puts the register file and the selector's port registers into
  the band (1,721 cells over 52% of the band above the column, and 65% of
  the area below it east of the alignment buffer).
- The north pins stood from 2,712 to 2,990 um, half of them over the
  alignment buffer, which closes Metal1 to Metal4 under the band. Their
  nets ran east in the band to reach the register file.
- The scan chains of partitions 2 and 3 and of the top started at the west
  end of the north band and crossed its whole length. With ``test_mode``
  and ``scan_en``, 26 to 34 scan nets crossed the band west of the column.

Fix
---

The floorplan tried here does four things:

- Over the pin groups of partitions 1 and 2 (1,823 to 2,416 um and 3,066 to
  3,659 um) the band keeps only its lowest eight rows, for the diodes, port
  registers and repeaters at the partition edge. The 45 um above them have
  no rows, so no cells and no stacks.
- Two corridors have no rows from half the alignment buffer's height to the
  top of the kept rows, where the buses turn down into the column: 28 um
  beside the buffer's east edge and 36 um at the column's east edge. Each
  takes in the strap pair next to it.
- The frame, status and register pins stand over the register file east of
  the alignment buffer, from 2,900 to 3,039 um, on every other Metal4 track.
- The scan pins of chains 8 to 17 (partitions 2 and 3 and the top's two
  southern chains) stand at the west end of the south band, 0.84 um apart on
  Metal3. The north band keeps chains 0 to 7, 18 and 19, ``test_mode`` and
  ``scan_en``.

The die, the pin edges and the places of the partitions and memories are
unchanged, and ``make check-floorplan`` and the CI's early sign-off run
pass. In trials on seeds 1 to 3 with nearly the same geometry, leaving out
one part at a time left 258 to 302 edges over without the cleared rows, 45
to 68 with the pins where they stood, 3 to 14 without the scan move and 2
to 10 without the corridors.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - over the adjusted capacity, end of global route
     - 339 edges, 462 tracks
     - 5 edges, 5 tracks
   * - over the adjusted capacity, first route
     - 320 edges, 457 tracks
     - 2 edges, 2 tracks
   * - tracks over by layer (second route)
     - Metal2 21, Metal3 418, Metal4 4, Metal5 140
     - Metal2 2, Metal3 6, Metal4 1, Metal5 0
   * - worst edge
     - 37 of 32, top gcell row
     - one track over
   * - over the physical capacity
     - none
     - none
   * - placed setup and hold
     - -0.460 ns, -0.432 ns
     - -0.821 ns, -0.434 ns
   * - setup and hold after the tree
     - -0.333 ns, +0.087 ns
     - -0.359 ns, +0.100 ns
   * - setup and hold at global route
     - -0.011 ns, +0.100 ns
     - -0.026 ns, +0.100 ns
   * - wire length (second route)
     - 1,395,305 um
     - 1,450,204 um
   * - cells, cell area
     - 9,768, 169,352 um2
     - 10,055, 173,566 um2

.. code-block:: text

   before  [INFO GRT-9010] 339 gcell edges exceed the adjusted capacity by 462 tracks; all have free tracks.
           comment: capacity:32 usage:37 congestion:5
           bbox = (3333.6000, 1080.0000) - (3340.8000, 1092.4200) on Layer -
   after   band rows: 8 kept from 1822.94 to 2415.84 um and from 3066.24 to 3659.14 um
           [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.

The five edges left are one track over each, with free tracks: two in the
band's lower rows at 2,275 and 2,729 um, two at the column's north-east
corner and one vertical edge at the alignment buffer's south-east corner.
Their number moves with the placement. Over six seeds it was:

.. list-table::
   :header-rows: 1

   * - seed
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - edges over, before
     - 339
     - 427
     - 339
     - 408
     - 391
     - 310
   * - edges over, after
     - 5
     - 16
     - 5
     - 8
     - 8
     - 2

Changes of a few microns to the corridors, the pin row or the ends of the
cleared rows gave between 1 and 12 at seed 1, so the band and the places
where the buses enter the column run at their capacity to within a few
tracks. Deleting the stacks left in the band from the final database, in a
side session, still left 3 edges over where the same second route left 7,
so the rest lies as much at the column's corners as in the band. More room
needs a taller band, which the locked outline rules out, or fewer wires
from the partitions into the column.

Placed setup lost 0.36 ns. The worst placed path is now the selector's SNR
compare (``symbol_q[1]`` to ``best_snr[11]``), which ``strip_54.rst`` also
found slow at placement. The repair after the tree recovers it, and the
tree and global-route figures stay within 0.03 ns of before. At both stages
the worst path is again the core reset into a far partition. OpenROAD's
global router on the stage's DEF, stopped after five rounds, agrees: 941
tracks over before and 82 after.

Not run
-------

Five edges are still over their adjusted capacity, so the floorplan was not
taken through detailed routing, the ECO stage or sign-off, and no router
markers or routed timing exist for it. Only the partition's placed views
and four threads were used, not the routed views and eight threads of
``strip_54.rst``. The grid's straps are unchanged, and the cleared rows
take only their own rails and stacks with them. IR drop was not checked.
