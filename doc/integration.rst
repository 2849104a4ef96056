TCDEM integration notes
=======================

TCDEM is a hard block of about 4.55 x 0.88 mm (an estimate until RTL freeze)
that sits between the RF front end on its south side and the command decoder
on its north side. It takes complex samples from the receiver's four inputs
along the south edge and delivers decoded TC frames and status along the
north edge. Software reaches its registers over AXI4-Lite, also on the north
edge. Every port and register is specified in ``interface.rst``, and the
floorplan and the derivation of the figures below are in
``specification.rst``.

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
every path between the two clocks is timed at one ``clk`` period. The two
pins' rising edges must be within 0.3 ns of each other at every corner,
divider and clock buffers included. The block reserves that skew in the
setup and hold uncertainty between the two clocks. A larger skew comes
straight out of the slack of the register file's crossing paths, and a
slower clock does not help the hold side.

Both clocks are timed with a 50% duty cycle. The block uses only rising
edges, so the duty cycle matters only for the cells' minimum pulse widths.
Jitter is covered by the 0.2 ns setup uncertainty of the block's own
constraints.

The block's timing views give the insertion delay from each clock pin to its
registers, about 3.9 ns at partition registers (estimate, at most 5.1 ns).
The port budgets below count from the mean clock arrival at the block's
registers, so the chip balances its own registers on these paths to the
block's registers rather than to its clock pins.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Both
are active low and may be asserted and released at any time without regard
to the clocks. They may be used alone or together, in either order.

- ``rst_n`` is sampled on ``clk``, so ``clk`` must run while it is low, and
  it must stay low for at least three ``clk`` cycles. The core logic enters
  reset four ``clk`` edges after ``rst_n`` falls and leaves it six edges
  after ``rst_n`` rises. ``frm_valid`` and the status outputs keep their
  values until then.
- ``reg_rst_n`` takes the AXI4-Lite port into reset at once, whatever the
  clock does, and any pulse that meets the cells' minimum pulse width
  resets the register domain. The port leaves reset four ``reg_clk`` edges
  after ``reg_rst_n`` rises, and ``reg_clk`` must run from before
  ``reg_rst_n`` rises until that release.
- Software can wait for ``CORE_STATUS.CORE_RESET`` to read 0 before it
  programs the channels.
- ``test_mode`` and ``scan_en`` must be held low in functional operation.

Pins
----

==========================================  ============  =====  ===========
pins                                        side          count  clock
==========================================  ============  =====  ===========
``smpN_i``, ``smpN_q``, ``smpN_valid``      south         100    ``clk``
``frm_data``, ``frm_valid``, ``frm_last``   north         10     ``clk``
``frm_ready``                               north         1      ``clk``
``sts_*``                                   north         13     ``clk``
``s_axi_*``                                 north         118    ``reg_clk``
``clk``, ``reg_clk``                        north centre  2
``rst_n``, ``reg_rst_n``                    north centre  2
``test_mode``, ``scan_en``                  west          2
``scan_in``, ``scan_out``                   west          40     ``clk``,
                                                                 ``reg_clk``
==========================================  ============  =====  ===========

The sample pins of input N lie below partition N, counted from the west.
Partitions 0 and 1 lie west of the top's column and partitions 2 and 3 east
of it, so the receiver's four input paths should be laid out in that order.

Port timing
-----------

Budgets hold at the slow corner in ``func``. Every delay counts from the
mean clock arrival at the block's registers, and every minimum delay is 0.

=========================================  ===========  ==========  ===========
ports                                      clock        input (ns)  output (ns)
=========================================  ===========  ==========  ===========
``smpN_i``, ``smpN_q``, ``smpN_valid``     ``clk``      2.9
``frm_ready``                              ``clk``      3.2
``frm_data``, ``frm_valid``, ``frm_last``  ``clk``                  3.2
``sts_*``                                  ``clk``                  3.2
``s_axi_*``                                ``reg_clk``  7.1         7.1
=========================================  ===========  ==========  ===========

