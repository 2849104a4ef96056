Core reset trees
================

The core reset reaches 4,259 reset pins in each partition, from the output
gate of ``u_reset_sync``, and at the top 985 reset pins of the top's own
registers (``core_rst_n``) and the four partitions' ``rst_n`` pins
(``partition_rst_n``), both from ``u_core_reset``. Each of these nets is
now distributed through a buffer tree that the flow builds once, at
placement, and that the later repairs leave as it is. We built both levels
with the trees and compared them with a build of commit 975d6c5, the last
without them (the release 1.1 flow). Both were timed by ``signoff run
--only slack`` and recorded by ``make correlation-record``, and the top of
both was built from the same synthesized netlist.

Cause
-----

Synthesis leaves each reset net unbuffered: one gate drives every pin in
the partition, and one buffer every pin of ``core_rst_n``.
Without a tree of its own, the timing-driven placement and the repairs of
each stage buffered it as they buffer any long net: chains of buffers and
inverter pairs that grew from 754 buffers and 19 levels at placement to
843 buffers and 23 levels after global route in the partition, and from
202 to 245 buffers and 16 to 25 levels at the top. Each repair resized and
rebuffered them, so the removal slack that one stage had judged moved at
the next, and the worst recovery path at the top ran through 22 buffers.
In that build these paths set the partition's hold losses after the
tree::

    clock tree    inside hold  loss 0.131 ns at u_snr_estimator.power[8]$_DFFE_PP0P_/RESET_B
    global route  inside hold  loss 0.128 ns at u_cic.delay_q[3][4]$_DFFE_PP0P_/RESET_B
    routed        inside hold  loss 0.014 ns at u_cic.comb_i[36]$_DFFE_PP0P_/RESET_B

Fix
---

``flow/lib/reset_tree.tcl`` finds each reset net by query: a net driven by
a flop of the synchronizer, or by a gate that such a flop feeds through
buffers, whose loads reach asynchronous clears or block pins through
buffers. Placement builds the tree on the wire-length places, after the
scan chains are stitched and before the timing-driven placement, whose own
buffering would otherwise take the net first:

- Any buffers on the net are taken out, and the loads are cut into groups
  of at most 8, the kit Liberty's fanout limit, by halving along the wider
  side. A buffer goes at each group's centre, and the buffers are grouped
  the same way until one remains, which stands beside the synchronizer's
  gate.
- Each buffer is the smallest of the logic list's buffers whose drive
  resistance times its load (pin capacitance and a star of wires from the
  buffer) is within 0.2 ns.
- An edge longer than the repeater spacing gets repeaters along it. The
  spacing of least delay for a chain of one buffer, sqrt(2 (t0 + R Cin) /
  (r c)), is 912 um for ``sg13g2_buf_8`` and 911 um for ``sg13g2_buf_16``
  on the slow corner's estimate (1.1 ohm/um, 0.195 fF/um). The partition
  uses ``sg13g2_buf_8`` and has no edge that long. The top uses
  ``sg13g2_buf_16``, because the partition resets run 1 to 2.5 mm along the
  strip against their 1.6 ns bound, and the two far partitions get two
  repeaters each.

The tree's buffers and nets are then marked dont-touch. The tree stage,
global route and the ECO first compare every reset pin's recovery with the
stage's setup margin and its removal with the hold margin (at the top, the
own class for the clears and the boundary class for the partition pins),
and lift the mark only from the buffers and nets of a path that misses,
with a line in the log. After their repairs each stage logs the tree as
unchanged or lists what changed, and writes the depth, largest fanout,
buffers and the worst recovery (slow corner) and removal (each corner the
stage times) with their paths to ``reports/STAGE.reset.txt`` and
``STAGE.reset.rpt``. The diodes at the top's partition edges and the
antenna repair at global route need the mark lifted for a moment, because
a diode cannot join a marked net.

In this build no path was released and every stage logged its trees as
unchanged::

    reset tree: 612 buffers on _00119_, repeaters every 912 um
    reset tree at 5_3_eco: held, every recovery and removal within the margins
    reset tree at 5_3_eco: unchanged, 613 entries
    tree_0 recovery_slow_ns 4.873 to u_matched_filter.in_sample[10]$_DFFE_PP0P_/RESET_B
        from u_reset_sync.stage2$_DFF_PN0_/Q through 5 buffers

