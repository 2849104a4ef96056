Release 1.0
===========

Release 1.0 is commit ``befc5ed``. A clean clone of it, with ``build/``
pointing to an empty folder, ran on 15 cores::

    make signoff THREADS=14 SIGNOFF_FLAGS=--release
    make -j 4 hand-cases

``make signoff`` built both levels from their sources to GDS and hand-off
views, ran the sign-off command on each with the release bars (an open
item fails, and the figures are compared with ``signoff.csv``), then every
project check and the correlation record. It ended with exit 0 after
2,132 s, and the hand-run cases after 145 s.

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcdemod: 31 passed; not applicable: frozen, rebuilt, faults

The layouts are those of the recorded run of commit ``812a49e``: the stage
files of both levels have the same checksums (``correlation.rst``), and
every sign-off figure equals the recorded one.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup and hold at sign-off
     - ``demod`` +0.857 and +0.105 ns, ``tcdemod`` +0.463 and +0.093 ns
   * - flat timing, func at slow, typical and fast
     - setup +0.403, +2.082, +2.653 ns; hold +0.290, +0.175, +0.095 ns
   * - flat timing, shift
     - setup +4.303 ns or more, hold +0.095 ns or more
   * - flat clock at partition registers, slow
     - insertion 2.078 ns, skew 0.120 ns, core-domain skew 0.220 ns
   * - channels, utilization, bands
     - every floorplan item holds at both levels
   * - correlation, nets over 100 um
     - -0.2% and +3.4%
   * - stage margins
     - held at every stage of both levels
   * - current density
     - 12.1% and 13.5% of the kit's limit
   * - scan shift
     - 4 and 20 chains delivered
   * - control outputs after reset, four states
     - 7 of 7 and 15 of 15 known
   * - cell lists
     - every cell of the four netlists in the lists
   * - reset crossing, synthesized and routed top
     - no endpoint
   * - reset-assertion timing
     - settles within the cycle at every corner (+0.779 ns slow)
   * - hand-run cases
     - R3 frame lengths, R2 Doppler at every rate and on a subcarrier, R7
       with a 40-codeblock CLTU: all pass

Not run at the release: the hand-off read-back (``make readback-demod
readback-tcdemod``) and the integration notes' refresh, which were run on
the recorded layouts of commit ``812a49e``, the same layouts as above.