The block is timed with an ``sg13g2_buf_2`` driving each input, clocks
included, and 20 fF on each output. Every output is driven from a register.
In ``shift`` every port, ``scan_en`` included, has input and output delays
of 20 ns (40% of the 50 ns period). In ``func`` the scan ports take the
budgets of the other ports on their clock (2.9 ns in and 3.2 ns out on
``clk``, 7.1 ns on ``reg_clk``).

What the chip provides
----------------------

- ``clk`` and the divided ``reg_clk`` as above, with their rising edges
  within 0.3 ns at the block's pins.
- Reset drivers that meet the widths above, ``clk`` running while
  ``rst_n`` is low, and ``test_mode`` and
  ``scan_en`` tied low outside scan test.
- Drivers at least as strong as ``sg13g2_buf_2`` on every input, and no more
  than 20 fF on any output.
- Supply to every TopMetal2 strap of the block, with the chip's own drop up
  to those straps kept outside the block's share.
- No chip routing over the block's outline. Its signals use Metal1 to
  Metal5, and TopMetal1 and TopMetal2 carry its supply grid.
- Memory test, if the chip needs it. The SRAMs' BIST ports are tied off
  inside the block, and scan does not test the SRAMs.

Power
-----

The block has one supply, ``VDD``, with ground ``VSS``, at 1.08 to 1.32 V
across the corners (1.2 V typical). Its supply pins are the straps of its
TopMetal2 grid, which run east to west along the strip. The partitions have
their own grid on Metal5 and TopMetal1 and are joined to the top's grid from
TopMetal2, so the chip sees only the TopMetal2 straps.

Static IR drop inside the block is at most 3% of the supply on each rail,
measured from the TopMetal2 straps, and is shared as 1.5% in the partitions
and 1.5% in the top. The chip's own drop up to the straps is outside that
3%. The block's power at the typical corner comes from the sign-off power
run on the workload and is recorded in ``runs/`` for each level. It has not
been measured yet.

Scan
----

The block has 20 scan chains, each a full chain from its ``scan_in`` pin to
its ``scan_out`` pin on the west end. In ``shift`` the tester drives both
clocks at 20 MHz with ``test_mode`` and ``scan_en`` high. ``test_mode``
holds every synchronized reset inactive, and ``scan_en`` opens every clock
gate. Capture runs at the shift frequency with ``scan_en`` low and
``test_mode`` high. Only ``func`` and ``shift`` are timed.

==========  ===========================  ===========  =====================
chains      registers                    clock        flops (estimate)
==========  ===========================  ===========  =====================
0 to 15     partition N holds chains     ``clk``      at most about 1,200
            4N to 4N+3
16 to 18    top, core domain             ``clk``      at most about 1,200
19          top, register domain         ``reg_clk``  a few hundred
==========  ===========================  ===========  =====================

A load of the longest chain takes about 60 us at 20 MHz. ``scan_out`` is
driven low until the chains are stitched.

Hand-off views
--------------

The Makefile builds every view from a clean checkout, for the partition
(``demod``) and the top (``tcdemod``). The top's views contain the four
partitions, so the chip needs only those of ``tcdemod``.

==========================  ===================================================
view                        contents
==========================  ===================================================
GDS                         the top with the partitions and SRAMs merged in
LEF                         abstract with pins, obstructions on every layer
                            and the TopMetal2 supply straps
Liberty                     ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
                            ``fast_1p32V_m40C``, each written in a session of
                            its own
netlist                     routed Verilog netlist with the scan chains
SPEF                        one for each corner, with maximum RC at slow,
                            minimum RC at fast and nominal RC at typical
SDC                         ``func`` and ``shift``
==========================  ===================================================

The Liberty views carry the clock insertion delays and the port timing of
the routed block. They are written from constraints without the input
driving cells, because the chip supplies its own drivers.
