Extra rules and strict antenna deck on the top's GDS
====================================================

The sign-off's DRC of the top leaves out the kit's extra rules, as every
release of over 10,000 cells does, and takes the partitions and the kit's
SRAMs as black boxes. Its antenna check reads the database, not the GDS.
``make decks-extra-tcdemod`` runs two decks on the whole merged GDS of the
top, with the four partitions and all eleven SRAMs drawn in:

- the kit's DRC runner with its main tables and its extra rules, without
  the density rules, because the layout has no metal fill;
- a strict copy of the kit's antenna deck, made at run time in the build
  folder by the edit that the sign-off command's notes on closing give for
  IHP. It counts a layer's ratio only until a diode joins the net, so a
  gate whose driver is reached only through a higher metal is not taken as
  protected.

Each deck writes its report database, its log and a one-line summary in
``DECKS_OUT`` (``build/tcdemod/decks`` by default). A target fails on a
marker and on a deck that did not run to its end, with two exceptions. An
antenna marker whose metal ratio is 220 or less may stand, against the
kit's limit of 200, as those notes allow. An off-grid marker is the kit's
where it sits on a vertex that the kit's own SRAM layout draws off the
5 nm grid, traced back into the frame of the SRAM that covers it.

Release 1.0 GDS
---------------

The GDS is the top of the release 1.0 build, made by ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of commit ``befc5ed``
(``../release.rst``), the same layouts as commit ``812a49e``. Its sha256
begins ``ad8a8f8e44fa``. Before the decks ran, each target read the GDS
back:

.. code-block:: text

   PASS input tcdemod: 66050 standard cells, RM_IHPSG13_1P_256x32_c2_bm_bist x3 (134 cells below), demod x4 (376 cells below)

Each partition holds its 84,747 cell instances and both SRAMs, and the antenna deck
read 36.5 million polygons on 5,482.08 x 1,092.42 um, 3.2 million of them
on Activ. Both decks ran side by side on four cores with the commands of
commit ``2ed43e2``, started together as ``make -j 2 decks-extra-tcdemod``
would start them::

    make decks-drc-tcdemod DECKS_GDS=RELEASE/tcdemod/6_final.gds DECKS_OUT=SCRATCH
    make decks-antenna-tcdemod DECKS_GDS=RELEASE/tcdemod/6_final.gds DECKS_OUT=SCRATCH

The DRC target runs::

    run_drc.py --path=GDS --topcell=tcdemod --run_dir=SCRATCH/drc/run --mp=3 --density_thr=1 --no_density

and the antenna target::

    klayout -b -r SCRATCH/antenna/strict.drc -rd input=GDS -rd topcell=tcdemod \
        -rd report=SCRATCH/antenna/antenna.lyrdb -rd threads=1

The summary check of the DRC was changed while the deck ran, to trace
off-grid markers into the kit's SRAMs (commit ``03756f6``), so its line
below was written by running that check again on the finished run.

.. code-block:: text

   PASS drc tcdemod: 0 markers (none), 5032 s; 38 parts; 2560 off-grid markers inside the kit's SRAMs
     the kit's: metal1_pin_Offgrid in RM_IHPSG13_1P_256x16_c2_bm_bist, 1024
     the kit's: metal1_pin_Offgrid in RM_IHPSG13_1P_256x32_c2_bm_bist, 1536
   PASS antenna tcdemod: 0 markers (none), 586 s; 0 standing at ratio 220 or less

.. list-table::
   :header-rows: 1

   * - deck
     - rules
     - wall time
     - peak memory
     - markers
   * - kit's main tables (37 parts)
     - 590
     - 27.5 min
     - 4.1 GB (``angle``)
     - 2,560 ``metal1_pin_Offgrid``, all the kit's
   * - kit's extra rules (one part, one core)
     - 272
     - 5,029 s (83.8 min)
     - 2.6 GB
     - none
   * - whole DRC target
     - 862
     - 5,032 s
     - 4.7 GB
     - none counted
   * - strict antenna deck (one core)
     - Ant.a to Ant.i
     - 586 s
     - 2.5 GB
     - none

The off-grid markers are the ones of ``offgrid_drc.rst``: 256 in each
partition's tap SRAM and 512 in each of the top's three single-port SRAMs,
each at a Metal1 pin vertex 1 nm off the grid, which that record traced
to the kit's cell ``RM_IHPSG13_1P_BLDRV``. Every one of the 2,560 met such a vertex in the
frame of its SRAM. The kit's runner reports this table flat, so the
markers stand in the top cell, and the kit's GDS of
``RM_IHPSG13_1P_256x32_c2_bm_bist`` alone gives 512 of them and no other
marker, with the extra rules too. No marker of any other rule was found,
so there was nothing to fix in the layout.

