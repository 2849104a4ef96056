Hand-off views read back
========================

We built both levels from a clean build folder at commit b240134, with
three threads and seed 1 (``make demod THREADS=3``, then ``make tcdemod
THREADS=3 PARTITION_VIEWS=build/demod/views``), and read each level's views
back as chip integration would. The flow's figures equal those recorded for
the signed-off layouts: the partition at +0.656 ns setup and +0.088 ns hold
with 35,177 cells, the top at +0.253 ns and +0.070 ns with 10,179 cells.

The read-back is ``make readback-demod`` and ``make readback-tcdemod``
(``handoff.mk``). Each mode and corner gets a fresh OpenROAD session that
reads the kit's LEF and Liberty from ``$PDK_ROOT``, then the level's netlist,
SPEF and SDC from its views folder, and at the top the partition's abstract
and timing view for the four instances. Two more sessions hold the abstract
and the three timing views against the netlist's ports, and the GDS against
the abstract. Nothing of the flow's set-up in ``build/tech`` is read.

Views as built
--------------

``make demod`` left no GDS in ``build/demod/views``, although the README
lists it. The Makefile now copies it there (commit d04860c).

The handed-off SDC of each mode is OpenSTA's ``write_sdc`` of the flow's
final session, so it sources nothing, reads no file and uses no variable:
no ``source``, no ``/opt`` path and no Tcl variable in any of the four
files. It does not read alone at every corner, though. The final session
has all three corners loaded, and ``write_sdc`` names the first corner's
library on each driving cell:

.. code-block:: text

   set_driving_cell -library sg13g2_stdcell_slow_1p08V_125C -lib_cell sg13g2_buf_2 -pin {X} ...

   [ERROR STA-0115] library 'sg13g2_stdcell_slow_1p08V_125C' not found.
   Error: demod_func.sdc, 442 STA-0115

So 8 of the 12 timing sessions (typical and fast, both modes, both levels)
stop while reading the SDC. The sessions below read a copy of each SDC with
the ``-library`` option removed, and nothing else changed::

    sed -E 's/ -library [^ ]+//' build/LEVEL/views/LEVEL_MODE.sdc > build/views-fixed/LEVEL/LEVEL_MODE.sdc
    make -k readback-demod readback-tcdemod READBACK=build/readback-fixed \
        READBACK_DEMOD_VIEWS=build/views-fixed/demod READBACK_TOP_VIEWS=build/views-fixed/tcdemod

The views folders also hold ``LEVEL_func_CORNER.sdc``, the flow's working
copies for the timing views. These source ``/opt/signoff/sdc.tcl`` and test
``::clock_tree_built``, so they must not be taken for hand-off files.

Timing
------

Worst slack in ns. The flow's figures are those of its final step, the
read-back's those of the sessions above, and sign-off's those of
``signoff run signoff/LEVEL.toml --only slack -j 2`` on the same layouts
(top with ``-D views=build/demod/views``).

.. list-table::
   :header-rows: 1

   * - level
     - mode and corner
     - setup: flow
     - read-back
     - sign-off
     - hold: flow
     - read-back
     - sign-off
   * - ``demod``
     - func, slow
     - +0.656
     - +0.656
     - +0.775
     - +0.371
     - +0.371
     - +0.372
   * - ``demod``
     - func, typ
     - +1.364
     - +1.364
     - +1.400
     - +0.209
     - +0.209
     - +0.236
   * - ``demod``
     - func, fast
     - +1.744
     - +1.744
     - +1.764
     - +0.088
     - +0.088
     - +0.114
   * - ``demod``
     - shift, slow
     - +6.617
     - +6.617
     - +6.620
     - +0.366
     - +0.366
     - +0.372
   * - ``demod``
     - shift, fast
     - +6.945
     - +6.945
     - +6.945
     - +0.089
     - +0.089
     - +0.114
   * - ``tcdemod``
     - func, slow
     - +0.253
     - +0.263
     - +0.537
     - +0.289
     - +0.289
     - +0.297
   * - ``tcdemod``
     - func, typ
     - +0.760
     - +1.399
     - +1.392
     - +0.162
     - +0.161
     - +0.180
   * - ``tcdemod``
     - func, fast
     - +1.045
     - +1.482
     - +1.466
     - +0.070
     - +0.070
     - +0.089
   * - ``tcdemod``
     - shift, slow
     - +4.004
     - +4.004
     - +4.005
     - +0.289
     - +0.289
     - +0.297
   * - ``tcdemod``
     - shift, fast
     - +5.843
     - +5.843
     - +5.830
     - +0.070
     - +0.070
     - +0.089

