Whole sign-off of the top
=========================

We ran the whole sign-off of ``tcdemod`` (``make signoff-tcdemod``, four
cores) on the layout built on the partition's second routed views: setup
+0.860 ns at slow and hold +0.089 ns at fast by the flow's extraction,
9,956 cells, no router violations. The run was stopped from outside by a
SIGTERM after 2 hours 10 minutes, while the kit's DRC decks were still
running, so it gave no verdict and wrote no ``report.json``. The lines
below are from its log.

Checks that passed
------------------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 83 s
   PASS  antenna      1 of 1 items passed, 140 s
   PASS  placement    3 of 3 items passed, 177 s
   PASS  grid         7 of 7 items passed, 198 s
   PASS  parasitics   3 of 3 items passed, 352 s
   PASS  electrical   19 of 19 items passed, 353 s
   PASS  slack        45 of 45 items passed, 354 s
   PASS  corners      12 of 12 items passed, 355 s
   PASS  routing      6 of 6 items passed, 362 s
   PASS  power        4 of 4 items passed, 379 s
   PASS  clocks       16 of 16 items passed, 425 s
   PASS  constrained  19 of 19 items passed, 425 s
   PASS  exceptions   3 of 3 items passed, 425 s
   PASS  sdc          21 of 21 items passed, 425 s
   PASS  macros       11 of 11 items passed, 5362 s
   PASS  ir           2 of 2 items passed, 5382 s

``lock``, ``size``, ``bench`` and ``rtl`` passed as well. Slack is timed
with the partition's Liberty views, not flat. Power and IR drop count the
partition only by what its views state, so both are estimates.

Checks that failed
------------------

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - ``lvs``, ``inside/demod``
     - 11 of 12 items
     - the partition is a macro of our own with neither a SPICE netlist
       nor a passing sign-off of its GDS named in the configuration
   * - ``design``, ``macros``
     - 13 of 14 items
     - ``design.json`` lists the three SRAMs under ``macros`` but not
       ``demod``
   * - ``structure``, ``unread_input``
     - 14 inputs
     - ``s_axi_araddr[1:0]``, ``s_axi_arprot``, and more, which the
       interface ignores and no ``[[allow]]`` entry lists
   * - ``crossings``, ``unlisted/shift`` and ``reset/rst_n``
     - 8 crossings
     - the reset entry covers ``func`` only, and ``rst_n`` ends at the
       partitions' ``rst_n`` pins, which the check does not take as
       flip-flops
   * - ``gatesim``, ``test=workload``
     - seeds 2 and 3, and all ones
     - the assertions at ``timing_loop.sv:267`` and ``demod_regs.sv:235``
       fire at 4 ns, before reset, from a random start state
   * - ``coverage``, lines and branches
     - 77.0% and 82.5% (at least 90%)
     - the bench reaches too little of the partition's RTL

None of these is a fault of the layout, but each keeps the top from
signing off.

What did not finish
-------------------

The configuration then still ran the kit's extra DRC rules, which it now
leaves out at this level. Of the DRC decks, the extra-rule parts 1 to 4
and the well rules finished with no marker. Parts 0 and 5 ended with empty
logs before the run was stopped, and the front- and back-end decks had
run for 30 minutes without finishing. ``drc``, ``levels``, ``mutants``,
``goals`` and ``faults`` therefore have no result. Extra-rule part 1 took
48 minutes on the whole strip, against 7 on the partition. Without the
extra rules we expect a whole run of the top to take somewhat over an hour
on four cores, most of it in LVS (58 minutes here) and the main DRC decks.

Besides the sign-off, the kit's antenna deck in the stricter form that the
sign-off notes give for IHP found no marker in the top's GDS of the
previous layout (575 diodes at the partition edges, 31 rules, 19 minutes).
It was not run on the last layout, and we have not seen it flag a known
bad input.

Last build
----------

The partition's views and GDS were written again while the run went on.
We rebuilt the top on them from synthesis: setup +0.696 ns and hold
+0.084 ns by the flow, 9,997 cells, no router violations. Sign-off timing
on it (``make timing-tcdemod``) passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 54 s
   PASS  slack        45 of 45 items passed, 54 s
   PASS  clocks       16 of 16 items passed, 100 s
   figures: period_ns=7.142 setup_slack_ns=0.94997 hold_slack_ns=0.089819

The flat clock check gives a core-domain skew of 0.366 ns and at most
2.381 ns of insertion delay at slow, with ``reg_clk`` 0.103 ns after
``clk`` at the register file.
