Release 1.4
===========

Release 1.4 is commit ``a470115``. It is release 1.3 with the SNR
estimator's windows taken only from symbols in lock, made as a functional
ECO on release 1.3's routed partition (``snr_eco.rst``). Release 1.3's RTL,
bench, model and scripts are as they were, and the change stands in
``eco/`` as patches and in the ECO stage ``flow/demod/eco_snr_lock.tcl``.

Recorded run
------------

A clean clone of commit ``772de6e``, inside the folder that holds the
locked limits and with ``build/`` pointing to an empty folder, ran on 15
cores::

    make signoff THREADS=10 SIGNOFF_FLAGS=--record

It built release 1.3's two levels from their sources to GDS and views, the
ECO on the routed partition, the top merged again with it, signed off both
ECO levels and recorded their figures in ``signoff.csv``, ran every project
check on the ECO layouts and wrote ``correlation_1_4.rst``, then signed off
release 1.3's two levels again, with their own checks and record. It ended
with exit 0 after 103 minutes, beside the extra decks on four
cores and, for its first half hour, a CI run.

.. code-block:: text

   SIGNOFF PASS demod_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS tcdemod_eco: 31 passed; not applicable: rebuilt, faults, record
   record demod: margins held at 39 of 39 stage and class checks
   record tcdemod: margins held at 52 of 52 stage and class checks
   PASS top unchanged: build/tcdemod_eco/6_final.def equals release 1.3's DEF
   SIGNOFF PASS demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tcdemod: 30 passed; not applicable: frozen, rebuilt, faults, record

The DEFs of release 1.3's levels are release 1.3's (md5 3237b1f4b67a and
2ddc76159715), and the edited partition's is the development build's
(6536f6a4dfee). Release 1.3's levels signed off again with their recorded
figures: the ``demod`` and ``tcdemod`` rows of ``signoff.csv`` came out
unchanged, and ``correlation.rst`` differs only in the times of the files
that it read.

Two runs before it decided something (``snr_eco.rst``). The first recorded
run, of commit d826c0c, was stopped when the development build's sign-off
of the top's ECO level failed its frozen check (``frozen.start is the final
layout itself``); commit 16a5e55 moved the top's frozen start to 1.3's
netlist. The second, of 16a5e55, was stopped when the ECO's project checks
were found to rebuild the top from synthesis on the edited partition's
views; commit 772de6e keeps the top's build views apart from the views
that its checks read.

Commit ``a470115`` adds the recorded ``signoff.csv`` (release 1.3's kept as
``signoff_1_3.csv``), ``correlation_1_4.rst``, the README and the run
records. Between the recorded commit and the release commit, besides
documents, one patch joined ``eco/``: the 40-codeblock R7 hand-run case
waits for the re-locked channel's estimate (``snr_lock_relock_long.patch``).
It changes no sign-off run of the bench.

Release run
-----------

A clean clone of commit ``a470115`` ran::

    make signoff THREADS=10 SIGNOFF_FLAGS=--release SIGNOFF_BASE=0
    make -j 3 hand-cases-eco

The first built release 1.3's levels and the ECO, signed off both ECO
levels with the release bars, and ran every project check on the ECO
layouts. It ended with exit 0 after 50 minutes, with the same DEFs as the
recorded run (md5 3237b1f4b67a, 2ddc76159715, 6536f6a4dfee, and the top's
copy 2ddc76159715), every sign-off figure within the record and
``correlation_1_4.rst`` as recorded but for the times of its files.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS demod_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  lock         3 of 3 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS tcdemod_eco: 32 passed; not applicable: rebuilt, faults
   record demod: margins held at 39 of 39 stage and class checks
   record tcdemod: margins held at 52 of 52 stage and class checks
   PASS top unchanged: build/tcdemod_eco/6_final.def equals release 1.3's DEF

The sign-off bench's twelve runs, the SNR run chained into one of them, took
30.1 s at ``demod_eco`` and 26.8 s at ``tcdemod_eco`` (``rtl_simulation_s``)
against the bench's 40 s.

