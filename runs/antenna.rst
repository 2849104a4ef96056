Antenna margin after detailed routing
=====================================

Both levels repair antennas at global route with a ratio margin of 20%,
so no gate should come closer than 160 to the kit's cumulative metal limit
of 200. Yet on the release 1.2 layouts a diagnostic copy of the strict
antenna deck (``release_1_2.rst``) found a top gate at 199.7 and a
partition gate at 197.1. We measured where the margin goes, then added a
repair after every detailed route. Every layout run here used eight
threads and seed 1.

Where the margin is lost
------------------------

The router's own check (``check_antennas -verbose``) gives each gate pin's
cumulative ratio layer by layer, and whether a diffusion has joined the
net by then. Its highest ratio without a diffusion matched the deck's to
0.1 on every gate that either put over 160 in the partition, and on the
worst gate of each top measured here (199.7, and 159.0 and 159.8 after
the fix):

.. list-table::
   :header-rows: 1

   * - release 1.2 layout
     - router's check, worst pin
     - deck, worst gate
     - pins over 160 (router), gates over 160 (deck)
   * - ``demod``
     - 197.07, ``_31022_/A2`` on Metal4
     - 197.1
     - 19, 38
   * - ``tcdemod``
     - 199.69, ``_08514_/B1`` on Metal3
     - 199.7 (``release_1_2.rst``)
     - 40, not run

The deck marks the NMOS and the PMOS gate of each pin, hence twice the
count. So the deck's way of accumulating the ratio (summed over layers,
and a diode counted only from the layer that joins it) agrees with the
router's model, and the margin is not lost there. It is lost in the route
itself, in two ways:

- The repair at global route counts only what a bridge cannot cure. On
  the partition the router's check of the global-route database puts 52
  pins over 160, but the repair found 7 and placed 7 diodes. It left the
  rest to the detailed router, whose own cure works to the bare
  limit (``GRT-0302 Inserted 22 jumpers for 21 nets`` inside the partition's
  detailed route, 76 nets at the top). The worst gates of the routed
  partition were those left this way: on the global-route database the
  router's check gives ``_31022_/A2`` 243.9, ``input7/A`` 240.5 and
  ``_31048_/B_N`` 237.1, and the cure brought them to 197.1, 195.5 and
  189.1.
- The detailed wiring is not the global routes. Other gates lay far
  inside the margin on the global routes and came out near the limit,
  where the driver joins on a higher layer than the global route put it:
  ``_28287_/D`` went from 11.3 to 188.6, ``rebuffer1614/A`` from 6.2 to
  185.2, ``_31124_/B2`` from 3.6 to 175.9.

The check after detailed routing tests the bare limit too, so it passed
every one of these.

The fix
-------

``route_detail`` in ``flow/lib/route.tcl``, which both levels' route and
ECO stages call, now reads the router's full antenna report after the
detailed route and logs the gate nearest its limit. While that gate is
over 80% of its limit it runs ``repair_antennas`` with the kit's diode
cell and ``-ratio_margin 20`` on the detailed wiring, which bridges the
net or else adds a diode, and routes again (three rounds at most). The
reset trees' marks are lifted during the repair, as at global route. One
round was enough on every layout here:

.. code-block:: text

   demod    antenna: detailed route, worst gate _31022_/A2 on Metal4 at 197.1 of 200 (98.5%)
            [INFO GRT-0012] Found 19 antenna violations.
            [INFO GRT-0302] Inserted 17 jumpers for 19 nets.
            [INFO GRT-0015] Inserted 2 diodes.
            antenna: repair 1, worst gate input5/A on Metal5 at 155.5 of 200 (77.7%)
   tcdemod  antenna: detailed route, worst gate _08514_/B1 on Metal3 at 199.7 of 200 (99.8%)
            [INFO GRT-0302] Inserted 40 jumpers for 40 nets.
            antenna: repair 1, worst gate u_regfile.cfg_rdata_q\[101\]$_DFF_P_/D on Metal4 at 159.0 of 200 (79.5%)

A repair with diodes alone (``-diode_only``) was tried first on the
partition. It placed 6 diodes for the 19 pins over the margin, and none
for the 13 left in three more calls, so the repair may bridge as
well. A trial at a margin of 40% on the release 1.2 top bridged 67 nets,
three reset-tree nets among them (152.8 fell to 8.6), to a worst gate of
119.6, so the marks put back before the second route do not stop the
bridges on the trees.

The second route after a repair took 0.2 s on the partition and 0.1 s on
the top. Writing and reading the router's full report twice takes most of
the rest of the added time: the partition's route stage went from 7 to
12 s. The ECO stages found their rerouted nets within the margin and did
not repair.

Builds
------

- ``demod``: release 1.2's partition up to global route, with the route,
  ECO and final stages of this flow. No cell moved: the DEF's components
  differ from release 1.2's only in the two diodes and the fill around
  them.
- ``tcdemod`` on the release 1.2 partition: release 1.2's top up to global
  route, with this flow's route, ECO and final stages, on release 1.2's
  partition views.