The partition's tree holds 9 ``sg13g2_buf_16``, 18 ``sg13g2_buf_8``, 503
``sg13g2_buf_4`` and 82 ``sg13g2_buf_2``. The top's ``core_rst_n`` tree
holds 146 buffers in five levels and its ``partition_rst_n`` tree five
``sg13g2_buf_16``.

Before and after
----------------

The build of 975d6c5 was timed at each stage by the same report on its databases,
with each stage's own parasitics (the routed figures on the flow's
extraction of the routed database, the ECO on the final extraction). Its
walk passes through inverter pairs as well as buffers, so its buffer
counts include the synthesized inverter that feeds the reset's logic loads.
The floorplan has the synthesized netlist in both builds, with no wires
and no tree, and its recovery figures only show the unbuffered net.
Recovery is at the slow corner and removal at slow / typical / fast; the
placement stage times slow (and fast at the top) only.

.. table:: Partition reset tree (ns)

   ==========  =============  ========  =================  =============  ========  =====================
   stage       before:        recovery  removal            after:         recovery  removal
               buffers,
               depth, fanout                               buffers,
                                                           depth, fanout
   ==========  =============  ========  =================  =============  ========  =====================
   floorplan   0, 0, 4260     -173.579                     0, 0, 4260     -173.579
   placement   754, 19, 8     +1.804    +0.780             612, 5, 8      +4.860    +1.428
   tree        771, 21, 8     +1.268    +0.664 / +0.347    612, 5, 8      +4.693    +1.299 / +0.711
                                        / +0.217                                    / +0.457
   global      843, 23, 8     +1.001    +0.753 / +0.422    612, 5, 8      +4.738    +1.293 / +0.760
   route                                / +0.258                                    / +0.484
   routed      843, 23, 8     +1.610    +0.678 / +0.379    612, 5, 8      +4.873    +1.227 / +0.737
                                        / +0.233                                    / +0.480
   ECO         843, 23, 8     +1.610    +0.678 / +0.379    612, 5, 8      +4.873    +1.227 / +0.737
                                        / +0.233                                    / +0.480
   sign-off                   +1.661    +0.671 / +0.376                   +4.880    +1.225 / +0.736
                                        / +0.231                                    / +0.480
   ==========  =============  ========  =================  =============  ========  =====================

.. table:: Top reset trees (ns)

   ==========  ======================  ========  =================  =================  ========  =================
   stage       before:                 recovery  removal            after:             recovery  removal
               ``core_rst_n``                                       ``core_rst_n``
   ==========  ======================  ========  =================  =================  ========  =================
   floorplan   4, 2, 987               -35.416                      2, 1, 987          -35.416
   placement   202, 16, 8              +1.102    +1.077 / +0.361    146, 5, 8          +3.989    +1.615 / +0.562
   tree        233, 22, 8              +0.935    +1.222 / +0.677    146, 5, 8          +3.808    +1.529 / +0.838
                                                 / +0.427                                        / +0.505
   global      245, 25, 8              +0.371    +1.372 / +0.806    146, 5, 8          +3.549    +1.627 / +0.966
   route                                         / +0.496                                        / +0.575
   routed      245, 25, 8              +1.035    +1.343 / +0.786    146, 5, 8          +4.117    +1.518 / +0.863
                                                 / +0.487                                        / +0.519
   sign-off                            +1.080    +1.334 / +0.781                       +4.125    +1.517 / +0.863
                                                 / +0.485                                        / +0.520
   ==========  ======================  ========  =================  =================  ========  =================

The ECO changed neither top tree, in either build, so its figures are those
of the routed stage. The worst recovery path at the top passes five tree
buffers and one buffer that placement put between the synchronizer's flop
and its output gate.