The strict deck flagged no gate. To see that it reads the partitions' and
the top's nets, we ran a scratch copy with the metal limit set to 60
(diagnostic only, not part of the target). It flagged 1,306 gates, and the
highest cumulative ratio was 198.0, on a gate inside the partition at
(553.6, 979.7) um of its own frame, and 197.5 at the top, near the north
band at (3972.4, 1025.2) um. The worst gates are thus 1% under the limit,
and no gate needed the allowance up to 220.

Known bad input
---------------

``make decks-antenna-bad`` generates ``antenna_bad.gds`` from
``tests/cases/antenna_bad.py`` with the kit's layer map. It holds two NMOS
gates (1.0 x 0.13 um) whose poly is contacted up to 800 um of 0.2 um
Metal2. The first net has no diode. On the second, a driver's drain joins
the net only through Metal3. The kit's own deck runs first for comparison,
then the strict copy, which must flag both gates:

.. code-block:: text

   INFO antenna antenna_bad, for comparison: 6 markers (Ant.b_Metal2 1, Ant.b_Metal3 1, Ant.b_Metal4 1, Ant.b_Metal5 1, Ant.b_TopMetal1 1, Ant.b_TopMetal2 1), 1 s; 0 standing at ratio 220 or less
   PASS antenna antenna_bad: 2 of 2 gates flagged as expected; 12 markers (Ant.b_Metal2 2, Ant.b_Metal3 2, Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2), 2 s; 0 standing at ratio 220 or less

Both gates read a ratio of 1,231.9 after Metal2. The kit's deck flags only
the first and passes the gate whose driver joins on Metal3, which is the
case that the strict copy exists for.

The summary checks were also seen to fail:

.. list-table::
   :header-rows: 1

   * - input
     - result
   * - strict deck's report on ``antenna_bad``, judged as a layout
     - ``FAIL antenna antenna_bad: 12 markers``
   * - the same with three gates expected
     - ``FAIL ... 2 of 3 gates flagged``
   * - diagnostic report at limit 60, allowance lowered to 150
     - ``FAIL ... 674 markers``, 5,605 standing
   * - the same at the allowance of 220
     - ``PASS``, 6,279 standing
   * - ``make decks-drc-tcdemod`` on ``antenna_bad.gds``
     - ``FAIL drc antenna_bad: 4 markers (LU.b 3, M2.d 1)``, 28 s
   * - that run with the extra rules' closing line cut from its log
     - ``FAIL ... 1 of 38 parts did not finish``
   * - that run with the extra rules' log removed
     - ``FAIL ... the extra rules did not run``
   * - release 1.0 off-grid report with one marker moved by 1 nm
     - ``FAIL drc tcdemod: 1 markers (metal1_pin_Offgrid 1)``

Release 1.1 GDS
---------------

Both decks ran on the top's GDS of release 1.1, built by the flow of
commit 089c527 (routed DEF ``1ac332bae1c4``; the recorded and the release
runs built the same layout, whose GDS differs from this one in its dates
alone), from the repository's checkout with::

    make -j 2 decks-extra-tcdemod DECKS_GDS=.../tcdemod/6_final.gds DECKS_OUT=.../decks11

on four cores, beside the recorded sign-off run. The GDS's sha256 begins
``7925ddac5ea9``.

.. code-block:: text

   PASS drc tcdemod: 0 markers (none), 7002 s; 38 parts; 2560 off-grid markers inside the kit's SRAMs
     the kit's: metal1_pin_Offgrid in RM_IHPSG13_1P_256x16_c2_bm_bist, 1024
     the kit's: metal1_pin_Offgrid in RM_IHPSG13_1P_256x32_c2_bm_bist, 1536
   PASS antenna tcdemod: 0 markers (none), 896 s; 0 standing at ratio 220 or less

.. list-table::
   :header-rows: 1

   * - release 1.1 top GDS
     - value
   * - commit that built it, sha256
     - 089c527 (the release commit ec433a1 adds records only),
       ``7925ddac5ea9``
   * - kit DRC with extra rules, markers by rule, wall time
     - none but the kit SRAMs' 2,560 off-grid pins, as at 1.0; 7,002 s on
       three parts and one core for the extra rules, beside the sign-off
       run
   * - strict antenna deck, markers by rule, wall time
     - none, 896 s; the worst gate's ratio was not measured on this GDS

The sign-off's own DRC of the top ran the extra rules too in both 1.1
runs, because the top has 9,675 cells, under the configuration's 10,000.

Not run
-------

- The density rules, which need metal fill that the flow does not draw.
- The kit's antenna deck on the top's GDS. Only the strict copy ran there.
- LVS and the sign-off command. The decks above are additional to the
  sign-off's own DRC, which passed on the same GDS at release 1.0.