- ``tcdemod`` on the new partition: the whole top from the floorplan on the
  views of the new ``demod``, as a build of this branch gives it. The
  partition's views changed with its diodes and bridges, so the top was
  placed anew (9,830 cells in place of 10,065). The release 1.2 flow on
  the same views gives the same slack, so the change in slack comes from
  the new placement.

The routed DEFs' sha256 begin ``795b5fcef37e`` (``demod``), ``ce61c27c51b2``
(the top on the release 1.2 partition) and ``c828e206fad1`` (the top on
the new partition). A second build of both levels from the committed flow
gave the same DEFs. The release 1.2 flow, run here from synthesis in an
empty folder, gave release 1.2's partition DEF exactly, and this branch
changes nothing before detailed routing, so a build of the branch from an
empty folder should give these layouts. That build was not run.

Results
-------

Ratios are the highest cumulative metal ratio of any gate, against the
kit's 200, from the diagnostic copy of the strict deck on the final GDS.
At the top the GDS is merged, and the gates of the top's own cells and
those inside the partition are given apart. Slack is from ``signoff run
--only slack``, and cells are the flow's count.

.. list-table::
   :header-rows: 1

   * - layout
     - worst ratio, own cells
     - worst ratio, inside the partition
     - gates over 160
     - diodes
     - cells
     - setup, hold at sign-off (ns)
   * - ``demod``, release 1.2
     - 197.1
     -
     - 38
     - 7
     - 35,793
     - +0.921, +0.158
   * - ``demod``, this flow
     - 155.5
     -
     - 0
     - 9
     - 35,795
     - +0.921, +0.158
   * - ``tcdemod``, release 1.2
     - 199.7
     - 197.1
     - not run here
     - 590
     - 10,065
     - +0.802, +0.136
   * - ``tcdemod``, this flow, release 1.2 partition
     - 159.0
     - 197.1
     - 0 own, 16 inside the partition
     - 590
     - 10,065
     - +0.802, +0.136
   * - ``tcdemod``, this flow, new partition
     - 159.8
     - 153.0
     - 0
     - 591
     - 9,830
     - +0.788, +0.136
   * - ``tcdemod``, release 1.2 flow, new partition
     - not run
     - not run
     - not run
     - 591
     - 9,830
     - +0.788, +0.136

The release 1.2 top figures are those of ``release_1_2.rst``, and its
slack was signed off again here with the same result. Inside the merged
top the partition's configuration inputs are joined to the top's drivers
and to the diodes at the partition's edge, so the gates behind them (at
155.5 in the partition alone) fall under 153.0 there.

The flow's own figures after the ECO did not move: setup +0.910 and hold
+0.161 ns in the partition, +0.379 and +0.138 ns at the top on the release
1.2 partition. The partition's cell area rose by 10 um2, the two diodes.
The worst setup path of the top on the new partition runs from
``u_channel_select.snr_q[0]`` to ``u_channel_select.best_snr[7]``, inside the
top, and is the same with either flow.

Margin deck
-----------

``make decks-antenna-margin-tcdemod`` runs the strict copy with its metal
limit lowered to 160 (``ANTENNA_MARGIN_RATIO``), made at run time by one
more edit of the same copy, so that a gate that the kit allows but the
flow's margin does not fails it. The diagnostic copy above is the same
target with the ratio at 60. On release 1.2's partition, the known bad
input, it failed, and on this flow's partition and top (the top on the new
partition, merged) it passed:

.. code-block:: text

   FAIL antenna demod: 150 markers (Ant.b_Metal3 8, Ant.b_Metal4 28, Ant.b_Metal5 38, Ant.b_TopMetal1 38, Ant.b_TopMetal2 38), 327 s; highest metal ratio 197.1
   PASS antenna demod: 0 markers (none), 403 s
   PASS antenna tcdemod: 0 markers (none), 576 s

``make decks-antenna-bad`` now also draws a gate on 116 um of Metal2, at
179.6, which the strict deck passes and the margin deck flags. Both decks
flagged what they must (2 and 3 gates).

The diagnostic deck ran on one core in 351 s and 342 s on the two
partitions, and in 596 s and 518 s on the tops on the release 1.2 and the
new partition.

Not checked
-----------

- The strict deck itself (``decks-antenna-tcdemod``) was not run on the
  new layouts. The diagnostic copy differs from it only in the metal
  limit, so it shows every marker that the strict deck would.
- The margin deck was not run on the top on the release 1.2 partition,
  which holds release 1.2's partitions and would fail inside them.
- No full sign-off run, DRC, LVS or ``make signoff`` was made on these
  layouts, and the correlation record was not regenerated. Only slack was
  signed off.
- The partition's worst gates are on its configuration inputs
  (``input5/A`` and the like), whose nets reach a diffusion only at the
  top. The partition's own GDS judges them without one, which is the
  safer reading.
- No ECO stage needed a repair round, and no layout needed a second
  round, so those paths of the loop have run only in the trial above.
- The README still gives release 1.2's 199.7.
