TCDEM integration notes
=======================

TCDEM is a hard block in a strip of about 5:1 that sits between the RF front
end on its south side and the command decoder on its north side. It takes
complex samples from the receiver's four inputs along the south edge and
delivers decoded TC frames and status along the north edge. Software reaches
its registers over AXI4-Lite, also on the north edge. Every port and register
is specified in the TCDEM interface, and the floorplan and the derivation of
the budgets below are in the TCDEM specification (Floorplan, Sizes and
margins).

The tables between ``begin generated`` and ``end generated`` comments are
written by ``make integration-notes`` (``scripts/integration_figures.py``)
from the routed layouts, the read-back of the hand-off views, the flat clock
and floorplan checks and each level's sign-off run. The list below names
the build and its inputs, and each table the run it comes from. The text
around the tables gives rules, not measured figures, so it stays true when
they are refreshed.

.. begin generated sources

The tables below were written from the layouts in build at commit bead18f:

- routed DEFs ``build/tcdemod/6_final.def`` and ``build/demod/6_final.def``;
- hand-off views ``build/tcdemod/views`` and ``build/demod/views``, read back into ``build/readback``;
- flat clock and floorplan checks in ``build/checks/phys/clock`` and ``build/checks/phys/channels``;
- sign-off runs ``build/signoff/tcdemod`` and ``build/signoff/demod``.

.. end generated sources

Outline
-------

From west to east the strip holds partitions 0 and 1 (placed R0), the top's
own column, and partitions 2 and 3 (mirrored, MY). Every partition is the
same hardened ``demod``, and the top's views contain all four, so the chip
needs only the views of ``tcdemod``.

.. begin generated outline

===========  ===================  ==========  ======  =================  =======================
level        die (um)             area (mm2)  aspect  outline goal       GDS beyond the die (um)
===========  ===================  ==========  ======  =================  =======================
``tcdemod``  5,493.60 x 1,092.42  6.001       5.03:1  6.010 mm2 at most  0.00
``demod``    1,190.40 x 994.14    1.183       1.20:1  1.185 mm2 at most  0.00
===========  ===================  ==========  ======  =================  =======================

Dies from the routed DEFs, GDS extent from the read-back (``make readback-LEVEL``). The channels measure 39.84 um between partitions 0 and 1 and 39.84 um between partitions 2 and 3 (``make check-channels``).

.. end generated outline

The last column gives how far the GDS reaches past the die area that the
abstract declares. Until it reads 0, the chip must keep that much clear
around the block's outline.

Clocks
------

===========  ==================  ==============  ============================
pin          ``func``            ``shift``       source
===========  ==================  ==============  ============================
``clk``      140 MHz (7.142 ns)  20 MHz (50 ns)  receiver clock generator
``reg_clk``  70 MHz (14.284 ns)  20 MHz (50 ns)  ``clk`` divided by 2 in the
                                                 receiver clock generator
===========  ==================  ==============  ============================

The rising edges of ``reg_clk`` must coincide with every other rising edge
of ``clk`` at the block's pins. Either phase of the divider serves, because
every path between the two clocks is timed at one ``clk`` period.

The two pins' rising edges must be within 0.3 ns of each other at every
corner, divider and clock buffers included. The block's constraints reserve
that skew in the uncertainty between the two clocks (0.5 ns setup and
0.35 ns hold, against 0.2 ns and 0.05 ns within a clock). A larger skew
comes straight out of the slack of the register file's crossing paths, and
a slower clock does not help the hold side.

Both clocks are timed with a 50% duty cycle, and only rising edges are used.
Jitter is covered by the 0.2 ns setup uncertainty.

The insertion delay from the ``clk`` pin is measured flat, with both levels'
netlists and parasitics, at every corner. The limit is 5.1 ns at the
partition registers and the skew limit 0.7 ns over the core domain. The
``reg_clk`` tree is balanced to the ``clk`` tree at the register file, and
the last column gives the mean arrival of the ``reg_clk`` registers after
that of the top's own ``clk`` registers. Skew between the pins adds to it.

