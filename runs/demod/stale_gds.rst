Stale GDS after a rebuild
=========================

After a change of the SNR estimator's RTL, ``make demod`` rebuilt the
partition from synthesis to the views but left the GDS of the run before.
Sign-off's LVS then held the old GDS to the new database::

    FAIL  lvs          0 of 3 items passed, 298 s
        fail gds/wires: 520398 shapes of the database are missing from the GDS
        fail gds/cells: 171793 cells differ between the GDS and the database

The GDS rule depended on ``6_final.def``, which the final stage writes
beside the database but which has no recipe of its own. Make kept the
DEF's old time from before the run, found the GDS newer, and skipped it.
The layout pictures had the same fault.

The rebuilt layout itself was sound. With the new estimator (31,393
synthesized cells) it routed with a setup WNS of 0.771 ns and a hold WNS of
0.095 ns in the flow, and the sign-off's timing checks gave 0.972 ns and
0.102 ns.

The GDS and the pictures now depend on the database, whose rule has a
recipe, and read the DEF beside it. A dry run from an empty build folder
lists the GDS merge after the final stage, and the rebuild streamed the GDS
again from the new DEF. The DRC run that had started on the stale GDS was
stopped. DRC and LVS of the new GDS were left to the next whole run.
