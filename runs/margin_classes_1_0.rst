Stage margins by path class on release 1.0
==========================================

The correlation record and the margin check now judge each stage's margin
by path class, on a window of endpoints near the margin (run record
"Correlation by stage", section Path classes). We ran the new verdict of commit 7bf337e on the release 1.0
layouts and sign-off runs, with the 1.0 margins given to every class. It
misses 26 of the 65 stage and class checks, 2 in setup and 24 in hold, so
the record fails as it should.

.. table:: Margins of release 1.0 (ns), the same for every class

   ================================================  =====  ====
   stage                                             setup  hold
   ================================================  =====  ====
   synthesis                                         0.50   0.00
   floorplan and placement                           0.50   0.00
   clock tree                                        0.15   0.10
   global route, detailed route and ECO              0.05   0.05
   ================================================  =====  ====

What was run
------------

- ``make correlation-record`` with ``RECORD_DEMOD_BUILD``,
  ``RECORD_TOP_BUILD``, ``PHYS_DEMOD_SIGNOFF``, ``PHYS_TOP_SIGNOFF`` and
  ``PARTITION_VIEWS`` naming the 1.0 folders, ``RECORD_DOCUMENT`` a file
  outside the repository, and ``TECH`` a copy of the 1.0 technology set-up
  with the class lines (``set margin(setup,place,crossing) 0.5`` and so on)
  added by hand. It timed every stage again from the 1.0 databases in 38 s
  on one thread, wrote the whole document and then failed. Both levels'
  sections are byte-identical to those made from the stage reports kept
  with the 1.0 run.
- The record's level step again with the 1.0 set-up as generated, which has
  the per-stage lines only. Its sections are byte-identical to those with
  class lines.
- ``scripts/check_margins.py`` on the 1.0 setup reports of placement, the
  tree and global route, alone and through ``make check-margins``. The
  partition passes and the top fails on the two crossing misses below.
- Both scripts on bad inputs, each of which fails the check: a set-up with
  class lines for a stage but none for one of its classes, with an unknown
  class, with a margin that is not a number or with no margin for a stage,
  and a sign-off file with no clock sinks or with a short sink line. A
  class margin equal to the largest loss (0.557 ns at the top's crossing
  class at placement) holds, and one 1 ps smaller misses. The document step
  fails without writing when a level's list of misses is absent.

The top's synthesis set-up in the 1.0 build sources the base set-up by the
absolute path that the build had when it was made, which no longer exists.
The top was therefore recorded from a folder of links to its 1.0 build,
with a copy of that set-up that sources the copied base.

The end of the make run::

    record: build/run10/make/correlation.rst with 2 of 2 levels
    FAIL record tcdemod placement crossing setup: loss 0.557 ns over the 0.50 ns margin at u_regfile.count_high[70]$_DFFE_PP0P_/D from u_regfile.req_addr[14]$_DFFE_PP_/Q
    FAIL record tcdemod clock tree crossing setup: loss 0.286 ns over the 0.15 ns margin at u_regfile.hysteresis[8]$_DFFE_PP1P_/D from u_regfile.req_addr[8]$_DFFE_PP_/Q
    ...
    FAIL record tcdemod ECO boundary hold: loss 0.102 ns over the 0.05 ns margin at u_regfile.cfg_rdata_q[70]$_DFF_P_/D from u_demod2/cfg_rdata[6]
    FAIL record: 26 stage margins missed
    make: *** [phys.mk:189: correlation-record] Error 1

Misses
------

Every miss is a loss over the margin in the window. No endpoint that met a
margin fails at sign-off, at any stage or class.

