Capacitance estimate of the routed nets
=======================================

The specification holds the flow's estimate of every routed net over
100 um to within 10% of the slow extraction, in total, at both levels
(``make check-correlation``). The check re-estimates the final database's
global routes with the set-up's layer values. On the release 1.2 build the
top read +9.4% against the flow's own extraction (+5.5% in release 1.1)
and the partition -0.6%. Against sign-off's extraction (``signoff run
--only slack``) the same estimates read +9.8% and +1.4%. Every figure below
is against sign-off's slow extraction unless it says otherwise.

Breakdown
---------

We split each net's difference by the layer the estimate puts its wire on
(re-estimating with one layer's value doubled at a time), by the layers it
is drawn on, by place (north band, south band, column, channels), by kind
of net and by the share of its extracted capacitance that is coupling.
Release 1.1's top, on the same outline, came from its recorded build.

.. list-table:: Top, nets over 100 um, the check's estimate as it was
   :header-rows: 1

   * - group
     - 1.1 estimate, extracted (pF)
     - 1.1 difference
     - 1.2 estimate, extracted (pF)
     - 1.2 difference
   * - north band, bus and logic nets
     - 130.20, 123.66
     - +5.3%
     - 113.74, 107.58
     - +5.7%
   * - column, bus and logic nets
     - 30.08, 28.15
     - +6.9%
     - 32.76, 30.43
     - +7.7%
   * - scan routes (along the bands and channels in 1.2)
     - 0.30, 0.24
     - +26.7%
     - 26.42, 21.07
     - +25.4%
   * - reset trees
     - none
     -
     - 5.37, 4.14
     - +29.7%
   * - clock nets
     - 3.65, 2.79
     - +30.9%
     - 4.50, 3.37
     - +33.3%
   * - all
     - 164.23, 154.84
     - +6.1%
     - 183.67, 167.27
     - +9.8%

The excess grew by 7.0 pF from 1.1 to 1.2. The scan routes along the bands
added 5.3 pF of it (4.0 pF in the south band, where 163 nets read +34.8%)
and the reset trees 1.2 pF. Both are long nets that run alone between
strong buffers. By coupling the picture is the same at both levels: nets
with under 10% coupling read +29% (top) and +20% (partition), nets with
over 30% read -4% and -12%. The top's long wire is sparser (30% of it
under 10% coupling, against 22% in the partition), and the drawn wires put
16% of it on Metal1 in the cleared band rows, which no estimate sees.
Length did not separate the nets (+8% to +11% in every length bin).

Cause
-----

The check did not time the estimate that the flow acts on. It loaded the
slow corner alone. With one corner loaded the router scales each wire's
layer value by how crowded it judges the route, from about 0.7 for a lone
wire to 1.6 for a crowded one, and it judged the top's band wires crowded
(weight 0.40, against 0.22 in the partition) while sign-off extracts them
no denser. Every global-route estimate in the flow loads three corners,
and then the router takes the layer values as set. On the same routes:

.. list-table:: Release 1.2 routes, nets over 100 um
   :header-rows: 1

   * - estimate
     - partition (pF, difference)
     - top (pF, difference)
   * - one corner, as the check timed it
     - 97.77, +1.4%
     - 183.67, +9.8%
   * - three corners, as the flow's global route
     - 115.39, +19.6%
     - 173.26, +3.6%
   * - extracted by sign-off
     - 96.46
     - 167.27

The record of correlation by stage already read the partition's global
route at +19.6%. In the flow's own estimate, nets priced mostly on Metal2
to Metal4 read +24% to +36% in the partition and +11% to +25% at the top,
and nets priced mostly on Metal5 +2.3% and -9.6%. The estimate's wire is
9% (partition) and 4% (top) longer than the drawn wire, and the kit's fit
for Metal2 to Metal4 (0.18 to 0.20 fF/um at the slow corner) is that of a
wire among close neighbours, which a third of the long wire is not.

Fix
---