.. table:: Partition resets at the top, slack against the 1.6 ns bound (ns)

   ==========  ==================  =======  ==================  =======
   stage       before: buffers,    slack    after: buffers,     slack
               depth, fanout                depth, fanout
   ==========  ==================  =======  ==================  =======
   floorplan   0, 0, 4             +1.040   0, 0, 4             +1.056
   placement   7, 4, 2             +0.397   5, 3, 4             +0.209
   tree        7, 4, 2             +0.350   5, 3, 4             +0.174
   global      7, 4, 2             +0.409   5, 3, 4             +0.311
   route
   routed      7, 4, 2             +0.399   5, 3, 4             +0.318
   sign-off                        +1.288                       +1.260
   ==========  ==================  =======  ==================  =======

Before, the partition resets ran through four inverters (``inv_8`` and
``inv_16``), which the estimates time about 0.2 ns faster than our
buffer repeaters. Sign-off reads both about 0.9 ns better than the routed
stage, so neither figure binds.

Hold losses after the tree, by class, from the correlation records (the
largest loss among the endpoints within 1 ns of the margin):

.. table:: Largest hold loss to sign-off (ns)

   ============  ========  ==========  ======  ===============================================
   stage         class     before      after   after, at
   ============  ========  ==========  ======  ===============================================
   clock tree    inside    0.131       0.129   ``u_costas_loop.multiplier_a[13]`` (``SCD``)
   clock tree    ports     0.073       0.061   ``u_matched_filter.history_pin[3]`` (``SCD``)
   global route  inside    0.128       0.093   ``u_regs.cic_shift[4]`` (``SCD``)
   global route  ports     0.078       0.088   ``u_matched_filter.history_pin[3]`` (``SCD``)
   routed        inside    0.014       0.010   ``u_timing_loop.correction[8]`` (``SCD``)
   routed        ports     0.010       0.005   ``port_cfg_addr[2]``
   clock tree    own       0.148       0.146   ``u_frame_output.sent_count[1]`` (``SCD``)
   clock tree    crossing  0.021       0.046   ``u_regfile.resp_rdata[20]``
   clock tree    boundary  0.147       0.087   ``u_demod3/cfg_wdata[14]``
   global route  own       0.141       0.107   ``sts_frame_pending``
   global route  crossing  0.076       0.060   ``u_regfile.cfg_wdata[72]``
   global route  boundary  0.158 miss  0.123   ``u_demod3/cfg_wdata[14]``
   routed        own       0.015       0.009   ``u_cltu_decoder.byte_index[1]`` (``SCD``)
   routed        crossing  0.009       0.011   ``u_regfile.s_axi_rdata[7]``
   routed        boundary  0.018       0.015   ``u_demod3/scan_in[1]``
   ============  ========  ==========  ======  ===============================================

No reset pin sets a class's loss after the tree any more. Over every
reset pin, the largest removal loss at the fast corner from each stage to
sign-off, from the stage timing that the records read:

.. table:: Largest removal loss to sign-off over the reset pins, fast corner (ns)

   ============  ==================  =================  ==================  =================
   stage         partition, before   partition, after   top, before         top, after
   ============  ==================  =================  ==================  =================
   clock tree    0.131               -0.002             0.303               -0.009
   global route  0.193               0.027              0.160               0.070
   routed        0.017               0.003              0.014               0.003
   ============  ==================  =================  ==================  =================

The record holds all 65 stage and class checks (26 in the
partition, 39 at the top). The one that the build of 975d6c5 leaves open, the
top's boundary hold at global route (0.158 ns against 0.15 at
``u_demod1/scan_in[1]``), holds in this build with 0.123 ns, and its row
is taken out of ``signoff/pending``. That scan input is not on a reset
tree; its loss changed with the placement around it.

.. table:: Both levels

   =====================================  =================  =================
   figure                                 before             after
   =====================================  =================  =================
   partition setup / hold at sign-off     +1.011 / +0.125    +0.921 / +0.158
   top setup / hold at sign-off           +0.690 / +0.126    +0.696 / +0.148
   partition utilization, routed          55.2%              55.4%
   partition cell area, routed (um2)      562,673            564,707
   top cell area, routed (um2)            170,142            170,877
   stage and class margins held           64 of 65           65 of 65
   reset timing to the tap tables, slow   +0.325             +1.691
   =====================================  =================  =================

