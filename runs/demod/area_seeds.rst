Partition area and overflow over seeds 1 to 5
=============================================

Release 1.3's flow built the partition at 548,430 to 550,846 um2 of cells
over seeds 1 to 5, 53.90 to 54.14% of the core less the SRAMs, so seeds 2
and 4 missed the floorplan check's 54.0%. The global route also left one or
two gcell edges a track over the adjusted capacity at seeds 1, 2 and 5.
Release 1.5 adds spare cells, so we looked for the rows of the area table
that grow with the seed, and for the cause of the overflow, with the RTL,
the margins and the check's window as they are.

The tables come from ``make area-demod`` on release 1.3's builds at seeds
1 to 5, and on builds of the current sources (release 1.4's RTL merged) at
8 layout threads, seeds 1 to 5, each change on top of the one before.

Where the seeds differ
----------------------

.. table:: Release 1.3, routed partition by kind and seed (um2)

   ===================================  =======  =======  =======  =======  =======  ======
   kind                                 seed 1   seed 2   seed 3   seed 4   seed 5   spread
   ===================================  =======  =======  =======  =======  =======  ======
   logic                                233,203  233,511  233,432  233,675  233,326  472
   resizing of synthesized cells        544      40       463      570      466      530
   clock tree                           11,291   13,241   11,168   12,663   11,179   2,073
   reset tree                           4,743    4,770    4,754    4,739    4,745    31
   port and scan buffers                2,130    2,050    2,143    2,079    2,105    93
   timing-driven placement buffers      18,570   19,590   19,098   18,884   19,601   1,031
   setup repair                         2,580    1,923    2,248    1,691    1,823    889
   slew, capacitance and fanout repair  1,996    1,983    1,740    2,032    1,934    292
   hold repair                          2,537    2,578    2,448    2,424    2,101    477
   all cells                            548,742  550,846  548,633  549,827  548,430  2,416
   utilization (%)                      53.93    54.14    53.92    54.04    53.90
   ===================================  =======  =======  =======  =======  =======  ======

The flops, clock gates, ties and synthesized buffers do not change with the
seed. Two steps account for most of the spread:

- Clock tree. The tree builder aims its leaves at the libraries' slew of
  92.5 ps. At seeds 1, 3 and 5 it built about 550 ``sg13g2_buf_4`` leaves
  of eight sinks each and let the slew at the registers reach 107.6 to 110.4 ps.
  At seeds 2 and 4 it met 94 ps with about 700 ``sg13g2_buf_2`` leaves of
  four or five sinks and a deeper tree (1,082 and 1,109 buffers against 671
  to 682). These two seeds are the two over 54.0%.
- Placement repair. After the timing-driven placement no path missed the
  placement margin, yet the setup repair resized and rebuilt about 2,000
  cells together on paths that met it. The placed area changed by -14 to
  +1,004 um2 with the seed in release 1.3, and by -330 to +2,375 um2 in the
  builds of the current sources with the new tree and grid.

Overflow
--------

Every edge over the adjusted capacity was vertical and lay in a gcell of a
TopMetal1 strap, for example::

    comment: capacity:5 usage:6 congestion:1
    bbox = (626.4000, 230.4000) - (633.6000, 237.6000) on Layer -

The Metal1 rails rise to the straps in stacks whose vias took ten cuts, as
wide as the 4 um strap (3.98 um). A vertical wire cannot pass a stack, so
each stack column closed about nine of the fifteen Metal2 and Metal4 tracks
of its gcell, and the pin-access reservation on Metal2 took most of what was
left. Lifting the reservation does not reach the tracks that the stacks
close.

What was changed
----------------

- The clock tree's leaves aim at 0.15 ns at the slow corner
  (``-max_slew``), so the fanout limit of 8 sets the leaves' load at every
  seed. The slew at the registers reads 0.09 ns at the typical corner by the
  tree stage's estimate and 93.1 ps at sign-off, against its 150 ps.
- The stacks from Metal1 to TopMetal1 take four cuts a via, as many as the
  TopMetal1 via has (1.52 um wide), which gives back about five Metal2 and
  Metal4 tracks in each strap's gcell.
- The repairs price 1% of the period at 0.6% of the area, half the default,
  from the timing-driven placement on.

.. table:: Routed partition at seeds 1 to 5, flow figures after the ECO stage

   =========================  ===============  =================  ===============  =================  ======
   build                      cell area (um2)  utilization (%)    setup (ns)       hold, fast (ns)    edges
   =========================  ===============  =================  ===============  =================  ======
   release 1.3                548,430 to       53.90 to 54.14                                         0 to 2
                              550,846
   current sources            547,415 to       53.85 to 53.97     +0.417 to        +0.113 to +0.121   0 to 2
                              548,638                             +0.749
   leaves at 0.15 ns          544,080 to       53.52 to 53.64     +0.201 to        +0.126 to +0.133   0 to 2
   (global route)             545,342                             +0.355
   and four-cut stacks        544,111 to       53.52 to 53.64     +0.399 to        +0.109 to +0.117   0
                              545,329                             +0.722
   and the area price         544,041 to       53.52 to 53.59     +0.626 to        +0.107 to +0.123   0
                              544,765                             +0.679
   =========================  ===============  =================  ===============  =================  ======

The last column counts gcell edges over the adjusted capacity at global
route, its repair or the route for the guides. The detailed router ended
with no violation at every seed of every build. Utilization is over the
current core less the SRAMs (1,016,595 um2).

.. table:: Routed partition by kind, current sources against the changed flow (um2)

   ===================================  ==================  ==================
   kind                                 current sources     changed flow
   ===================================  ==================  ==================
   logic and resizing                   233,087 to 235,015  232,365 to 233,945
   clock tree                           11,073 to 11,516    7,829 to 8,007
   timing-driven placement buffers      18,164 to 18,937    18,175 to 19,044
   setup repair                         1,725 to 2,362      1,849 to 3,364
   slew, capacitance and fanout repair  1,549 to 2,038      1,644 to 2,097
   hold repair                          2,290 to 2,685      2,292 to 2,627
   all cells                            547,415 to 548,638  544,041 to 544,765
   spread over the seeds                1,223               724
   ===================================  ==================  ==================

Sign-off's slack, clocks and electrical checks passed on both seed 1
layouts::

    current sources   setup_slack_ns=0.767  hold_slack_ns=0.114  clock_slew_ps=66.4  clock_latency_ns=1.430
    changed flow      setup_slack_ns=0.661  hold_slack_ns=0.121  clock_slew_ps=93.1  clock_latency_ns=1.594

The worst setup path of the changed flow is a port path (``scan_in[2]``,
+0.661 ns), and the worst path inside is +0.710 ns (0.767 before). The
floorplan check passes the placed (52.3%) and routed (53.5 to 53.6%)
layouts at every seed.

What was tried and not kept
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - attempt, on the clock tree change
     - routed at global route (um2)
     - outcome
   * - placement repair of failing paths alone (``-few_cells``)
     - 544,594 to 545,766
     - the timing-driven placement's own upsizing then stayed, 760 um2 more
       on average, and the placed setup fell to +0.66 to +0.79 ns
   * - synthesized buffers removed before the first placement
     - 544,739 to 545,309
     - the spread halved, but the mean rose by 450 um2 and the worst seed
       stayed; the scan chains follow the first placement and changed too

Not checked
-----------

- The whole sign-off, the correlation record and the stage margins by class
  were not run on the changed flow. The tree raises the insertion delay by
  about 0.16 ns and the skew at the registers from 0.08 to 0.10 ns at seed 1.
- The static drop by sign-off was not run. The flow's own analysis at an
  input activity of 0.2 reads 0.23% on each net with the four-cut stacks,
  against 0.12% before and the 1.5% allowed the partition.
- The top was not rebuilt on the changed partition.
- The routed growth over the placed partition is now 2.3 to 2.4%, below the
  2.5% from which the placed window's lower bound was derived. A placed
  partition at 52.7% would route at about 53.95%.
