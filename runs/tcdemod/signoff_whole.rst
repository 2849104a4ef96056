Whole sign-off of the top
=========================

The top's layout of the new resets was signed off in a whole run with
``--record``, on twelve threads, after the partition's own whole run had
passed on the GDS that the top reads (``../demod/signoff_whole.rst``).
The first such run read the layout built at commit ebbea63 (RTL and bench
of b05bd05). That layout estimated with the kit's Metal5 value in every step
but the tree, and its stage-margin check stopped on its own consistency
test, so the top was built again at commit 3e0de9e, with the top's layer
values in every step and the tree step's functional figures taken from the
database it saves (seed 1, four threads, same synthesized netlist), and
signed off again. Both runs gave the same verdict. The figures below are
those of the second, which ``runs/signoff.csv`` holds. Each run took about
20 minutes.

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
     - +0.537 ns (first run +0.438 ns)
   * - hold slack, worst corner
     - +0.066 ns (flow)
     - +0.089 ns (first run +0.096 ns)
   * - DRC
     - 1,024 off-grid markers inside the kit's SRAMs
     - no marker
   * - LVS
     - not run
     - passes
   * - IR drop, VDD and VSS
     - not run
     - 0.099% and 0.098%
   * - power, workload, typical corner
     - not run
     - 161.1 mW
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

On the first layout the project's stage-margin check stopped on its own
consistency test. The post-tree stage, re-timed from the saved database,
read -0.062 ns where the flow's report gave +0.028 ns, because the tree
step reported the functional mode and then built the ``scan_en`` tree and
repaired shift-mode hold. Its global-route stage read 0.123 ns against
0.239 ns, because that step estimated with the kit's Metal5 value. On the
second layout the check passes at every stage:

.. code-block:: text

   PASS margins tcdemod placed: worst slack -0.298 ns, margin 0.50 ns, 4573 of 4655 endpoints meet it, 0 of those fail at sign-off
   PASS margins tcdemod post-tree: worst slack -0.012 ns, margin 0.15 ns, 4653 of 4655 endpoints meet it, 0 of those fail at sign-off
   PASS margins tcdemod global route: worst slack 0.204 ns, margin 0.05 ns, 4655 of 4655 endpoints meet it, 0 of those fail at sign-off
