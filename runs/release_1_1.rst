Release 1.1
===========

Release 1.1 is commit ``ec433a1``. Its flow keeps stage margins by path
class, set from the correlation record, and estimates that foretell
sign-off better (``stage_margins.rst``). The RTL is that of release 1.0,
frozen at commit b05bd05.

Recorded run
------------

A clean clone of commit ``089c527``, with ``build/`` pointing to an empty
folder, ran on 15 cores::

    make signoff THREADS=12 SIGNOFF_FLAGS=--record

It built both levels from their sources to GDS and hand-off views, ran the
sign-off command on each and recorded its figures in ``signoff.csv``, then
every project check and the correlation record. It ended with exit 0 after
62 minutes, beside the extra decks on four cores. The clone stood outside
the folder that holds the locked limits, so the lock check was not
applicable in this run; the release run below passed it.

.. code-block:: text

   SIGNOFF PASS demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tcdemod: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   OPEN record: 1 stage margins missed, each in signoff/pending

Commit ``ec433a1`` adds the recorded ``signoff.csv`` and correlation record,
with release 1.0's ``signoff.csv`` kept beside them, and nothing else.

Release run
-----------

A clean clone of commit ``ec433a1`` ran, the same way::

    make signoff THREADS=12 SIGNOFF_FLAGS=--release
    make -j 4 hand-cases

``make signoff`` ran the sign-off command on each level with the release
bars (an open item of the command's own fails, and the figures are
compared with ``signoff.csv``). It ended with exit 0 after 49 minutes, and
the hand-run cases after 133 s.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS demod: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS tcdemod: 31 passed; not applicable: frozen, rebuilt, faults
   OPEN record: 1 stage margins missed, each in signoff/pending

Both levels' routed DEFs have the same checksums as the recorded run's
(``demod`` 7e76c0308467, ``tcdemod`` 1ac332bae1c4), and the top's GDS is the
one that the extra decks read, record for record but its dates. Every
sign-off figure equals the recorded one.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup and hold at sign-off
     - ``demod`` +1.011 and +0.125 ns, ``tcdemod`` +0.690 and +0.126 ns
   * - flat timing, func at slow, typical and fast
     - setup +0.619, +2.064, +2.619 ns; hold +0.394, +0.218, +0.126 ns
   * - flat timing, shift
     - setup +4.152 ns or more, hold +0.126 ns or more
   * - flat clock at partition registers, slow
     - insertion 2.338 ns, skew 0.168 ns, core-domain skew 0.188 ns
   * - channels, utilization, bands
     - every floorplan item holds at both levels (partition 55.2%)
   * - correlation, nets over 100 um
     - +0.4% and +5.5%
   * - stage margins by class
     - 64 of 65 held; the top's boundary hold at global route open
       (0.158 ns against 0.15, in ``signoff/pending``)
   * - current density
     - 15.6% and 12.5% of the kit's limit
   * - scan shift
     - 4 and 20 chains delivered
   * - control outputs after reset, four states
     - 7 of 7 and 15 of 15 known
   * - cell lists
     - every cell of the four netlists in the lists
   * - reset crossing, synthesized and routed top
     - no endpoint
   * - reset-assertion timing
     - settles within the cycle at every corner (+0.325 ns slow)
   * - hand-run cases
     - R3 frame lengths, R2 Doppler at every rate and on a subcarrier, R7
       with a 40-codeblock CLTU: all pass
   * - DRC with the extra rules
     - run by the sign-off at the top (9,675 cells, under the
       configuration's 10,000) and left out at the partition in the
       release run; it ran there in the recorded run
   * - extra decks on the top's GDS
     - the kit's DRC with its extra rules and the strict antenna deck:
       no marker (``tcdemod/decks_extra.rst``)

The hand-off views of the recorded layouts were read back in fresh
sessions, and the integration notes refreshed from them, with
``make integration-notes`` in the recorded run's clone: every session and
the abstract and GDS checks passed. The release run's correlation record
is committed as ``correlation.rst``.

Not run at the release: the extra decks and the read-back, which ran on
the recorded run's layouts, the same layouts as above.