- ``scripts/route_estimate.tcl`` loads the three corners as the flow's
  global route does and compares the slow corner's estimate. The top's
  estimate takes the partition's view at each corner.
- The set-up gives the global-route estimates their own values for each
  signal layer (``ROUTED_CAPACITANCE`` in ``flow/tech/generate.py``), from
  a least-squares fit of every net's extraction to the estimate's length
  on each layer, over the nets of both levels: 0.130, 0.178, 0.117 and
  0.155 fF/um on Metal2 to Metal5 at the slow corner, in place of 0.188,
  0.203, 0.185 and 0.122. The typical and fast corners scale with them.
  The wire values of placement and the tree are unchanged, because the
  stage margins were measured with them. Re-estimated on the release 1.2
  routes the fit reads +1.6% (partition) and -1.2% (top).

Both levels were then rebuilt from their synthesized netlists (the top
synthesized again on the new partition view) at the flow's seed and eight
threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 build
     - rebuilt with the fix
   * - partition correlation, flow's and sign-off's extraction
     - -0.6%, +1.4% (one corner); +17.3%, +19.6% (three)
     - +0.2%, +2.0%
   * - top correlation, flow's and sign-off's extraction
     - +9.4%, +9.8% (one corner); +3.6% against sign-off (three)
     - +0.0%, +0.5%
   * - partition sign-off setup, hold (worst corner)
     - +0.921, +0.158 ns
     - +0.593, +0.149 ns
   * - top sign-off setup, hold (worst corner)
     - +0.802, +0.136 ns
     - +0.748, +0.122 ns
   * - partition global-route and routed setup (flow)
     - +0.463, +0.910 ns
     - +0.220, +0.523 ns
   * - top global-route and routed setup (flow)
     - +0.312, +0.379 ns
     - +0.388, +0.457 ns
   * - cells, partition and top
     - 35,793, 10,065
     - 35,564, 9,777
   * - cell area, partition and top (um2)
     - 564,707, 177,561
     - 559,686, 175,612

.. code-block:: text

   PASS correlation demod: 3578 nets over 100 um, estimate 98.09 pF, extraction 96.12 pF, difference +2.0 % (within 10 %)
   PASS correlation tcdemod: 2129 nets over 100 um, estimate 164.53 pF, extraction 163.70 pF, difference +0.5 % (within 10 %)

On the rebuilt top the south band's scan routes still read +16.7%, the
reset trees +17% to +24% and the clock nets about +30%, and the north
band's bus nets -3.4%. The totals hold because the dense nets read low by
as much as the sparse ones read high. Detailed routing left no violation
at either level. The top's global route before detailed routing leaves one
gcell edge over its adjusted capacity (none on the release 1.2 build), and
the partition's five (four before).

The partition lost 0.33 ns of sign-off setup. Its global route had priced
its wires about 20% high and repaired against that, and now repairs
against an estimate within 2% of extraction. The stage margin check
(``make check-margins`` on these sign-off runs) finds three new setup
misses, none of them a failing endpoint: the partition's placement,
inside 0.526 ns against 0.50 and ports 0.676 against 0.60, and the top's
tree stage, crossing 0.376 against 0.30. On the release 1.2 build every
setup margin held but the one already open. They stand in
``signoff/pending``. The open miss of the top's placement crossing reads
0.533 ns (0.660 before).

Not checked
-----------

- Only the slack check of sign-off ran on the rebuilt layouts. DRC, LVS,
  IR drop, antennas and the other sign-off checks did not, nor did the
  correlation record, so the hold margins by stage were not judged.
- The new misses of the setup margins were not traced, and no margin was
  changed.
- The fit rests on the release 1.2 layouts of both levels alone, and the
  rebuild ran at the flow's seed only.
- Single nets still spread widely (the top's five that differ most read
  0.73 to 1.82 times their extraction), and the Metal1 that the detailed
  router uses in the cleared band rows remains outside every estimate.
