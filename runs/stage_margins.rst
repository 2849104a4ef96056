Stage margins for release 1.1
=============================

Release 1.0's correlation record, judged by path class
(``margin_classes_1_0.rst``), missed 26 of 65 stage and class checks. We
read each large loss in the stage's own timing and in sign-off's timing of
the same endpoint, side by side, found five causes, removed four of them
in the flow, and then set each class's margin from what the new flow still
loses. Every figure below comes from a build of the flow in the table of
builds, timed by ``signoff run --only slack``, with the record made by
``make correlation-record`` from those folders. The release runs build the
chosen one again (``release_1_1.rst``).

Causes
------

**The extraction's cut resistance.** The estimates' RC file sets each cut
layer to the kit's fitted 2.2 ohm, and ``set_layer_rc -via`` writes that
value into the database, where the flow's own extraction read it. Sign-off
extracts with the technology LEF's 20 ohm on Via1 to Via4. The top's clock
trunk ``clknet_0_clk`` summed 960 ohm in the flow's fast SPEF and 2,355 ohm
in sign-off's, and the register file's clock pins arrived 0.18 ns later at
sign-off::

    flow extraction   0.866 ^ u_regfile.cfg_wr[1]$_DFF_PP0_/CLK
    sign-off          1.049 ^ u_regfile.cfg_wr[1]$_DFF_PP0_/CLK
    hold slack        +0.634 (flow)   +0.465 (sign-off)

That made the 1.0 misses after routing (crossing hold 0.170 ns, boundary
0.102 ns). The extraction now puts the LEF's values back before it
extracts (``set_cut_resistance`` in ``flow/lib/parasitics.tcl``, values
from the technology set-up).

**Estimates at the hold corners.** The estimate used the slow corner's RC
at every corner. At the fast corner that overstates wire delay by about
40% on long nets, so hold read optimistic before routing. On the top's
scan input ``scan_in[16]``, the placement estimate after the tree put
0.222 pF on two long nets that route at 0.163 and 0.127 pF::

    tree stage   +0.923 ns hold at u_cltu_decoder.buffer_rdata_q[3]/SCD
    sign-off     +0.541 ns

The typical and fast corners now take the extraction rules' wire
resistance (0.44 ohm/um) and, for placed nets, the capacitance of Metal4
and Metal5, where long nets run, each scaled by the corner's extraction
factor. Re-timed on the same databases, the top's hold loss after the tree
fell from 0.35 to 0.08 to 0.10 ns in every class.

**Placed-net resistance.** The placed estimate gave every net the kit's
fit for Metal2 and Metal3, 2.26 ohm/um. Sign-off extracts 0.99 (top) and
1.23 (partition) ohm/um, vias included and weighted by length, on nets
over 300 um. Placement now uses 1.1 ohm/um at the slow corner. The top's
partition reset pins, held to 1.6 ns, had read -0.099 ns placed and +1.229
ns signed off; placement also repairs setup against its margin now, which
it did not before, and its worst went from -0.099 to +0.394 ns.

**Hold delay cells added after the stage.** The top's register-port
crossings end at registers whose D pins also take short paths (the write
data, or their own output through the enable mux). The tree stage's hold
repair put delay cells at those pins, which lengthened the crossing's long
decode path by up to 1.2 ns after placement had judged it::

    1.0, placement   +2.864 ns setup at u_regfile.cfg_wdata[89]/D
    1.0, sign-off    +0.907 ns (hold4240, dlygate4sd3_1, 0.674 ns, and three buffers)

The top's placement now repairs the hold of its clk/reg_clk crossings at
the slow and fast corners before it repairs setup, on ideal clocks, which
the tree keeps because it balances reg_clk to clk at the register file.
The tree stage repairs setup once more around its delay cells
(``-skip_buffer_removal``), and the top repairs hold with its crossings and
its paths within each clock at their own margins (``repair_top_hold``).
The crossing class's largest loss at placement fell from 0.557 to 0.130 ns.

**Later repairs of the reset trees.** The core reset sequence drives some
1,500 reset pins at each level through buffer chains that repair builds.
Global route and the ECO stage resize those buffers (the global-route
repair resized 1,093 cells of the partition in one run), which moves their
removal slack after the tree has judged it::

    tree stage   +0.997 ns removal at u_regfile.count_high[19]/RESET_B
    sign-off     +0.785 ns (rebuffer1456 buf_1 fanout 8 became buf_2 fanout 5, plus fanout3219)

