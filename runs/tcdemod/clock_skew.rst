Skew between clk and reg_clk at the pins
========================================

The chip may now bring the rising edges of ``clk`` and ``reg_clk`` to the
block's pins up to 0.3 ns apart, where the constraints had assumed 0.1 ns.
Both modes' constraints add the skew to the uncertainty of the paths
between the two clocks, in both directions: 0.5 ns for setup (0.2 + 0.3)
and 0.35 ns for hold (0.05 + 0.3). In ``shift`` both clocks run from the
tester, so the same values apply there. Every other path keeps 0.2 ns and
0.05 ns.

The flow now writes the worst setup and hold slack of these paths, each way
and at each corner, after the clock tree, before the ECO repair and at the
end (``reports/STAGE.clock_pairs.txt``, with the paths in
``STAGE.clock_pairs.rpt``).

Frozen layout under the new constraints
---------------------------------------

Timed on the frozen layout of commit cedc32a with its own extraction, the
new uncertainty takes 0.2 ns from every such path. One hold path missed at
fast, and the worst setup path of the whole top fell to 0.266 ns:

.. code-block:: text

   u_regfile.resp_rdata[29]$_DFFE_PP_ (clk) -> u_regfile.s_axi_rdata[29]$_DFFE_PP0P_ (reg_clk), fast
      0.350    1.434   inter-clock uncertainty
              -0.005   slack (VIOLATED)
   u_regfile.req_addr[13]$_DFFE_PP0P_ (reg_clk) -> u_regfile.resp_rdata[26]$_DFFE_PP_ (clk), slow
     -0.500    8.792   inter-clock uncertainty
               0.266   slack (MET)

Rebuilt top
-----------

The top was rebuilt from its synthesized netlist (seed 1, four threads).
The clock tree and ECO stages repair hold at the slow, typical and fast
corners together in one session, so these paths needed no change to the
flow. The ``reg_clk`` root chain grew from 15 to 17 buffers, and the tree
stage found 354 hold endpoints under its margin (210 before) and added 219
hold buffers. Before its repair the ECO stage saw one crossing path fail
hold at fast by 0.063 ns. Its repair found 42 endpoints under the hold
margin, that one among them, and added 104 hold buffers.

.. list-table:: Worst slack of the paths between the clocks (ns), flow extraction
   :header-rows: 1

   * - check
     - corner
     - frozen, old uncertainty
     - frozen, new uncertainty
     - rebuilt, final
   * - setup ``clk`` to ``reg_clk``
     - slow
     - 4.613
     - 4.413
     - 3.737
   * - hold ``clk`` to ``reg_clk``
     - slow / typ / fast
     - 0.763 / 0.412 / 0.195
     - 0.563 / 0.212 / -0.005
     - 1.130 / 0.558 / 0.219
   * - setup ``reg_clk`` to ``clk``
     - slow
     - 0.466
     - 0.266
     - 0.179
   * - hold ``reg_clk`` to ``clk``
     - slow / typ / fast
     - 1.496 / 0.810 / 0.490
     - 1.296 / 0.610 / 0.290
     - 2.038 / 1.065 / 0.556

Setup at typical and fast has over 2.7 ns left in both directions. In
``shift`` the hold figures are the same as in ``func``, and setup from
``reg_clk`` to ``clk`` has 43 ns. The setup figure from ``clk`` to
``reg_clk`` in ``shift`` (6.377 ns) is the bounded crossing into the core
reset synchronizer, whose 7.142 ns bound holds in both modes.

The worst setup path of the rebuilt top is a crossing path in the register
file, from ``u_regfile.req_addr[2]`` (``reg_clk``) to
``u_regfile.hysteresis[8]`` (``clk``), at 0.179 ns by the flow and 0.454 ns
by the sign-off, whose timing (``--only
parasitics,slack,electrical,clocks,sdc,constrained,exceptions``) passed:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 52 s
   figures: period_ns=7.142 setup_slack_ns=0.45417 hold_slack_ns=0.093529

The sign-off reads the new values from the constraints
(``set_clock_uncertainty -rise_from [get_clocks {reg_clk}] -rise_to
[get_clocks {clk}] -setup 0.500000`` and the rest in its effective SDC).
The flow's figure is 0.275 ns lower on this path, because the flow times
its data path 0.168 ns slower and its capturing clock 0.105 ns earlier.

Flat timing with the partition's netlist and parasitics under each
instance (``make check-flat``) passed in both modes at every corner, and the
flat clock check (``make check-clock-flat``) with it:

.. code-block:: text

   PASS flat func slow: setup 0.181 ns, hold 0.293 ns, 0 unannotated drivers
   PASS flat func typ: setup 2.255 ns, hold 0.163 ns, 0 unannotated drivers
   PASS flat func fast: setup 2.769 ns, hold 0.093 ns, 0 unannotated drivers
   PASS flat shift slow: setup 0.964 ns, hold 0.293 ns, 0 unannotated drivers
   PASS clock slow: core-domain skew 0.200 ns (at most 0.7)

What was not checked: the balance of the ``reg_clk`` chain is still set at
the slow corner only, and the crossing paths keep 0.18 ns of setup slack at
slow by the flow, which a register file with more decode logic could use
up.