The partition's worst setup at sign-off is now the scan input of chain 0
(``scan_in[0]`` to ``u_matched_filter.history_pin[3]/SCD``, +0.921 ns),
0.090 ns below the worst before, a register-port input. It stays
0.87 ns over the routed stage's margin.

Stages before the tree
----------------------

The tree is built at placement, so synthesis and the floorplan still see
each reset net as one gate driving every pin, and neither level closes
there. The record leaves synthesis's reset paths out. Its worst paths are
data paths under the synthesis wire estimate (-0.596 ns in the partition,
-1.403 ns at the top's own class), which the tree does not change. The
floorplan has no wires, and its recovery checks read -173.6 ns in the
partition and -35.4 ns at the top from the unbuffered nets.

The top's placement closes neither class either. Its boundary class is
bound by the partition resets at +0.209 ns against 0.50 (+0.397 before):
the synchronizer's flop and output gate take 0.56 ns of the 1.6 ns, and
2.3 mm to ``u_demod0`` at the placement estimate's 1.1 ohm/um take at
least 0.8 ns more with repeaters at the best spacing. The routed stage
reads +0.318 ns and sign-off +1.260 ns. Its own class reads +0.411 ns
against 0.70 (+0.653 before) on the selector's ``snr_q`` to ``best_snr``
paths, which the placement's setup repair left short; the tree stage
reads +0.534 ns on them and sign-off more.

CI places the top against the placed partition's views. Placed that way
(``make tcdemod-place`` with ``PARTITION_VIEWS`` on the placed abstract),
the partition resets read -0.197 ns at placement, against -0.173 ns on the
flow of 975d6c5 from the same netlists.

Checks
------

On this build:

- ``make check-floorplan``: 0 failed (partition utilization 52.9% placed).
- ``make check-reset-crossing`` on the synthesized and on the routed top:
  both pass.
- ``make check-reset-timing``: pass, worst setup slack +1.691 ns at slow,
  hold +0.684 ns at fast.
- ``make check-scan-demod`` and ``check-scan-tcdemod`` on the routed
  netlists: 4 and 20 chains delivered.
- ``make check-cells`` on both levels' synthesized and routed netlists: 4
  passed.
- ``make eq-demod``: equivalent.

Release 1.2 build
-----------------

The release 1.2 layouts (``release_1_2.rst``) carry the same trees on the
new top floorplan. Every stage of both levels logged its trees unchanged,
and none was released, from the placement through the ECO. At the top,
the scan nets' fixed buffers stand beside them on the bands.

.. list-table::
   :header-rows: 1

   * - tree, figure
     - placement
     - tree stage
     - global route
     - before the ECO
   * - partition: 612 buffers, depth 5, fanout 8; recovery (slow)
     - +4.860
     - +4.693
     - +4.738
     - +4.873
   * - partition: removal (fast)
     -
     - +0.457
     - +0.484
     - +0.480
   * - top ``core_rst_n``: 147 buffers, depth 5, fanout 8; recovery (slow)
     - +4.737
     - +4.538
     - +4.316
     - +4.749
   * - top ``core_rst_n``: removal (fast)
     - +0.456
     - +0.396
     - +0.433
     - +0.422
   * - top ``partition_rst_n``: 6 buffers, depth 3, fanout 4; against its
       1.6 ns bound (slow)
     - +0.228
     - +0.204
     - +0.312
     - +0.379

The worst removal paths are ``u_lock_detect.square_i[16]`` in the
partition and ``u_frame_output.sent_count[10]`` at the top, through five
and four buffers. The partition resets' bound is met at every stage, but
not with the placement's boundary margin of 0.50 ns (next section). In the
correlation record of that build no reset pin sets a class's largest loss
after the tree.

Not run
-------

No whole sign-off ran, only ``signoff run --only slack`` at each level, so
DRC, LVS, antennas, power, the bench, the four-state simulations and the
flat timing of ``make check-phys`` are unchecked on these layouts, and so
are CI's early sign-off runs. The top was built from the synthesized
netlist of 975d6c5, made against that build's partition views, so that
both builds differ only in the layout flow. No margin was changed.