.. begin generated clocks

======  =====================================  ===============  =====================  ========================================  ====================================
corner  insertion at partition registers (ns)  skew there (ns)  core-domain skew (ns)  ``clk`` pin to partition clock pins (ns)  ``reg_clk`` after ``clk``, mean (ns)
======  =====================================  ===============  =====================  ========================================  ====================================
slow    2.136 to 2.278                         0.142            0.186                  0.895 to 0.923                            +0.176
typ     1.367 to 1.471                         0.104            0.133                  0.585 to 0.618                            +0.096
fast    0.920 to 1.013                         0.094            0.132                  0.400 to 0.435                            +0.080
======  =====================================  ===============  =====================  ========================================  ====================================

Insertion and skew from the flat clock check (``make check-clock-flat``), the partitions' clock pins and the register clocks from the read-back of the top's views (``make readback-tcdemod``).

.. end generated clocks

The port budgets below count from the mean clock arrival at the block's own
registers, so the chip balances its registers on these paths to the block's
registers rather than to its clock pins. The timing views carry these
latencies in their arcs.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Both
are active low and may be asserted and released at any time without regard
to the clocks, alone or together, in either order. The edge-by-edge
sequences are in the TCDEM interface (Clocks and resets, Requests against
resets). The chip must keep to these rules:

- ``clk`` runs while ``rst_n`` is low, and ``rst_n`` stays low for at least
  three ``clk`` cycles. A shorter pulse is either missed whole or taken
  whole.
- ``reg_clk`` runs from before ``reg_rst_n`` rises until the port leaves
  reset, four ``reg_clk`` edges later. Any pulse on ``reg_rst_n`` that
  meets the cells' minimum pulse width resets the register domain.
- Software waits for ``CORE_STATUS.CORE_RESET`` to read 0 before it
  programs the channels.
- ``test_mode`` and ``scan_en`` are held low in functional operation.

Both reset pins are bounded at one ``clk`` period, without clock latency,
and have no hold check.

Pins
----

Samples enter on the south edge, below the partition that takes them. The
frame stream, status, AXI4-Lite port, clocks and resets are on the north
edge over the top column, east of the alignment buffer. Scan and the test
controls are on the west end: ``test_mode``, ``scan_en`` and chains 0 to 7,
18 and 19 at the north band's height, chains 8 to 17 at the south band's.
North and south pins are on Metal4 and west pins on Metal3.

.. begin generated pins-tcdemod

