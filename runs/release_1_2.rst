Release 1.2
===========

Release 1.2 is commit ``eaffc79``. Its top has the north band cleared
(``tcdemod/north_band.rst``), both levels distribute the core reset
through trees built at placement (``reset_tree.rst``), and every scan net
runs along its band through fixed buffers (``stage_margins.rst``). The RTL
is that of releases 1.0 and 1.1, frozen at commit b05bd05.

Recorded run
------------

A clean clone of commit ``ca85cfe``, inside the folder that holds the
locked limits and with ``build/`` pointing to an empty folder, ran on 15
cores::

    make signoff THREADS=12 SIGNOFF_FLAGS=--record

It built both levels from their sources to GDS and hand-off views, ran the
sign-off command on each and recorded its figures in ``signoff.csv``, then
every project check and the correlation record. It ended with exit 0 after
69 minutes, beside the extra decks on five cores.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tcdemod: 30 passed; not applicable: frozen, rebuilt, faults, record
   OPEN record: 1 stage margins missed, each in signoff/pending

Both routed DEFs equal those of the last development build of the same
flow, checksum for checksum, so the seed spread and the global-route
figures of ``tcdemod/north_band.rst`` stand for this layout. Commit
``eaffc79`` adds the recorded ``signoff.csv`` and correlation record, with
release 1.1's ``signoff.csv`` kept beside them, and nothing else.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup, hold at sign-off, ``demod``
     - +1.011, +0.125 ns
     - +0.921, +0.158 ns
   * - setup, hold at sign-off, ``tcdemod``
     - +0.690, +0.126 ns
     - +0.802, +0.136 ns
   * - flat, func: setup slow, hold fast
     - +0.619, +0.126 ns
     - +0.745, +0.138 ns
   * - insertion delay, skew at partition registers (slow)
     - 2.338, 0.168 ns
     - 2.184, 0.112 ns
   * - top global route, edges over the adjusted capacity
     - 284
     - 0
   * - partition utilization (ours, sign-off's)
     - 55.2%, 60.1%
     - 55.4%, 60.2%
   * - capacitance correlation, partition and top
     - +0.4%, +5.5%
     - -0.6%, +9.4%
   * - IR drop, partition and top
     - 0.048%, 0.102%
     - 0.034%, 0.185%
   * - current density, partition and top
     - 15.6%, 12.5%
     - 11.4%, 24.5%
   * - power, partition and block
     - 37.8, 162.7 mW
     - 37.8, 162.2 mW
   * - reset timing at the tap tables and outputs (slow)
     - +0.325 ns
     - +1.712 ns
   * - stage margins held by class
     - 64 of 65
     - 64 of 65
   * - cells, partition and top
     - 35,852, 9,668
     - 35,793, 10,065

The scan shift passed through every chain of both routed netlists (4 and
20 chains), the four-state simulations found every control output known
(7 and 15), and every netlist holds only cells of the lists. With 10,065
cells the top's own DRC left the kit's extra rules out, as the partition's
does.

Extra decks
-----------

``make decks-extra-tcdemod`` ran on a copy of the recorded top GDS on four
cores, beside the recorded run.

.. code-block:: text

   PASS antenna tcdemod: 0 markers (none), 1546 s; 0 standing at ratio 220 or less

A scratch copy of the strict deck with the metal limit set to 60
(diagnostic only, not part of the target) flagged 6,476 gate entries. The
highest cumulative ratio was 199.7, on a gate of the top in the band's
kept rows near (1252.5, 1028.6) um, and 197.1 inside the partition, so the
worst gate is 0.15% under the kit's 200 and none needed the allowance up
to 220.
