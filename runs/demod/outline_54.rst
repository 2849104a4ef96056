Partition at 54%
================

The frozen partition (``frozen.rst``) was routed at 49.8% by our
utilization, on a die of 1,232.6 x 1,031.9 um (1,272,010 um2), because the
floorplan sized the core for 15% of growth after synthesis. The routed
partition needed 6.0% (552,018 um2 of cells against 520,841 um2
synthesized with scan twins). The outline goal of the limits is
1,185,000 um2.

Change
------

Commit ``72f4c26`` sizes the core from that measured growth, at 54% of the
core less the macro footprints, and rounds the core down to whole rows and
site pairs rather than up. The floorplan's data-flow placement is kept:
history SRAM on the south edge with its pins facing north, tap SRAM at the
north-west corner, samples south, the rest north toward the top column.
The same commit gives both levels one Metal5 estimate (0.110 fF/um
nominal, see the technology set-up's generator), so the partition no
longer keeps the kit's 0.086 fF/um, and adds the partition's ECO stage
(``flow/demod/eco.tcl``, ``make demod-eco``). Eight threads, seed 1.

.. code-block:: text

   outline: cells 458992 um2, scan 61849 um2, macros 124394 um2,
            core 1168.32 x 979.02 um, die 1187.52 x 994.14 um

Placement and global route
--------------------------

The placed slack fell from +0.670 ns (48.4%, the old core, rebuilt the
same day for comparison) to +0.353 ns (52.7%), under the placement stage's
0.50 ns margin on 8 of 12,926 endpoints. The worst placed paths run from
the history read registers, which the floorplan keeps in four rows along
the SRAM's pin face, to the MAC lane's partial sums. The first stage
drives 0.158 pF at 0.82 ns slew, because the lane now sits farther from the
pin face in the narrower core:

.. code-block:: text

   u_matched_filter.history_pin[3]$_DFF_PP0_/Q   0.158 pF  0.820  0.849
   ...
   u_matched_filter.g_lane[0].partial_low[24]$_DFF_PP0_/D       6.222
   slack 0.353 (placement, ideal clocks)

The tree's useful skew and repair recover it (+0.847 ns after the tree).
Global route left one gcell edge one track over its adjusted capacity,
with free tracks beside it, at (518, 677) um in the middle of the logic,
and none at the SRAM pin faces. We judged that good enough to route.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - frozen (``cedc32a``)
     - at 54% (``72f4c26``)
   * - die
     - 1,232.64 x 1,031.94 um, 1,272,010 um2
     - 1,187.52 x 994.14 um, 1,180,561 um2
   * - core
     - 1,213.44 x 1,016.82 um
     - 1,168.32 x 979.02 um
   * - cell area, routed
     - 552,018 um2
     - 552,840 um2
   * - utilization, ours (sign-off's ``utilisation_pct``)
     - 49.8% (54.8%)
     - 54.2% (59.2%)
   * - placed setup slack (flow)
     - +0.670 ns
     - +0.353 ns
   * - routed setup and hold, flow extraction
     - +0.656 ns, +0.088 ns
     - +0.760 ns, +0.111 ns
   * - ECO stage
     - none
     - 5 cells added, 10 nets routed again, 0 markers
   * - sign-off setup and hold
     - +0.775 ns, +0.114 ns
     - +0.968 ns, +0.120 ns
   * - wire length
     - not recorded
     - 1,378 mm
   * - IR drop (sign-off), power
     - 0.03%, 37.4 mW
     - 0.043%, 37.1 mW
   * - correlation, nets over 100 um
     - -5.6% (kit's Metal5)
     - -0.2% (one Metal5 estimate)
   * - detailed-route markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The first whole sign-off of this layout (``build/signoff/demod``, eight
threads, 34 minutes, bench of commit ``dc134b5``) passed every check but
``record``, whose figures (core and die area, setup slack) had moved from
the recorded frozen layout, as they were meant to:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1341 s
   PASS  gatesim      24 of 24 items passed, 1370 s
   PASS  mutants      2 of 2 items passed, 1840 s
   PASS  goals        1 of 1 items passed, 0 s
   FAIL  record       13 of 16 items passed, 0 s
           fail core_area_um2: 1.1438e+06, recorded as 1.2338e+06 (within 2.47e+04)
           fail die_area_um2: 1.1806e+06, recorded as 1.272e+06 (within 2.54e+04)
           fail setup_slack_ns: 0.96841, recorded as 0.77546 (within 0.143)

The recorded run of the release build replaces these figures in
``signoff.csv``. Not checked here: the routed layout's density (the
sign-off's DRC notes that density was not checked).