Every session found every net annotated, no unconstrained endpoint, every
clock propagated and every input driven. The partition's views give exactly
the flow's figures. The top's read-back gives the flat timing's +0.263 ns
(setup, slow) and +0.070 ns (hold, fast), so the partition's timing views
stand in for its netlist on the worst paths.

The top's setup differs from the flow's on one path only, the 1.6 ns bound
from the core reset register to ``u_demod*/rst_n``. The partition's timing
view gives that pin a setup check against ``clk`` (about -0.92 ns at slow),
and OpenROAD and sign-off time the bound against it. The layout tool ignores
the check and ends the path at the pin, so it reads that path 1 ns worse at
slow (+0.253 ns against +1.253 ns), and it is the flow's worst path at
every corner, which is why the flow's typical and fast figures are lower.
The flow is the pessimistic side, so nothing is lost, but with the view's
check the bound gives the top's route about 0.9 ns more than the
constraint's comment intends.

Sign-off reads more slack than the read-back at both levels. We took the
difference apart by swapping one input at a time:

.. list-table::
   :header-rows: 1

   * - level, check
     - read-back
     - with sign-off's SPEF
     - and sign-off's cell Liberty
     - sign-off
   * - ``demod`` setup, func slow
     - +0.656
     - +0.698
     - +0.770
     - +0.775
   * - ``demod`` hold, func fast
     - +0.088
     - +0.080
     - +0.106
     - +0.114
   * - ``tcdemod`` setup, func slow
     - +0.263
     - +0.344
     - +0.537
     - +0.537
   * - ``tcdemod`` hold, func fast
     - +0.070
     - +0.077
     - +0.089
     - +0.089

Most of it is the standard-cell library. The flow and the views use the
kit's ``libs.ref/sg13g2_stdcell/lib`` (revision 0.1.4), and sign-off reads
the copy in OpenROAD-flow-scripts' platform (revision 0.1.3), which is
faster. That is worth 0.07 ns of setup in the partition and 0.19 ns at the
top. The rest is extraction (sign-off extracts afresh) and the reference
register that each session picks for the port budgets (5 to 8 ps). A chip
timed with the kit's library sees the read-back's figures, not sign-off's.

Abstract and GDS
----------------

LEF, the three Liberty views and the netlist agree on every port at both
levels (143 ports in the partition, 288 at the top, ``VDD`` and ``VSS`` in
the LEF). The comparison was seen to fail once on a copy of the partition's
LEF with ``sym_valid`` renamed (two mismatches). The GDS of each level has
one top cell, every pin labelled, and no placed cell without layout. The
kit's SRAM layouts hold empty cells of their own, which are not placed by
our layouts.

The partition's GDS lies exactly on its abstract's outline
(1,232.64 x 1,031.94 um). The top's does not:

.. code-block:: text

   bbox -0.240 -0.630 5660.880 1130.850
   lef_outline -0.000 -0.000 5660.640 1130.220
   FAIL gds tcdemod: layout extends beyond the abstract's outline

The top's core is its whole die (``flow/tcdemod/floorplan.tcl``, lines 39
to 41), so its first and last rows lie on the die edge and its rows run to
both ends. The cells there reach past the outline (NWell by 0.24 um at the
west and east ends and 0.39 um at the north, Metal1 rails by 0.22 um), and
the grid's via stacks from the rails up to TopMetal1 by 0.63 um at the north
and south edges. Sign-off checks the block alone and cannot see this, but a
neighbour abutting the outline would.

The Liberty views give an area of 1,222,022 um2 for the partition and
6,033,697 um2 for the top, 3.9% and 5.7% below the die area. Tools that
size a floorplan from Liberty area will under-count the block.

Interim layouts
---------------

Copies of the interim layouts of the partition at 54.2% and of its top (a
later flow, not yet committed, with an ECO stage in the partition) were read
back the same way, with their own ``--only slack,power,ir`` sign-off runs.
Their views have the same faults: no GDS in the partition's views folder,
an SDC that reads only at the slow corner, and a top GDS that reaches
0.63 um past its outline. With the SDC copied as above:

