Clock tree leaf clusters
========================

The first routed pass built its tree with leaf clusters of at most 8 sinks
and 60 um across. The tree builder's fanout table showed that the span, not
the count, had bounded most clusters::

    Fanout distribution for the current clock = 1:13, 2:12, 3:65, 4:460, 5:431, 6:6..
    Created 1179 clock buffers.

We raised the span to 100 um and kept the count at 8, the kit's fanout
limit::

    Fanout distribution for the current clock = 1:3, 2:4, 3:3, 4:7, 5:13, 6:19, 7:60, 8:452..
    Created 670 clock buffers.

.. table:: Before and after (flow figures, slow corner unless noted)

   ===========================  ==============  ===============
   figure                       60 um clusters  100 um clusters
   ===========================  ==============  ===============
   clock buffers                1,179           670
   tree latency (ns)            1.37 to 1.57    1.34 to 1.54
   tree skew (ns)               0.200           0.209
   largest slew at a register   95 ps           110 ps
   clock wire (um)              84,890          79,638
   final setup WNS (ns)         0.734           0.833
   final hold WNS, fast (ns)    0.041           0.033
   final cells                  35,134          35,182
   final cell area (um2)        550,500         552,977
   ===========================  ==============  ===============

The tree is half the size and its latency and skew are unchanged. The cell
count did not fall with it. Setup repair on the global routes, which also
resizes and buffers paths that already meet, added 484 buffers in this run
and none in the first, and took setup from 0.651 to 0.906 ns. The change
stays for the smaller clock load, which the power and IR checks will see.
The register clock slew stays well inside the sign-off's 150 ps at the
typical corner.
