Metal5 capacitance of the estimate
==================================

The correlation check (``make check-correlation``) held the top's frozen
layout (commit cedc32a) to its slow extraction and failed, while the
partition passed:

.. code-block:: text

   PASS correlation demod: 3220 nets over 100 um, estimate 82.82 pF, extraction 87.69 pF, difference -5.6 % (within 10 %)
   FAIL correlation tcdemod: 1964 nets over 100 um, estimate 146.14 pF, extraction 163.19 pF, difference -10.4 % (within 10 %)

The check reads the flow's own slow extraction. Against the sign-off's
extraction of the same layouts (``--only parasitics``) the figures were
-9.7% (161.80 pF) and -3.9% (86.17 pF), so the two extractions agree within
1% and the gap lies in the estimate.

Cause
-----

We split the long nets by length and by the layer that carries most of
their routed wire. On the top the nets of 300 to 1,000 um read -13.7% and
those under 300 um -5.2%. Of all the top's long nets, 40% of the routed
length lies on Metal5, against 17% on the partition. The worst nets are
Metal5 runs in the north band, where most of the capacitance is coupling to
the wires on either side:

.. code-block:: text

   net543: 1069 um (95% on Metal5), estimate 126.8 fF, extraction 247.3 fF
   net604: 1246 um, estimate 148.4 fF, extraction 294.9 fF (234 fF of it coupling)

The set-up takes each layer's capacitance from the kit's fit, scaled by
1.11 for the slow corner. For Metal5 the fit gives 0.086 fF/um, half of
Metal4's, while the kit's extraction rules give a Metal5 wire 0.04 fF/um to
ground and 0.12 fF/um more for each neighbour at the least spacing. Metal5
is the layer that the router gives the long nets at both levels, and there
they seldom run alone. A least-squares fit of the extraction to the routed
length on each layer puts Metal5 at 0.18 fF/um on the top and 0.12 fF/um on
the partition, against 0.095 in the set-up. The fits of the other layers
are less certain, because the nets mix them with Metal3 and Metal5. They
read at or below the set-up's values (Metal4 lowest, 0.10 to 0.13 against
0.185 fF/um), and we changed only Metal5, whose shortfall both levels
show.

Fix
---

The estimate is linear in each layer's capacitance, so we ran the check's
estimate on both frozen layouts with other Metal5 values. The estimate,
which follows the global routes, prices 582 mm of the top's long nets and
198 mm of the partition's on Metal5. The top's gap of 17.1 pF calls for
0.029 fF/um more and the partition's 4.9 pF for 0.025 fF/um more. We set Metal5 to 0.110 fF/um nominal (0.122 at slow)
in ``flow/tech/generate.py``, where the derivation is kept. The top's flow
takes it from ``rc_top.tcl``, and its clock wire value, a mean over Metal3
to Metal5, rises with it from 0.161 to 0.170 fF/um. The partition keeps
the kit's fit, so that its frozen layout stays what the flow rebuilds. Its
-5.6% lies within the 10%, and the same value would bring it to +0.5% when
its layout is next rebuilt.

.. list-table::
   :header-rows: 1

   * - Metal5 at slow (fF/um)
     - partition, flow extraction
     - partition, sign-off
     - top, flow extraction
     - top, sign-off
   * - 0.095 (kit's fit)
     - -5.6%
     - -3.9%
     - -10.4%
     - -9.7%
   * - 0.122
     - +0.5%
     - +2.3%
     - -0.8%
     - +0.0%
   * - 0.140
     - +4.6%
     - +6.4%
     - +5.5%
     - +6.4%
   * - 0.170
     - +11.3%
     - +13.3%
     - +16.2%
     - +17.2%

These rows re-estimate the frozen layouts. With 0.122 the top's nets of
300 to 1,000 um read -2.8%, and those of 1 to 3 mm +3.9%.

Rebuilt top
-----------

The top was then rebuilt from its synthesized netlist with the new value
and the other changes of this round (seed 1, four threads). The partition
was not rebuilt. The partition's line below is its frozen layout
re-estimated with the new value, which its flow does not use.

.. code-block:: text

   PASS correlation demod: 3220 nets over 100 um, estimate 88.16 pF, extraction 87.69 pF, difference +0.5 % (within 10 %)
   PASS correlation tcdemod: 2017 nets over 100 um, estimate 162.66 pF, extraction 160.51 pF, difference +1.3 % (within 10 %)

Against the sign-off's extraction, the top's from ``signoff run
signoff/tcdemod.toml --only parasitics`` on the rebuilt layout and the
partition's from its sign-off run on the frozen layout (same DEF), both
read +2.3%.

What was not done: the partition was not rebuilt with the new value, so
its own placement and repair have not yet run on it. The per-layer fits
have a scatter of 14% to 24% for single nets. The worst single nets of the
rebuilt top now read high by 37% to 78%. They are long clock and repeater
nets that the global route put on Metal3 and Metal4 and the detailed
router moved to Metal5 (``clknet_0_clk``: 1.5 mm of Metal3 in the guides,
1.6 mm of Metal5 routed).