.. table:: Stage and class checks that miss, with the largest loss (ns) and
   its path

   =====  =======  ==============  ========  ======  ======  =======================================================  =============================================
   check  level    stage           class     margin  loss    endpoint                                                 startpoint
   =====  =======  ==============  ========  ======  ======  =======================================================  =============================================
   setup  tcdemod  placement       crossing  0.50    +0.557  ``u_regfile.count_high[70]$_DFFE_PP0P_/D``               ``u_regfile.req_addr[14]$_DFFE_PP_/Q``
   setup  tcdemod  clock tree      crossing  0.15    +0.286  ``u_regfile.hysteresis[8]$_DFFE_PP1P_/D``                ``u_regfile.req_addr[8]$_DFFE_PP_/Q``
   hold   demod    floorplan       inside    0.00    +0.067  ``u_nco_mixer.sample_i[9]$_DFFE_PP0P_/D``                ``port_smp_i[9]$_DFF_PP0_/Q``
   hold   demod    placement       inside    0.00    +0.522  ``u_snr_estimator.magnitude_i[15]$_DFFE_PP0P_/RESET_B``  ``u_reset_sync.stage2$_DFF_PN0_/Q``
   hold   demod    placement       ports     0.00    +0.375  ``u_matched_filter.history_pin[23]$_DFF_PP0_/SCD``       ``scan_in[1]``
   hold   demod    clock tree      inside    0.10    +0.320  ``u_costas_loop.partial_high[17]$_DFF_PP0_/RESET_B``     ``u_reset_sync.stage2$_DFF_PN0_/Q``
   hold   demod    clock tree      ports     0.10    +0.252  ``u_matched_filter.history_pin[23]$_DFF_PP0_/SCD``       ``scan_in[1]``
   hold   demod    global route    inside    0.05    +0.151  ``u_matched_filter.sweep_blank[0]$_DFFE_PP0P_/RESET_B``  ``u_reset_sync.stage2$_DFF_PN0_/Q``
   hold   demod    global route    ports     0.05    +0.096  ``u_matched_filter.history_pin[23]$_DFF_PP0_/SCD``       ``scan_in[1]``
   hold   tcdemod  floorplan       own       0.00    +0.050  ``u_channel_select.port_lanes[2]$_DFF_PP0_/D``           ``u_channel_select.pending[2]$_DFFE_PP0P_/Q``
   hold   tcdemod  floorplan       boundary  0.00    +0.102  ``u_demod1/smp_q[6]``                                    ``smp1_q[6]``
   hold   tcdemod  placement       own       0.00    +0.436  ``u_regfile.count_low[21]$_DFFE_PP0P_/RESET_B``          ``u_core_reset.hold_stage$_DFF_P_/Q``
   hold   tcdemod  placement       crossing  0.00    +0.372  ``u_regfile.cfg_wr[3]$_DFF_PP0_/D``                      ``u_regfile.req_write$_DFFE_PP_/Q``
   hold   tcdemod  placement       boundary  0.00    +0.474  ``u_regfile.cfg_rdata_q[111]$_DFF_P_/D``                 ``u_demod3/cfg_rdata[15]``
   hold   tcdemod  clock tree      own       0.10    +0.350  ``u_channel_select.history[20]$_DFFE_PP0P_/SCD``         ``scan_in[17]``
   hold   tcdemod  clock tree      crossing  0.10    +0.338  ``u_regfile.cfg_wr[0]$_DFF_PP0_/D``                      ``u_regfile.req_addr[12]$_DFFE_PP_/Q``
   hold   tcdemod  clock tree      boundary  0.10    +0.617  ``u_demod1/scan_in[1]``                                  ``scan_in[5]``
   hold   tcdemod  global route    own       0.05    +0.399  ``u_cltu_decoder.buffer_rdata_q[15]$_DFF_P_/SCD``        ``scan_in[16]``
   hold   tcdemod  global route    crossing  0.05    +0.056  ``u_regfile.cfg_wdata[117]$_DFFE_PP0P_/D``               ``u_regfile.req_wdata[21]$_DFFE_PP_/Q``
   hold   tcdemod  global route    boundary  0.05    +0.383  ``u_demod1/scan_in[3]``                                  ``scan_in[7]``
   hold   tcdemod  detailed route  own       0.05    +0.054  ``u_channel_select.snr_q[4]$_DFFE_PP0P_/RESET_B``        ``u_core_reset.hold_stage$_DFF_P_/Q``
   hold   tcdemod  detailed route  crossing  0.05    +0.169  ``u_regfile.cfg_wr[1]$_DFF_PP0_/D``                      ``u_regfile.req_addr[12]$_DFFE_PP_/Q``
   hold   tcdemod  detailed route  boundary  0.05    +0.102  ``u_regfile.cfg_rdata_q[70]$_DFF_P_/D``                  ``u_demod2/cfg_rdata[6]``
   hold   tcdemod  ECO             own       0.05    +0.053  ``u_channel_select.snr_q[4]$_DFFE_PP0P_/RESET_B``        ``u_core_reset.hold_stage$_DFF_P_/Q``
   hold   tcdemod  ECO             crossing  0.05    +0.170  ``u_regfile.cfg_wr[1]$_DFF_PP0_/D``                      ``u_regfile.req_addr[12]$_DFFE_PP_/Q``
   hold   tcdemod  ECO             boundary  0.05    +0.102  ``u_regfile.cfg_rdata_q[70]$_DFF_P_/D``                  ``u_demod2/cfg_rdata[6]``
   =====  =======  ==============  ========  ======  ======  =======================================================  =============================================