=====  =====================  =========  =====  ============================  ======
edge   pins                   direction  count  position along the edge (um)  layer
=====  =====================  =========  =====  ============================  ======
north  ``sts_carrier_lock``   output     4      2905.92 to 2908.80            Metal4
north  ``sts_channel``        output     2      2909.76 to 2910.72            Metal4
north  ``sts_channel_valid``  output     1      2911.68                       Metal4
north  ``sts_decoding``       output     1      2912.64                       Metal4
north  ``sts_frame_pending``  output     1      2913.60                       Metal4
north  ``sts_symbol_lock``    output     4      2914.56 to 2917.44            Metal4
north  ``clk``                input      1      2918.40                       Metal4
north  ``rst_n``              input      1      2919.36                       Metal4
north  ``reg_clk``            input      1      2920.32                       Metal4
north  ``reg_rst_n``          input      1      2921.28                       Metal4
north  ``frm_data``           output     8      2922.24 to 2928.96            Metal4
north  ``frm_last``           output     1      2929.92                       Metal4
north  ``frm_ready``          input      1      2930.88                       Metal4
north  ``frm_valid``          output     1      2931.84                       Metal4
north  ``s_axi_araddr``       input      15     2932.80 to 2946.24            Metal4
north  ``s_axi_arprot``       input      3      2947.20 to 2949.12            Metal4
north  ``s_axi_arready``      output     1      2950.08                       Metal4
north  ``s_axi_arvalid``      input      1      2951.04                       Metal4
north  ``s_axi_awaddr``       input      15     2952.00 to 2965.44            Metal4
north  ``s_axi_awprot``       input      3      2966.40 to 2968.32            Metal4
north  ``s_axi_awready``      output     1      2969.28                       Metal4
north  ``s_axi_awvalid``      input      1      2970.24                       Metal4
north  ``s_axi_bready``       input      1      2971.20                       Metal4
north  ``s_axi_bresp``        output     2      2972.16 to 2973.12            Metal4
north  ``s_axi_bvalid``       output     1      2974.08                       Metal4
north  ``s_axi_rdata``        output     32     2975.04 to 3004.80            Metal4
north  ``s_axi_rready``       input      1      3005.76                       Metal4
north  ``s_axi_rresp``        output     2      3006.72 to 3007.68            Metal4
north  ``s_axi_rvalid``       output     1      3008.64                       Metal4
north  ``s_axi_wdata``        input      32     3009.60 to 3039.36            Metal4
north  ``s_axi_wready``       output     1      3040.32                       Metal4
north  ``s_axi_wstrb``        input      4      3041.28 to 3044.16            Metal4
north  ``s_axi_wvalid``       input      1      3045.12                       Metal4
south  ``smp0_valid``         input      1      733.92                        Metal4
south  ``smp0_i``             input      12     873.12 to 936.48              Metal4
south  ``smp0_q``             input      12     874.08 to 935.52              Metal4
south  ``smp1_valid``         input      1      1964.16                       Metal4
south  ``smp1_i``             input      12     2103.36 to 2166.72            Metal4
south  ``smp1_q``             input      12     2104.32 to 2165.76            Metal4
south  ``smp2_i``             input      12     3326.88 to 3390.24            Metal4
south  ``smp2_q``             input      12     3327.84 to 3389.28            Metal4
south  ``smp2_valid``         input      1      3529.44                       Metal4
south  ``smp3_i``             input      12     4557.12 to 4620.48            Metal4
south  ``smp3_q``             input      12     4558.08 to 4619.52            Metal4
south  ``smp3_valid``         input      1      4759.68                       Metal4
west   ``scan_in``            input      20     1.68 to 1087.38               Metal3
west   ``scan_out``           output     20     10.08 to 1074.78              Metal3
west   ``scan_en``            input      1      1088.64                       Metal3
west   ``test_mode``          input      1      1089.90                       Metal3
=====  =====================  =========  =====  ============================  ======

From the routed DEF of ``tcdemod``. Positions are pin centres, from the west end on the north and south edges and from the south end on the others.

.. end generated pins-tcdemod

The partition's own pins are listed for its abstract. The top places
partitions 2 and 3 mirrored, so their north pin groups lie at the west end
of their outlines.

.. begin generated pins-demod

=====  =====================  =========  =====  ============================  ======
edge   pins                   direction  count  position along the edge (um)  layer
=====  =====================  =========  =====  ============================  ======
north  ``cfg_addr``           input      10     595.68 to 604.32              Metal4
north  ``cfg_rd``             input      1      605.28                        Metal4
north  ``cfg_rdata``          output     32     606.24 to 643.68              Metal4
north  ``cfg_wdata``          input      32     633.12 to 670.56              Metal4
north  ``cfg_ack``            output     1      636.00                        Metal4
north  ``cfg_wr``             input      1      666.72                        Metal4
north  ``scan_en``            input      1      667.68                        Metal4
north  ``stat_carrier_lock``  output     1      668.64                        Metal4
north  ``stat_snr``           output     16     671.52 to 747.36              Metal4
north  ``stat_squelch``       output     1      672.48                        Metal4
north  ``stat_symbol_lock``   output     1      673.44                        Metal4
north  ``sym_valid``          output     1      674.40                        Metal4
north  ``clk``                input      1      675.36                        Metal4
north  ``scan_out``           output     4      684.00 to 690.72              Metal4
north  ``rst_n``              input      1      693.60                        Metal4
north  ``test_mode``          input      1      706.08                        Metal4
north  ``sym_data``           output     8      737.76 to 753.12              Metal4
north  ``stat_snr_valid``     output     1      755.04                        Metal4
north  ``scan_in``            input      4      1164.96 to 1169.76            Metal4
south  ``smp_valid``          input      1      732.96                        Metal4
south  ``smp_i``              input      12     872.16 to 935.52              Metal4
south  ``smp_q``              input      12     873.12 to 934.56              Metal4
=====  =====================  =========  =====  ============================  ======

