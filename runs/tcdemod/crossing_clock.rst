Crossing setup after the clock tree
===================================

Release 1.2 held 64 of the 65 stage and class checks. The top's crossing
paths between ``reg_clk`` and ``clk`` lost up to 0.660 ns of setup from
placement to sign-off against their 0.50 ns margin, at
``u_regfile.cfg_wdata[88]`` from ``u_regfile.req_addr[12]`` (+1.477 ns
placed, +0.806 ns after the tree, +0.816 ns signed off). Every build below
reused the release 1.2 partition as built, and rebuilt the top from its
synthesized netlist with the routed partition views, seed 1 and eight
threads. Each was timed by ``signoff run --only slack`` and recorded by
``make correlation-record``. The rebuild of the release commit gave the
release DEF again (ae948dac261f) and the record's figures.

Cause
-----

At the tree stage the path reads as follows (slow corner, late launch and
early capture):

.. code-block:: text

   2.352 ^ u_regfile.req_addr[12]$_DFFE_PP_/CLK      (reg_clk, 15 buf_8 and 2 root buffers)
   0.281   hold3505/X (sg13g2_dlygate4sd1_1)         added by the tree's hold repair
   0.675   hold2730/X (sg13g2_dlygate4sd3_1)         sd1 at placement (0.267 ns)
   9.209 ^ u_regfile.cfg_wdata[88]$_DFFE_PP0P_/CLK   (clk, 7.142 + 2.067)
   0.806   slack (MET)                                +1.477 placed

The 0.285 ns between the two clock arrivals is not skew. Taken midway
between their early and late arrivals, the two registers are clocked at
2.240 and 2.176 ns, 0.064 ns apart, and over all 431 ``clk`` registers that
``reg_clk`` paths end on, the mean arrivals are 2.194 ns (``clk``) and
2.210 ns (``reg_clk``) at the slow corner and 0.940 and 0.944 ns at the fast
one. The rest, about 0.22 ns, is the 5% derate acting on two trees of
2.2 ns each. The clocks enter at their own ports and share no clock path,
so no reconvergence credit takes it back, at the tree stage or at sign-off.

At the fast corner the same derates cost the crossings' hold about 0.094 ns.
Placement had repaired these paths' hold on ideal clocks to at least
+0.152 ns. Before its own repair the tree stage found 89 ``reg_clk`` to
``clk`` and 38 ``clk`` to ``reg_clk`` endpoints under the 0.15 ns margin at
fast (worst +0.046 and +0.031 ns), with the two clocks 0.022 ns apart at
most at any of these register pairs. The repair mended them with delay cells
on the register outputs and D pins that the long decode paths share. It
added 31 delay cells on crossing paths and resized 24, each from
``dlygate4sd1`` or ``sd2`` to ``sd3``, which gives some 0.14 ns at fast for
0.4 ns at slow. The worst ``reg_clk`` to ``clk`` setup fell from +0.567 to
+0.139 ns in that repair, and the setup repair after it returned +0.311 ns.

Release 1.1 had moved the crossings' hold repair to placement because the
tree balances the two clocks at the register file. It does balance them,
but no balance removes the derate of two unrelated trees.

Fix
---

Placement now repairs the crossings' hold 0.10 ns past the tree's crossing
hold margin (0.25 ns in place of 0.15 ns). The 0.10 ns is the derates'
share at the fast corner: 5% early against 5% late on about 0.95 ns of
insertion for each clock. The delay cells are then in place before
placement repairs setup, and the placed slack includes them. The tree stage
added 4 delay cells on crossing paths and resized 6.

The same endpoint in the new build:

.. code-block:: text

   u_regfile.cfg_wdata[88]$_DFFE_PP0P_/D   placed +0.867   tree +1.050   global route +1.048   signed off +1.075

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 26

   * - build
     - crossing setup loss from placement (ns)
     - delay cells the tree adds / resizes on crossings
     - top sign-off setup / hold (ns)
     - other checks
   * - release 1.2 (commit 8ccb73e)
     - 0.660, miss
     - 31 / 24
     - +0.802 / +0.136
     - all held
   * - 1: the tree builds ``reg_clk`` without waiting for ``clk``
       (``-no_tree_balance``), and the root chain alone balances it at the
       register file (13 ``buf_4``)
     - 0.236
     - 33 / 24
     - +0.822 / +0.122
     - all held, global route own hold with 0.002 ns headroom
   * - 2: placement repairs the crossings' hold 0.10 ns further (chosen)
     - 0.254
     - 4 / 6
     - +0.722 / +0.119
     - all held, global route own hold with 0.029 ns headroom
   * - 3: both
     - 0.004
     - 2 / 7
     - +1.182 / +0.127
     - tree own hold misses, 0.160 ns lost against 0.15 at
       ``u_cltu_decoder.out_select`` from ``frm_ready``

The first attempt left the clocks about as far apart as the release did
(0.084 ns at the slow corner, flat), and it passed the record, but the tree
still added and resized as many delay cells as before. Its figure came from where the later repairs happened to land,
not from the cause. The third attempt lost almost nothing on the crossings
and kept ``reg_clk`` within 0.061 ns of ``clk`` at the register file at
sign-off, but it missed the top's tightest check, which had 0.010 ns of
headroom in the release.

With the second attempt the tree builder delays ``reg_clk`` on its own
(CTS-0957) until it ends 0.134 ns after ``clk`` at the register file on the
tree stage's estimate, and the root chain can only add delay, so it adds
none. Measured flat on the routed layout, ``reg_clk`` now reaches the
register file 0.182 ns after ``clk`` at the slow corner and 0.084 ns at the
fast one, where the release measured 0.091 and 0.051 ns. The clock check
reports this figure without a limit. The late ``reg_clk`` eases the hold of
the ``reg_clk`` to ``clk`` paths, whose setup binds, and takes from the
hold of the other direction, whose setup has about 2 ns to spare.