Causes
------

Setup misses only at the top's crossing class, at placement and after the
tree. These are the register file's paths from its ``reg_clk`` request
registers to the ``clk`` registers behind them. At sign-off the ``reg_clk``
registers are clocked 2.233 to 2.252 ns after the clock pin at the slow
corner, and the ``clk`` registers of the register file 2.076 ns on average.
Placement times with ideal clocks, so it sees neither that skew nor the
hold delay cells that the later stages add to these paths. The worst one
as placement timed it, and on the final layout with sign-off's parasitics::

    Startpoint: u_regfile.req_write$_DFFE_PP_
                4.853   data arrival time
       7.142    7.142   clock clk (rise edge)
      -0.500    6.642   inter-clock uncertainty
                6.642 ^ u_regfile.count_high[70]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
                1.429   slack (MET)

    Startpoint: u_regfile.req_addr[14]$_DFFE_PP_
       0.001    2.381 ^ u_regfile.req_addr[14]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
       0.704    3.815 ^ hold4203/X (sg13g2_dlygate4sd3_1)
       0.710    5.714 v hold4193/X (sg13g2_dlygate4sd3_1)
                7.346   data arrival time
       7.142    7.142   clock clk (rise edge)
       0.000    9.054 ^ u_regfile.count_high[70]$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
      -0.500    8.554   inter-clock uncertainty
                0.872   slack (MET)