From the routed DEF of ``demod``. Positions are pin centres, from the west end on the north and south edges and from the south end on the others.

.. end generated pins-demod

Port timing
-----------

Budgets hold in ``func``. Every delay counts from the mean clock arrival at
the block's registers, and every minimum delay is 0. The block is timed
with an ``sg13g2_buf_2`` driving each input, clocks included, and 20 fF on
each port. Every output is driven from a register. In ``shift`` every port,
``scan_en`` included, has input and output delays of 20 ns (40% of the
50 ns period).

Slack is that of the worst port of each row: setup at the slow corner, and
hold at the worst of the slow, typical and fast corners, because the SRAMs'
hold is worst at slow. The reset pins, whose zero delay only names their
clock, are left out.

.. begin generated ports-tcdemod

====================  ===  =============  ===========  ===========  ======================  =============================
ports                 dir  count          clock        budget (ns)  setup slack, slow (ns)  hold slack, worst corner (ns)
====================  ===  =============  ===========  ===========  ======================  =============================
``frm_ready``         in   1              ``clk``      3.2          +0.807                  +0.410 (fast)
``smpN_*``            in   100            ``clk``      2.9          +1.949                  +0.301 (fast)
``scan_in``           in   19             ``clk``      1            +2.121                  +0.330 (fast)
``frm_*``, ``sts_*``  out  23             ``clk``      3.2          +1.448                  +0.275 (fast)
``scan_out``          out  19             ``clk``      1            +2.014                  +0.411 (fast)
``s_axi_*``           in   77, 14 unread  ``reg_clk``  7.1          +1.086                  +0.305 (fast)
``scan_in``           in   1              ``reg_clk``  1            +11.089                 +0.431 (fast)
``s_axi_*``           out  41             ``reg_clk``  7.1          +3.634                  +0.367 (fast)
``scan_out``          out  1              ``reg_clk``  1            +11.424                 +0.551 (fast)
====================  ===  =============  ===========  ===========  ======================  =============================

Budgets as the handed-off ``tcdemod_func.sdc`` gives them, slack from the read-back of ``tcdemod``'s views (``make readback-tcdemod``).

.. end generated ports-tcdemod

The partition's ports against its own budgets, which the top's crossings of
the strip are derived from:

.. begin generated ports-demod

==============================================  ===  =====  =======  ===========  ======================  =============================
ports                                           dir  count  clock    budget (ns)  setup slack, slow (ns)  hold slack, worst corner (ns)
==============================================  ===  =====  =======  ===========  ======================  =============================
``cfg_*``, ``scan_in``                          in   48     ``clk``  4.64         +0.814                  +0.127 (fast)
``smp_*``                                       in   25     ``clk``  4.29         +1.301                  +0.214 (fast)
``cfg_*``, ``scan_out``, ``stat_*``, ``sym_*``  out  66     ``clk``  4.64         +1.155                  +0.212 (fast)
==============================================  ===  =====  =======  ===========  ======================  =============================

Budgets as the handed-off ``demod_func.sdc`` gives them, slack from the read-back of ``demod``'s views (``make readback-demod``).

.. end generated ports-demod

Power
-----

The block has one supply, ``VDD``, with ground ``VSS``, at 1.08 to 1.32 V
across the corners (1.2 V typical). Its supply pins are the straps of its
TopMetal2 grid, which run east to west along the strip. The partitions
have their own grid on Metal5 and TopMetal1 and are joined to the top's
grid from TopMetal2, so the chip sees only the TopMetal2 straps.

Static IR drop inside the block is at most 3% of the supply on each rail,
measured from the TopMetal2 straps. The drops of the two levels add, so
each level has a share of 1.5%. The chip's own drop up to the straps is
outside those 3%.

