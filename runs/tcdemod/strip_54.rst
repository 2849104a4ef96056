Top on the partition at 54%
===========================

The top was laid out anew around the partition's views at 54%
(``../demod/outline_54.rst``), eight threads, seed 1, with one Metal5
estimate at both levels and the kit's own cell Liberty at sign-off.

First build
-----------

The floorplan of commit ``3e0de9e``, unchanged, gave a strip of
5,480.16 x 1,092.42 um (5.02:1) with its core equal to its die. Placement
read -0.522 ns of setup against the 0.50 ns margin: the selector's SNR
compare from the partitions' status registers, with a ``nor2_1`` driving
0.121 pF at 1.5 ns slew, and the scan inputs at the west end, which cross
the whole strip to partition 3. The tree step left four scan-input paths
at -0.464 ns, and global-route repair took them to +0.287 ns. Routed with
the ECO stage (103 cells added, 9 resized, 186 nets routed again): setup
+0.315 ns and hold +0.087 ns on the flow's extraction. Its whole sign-off
(``build/signoff/tcdemod`` of that build, with the platform's cell Liberty
and the bench before the new mutant runs) passed every check on the layout:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 40 s
   PASS  lvs          11 of 11 items passed, 188 s
   PASS  ir           2 of 2 items passed, 254 s
   PASS  drc          3 of 3 items passed, 678 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail demod: build/signoff/demod/report.json says FAIL
   FAIL  record       13 of 16 items passed, 0 s
   SIGNOFF FAIL tcdemod (not signed off): 28 passed; failed: levels, record; open: mutants

``levels`` and ``record`` failed only because the partition's first run of
its new layout had not been recorded, and ``mutants`` was still 25 of 30.
Setup +0.639 ns, hold +0.090 ns, 159.8 mW, IR drop 0.136%.

Fault found by the read-back
----------------------------

The read-back of the hand-off views (``../handoff_views.rst``) found the
top's GDS 0.63 um past its outline at the north and south edges (the
grid's via stacks up to TopMetal1 on the edge rows) and 0.24 um at the west
and east ends (the wells of cells in rows on the die edge). Sign-off reads
the block alone and does not see it; a neighbour abutting the outline
would.

Fix
---

Commit ``926c87e`` stops the core one row (3.78 um) inside the die at the
north and south edges and two sites (0.96 um) at the west and east ends,
and moves the partitions, memories and grid with it. The north band is now
sized from what it carries: the 234 nets of partitions 0 and 1 (every pin
but the clock and the samples) at the share of Metal3 (0.5) and Metal5
(0.85) that global route leaves them, 3.21 tracks a micron, which rounds to
20 rows (75.6 um). With the edge row that is the 79.38 um of the first
build, so the strip grew only at the ends.

.. list-table::
   :header-rows: 1

   * - figure
     - first build
     - core inset, band sized
   * - die
     - 5,480.16 x 1,092.42 um, 5,986,636 um2
     - 5,482.08 x 1,092.42 um, 5,988,734 um2
   * - GDS beyond the outline
     - 0.63 um
     - none
   * - placed setup (flow)
     - -0.522 ns
     - -0.099 ns
   * - setup and hold after the tree (flow)
     - -0.464 ns, +0.100 ns
     - -0.098 ns, +0.099 ns
   * - global route
     - 448 gcell edges over their adjusted capacity, none over the
       physical
     - 455 over the adjusted capacity (632 tracks), none over the
       physical
   * - ECO stage
     - 103 added, 9 resized, 186 nets
     - 107 added, 26 resized, 210 nets
   * - routed setup and hold (flow extraction)
     - +0.315 ns, +0.087 ns
     - +0.402 ns, +0.095 ns
   * - detailed-route markers
     - 0
     - 0
   * - sign-off setup and hold
     - +0.639 ns, +0.090 ns (platform Liberty)
     - +0.463 ns, +0.093 ns (kit Liberty)

The gcell edges over their adjusted capacity lie in the top gcell row
(y 1,080 to 1,092 um) between x 2,000 and 3,100 um, where the partitions'
buses meet the top column under the north pins. The worst uses 40 tracks
against an adjusted 32, within the physical capacity, and the detailed
router finished with no marker. The scan-input paths after the tree
(-0.098 ns) are mended at global route, as before.

The recorded sign-off of this layout, built from a clean clone of commit
``812a49e`` by ``make signoff`` (``../signoff.csv``):

.. code-block:: text

   SIGNOFF PASS demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tcdemod: 30 passed; not applicable: frozen, rebuilt, faults, record

Not checked: density (the sign-off's DRC notes it), and the kit's extra DRC
rules at the top, which the configuration leaves out over 10,000 cells.
The first build's top, at 9,794 cells, ran them and passed.