Other seeds
~~~~~~~~~~~

The flow pins seed 1, and every figure above is from it. We built each
attempt and the release flow at seeds 2 and 3 as well, and recorded them
the same way. The release flow misses nothing at either of those seeds, so
its miss is specific to seed 1, and the chosen change trades it for misses
in two other checks at each of the other seeds:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - flow
     - seed 1
     - seed 2
     - seed 3
   * - release 1.2
     - placement crossing setup, 0.660 against 0.50
     - none (crossing loss 0.304)
     - none (0.295)
   * - 1: root chain alone
     - none (0.236)
     - none (0.240)
     - none (0.372)
   * - 2: placement repair (chosen)
     - none (0.254)
     - global route crossing setup, 0.189 against 0.10; routed boundary
       hold, 0.059 against 0.05 (0.299)
     - routed and ECO boundary hold, 0.055 against 0.05 (0.399)
   * - 3: both
     - tree own hold, 0.160 against 0.15 (0.004)
     - floorplan own setup, 1.333 against 1.30; global route crossing
       setup, 0.166 against 0.10 (0.414)
     - none (0.442)

The figure in brackets is the crossing class's loss from placement to
sign-off. The boundary hold after routing had 0.021 ns of headroom in the
release, and its misses here are on the scan input of partition 3 and the
read data of partition 0. We did not trace the misses at seeds 2 and 3. The
first attempt holds every check at all three seeds, but the tree adds as
many delay cells on the crossings as in the release, so its margin at
seed 1 does not come from the cause found above.

While searching for the cause we ran the tree stage's script alone on
trial placements. With 0.15 ns in place of 0.10 ns, placement's later setup
repair took back part of the padding, and the tree's repair then upsized
delay cells again (0.99 ns lost at ``u_regfile.resp_rdata[13]`` on the tree
stage's estimate). The allowance is therefore the derates' share and no
more.

Results
-------

.. list-table:: Crossing class, largest loss to sign-off in each window (ns)
   :header-rows: 1

   * - stage
     - setup margin
     - setup, release 1.2
     - setup, this build
     - hold margin
     - hold, release 1.2
     - hold, this build
   * - placement
     - 0.50
     - 0.660 (miss)
     - 0.254
     - 0.40
     - 0.080
     - 0.107
   * - clock tree
     - 0.30
     - 0.053
     - -0.009
     - 0.15
     - 0.028
     - 0.029
   * - global route
     - 0.10
     - 0.021
     - -0.027
     - 0.15
     - 0.075
     - 0.064
   * - detailed route
     - 0.05
     - -0.012
     - -0.050
     - 0.05
     - 0.007
     - 0.007
   * - ECO
     - 0.05
     - -0.017
     - -0.029
     - 0.05
     - 0.009
     - 0.007

Sign-off classes 468 endpoints as crossing for setup and 122 for hold in
this build, 474 and 166 in the release, because each endpoint takes the
class of its worst path.

.. list-table:: The top, release 1.2 against this build
   :header-rows: 1

   * - figure
     - release 1.2
     - this build
   * - stage and class checks held (both levels)
     - 64 of 65
     - 65 of 65
   * - sign-off setup, worst (slow)
     - +0.802 ns, ``u_regfile.hysteresis[3]``
     - +0.722 ns, ``u_channel_select.best_snr[12]``
   * - sign-off setup, worst crossing endpoint
     - +0.802 ns
     - +1.030 ns
   * - sign-off hold, worst (fast)
     - +0.136 ns, frame buffer ``A_DIN[21]``
     - +0.119 ns, alignment buffer ``A_BM[24]``
   * - delay cells on crossing paths: placed, after the tree, routed
     - 42, 73, 74
     - 81, 84, 87
   * - cells and cell area, placed
     - 8,825, 164,415 um2
     - 8,925, 165,406 um2
   * - cells and cell area, routed
     - 10,065, 177,561 um2
     - 10,016, 176,356 um2
   * - ``reg_clk`` after ``clk`` at the register file, flat, slow / fast
     - 0.091 / 0.051 ns
     - 0.182 / 0.084 ns
   * - core-domain skew and largest insertion, flat, slow
     - 0.283 ns, 2.202 ns
     - 0.378 ns, 2.146 ns
   * - edges over at global route, router violations
     - 0, 0
     - 0, 0

The delay cells are counted on the worst setup path at slow and the worst
hold path at fast of every endpoint between the two clocks, in the flow's
own timing. The release's three tightest checks have more headroom now:
own hold at the tree 0.081 ns (0.010 in the release), own hold at global
route 0.029 ns (0.026) and boundary hold after routing 0.030 ns (0.021).
Two others have less: the placement's own setup keeps 0.069 ns (0.423), at
``u_frame_output.sent_count[0]`` from ``frm_ready``, and boundary hold at
global route 0.035 ns (0.066).

The floorplan check passes on both levels (``make check-floorplan``), and
the clock check passes at all three corners (``make clock-tcdemod``).

Not checked
-----------

- Sign-off ran ``--only slack`` at both levels, on the partition once. The
  other sign-off checks (DRC, LVS, antennas, IR, electrical, clocks and the
  rest) were not run on this layout, nor were the project's own checks
  other than the floorplan and clock checks, CI or the kit's extra decks.
- The partition was not rebuilt. Seeds 2 and 3 were recorded but their
  misses not traced, and no other seed was tried.
- ``correlation.rst`` is still that of the release 1.2 run. The record of
  this build was written outside the repository, because its sign-off
  runs were partial.