.. begin generated power

===========  ======================  =====  ===================  =========================
level        static IR drop          share  power, typical (mW)  sign-off run
===========  ======================  =====  ===================  =========================
``demod``    VDD 0.049%, VSS 0.058%  1.5%   36.3                 ``build/signoff/demod``
``tcdemod``  VDD 0.149%, VSS 0.146%  1.5%   157.7                ``build/signoff/tcdemod``
===========  ======================  =====  ===================  =========================

From each level's sign-off run. The partition's figures are for one copy.

.. end generated power

Scan
----

The block has 20 scan chains, each a full chain from its ``scan_in`` pin to
its ``scan_out`` pin on the west end. In ``shift`` the tester drives both
clocks at 20 MHz with ``test_mode`` and ``scan_en`` high. ``test_mode``
holds every synchronized reset inactive, and ``scan_en`` opens every clock
gate. Capture runs at the shift frequency with ``scan_en`` low and
``test_mode`` high. Only ``func`` and ``shift`` are timed. No chain mixes
the two clocks, and the SRAMs are not tested by scan.

.. begin generated scan

========  ===================================  ===========  ===================
chains    registers                            clock        flops in each chain
========  ===================================  ===========  ===================
0 to 15   partition N holds chains 4N to 4N+3  ``clk``      1,080 to 1,080
16 to 18  top, core domain                     ``clk``      499 to 501
19        top, register domain                 ``reg_clk``  130
========  ===================================  ===========  ===================

Traced on the routed DEFs by the floorplan check (``make check-channels``). The longest chain, 1,080 flops, loads in 54.0 us at 20 MHz.

.. end generated scan

What the chip provides
----------------------

- ``clk`` and the divided ``reg_clk`` as above, with their rising edges
  within 0.3 ns at the block's pins.
- Reset drivers that meet the rules above, ``clk`` running while ``rst_n``
  is low, and ``test_mode`` and ``scan_en`` tied low outside scan test.
- Drivers at least as strong as ``sg13g2_buf_2`` on every input, and no
  more than 20 fF on any output.
- Supply to every TopMetal2 strap of the block, with the chip's own drop up
  to those straps kept outside the block's share.
- No chip routing over the block's outline, and the clearance that the
  outline table gives. The block's signals use Metal1 to Metal5, and
  TopMetal1 and TopMetal2 carry its supply grid.
- Memory test, if the chip needs it. The SRAMs' BIST ports are tied off
  inside the block.

Hand-off views
--------------

``make demod`` and ``make tcdemod`` build the views from a clean checkout
into ``build/demod/views`` and ``build/tcdemod/views``.

==============================  ===============================================
view                            contents
==============================  ===============================================
``LEVEL.gds``                   the level with its cells and SRAMs merged in,
                                and at the top the four partitions
``LEVEL.lef``                   abstract with pins, obstructions over every
                                layer the level uses and its supply pins
``LEVEL_slow.lib``,             timing views at ``slow_1p08V_125C``,
``LEVEL_typ.lib``,              ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, each
``LEVEL_fast.lib``              written in a session of its own
``LEVEL.v``                     routed netlist with the scan chains
``LEVEL_slow.spef`` and the     parasitics of each corner, the flow's
others                          extraction scaled by 1.12 at slow, 1.0 at
                                typical and 0.88 at fast
``LEVEL_func.sdc``,             the constraints of each mode as the flow read
``LEVEL_shift.sdc``             them, written out with every value resolved
==============================  ===============================================

The timing views are written from constraints without the input driving
cells, because the chip supplies its own drivers. The handed-off SDC names
no library on its driving cells, so it reads at every corner.

Each level's views are read back in fresh OpenROAD sessions, as the chip
would read them, by ``make readback-demod`` and ``make readback-tcdemod``
(run record "Hand-off views read back"). Every session reads at every
corner, the abstracts, timing views and netlists agree on every port, and
each GDS lies inside its abstract's outline.