Neither a repair that changes failing paths alone after the tree nor a
larger margin removed this. It is the loss that sets the hold margins after
the tree, and at the top it still exceeds the tree stage's margin (below).

Before and after
----------------

Largest loss among each class's endpoints within 1 ns of the margin (ns),
release 1.0 with its margins against the release 1.1 flow with the margins
of the specification's table. Setup at the slow corner, hold at the fast.

.. table:: Largest loss by stage and class

   ==================  ========  ============  ============  ============  ============
   stage               class     1.0 setup     1.1 setup     1.0 hold      1.1 hold
   ==================  ========  ============  ============  ============  ============
   synthesis           inside    0.246         0.061
   synthesis           own       0.183         0.433
   synthesis           crossing  0.471         -0.188
   floorplan           own       0.078         1.179         0.050 (miss)  0.117
   placement           inside    0.324         0.063         0.522 (miss)  0.172
   placement           ports     0.099         0.283         0.375 (miss)  0.104
   placement           own       0.037         0.101         0.436 (miss)  0.279
   placement           crossing  0.557 (miss)  0.161         0.372 (miss)  0.089
   placement           boundary  -0.213        -0.645        0.474 (miss)  0.225
   clock tree          inside    0.094         -0.015        0.320 (miss)  0.131
   clock tree          ports     0.072         -0.043        0.252 (miss)  0.073
   clock tree          own       -0.097        0.184         0.350 (miss)  0.148
   clock tree          crossing  0.286 (miss)  0.148         0.338 (miss)  0.021
   clock tree          boundary  -1.089        -0.916        0.617 (miss)  0.147
   global route        inside    0.044         -0.410        0.151 (miss)  0.128
   global route        ports     0.034         -0.031        0.096 (miss)  0.078
   global route        own       -0.056        -0.068        0.399 (miss)  0.141
   global route        crossing  -0.060        -0.081        0.056 (miss)  0.076
   global route        boundary  -0.466        -0.925        0.383 (miss)  0.158 (miss)
   detailed route      own       -0.042        0.000         0.054 (miss)  0.015
   detailed route      crossing  -0.144        -0.052        0.169 (miss)  0.009
   detailed route      boundary  -0.782        -0.888        0.102 (miss)  0.018
   ==================  ========  ============  ============  ============  ============

A miss is judged against the margins of its release: 1.0's, the same for
every class (``margin_classes_1_0.rst``), and 1.1's, which the
specification's table gives. A larger loss with a larger margin can hold,
such as the top's own paths at the floorplan, which has no wires.

Attempts on what still misses
-----------------------------