After the tree the clocks are propagated, and the loss comes from hold
repair in the later stages. On the worst path a delay cell that is already
there after the tree is later resized to a slower one (tree, then final
layout with sign-off's parasitics)::

       0.353    7.175 v hold4247/X (sg13g2_dlygate4sd2_1)
                1.140   slack (MET)

       0.646    7.375 v hold4247/X (sg13g2_dlygate4sd3_1)
                0.853   slack (MET)

Hold misses in most classes at every stage from the floorplan to global
route, at both levels. Up to placement the clocks are ideal, the hold
margin is 0.0 ns and hold is repaired only from the tree on, so any loss
misses. After the tree and at global route the partition's largest losses
are removal checks on the fanout of the reset synchronizer and the scan
inputs' first flops, and the top's are the scan inputs into the partitions
and into its own chains.

The top also misses its hold margin after detailed routing and the ECO, in
every class. On the worst crossing path the flow's own parasitics at the
fast corner and sign-off's agree on the ``reg_clk`` tree within 0.013 ns,
but sign-off clocks the capturing register 0.183 ns later, almost all of it
on the ``clk`` trunk. The two clocks share no part of their trees, so
nothing of this is taken back as reconvergence pessimism. The ECO database
with the flow's fast-corner parasitics, then with sign-off's::

       0.000    0.872 ^ u_regfile.req_addr[12]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
       0.118    0.237 ^ clkbuf_1_0__f_clk/X (sg13g2_buf_16)
       0.000    0.866 ^ u_regfile.cfg_wr[1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                0.634   slack (MET)

       0.002    0.885 ^ u_regfile.req_addr[12]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
       0.194    0.307 ^ clkbuf_1_0__f_clk/X (sg13g2_buf_16)
       0.001    1.049 ^ u_regfile.cfg_wr[1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                0.465   slack (MET)

Paths on one clock see most of such a difference on both sides, which fits
the ``own`` class missing by only 3 to 4 ps.

The margins by class for the next build are to be set from the tables
below. This change sets none of them.

Loss by class
-------------

The record's tables for release 1.0, as the record wrote them, with the
window, loss and headroom as the run record "Correlation by stage" defines
them.

.. table:: Partition, setup at the slow corner (ns)

   ==============  ======  ======  ========  =========  ==============  ===================  =========  =======================  ========  =======
   stage           class   margin  worst     endpoints  meeting margin  failing at sign-off  in window  largest loss             headroom  verdict
   ==============  ======  ======  ========  =========  ==============  ===================  =========  =======================  ========  =======
   synthesis       inside  0.50    -0.596    4268       3864            0                    1436       +0.246                   +0.254    held
   synthesis       ports   0.50    +1.952    131        131             0                    0          no endpoint within 1 ns            held
   floorplan       inside  0.50    -173.579  8528       4268            0                    48         +0.137                   +0.363    held
   floorplan       ports   0.50    +1.882    133        133             0                    0          no endpoint within 1 ns            held
   placement       inside  0.50    +0.353    12785      12777           0                    429        +0.324                   +0.176    held
   placement       ports   0.50    +1.034    141        141             0                    10         +0.099                   +0.401    held
   clock tree      inside  0.15    +0.847    12785      12785           0                    233        +0.094                   +0.056    held
   clock tree      ports   0.15    +0.975    141        141             0                    5          +0.072                   +0.078    held
   global route    inside  0.05    +0.824    12785      12785           0                    115        +0.044                   +0.006    held
   global route    ports   0.05    +0.900    141        141             0                    30         +0.034                   +0.016    held
   detailed route  inside  0.05    +0.760    12785      12785           0                    106        +0.008                   +0.042    held
   detailed route  ports   0.05    +0.995    141        141             0                    29         +0.019                   +0.031    held
   ECO             inside  0.05    +0.760    12785      12785           0                    106        +0.009                   +0.041    held
   ECO             ports   0.05    +0.995    141        141             0                    29         +0.019                   +0.031    held
   ==============  ======  ======  ========  =========  ==============  ===================  =========  =======================  ========  =======

.. table:: Partition, hold at the fast corner (ns)

   ==============  ======  ==============================  ======  =========  ==============  ===================  =========  ============  ========  =======
   stage           class   margin                          worst   endpoints  meeting margin  failing at sign-off  in window  largest loss  headroom  verdict
   ==============  ======  ==============================  ======  =========  ==============  ===================  =========  ============  ========  =======
   synthesis               none (synthesis times no hold)
   floorplan       inside  0.00                            -0.289  8528       8449            0                    4221       +0.067        -0.067    miss
   floorplan       ports   0.00                            +0.070  131        131             0                    131        -0.073        +0.073    held
   placement       inside  0.00                            -0.228  12785      12722           0                    10133      +0.522        -0.522    miss
   placement       ports   0.00                            +0.112  139        139             0                    139        +0.375        -0.375    miss
   clock tree      inside  0.10                            +0.101  12785      12785           0                    10262      +0.320        -0.220    miss
   clock tree      ports   0.10                            +0.098  139        138             0                    139        +0.252        -0.152    miss
   global route    inside  0.05                            +0.150  12785      12785           0                    10534      +0.151        -0.101    miss
   global route    ports   0.05                            +0.155  139        139             0                    139        +0.096        -0.046    miss
   detailed route  inside  0.05                            +0.101  12785      12785           0                    11427      +0.024        +0.026    held
   detailed route  ports   0.05                            +0.117  139        139             0                    139        +0.006        +0.044    held
   ECO             inside  0.05                            +0.111  12785      12785           0                    11427      +0.024        +0.026    held
   ECO             ports   0.05                            +0.117  139        139             0                    139        +0.006        +0.044    held
   ==============  ======  ==============================  ======  =========  ==============  ===================  =========  ============  ========  =======

.. table:: Top, setup at the slow corner (ns)

   ==============  ========  ======  =======  =========  ==============  ===================  =========  =======================  ========  =======
   stage           class     margin  worst    endpoints  meeting margin  failing at sign-off  in window  largest loss             headroom  verdict
   ==============  ========  ======  =======  =========  ==============  ===================  =========  =======================  ========  =======
   synthesis       own       0.50    -1.242   1084       1041            0                    160        +0.183                   +0.317    held
   synthesis       crossing  0.50    +0.607   477        477             0                    62         +0.471                   +0.029    held
   synthesis       boundary  0.50    +0.584   556        556             0                    4          -0.645                   +1.145    held
   floorplan       own       0.50    -14.502  2087       1097            0                    96         +0.078                   +0.422    held
   floorplan       crossing  0.50    +3.004   477        477             0                    0          no endpoint within 1 ns            held
   floorplan       boundary  0.50    +1.034   556        556             0                    4          -0.194                   +0.694    held
   placement       own       0.50    -0.020   3622       3582            0                    199        +0.037                   +0.463    held
   placement       crossing  0.50    +0.531   477        477             0                    116        +0.557                   -0.057    miss
   placement       boundary  0.50    -0.099   556        552             0                    14         -0.213                   +0.713    held
   clock tree      own       0.15    +0.177   3622       3622            0                    96         -0.097                   +0.247    held
   clock tree      crossing  0.15    +0.143   477        476             0                    145        +0.286                   -0.136    miss
   clock tree      boundary  0.15    -0.098   556        553             0                    13         -1.089                   +1.239    held
   global route    own       0.05    +0.366   3622       3622            0                    23         -0.056                   +0.106    held
   global route    crossing  0.05    +0.409   477        477             0                    64         -0.060                   +0.110    held
   global route    boundary  0.05    +0.340   556        556             0                    5          -0.466                   +0.516    held
   detailed route  own       0.05    +0.404   3622       3622            0                    20         -0.042                   +0.092    held
   detailed route  crossing  0.05    +0.507   477        477             0                    86         -0.144                   +0.194    held
   detailed route  boundary  0.05    +0.438   556        556             0                    4          -0.782                   +0.832    held
   ECO             own       0.05    +0.402   3622       3622            0                    20         -0.042                   +0.092    held
   ECO             crossing  0.05    +0.506   477        477             0                    86         -0.146                   +0.196    held
   ECO             boundary  0.05    +0.438   556        556             0                    4          -0.782                   +0.832    held
   ==============  ========  ======  =======  =========  ==============  ===================  =========  =======================  ========  =======

.. table:: Top, hold at the fast corner (ns)

   ==============  ========  ==============================  ======  =========  ==============  ===================  =========  ============  ========  =======
   stage           class     margin                          worst   endpoints  meeting margin  failing at sign-off  in window  largest loss  headroom  verdict
   ==============  ========  ==============================  ======  =========  ==============  ===================  =========  ============  ========  =======
   synthesis                 none (synthesis times no hold)
   floorplan       own       0.00                            -0.246  2490       2141            0                    1409       +0.050        -0.050    miss
   floorplan       crossing  0.00                            -0.111  117        12              0                    117        -0.128        +0.128    held
   floorplan       boundary  0.00                            +0.201  506        506             0                    506        +0.102        -0.102    miss
   placement       own       0.00                            -0.203  4025       3883            0                    3263       +0.436        -0.436    miss
   placement       crossing  0.00                            -0.073  117        113             0                    115        +0.372        -0.372    miss
   placement       boundary  0.00                            +0.264  506        506             0                    421        +0.474        -0.474    miss
   clock tree      own       0.10                            +0.101  4025       4025            0                    3309       +0.350        -0.250    miss
   clock tree      crossing  0.10                            +0.101  117        117             0                    117        +0.338        -0.238    miss
   clock tree      boundary  0.10                            +0.108  506        506             0                    477        +0.617        -0.517    miss
   global route    own       0.05                            +0.096  4025       4025            0                    3355       +0.399        -0.349    miss
   global route    crossing  0.05                            +0.155  117        117             0                    117        +0.056        -0.006    miss
   global route    boundary  0.05                            +0.127  506        506             0                    480        +0.383        -0.333    miss
   detailed route  own       0.05                            -0.041  4025       4004            0                    3436       +0.054        -0.004    miss
   detailed route  crossing  0.05                            -0.126  117        82              0                    117        +0.169        -0.119    miss
   detailed route  boundary  0.05                            +0.089  506        506             0                    501        +0.102        -0.052    miss
   ECO             own       0.05                            +0.095  4025       4025            0                    3436       +0.053        -0.003    miss
   ECO             crossing  0.05                            +0.202  117        117             0                    117        +0.170        -0.120    miss
   ECO             boundary  0.05                            +0.102  506        506             0                    500        +0.102        -0.052    miss
   ==============  ========  ==============================  ======  =========  ==============  ===================  =========  ============  ========  =======

Not checked
-----------

- The SRAMs and clock gates have no clock in the sign-off's list of clock
  sinks and are taken to be on ``clk``, as the top's three SRAMs and two
  clock gates are built. At the top 323 endpoints in setup and 323 in hold
  have such a pin at one end of their worst path and a ``clk`` register at
  the other, and are classed ``own`` on that ground.
- The margin check times setup only, at placement, after the tree and at
  global route, as before. Hold by class is judged by the record alone.
- The record's sections above are from the 1.0 layouts. The run record
  "Correlation by stage" in the repository still shows release 1.0 under
  the earlier rule, and the next ``make signoff`` writes it anew.
- The causes of the hold misses before detailed routing, and of the top's
  boundary misses after it, were not traced.
