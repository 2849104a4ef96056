Whole sign-off of the top
=========================

The top's layout of the new resets (seed 1, four threads, built at commit
ebbea63 from the RTL of 7c83aca, ``reset_crossing.rst``) was signed off in
one whole run with ``--record``, on twelve threads, with the RTL, bench
and pending list of commit b05bd05, after the partition's own whole run had
passed on the GDS that the top reads (``../demod/signoff_whole.rst``). The
RTL changes after 7c83aca touch assertions only and synthesize to the same
netlist. The run took 20 minutes.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 354 s
   PASS  ir           2 of 2 items passed, 484 s
   PASS  lvs          11 of 11 items passed, 562 s
   PASS  drc          3 of 3 items passed, 562 s
   OPEN  mutants      1 of 2 items passed, 1065 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent, 2 set aside)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF OPEN tcdemod (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Every check but the main mutant draw passed. DRC ran the kit's 590 main
rules, and LVS compared the top with the partitions taken from their own
passing run. The figures went to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen top (commit cedc32a), by parts
     - this run
   * - setup slack, worst corner
     - +0.466 ns (flow)
     - +0.438 ns
   * - hold slack, worst corner
     - +0.066 ns (flow)
     - +0.096 ns
   * - DRC
     - 1,024 off-grid markers inside the kit's SRAMs
     - no marker
   * - LVS
     - not run
     - passes
   * - IR drop, VDD and VSS
     - not run
     - 0.096% and 0.112%
   * - power, workload, typical corner
     - not run
     - 160.7 mW
   * - gatesim
     - not run
     - 24 of 24
   * - mutants, all and control
     - 23 of 30, 15 of 20
     - 25 of 30, control passes
   * - coverage, lines and branches
     - 99.2% and 98.1%
     - 99.1% and 98.1%

The five surviving mutants of the main draw, and why the bench is judged
unable to see them at the ports, are listed in ``signoff/pending``. A
sixth, in the control draw, inverts the condition that loads the register
file's target partition; the target is loaded again from the same request
in every other cycle, so it holds the right value when it is read.

Not compared on this layout: the project's stage-margin check stops on
its own consistency test. The post-tree stage, re-timed from the saved
database, reads -0.062 ns where the flow's report gave +0.028 ns. The tree
step reports the functional mode and then builds the ``scan_en`` tree and
repairs shift-mode hold, which changes the database after the report. The
report has to move after that repair, on the next layout.