.. list-table::
   :header-rows: 1

   * - level
     - setup, func slow: flow
     - read-back
     - sign-off
     - hold, func fast: flow
     - read-back
     - sign-off
   * - ``demod`` (1,187.52 x 994.14 um)
     - +0.760
     - +0.760
     - +0.968
     - +0.111
     - +0.111
     - +0.120
   * - ``tcdemod`` (5,480.16 x 1,092.42 um)
     - +0.315
     - +0.315
     - +0.639
     - +0.087
     - +0.087
     - +0.090

The read-back equals the flow within 1 ps at every corner and in both
modes, except the top's reset bound at typical and fast, as above. The partition's gap to
sign-off splits as before: +0.857 ns with sign-off's SPEF, +0.968 ns with
its cell library as well. ``make integration-notes`` wrote every table of
the integration notes from these layouts and runs in about a minute. The
committed notes keep the rebuild of b240134, the layouts that the last
whole sign-offs of both levels judged.

Fixes proposed for the flow
---------------------------

- ``flow/demod/finish.tcl`` lines 36 and 42 and ``flow/tcdemod/finish.tcl``
  lines 36 and 44: after each ``write_sdc``, read the file back and remove
  `` -library NAME`` from it (``regsub -all { -library \S+} $text {}``), so
  the driving cell resolves in whichever corner's library is loaded. A
  procedure for both in ``flow/lib/report.tcl`` would serve, but that file
  is a prerequisite of the partition's floorplan and would rebuild the
  partition.
- ``flow/demod/abstract.tcl`` line 36 and ``flow/tcdemod/views.tcl``
  line 33: write the working SDC under ``$build`` (for example
  ``$build/[file tail $views]_func_$corner.sdc``) rather than into the views
  folder.
- ``flow/tcdemod/floorplan.tcl`` line 41: give the core a margin inside the
  die, at least one row at the north and south edges and a few sites at the
  west and east ends, so that no row or grid via lies on the die edge.
- ``signoff/demod.toml`` and ``signoff/tcdemod.toml``: name the kit's cell
  Liberty for each corner (``[[corner]]`` with ``lib``), so that sign-off
  times with the library that the flow and the views use.

Fixes made
----------

All four were taken, in commits ``926c87e`` (flow) and ``57f75b4`` (sign-off
configuration); the library strip is a procedure of the flow library's
finishing file (``write_handoff_sdc``). The partition
and the top were built again from them (eight threads, seed 1) and read back
with ``make readback-demod readback-tcdemod``:

.. code-block:: text

   readback demod func fast: setup_wns_ns 1.760; hold_wns_ns 0.111; ...
   readback demod shift fast: setup_wns_ns 6.956; hold_wns_ns 0.100; ...
   PASS abstract demod: LEF, three Liberty views and netlist agree on every port
   PASS gds demod: one top cell inside the abstract's outline, every cell drawn, every pin labelled
   readback tcdemod func slow: setup_wns_ns 0.403; hold_wns_ns 0.290; ...
   readback tcdemod func fast: setup_wns_ns 1.475; hold_wns_ns 0.095; ...
   PASS abstract tcdemod: LEF, three Liberty views and netlist agree on every port
   PASS gds tcdemod: one top cell inside the abstract's outline, every cell drawn, every pin labelled

Every session now reads at every corner, and the top's GDS lies inside its
outline (5,482.08 x 1,092.42 um, the core one row and two sites inside).
With the kit's own cell Liberty, a sign-off run of the 54% partition
(``--only corners,slack,clocks,electrical``) read setup +0.857 ns and hold
+0.105 ns, against +0.968 and +0.120 with the platform's older copy, and the
flow's own +0.760 and +0.111.

What was not read
-----------------

- No parent design placed the top's abstract or timed it through its own
  timing views. The views were held against the netlist's ports and the
  partition's views were timed inside the top, but the top's Liberty arcs
  were not compared with its netlist timing.
- The GDS was not checked against a neighbour or at chip level, and the
  LEF's obstructions were not compared with the GDS layer by layer.
- The typical corner's SPEF was not compared with sign-off's extraction.
- The comparisons with sign-off's library and SPEF used a copy of the
  session script with the library path changed, which is not committed.
- The views carry the layout tool's name in their header comments (LEF,
  Liberty, SPEF, SDC). They are build outputs and are not committed.
