Whole sign-off of the frozen partition
======================================

The partition's layout of the RTL freeze (clean build of commit
``cedc32a``, ``frozen.rst``) was signed off in one whole run with
``--record``, on the bench of commit ``282e490``, eight threads, 47 minutes.
The run wrote the partition's figures to ``runs/signoff.csv``.

.. code-block:: text

   OPEN  gatesim      16 of 18 items passed, 1623 s
           fail synth/test=relock_polarity: fails from seed3
           fail final/test=relock_polarity: fails from seed3
   PASS  drc          3 of 3 items passed, 2206 s
   PASS  rtl          7 of 7 items passed, 2227 s
   OPEN  mutants      0 of 2 items passed, 2802 s
           fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent)
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent, 1 set aside)
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row demod:record: remove the row
   SIGNOFF FAIL demod (not signed off): 26 passed; failed: record; open: mutants, gatesim

Every check on the layout passed: structure, placement, crossings,
antennas, grid, equivalence, electrical, parasitics, corners, slack at
every corner (setup +0.775 ns, hold +0.114 ns), routing, macros, power
(37.4 mW), LVS, IR drop, DRC with the extra rules, and the RTL comparison.
The verdict is FAIL only because the pending list still carried a row for
the missing record, which the run itself had just written. Without that row
the run is OPEN on two items:

- ``gatesim``: relock_polarity from random start 3 abandons its CLTU on
  both netlists. The random start also reseeds the bench's noise. Traced on
  the RTL with the same seed, the selected channel, dropped to 0.3 of its
  level with its noise kept, was at 3.5 dB and gave 4 hard-decision errors
  in codeblock 6 before the selector moved at the next boundary, which the
  interface allows. This was a fault of the stimulus, not of the design.
  The fade now lowers the noise with the level, and the run passes from
  that start on the RTL and on the netlist.
- ``mutants``: 21 of 30 and 13 of 20 in control logic, below the bars of
  26 and 14. Better tests for the survivors follow.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst corner
     - +0.775 ns
   * - hold slack, worst corner
     - +0.114 ns
   * - power
     - 37.4 mW
   * - cell area
     - 552,018 um2
   * - die area
     - 1.272 mm2
   * - synthesized cells
     - 31,521

Second whole run: PASS
----------------------

The same layout was signed off again, on twelve threads, with the bench,
RTL and pending list of commit b05bd05: the second review's runs, the
mirror run for the mutant survivors, the corrected R7 fade, the top's new
resets around the partition, and assertions that wait for a reset. The RTL
change since cedc32a synthesizes to the same partition netlist, checksum
for checksum, so the layout stands.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 123 s
   PASS  lvs          11 of 11 items passed, 630 s
   PASS  ir           2 of 2 items passed, 1308 s
   PASS  gatesim      24 of 24 items passed, 1382 s
   PASS  drc          3 of 3 items passed, 1764 s
   PASS  mutants      2 of 2 items passed, 2201 s
   SIGNOFF PASS demod: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - first run
     - second run
   * - gatesim
     - 16 of 18
     - 24 of 24 (twelve runs, four starts, two netlists)
   * - mutants, all
     - 21 of 30 (bar 26)
     - 26 of 30
   * - mutants, control logic
     - 13 of 20 (bar 14)
     - 15 of 20
   * - coverage, lines and branches
     - 99.3% and 98.2%
     - 99.5% and 98.7%
   * - IR drop, VDD and VSS
     - 0.03%
     - 0.030% and 0.027%
   * - verdict
     - FAIL (a stale pending row; open gatesim and mutants)
     - PASS

Four mutants of the main draw survive: the datapath gate kept open out of
reset (11), the lowest bit of the acquisition aid's dump value (19), the
matched filter's phase flag inverted when a result is stored (24), and one
accumulator bit at a restart (30). For 11, 19 and 30 the bench's analysis
found no difference that reaches a port (a disabled channel reads 0, the
aid's last bit moves the frequency word by a few LSB at most, and the
restart value is reloaded before use). Mutant 24 was caught before only by
relock_polarity with its flawed fade, where the swapped phases cost the
marginal channel its last codeblock. We judge, without a run to show it,
that the timing loop with its two output phases swapped settles half a
symbol over and samples the symbol centres again, so the outputs recover.
A test that measures the acquisition time at a known timing offset would
tell it apart, and is not written. The run took 44
minutes and rewrote the partition's figures in ``runs/signoff.csv``.