The five hand-run cases passed on the patched RTL in the simulator:

.. code-block:: text

   PASS hand case frame_length: 4 CLTUs sent, 3 frames received, 3 matched, 0 errors
   PASS hand case doppler_rates: 183 register requests, 0 errors
   PASS hand case doppler_subcarrier: 91 register requests, 0 errors
   PASS hand case relock_long: 1 CLTUs sent, 1 frames received, 1 matched, 0 errors
   PASS hand case snr_acquisition: 176763 register requests, 0 errors

In ``snr_acquisition`` the channels locked at symbols 903, 927, 2,702 and
2,528, and each first estimate came 512 symbols later, +0.20, -0.19,
-0.63 and +0.49 dB from the true Es/N0 (21.53 and 11.52 dB). In
``relock_long`` the re-locked channel 2 gave its estimate 515 symbols after
its re-lock (17.45 dB), the selector left the fading channel for
channel 0 at codeblock 15, and the frame matched.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup, hold at sign-off, partition
     - +0.784, +0.115 ns
     - +0.784, +0.115 ns
   * - setup, hold at sign-off, top
     - +0.740, +0.115 ns
     - +0.740, +0.115 ns
   * - flat, func: setup slow, hold fast
     - +0.708, +0.116 ns
     - +0.708, +0.116 ns
   * - insertion delay, skew at partition registers (slow)
     - 2.261, 0.122 ns
     - 2.261, 0.121 ns
   * - partition cells, utilization (cells over core less macros)
     - 548,742 um2, 53.93%
     - 548,956 um2, 53.95%
   * - partition placed cells
     - 34,584
     - 34,608
   * - power on the workload, partition and block
     - 37.66, 161.97 mW
     - 37.68, 162.03 mW
   * - routed-net capacitance against extraction, partition and top
     - +2.8%, -5.6%
     - +2.9%, -5.6%
   * - coverage of lines and branches, partition and top
     - 99.5% and 98.7%, 99.1% and 98.1%
     - 99.2% and 98.5%, 98.9% and 98.0%
   * - mutants caught, all and control, partition and top
     - 27 of 30 and 15 of 20, 27 of 30 and 16 of 20
     - 27 of 30 and 15 of 20, 27 of 30 and 16 of 20

Extra decks
-----------

On the merged top GDS of the development build of commit 772de6e, whose
DEFs are the recorded run's (partition md5 6536f6a4dfee, top 2ddc76159715),
beside the recorded run:

.. code-block:: text

   PASS drc tcdemod: 0 markers (none), 5128 s; 38 parts; 2560 off-grid markers inside the kit's SRAMs
     the kit's: metal1_pin_Offgrid in RM_IHPSG13_1P_256x16_c2_bm_bist, 1024
     the kit's: metal1_pin_Offgrid in RM_IHPSG13_1P_256x32_c2_bm_bist, 1536
   PASS antenna tcdemod: 0 markers (none), 555 s; 0 standing at ratio 220 or less

The kit's DRC with its extra rules finds only the kit SRAMs' off-grid pins,
as on release 1.3, and the strict antenna deck finds no gate.

Continuous integration
----------------------

A clean clone of commit ``e960aff`` (the ECO's sources, flow and
configurations, before the fixes of the top's frozen start and views),
with an empty ``HOME`` and ``THREADS=2`` beside the development runs,
passed all 13 steps in 2,082 s, the two ECO levels' lock, design and bench
among them (48 and 44 s). A clean clone of the release commit ``a470115``,
with an empty ``HOME`` and ``THREADS=4`` beside the release run's hand-run
cases, passed all 13 steps in 916 s (the ECO levels' lock, design and bench
in 34 and 29 s).

What was not run
----------------

- The base levels were not signed off in the release run
  (``SIGNOFF_BASE=0``); their figures are release 1.3's record, and the
  recorded run signed them off again.
- The extra decks ran on a build of the recorded commit, not on the
  release run's GDS; the DEFs are equal.
- Seeds other than the flow's were not run for the ECO.
