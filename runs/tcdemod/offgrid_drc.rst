Off-grid Metal1 pins in the top's DRC
=====================================

The top's DRC on the frozen layout (``--only drc``, commit cedc32a) gave
1,024 markers of one rule and nothing else:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 3524 s
       fail rule/metal1_pin_Offgrid: 1024 of '3.1 metal1_pin_Offgrid: ...'
           at (5483.15, 958.70) in tcdemod, (5483.75, 958.70) in tcdemod, ...

The report names only its first three markers, which lie in ``u_demod3``,
and we had taken the mirrored partitions for the cause. They are not.

Cause
-----

The markers lie 256 in each partition, in the two mirrored ones and the
two unmirrored ones alike, at y = 958.1 and 958.7 um. Taken back into the
partition's frame (origin at y = 18.9 um, mirrored about its width of
1,232.64 um for ``u_demod2`` and ``u_demod3``) every one falls inside the
tap SRAM (``RM_IHPSG13_1P_256x16_c2_bm_bist`` at 9.6, 905.6 um), on the
row of its bit-line drivers. Each marker is a vertex 1 nm off the 5 nm grid
(x = 5,483.151 um, for example).

The kit's own deck, run with its off-grid table on the kit's SRAM files
alone, gives the same markers:

.. list-table::
   :header-rows: 1

   * - layout
     - ``metal1_pin_Offgrid``
   * - ``RM_IHPSG13_1P_256x16_c2_bm_bist`` (kit's GDS)
     - 256
   * - ``RM_IHPSG13_1P_256x32_c2_bm_bist`` (kit's GDS)
     - 512
   * - ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (kit's GDS)
     - 0

The pin shapes of the kit's cell ``RM_IHPSG13_1P_BLDRV`` have vertices at
x = 0.001 um in that cell, which both single-port SRAMs of this design
use. The partitions' origins (x = 0, 1,272.48, 3,155.52 and 4,428.0 um,
y = 18.9 um) and the partition's size are on the grid, so the placement
and its mirroring keep the partition's own shapes on the grid.

The sign-off takes a kit SRAM placed in the checked layout as the kit's
black box and does not look inside it. That is why the partition's own DRC
passed and why the top's three column SRAMs gave no marker. The tap SRAM
is not placed in the top's layout but inside the partition, which the
sign-off takes as a black box only where an earlier run passed DRC and LVS
on the same GDS. The top's run started about an hour before the
partition's run that passed both on that GDS wrote its report, so the
top's DRC checked inside all four partitions, the kit's SRAM included. The same holds
for the open LVS item of the top.

Fix
---

We leave the kit's SRAM layout as the kit draws it. The flow now orders the
runs instead (``flow/tcdemod.mk``): ``make decks-tcdemod``, the top's DRC
and LVS, and ``make signoff-tcdemod`` first run the partition's own DRC and
LVS on its current GDS into ``build/signoff/demod-decks``, where the top's
run finds the result. ``make signoff`` already ran the partition first.

The top's floorplan now also stops if a macro's origin or size lies off
the manufacturing grid, since a mirrored copy keeps its shapes on the grid
only when both are. It was seen to stop on a partition abstract made
3 nm wider (``u_demod0 (demod) is off the 0.005 um grid``).

Diagnostic runs on the rebuilt top
----------------------------------

The top was rebuilt from its synthesized netlist with the changes of this
round. Its floorplan and the partitions' places are the same as before. We
ran the kit's deck with its off-grid table on the merged GDS, and on a copy
in which the kit's three SRAM cells are emptied as the sign-off's black
boxes are:

.. list-table::
   :header-rows: 1

   * - merged GDS of the rebuilt top
     - off-grid markers
     - where
   * - as written
     - 2,560 ``metal1_pin_Offgrid``
     - 256 in each partition's tap SRAM, 512 in each of the top's three
       SRAMs
   * - kit SRAM cells emptied
     - 0 of every off-grid rule
     -

Sign-off decks on the rebuilt top
---------------------------------

``make decks-tcdemod`` then ran the partition's DRC (with the kit's extra
rules) and LVS on its GDS, which passed in 28 and 13 minutes, and the top's
DRC and LVS on the rebuilt top, which took the partition as passed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 433 s
           fail pending/*: nothing fails under the pending row tcdemod:drc: remove the row
           note: black boxes, not checked inside: demod (passed in build/signoff/demod-decks/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
   FAIL  lvs          11 of 12 items passed, 559 s
           fail pending/*: nothing fails under the pending row tcdemod:lvs: remove the row

The 590 main rules gave no marker of any rule (``drc_violations`` 0), and
LVS compared 71,483 instances with no fault. Both checks fail only because
their rows in ``signoff/pending`` now cover nothing.

.. list-table::
   :header-rows: 1

   * - top's DRC, main rules
     - ``metal1_pin_Offgrid``
     - other rules
     - time
   * - frozen layout, partition checked inside
     - 1,024
     - 0
     - 3,524 s
   * - rebuilt layout, partition taken as passed
     - 0
     - 0
     - 433 s

What was not run: the kit's extra rules at the top, which this level leaves
out, and the density rules. The off-grid pin shapes are still in the
merged GDS, inside the kit's SRAMs, and no check of ours judges them.
