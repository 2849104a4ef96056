Top on the routed partition views
=================================

With the routed partition's views in place, the top was rebuilt from
synthesis (seed 1, four threads). The tree now carries each partition's
internal latency, and the partitions' clock pins are reached about 0.93 ns
after the ``clk`` pin at slow, against 2.27 ns at the top's own registers.

First pass, without an ECO stage
--------------------------------

Setup held through every stage, but hold at the fast corner fell by about
0.12 ns between the global-route estimate and extraction, and the final
layout missed by 27 ps on one crossing path in the register file:

.. code-block:: text

   u_regfile.resp_valid$_DFFE_PP0P_/CLK (clk)  ->  u_regfile.resp_valid_q$_DFF_PP1_/D (reg_clk)
   Corner: fast
     0.150    1.188   inter-clock uncertainty
              -0.027   slack (VIOLATED)

The ``reg_clk`` chain is matched at slow, so at fast ``reg_clk`` arrives
about 0.08 ns after ``clk`` at the register file, and the 0.15 ns hold
uncertainty between the two clocks does the rest. We added an ECO stage on
the routed database (``flow/tcdemod/eco.tcl``): it extracts the routed
wires at all three corners, repairs setup and hold against the routing
margins, clears the wires of every net on a changed cell and routes them
again.

With the ECO stage
------------------

The ECO found 30 hold endpoints under the 0.05 ns margin on extracted
parasitics and added 107 hold buffers. Routing them again left no
violations. The first sign-off timing run on that layout then failed one
item:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 57 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst hold3872/X 10 (at most 8)

Hold repair had put one buffer in front of ten loads, over the kit's fanout
limit of 8. The ECO stage now runs ``repair_design`` after hold repair and
repairs hold once more behind it. The second sign-off timing run passed.

.. list-table::
   :header-rows: 1

   * - layout
     - setup WNS, slow (ns)
     - hold WNS (ns)
     - sign-off timing
   * - no ECO stage, extracted
     - +0.352
     - -0.027 (fast)
     - not run
   * - ECO stage, before its repair
     - +0.744
     - -0.088 (fast)
     -
   * - ECO stage, hold repair alone
     - +0.744
     - +0.089 (fast)
     - slack and clocks pass, fanout fails
   * - ECO stage with ``repair_design``
     - +0.744
     - +0.089 (fast)
     - slack, electrical and clocks pass: setup 1.017 ns, hold 0.100 ns

The two rows of the first pass come from an earlier synthesis of the top,
made before the partition's views were written again, so their cell counts
differ from the later rows by about 1%.

Flat clock figures of the final layout, from ``make clock-tcdemod``:

.. list-table::
   :header-rows: 1

   * - corner
     - latency at partition registers (ns)
     - core-domain skew (ns)
     - ``reg_clk`` after ``clk`` at the register file (ns)
   * - slow
     - 1.967 to 2.248
     - 0.417
     - 0.157
   * - typical
     - 1.240 to 1.399
     - 0.243
     - 0.087
   * - fast
     - 0.812 to 0.924
     - 0.148
     - 0.082

What was not checked here: DRC, LVS and antennas of the merged GDS, which
the full sign-off run covers.
