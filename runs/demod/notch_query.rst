Metal2 notches found by query
=============================

Release 1.3's ECO stage moved one named cell (``_39048_``) one site east to
clear a Metal2 fault that sign-off's check of the routes found on
``net2332``. The stage now finds such faults by query on every net's
Metal2 wires and clears each by mirroring the cell whose pin it reaches,
so no flow script names a cell or net of one netlist.

The fault
---------

We wrote release 1.3's routed partition before its ECO stage
(``5_2_route.odb``, whose repair changed no cell) as DEF, with fill as the
finish stage places it, and ran ``signoff run signoff/demod.toml --only
routing -j 4`` on it::

    FAIL  routing      5 of 6 items passed, 144 s
            fail rules/Metal_Spacing/Metal2: 1 in .../routing/violations.txt: net2332 at 883.920 519.715 um

The marker spans 883.58 to 884.26 um in x and 519.64 to 519.79 um in y.
The wire from the net's driver climbs on the track at x = 883.68 um, turns
east into a ``Via1_YY`` at 883.96, 519.89 um on the ``A2`` pin of
``_39048_``, and a second branch runs east just below it to the track at
x = 884.16 um:

====================================  ========================  ====================
shape                                 x (um)                    y (um)
====================================  ========================  ====================
lower wire, to the east track         883.58 to 884.26          519.44 to 519.64
upper wire, to the pin's via          883.58 to 884.06          519.79 to 519.99
via pad on Metal2                     883.86 to 884.06          519.745 to 520.035
router's patches                      883.78 to 883.86          519.64 to 519.79
                                      883.86 to 884.06          519.64 to 519.745
====================================  ========================  ====================

The two wires stand 0.15 um apart over 0.48 um of run, where the kit's
technology LEF asks 0.21 um (its Metal2 spacing table, for wires below
0.39 um wide at any run; Metal2 has no notch, minimum-step or LEF58
spacing rule). The patches and the via pad fill the gap, so the merged
metal is solid: the kit's DRC deck and the router's own check pass it,
and sign-off's check counts the spacing between the two wires.

Release 1.3's move did not change this shape. In its ECO database the same
U-turn, patches and via stand 0.48 um east, shape for shape, because the
site is as wide as the Metal2 pitch and the pin keeps its place on the
tracks. Sign-off passed it there, so its verdict on such a gap rests on
more than the net's own shapes.

The query
---------

``find_notches`` (``flow/lib/eco.tcl``) reads each signal and clock net's
Metal2 shapes from the database: wires, the router's patches, via pads and
pins. It takes every pair of wires that face each other closer than the
LEF's spacing for their width and run, and keeps the gap where the wires,
vias and pins, without the patches, leave part of it open. Gaps that touch
on one net count once. The whole partition takes 0.3 s.

On release 1.3's routed partition it finds 24 gaps, each beside a pin of a
cell: ``net2332`` at 883.82, 519.72 um (0.150 um, box 883.58 to 884.06 by
519.64 to 519.79, pin ``_39048_/A2``) and 23 others of 0.045 to 0.185 um,
which sign-off passes. They have the same shape, and the query cannot tell
which of them sign-off counts, so the stage clears them all.

The action
----------

A first trial moved each pin's cell by one site, as release 1.3 did, over
its neighbor where no site was free. It cleared 23 gaps, but
``net2332``'s came back one site east, and the check stopped the stage::

    notch: 5_3_eco, Metal2 0.150 um on net2332 at 884.300 519.715 um, box 884.060 519.640 884.540 519.790, pin _39048_/A2
    Error: eco.tcl, 45 5_3_eco: 1 notches left on Metal2

The stage now mirrors each cell about its vertical axis in place, which
puts the pin elsewhere on the tracks and needs no free site. The cells'
nets are routed again, and the query runs once more on the whole
partition. The stage stops if any gap is left::

    5_3_eco changes: 0 cells added, 0 removed, 0 resized, 24 moved
    eco: 118 nets to route again
    notch: 5_3_eco, 0 on Metal2

With the mirroring taken out of a copy of the stage, the check listed the
24 gaps and stopped the stage with ``24 notches left on Metal2``, and no
database was written.

Results
-------

The ECO stage and the finish stage ran on release 1.3's ``5_2_route.odb``
with the release's technology set-up, at 4 threads.

=====================================  ========================  ==========================
figure                                 release 1.3 (move)        by query (mirror)
=====================================  ========================  ==========================
gaps found before, left after          not searched              24, 0
cells changed                          1 moved                   24 mirrored
nets routed again                      6                         118
setup WNS, slow, flow (ns)             0.708                     0.705
hold WNS, flow (ns)                    0.119                     0.119
setup slack at sign-off (ns)           0.784                     0.781
hold slack at sign-off (ns)            0.115                     0.115
cell area (um2)                        548,742                   548,742
=====================================  ========================  ==========================

On the result, ``signoff run signoff/demod.toml --only
routing,drc,lvs,slack,electrical -j 4`` and ``--only placement,antenna``
passed every check that they ran::

    PASS  electrical   19 of 19 items passed, 100 s
    PASS  slack        39 of 39 items passed, 100 s
    PASS  routing      6 of 6 items passed, 143 s
    PASS  lvs          11 of 11 items passed, 299 s
    PASS  drc          3 of 3 items passed, 683 s
    PASS  placement    3 of 3 items passed, 6 s
    PASS  antenna      1 of 1 items passed, 22 s

What was not run or not checked:

- The runs used 4 threads, where the release uses 8, so the ECO's routes
  are not those that an 8-thread build draws.
- Sign-off's other checks (function, equivalence, crossings, frozen,
  grid, power and IR drop, parasitics, clocks and the rest) were not run on
  the result, the kit's extra DRC rules were not run, and the top was not
  merged with it.
- The query reads Metal2 only, and facing edges only, not corners.
- A gap with no pin within a track of it, a fixed cell, or a mirrored cell
  whose new route draws another gap stops the stage, and needs a change
  by hand.

On release 1.5's netlist
------------------------

The merged RTL (release 1.4's change in the sources) gives a new netlist,
and the query did not carry over. Built at seeds 1 to 5 from commit
75383cb with 8 threads, the stage found 11, 23, 22, 17 and 19 gaps before
its repair, mirrored their cells, and still found 1, 2, 3, 1 and 2 after
the new routes, so it stopped at every seed::

    notch: 5_3_eco_before, 11 on Metal2
    notch: 5_3_eco, Metal2 0.045 um on _25402_ at 417.293 909.003 um, box 417.020 908.980 417.565 909.025, pin _52336_/B1
    Error: eco.tcl, 45 5_3_eco: 1 notches left on Metal2

The same netlist without the query, built at seeds 1 to 5 from commit
0c07fe0 (the stage then moved whichever cell carried the old name by one
site, which changes nothing that the query or sign-off reads), passed
sign-off's routing check at every seed (``signoff run --only
slack,routing,antenna``, 6 of 6 routing items at both levels). The query
counts many gaps that sign-off passes and cannot tell the one that it
fails, so on a new netlist it both over-reaches and stops the flow.

The stage therefore goes: the ECO stage neither moves a named cell nor
runs the query, and no flow script names a cell or net of one netlist.
Release 1.5's builds at seeds 1 to 5 are judged by sign-off's routing
check alone (run record "Release 1.5", seed table). A Metal2 gap that
only sign-off counts would then show there, and would need a fix of its
own.