The margins drive the repairs (each repair closes against the largest of
its level's classes), so a change of margin changes the layout and its
losses. Each attempt below was a whole build of both levels, timed at
sign-off and recorded.

.. table:: Builds that decided the margins

   ======  ===========================================  ===============  ===============  ======  ==========================================
   build   change                                       demod (ns)       tcdemod (ns)     misses  the largest after the tree
   ======  ===========================================  ===============  ===============  ======  ==========================================
   10      estimates, placement repair, 1.0 margins     +0.674 / +0.078  +0.353 / +0.089  22      top own hold 0.405 at global route
   11      top crossing hold at placement               as 10            +0.451 / +0.077  23      top crossing setup 0.408 at the tree
   12      typical and fast estimates for hold          +0.681 / +0.102  +0.662 / +0.095  19      top own hold 0.213 at the tree
   13      margins by class, hold 0.15 to 0.25          +0.752 / +0.140  +0.547 / +0.203  4       top crossing setup 0.866 at synthesis
   15      top hold repaired by class                   +0.745 / +0.110  +0.688 / +0.190  4       top tree stage left at -0.466 setup    
   16      setup repaired again after hold              +1.017 / +0.117  +0.718 / +0.137  5       top own setup 0.273 at the tree
   18      every margin raised to the largest loss      +0.965 / +0.168  +0.741 / +0.180  3       top own hold 0.404 at the tree
   22      partition hold 0.20, top as 16               +0.832 / +0.167  +0.617 / +0.109  3       top own hold 0.167 at the tree
   24      partition hold 0.18 (chosen)                 +1.011 / +0.125  +0.690 / +0.126  2       top boundary hold 0.158 at global route
   ======  ===========================================  ===============  ===============  ======  ==========================================

Sign-off slack is setup / hold at its worst corner. Misses count every
stage and class, before the tree too.

Raising the top's hold margins added delay cells at the same D pins that
the crossings end on, and moved the losses to the crossing's setup (builds
13 and 18). A partition hold margin of 0.20 ns held every partition class
but took its utilization to 56.1%, over the floorplan check's 56%, so the
partition keeps 0.18 ns (55.2%). The floorplan, which has no wires, got
margins of its own (the top's own paths lose up to 1.2 ns from it); no
repair reads them, and the layout of build 24 is unchanged by them.

Still missing
-------------

One of the 65 checks misses in the chosen build:

- Top, boundary paths, hold at global route: loss 0.158 ns against 0.15
  at ``u_demod1/scan_in[1]`` from ``scan_in[5]`` (+0.646 ns at global
  route, +0.488 ns signed off). The 2 mm scan input net from the west end
  is rebuffered after global route. It stands in ``signoff/pending``, and
  the record reads it as open.

Where the stages close
----------------------

Every stage after the tree closes setup in every class. Before it, the
top's placement leaves its own paths at +0.653 ns against 0.70 and its
boundary paths at +0.397 against 0.50 (the partitions' reset pins, which
sign-off reads 0.9 ns better), and synthesis and the floorplan close
neither level (reset nets unbuffered, no wires). The top's tree stage
leaves its own paths' hold at +0.081 ns against 0.15, after the setup
repair that follows the hold repair; global route restores it to +0.150.

The record's check of the open list was seen to work on this build: with
an empty list it failed, with the row above it read open and passed, and
with a row for a margin that holds it failed.

Not checked
-----------

The builds above were timed by ``signoff run --only slack`` alone. The
other sign-off checks ran on the release runs only.

Release 1.2
-----------

Release 1.2 changed the top's floorplan, built the core resets as trees at
placement, and ran every scan net through fixed strong buffers
(``tcdemod/north_band.rst``, ``reset_tree.rst``). No margin was changed.
The recorded run of commit ca85cfe held 64 of the 65 checks; every class
after the tree keeps at least its measured loss:

.. list-table::
   :header-rows: 1

   * - level, stage, class
     - setup margin, loss, headroom (ns)
     - hold margin, loss, headroom (ns)
   * - partition, tree, inside / ports
     - 0.30, -0.018 / -0.012, 0.318 / 0.312
     - 0.18, 0.129 / 0.061, 0.051 / 0.119
   * - partition, global route, inside / ports
     - 0.05, -0.007 / -0.009, 0.057 / 0.059
     - 0.18, 0.093 / 0.088, 0.087 / 0.092
   * - partition, routed, inside / ports
     - 0.05, 0.002 / -0.004, 0.048 / 0.054
     - 0.05, 0.010 / 0.005, 0.040 / 0.045
   * - top, tree, own / crossing / boundary
     - 0.30 / 0.30 / 0.15, 0.029 / 0.053 / -0.941, 0.271 / 0.247 / 1.091
     - 0.15, 0.140 / 0.028 / 0.087, 0.010 / 0.122 / 0.063
   * - top, global route, own / crossing / boundary
     - 0.10 / 0.10 / 0.05, -0.318 / 0.021 / -0.930, 0.418 / 0.079 / 0.980
     - 0.15, 0.124 / 0.075 / 0.084, 0.026 / 0.075 / 0.066
   * - top, routed, own / crossing / boundary
     - 0.10 / 0.05 / 0.05, -0.076 / -0.012 / -0.898, 0.176 / 0.062 / 0.948
     - 0.05, 0.011 / 0.007 / 0.029, 0.039 / 0.043 / 0.021

The ECO stage gives the routed stage's figures within 5 ps. No reset pin
sets a class's largest hold loss after the tree at either level.

The miss of release 1.1 holds now. Its row said that the scan input net
was rebuffered after global route; tracing the net through the release
1.1 build's databases from placement to sign-off showed the same buffers
at every stage. The loss came from the global-route estimate: 0.332 pF on
the 1.8 mm net that sign-off extracts at 0.211 pF, behind a ``sg13g2_inv_4`` repeater and a ``sg13g2_buf_1``
port buffer. On the new floorplan the south band's scan nets, longer and in
sparser surroundings, lost up to 0.34 ns the same way. On the first
build of the new floorplan the estimate of the top's nets over 1.5 mm was
right on average (median 1.03 of sign-off's extraction) but spread from
0.77 to 1.42 (10th and 90th percentile), with the sparse nets at the top
of that range. Fixed ``sg13g2_buf_8`` buffers every
500 um, one of them 30 um from the pin, make the delay depend far less on
the wire, and no scan endpoint now sets a class's loss. The top's boundary
hold loss at global route is 0.084 ns, on the configuration bus to
partition 0.

One check misses:

- Top, crossing paths, setup at placement: loss 0.660 ns against 0.50 at
  ``u_regfile.cfg_wdata[88]`` from ``u_regfile.req_addr[12]`` (+1.477 ns
  placed, +0.806 ns after the tree, +0.816 ns signed off). At the tree
  stage ``reg_clk`` arrives 0.285 ns after ``clk`` at these registers, and
  the crossing hold repair adds delay cells at both ends of the paths
  (``hold3505`` after the launching register and ``hold2730`` resized from
  0.27 to 0.68 ns). The placement repairs the top's setup to 0.70 ns in
  every class already; a crossing margin of 0.70 ns widens the record's
  window, which then finds 0.797 ns at ``u_regfile.hysteresis[10]``. The
  miss stands in ``signoff/pending``, and the record reads it as open.

The hold margins after the tree were not lowered. The tightest classes
have 0.010 ns (the top's own hold at the tree stage) and 0.021 ns (the
top's boundary hold after routing) of headroom, and each change of a
margin changes the repairs that the record then judges.

After release 1.2 the top's placement repairs the crossings' hold 0.10 ns
past the tree's margin, the share of the derates of the two unrelated
clock trees at the fast corner, so the tree's hold repair no longer adds
delay cells on the crossings' long paths (``tcdemod/crossing_clock.rst``).
On that build the crossing class loses 0.254 ns from placement to
sign-off, and all 65 checks hold. At seeds 2 and 3, where the release flow
holds every check, it leaves two other checks over their margins each.

Release 1.3
-----------

Release 1.3 took the partition's area down (``demod/area_1_3.rst``), and
that changed the margins in three ways. The chains' hops into a flop's
scan data input became a class of their own at both levels (``scan``),
with a hold margin of 0.13 ns after the tree and 0.12 ns after global
route, where they had shared the partition's 0.18 ns. The partition's setup
repair now closes against its inside paths' margin and against its port
paths' margin only where one misses it, so the port class's margin costs
no repair. Synthesis keeps 0.30 ns inside the partition, and the global
route estimates with their own layer values
(``tcdemod/correlation_estimate.rst``).

We built the new flow, read its record, raised each margin that missed to
at least its measured loss, and built again until every check held.

.. table:: Margins changed for release 1.3 (ns)

   =======================  =============  ======  ======  ======================================
   level, stage, class      check          1.2     1.3     loss that set it
   =======================  =============  ======  ======  ======================================
   partition, synthesis     setup, inside  0.50    0.30    0.215 (1.2), 0.071 (1.3)
   partition, floorplan     setup, inside  0.50    1.20    1.057, with no wires (1.058 in
                                                           the recorded run)
   partition, placement     setup, inside  0.50    0.60    0.526 on the first build with the
                                                           estimate's new layer values
   partition, placement     setup, ports   0.60    0.80    0.757, delay cells behind the inputs
   both, tree               hold, scan     (0.18)  0.13    0.128 (top)
   both, global route       hold, scan     (0.18)  0.12    0.106 (partition)
   top, synthesis           setup, own     0.50    0.65    0.592, an SRAM read path
   top, floorplan           setup, own     1.30    1.80    1.550, with no wires; 1.782 in
                                                           the window of the new margin
   top, tree                hold, own      0.15    0.17    0.160 at ``frm_ready``
   =======================  =============  ======  ======  ======================================

The floorplan's margins are read by no repair. The partition's placement
had repaired every class to 0.60 ns already, its ports' margin before.

In the recorded run of commit dc9c074 every one of the 91 checks holds
(39 in the partition, 52 at the top, ``correlation.rst``). The least
headroom is left by the top's own setup at global route (0.000 ns), the
top's floorplan (0.018 ns, read by no repair), the top's crossing setup
at placement (0.021 ns) and the top's scan hold at the tree (0.031 ns);
the partition's least are its hold after detailed routing (0.037 to
0.044 ns) and its scan hold at the tree (0.068 ns). The placement crossing
setup that release 1.2 left open now loses 0.479 ns against 0.50.
