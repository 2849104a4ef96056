Acquisition aid: handover test and restarts
===========================================

Release 1.5's aid (commit f643e85) missed the allowance at 10 dB near the
edge of the Doppler envelope, and never acquired an uplink that appeared
after its handover. We reproduced both on the model of that commit and on
its RTL in the partition testbench, with samples written by the model.

Failures
--------

The first set repeats the failing input: 256 ksymbol/s, the alternating
pattern, Es/N0 of 10.0 to 10.5 dB, 20 to 60 kHz of either sign drifting at
±1 kHz/s, 48 model runs and 16 RTL runs. Most runs handed over at symbol
359, the earliest point at which the test could pass, and one RTL run of
the set handed over at symbol 473 and never locked::

    256k -52354 -1000 alt 10.36 s126: handover 359 resid +12.80% lock None
    256k -29605 +1000 alt 10.34 s119: handover 359 resid -9.02% lock None

An uplink at 60 kHz that appeared 1,500 symbols after ``ENABLE``, after
the handover at symbol 359, was never acquired, nor one at 45 kHz and
20 dB that appeared at symbol 484::

    late_256k: 256k +60000 Hz -1000 Hz/s rand 10.00 dB absent [(0, 1500)]: RTL handovers [359] starts 1 lock None
    late20_256k: 256k +45000 Hz +0 Hz/s rand 20.00 dB absent [(0, 484)]: RTL handovers [360] starts 1 lock None

Cause
-----

The narrow stage's average of d started from zero at the stage change, and
the count of settled blocks started with it, so a steady d passed the test
at up to 1.58 times ``HANDOVER``. ``HANDOVER`` was a tone's d at 2% of the
symbol rate, and data lowers the narrow stage's gain, the alternating
pattern to about 0.4 of a tone's, so the alternating pattern passed at
about 5% even without the start-up bias. At 10 dB the noise on d then let
the test pass 359 symbols after ``ENABLE`` with the narrow stage still far
from the offset. For the late uplink, the aid ran only once from a restart:
with no signal d stays near zero, the aid handed over at once, and only the
Costas loop's lock-in of about 1.5% of the symbol rate was left.

The runs also showed two effects that the old test hid. The noise, which is
centred on zero frequency, pulls both stages toward zero frequency, so at
8 and 32 ksymbol/s the wide stage ends well short of a 60 kHz offset and
the narrow stage's pull-in takes most of the acquisition. The alternating
pattern's low gain also gives the narrow stage's frequency the largest
jitter, so its handover residual spreads widest.

Fix
---

- The narrow stage sums d over whole windows of 256 blocks and hands over
  when the last two windows together average below ``HANDOVER`` and squelch
  is released.
- ``HANDOVER`` is the alternating pattern's d at 1.5% of the symbol rate:
  9, 8, 4 and 4 at 256, 100, 32 and 8 ksymbol/s, against 30, 26, 13 and 14.
- The first four narrow windows run at twice the narrow gain, for the
  pull-in from the wide stage's end.
- The aid starts again from ``CARRIER_FREQ`` when four windows in a row end
  squelched, after 16 windows without a handover, and after a handover when
  2,048 in-phase outputs in a row pass without carrier lock.

An intermediate version also started the aid again after 256 squelched
outputs following a handover. Once a handover needed squelch released that
rule only cut fades short: a 1,000-symbol fade at 8 ksymbol/s took the RTL
1,259 symbols to lock again after the signal returned. We dropped it.

Before and after
----------------

Model runs are 3,000 symbols at 10 dB unless noted. The envelope set is 64
runs: 256, 100, 32 and 8 ksymbol/s, 60 kHz of either sign with either
drift, random and alternating data, two seeds. The RTL cases are the
partition testbench's stimulus cases of ``model/loop_design.py`` (seed 7)
and 16 inputs of the first set. The locked block testbench ran
``+test=doppler +rates=all`` with its own ``AID_CONFIG`` values, which are
release 1.5's.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.5
     - now
   * - model, first set: runs not locked by 3,000
     - 2 of 48
     - 0 of 48
   * - model, first set: largest residual at the first handover
     - 12.8%
     - 6.9%
   * - model, first set: longest lock of the locked runs
     - 2,242
     - 1,908
   * - model, envelope set: runs not locked by 3,000
     - 5 of 64
     - 2 of 64
   * - RTL, first set: runs not locked by 3,000
     - 1 of 16
     - 0 of 16
   * - RTL, first set: largest residual at the handover
     - 9.4%
     - 6.3%
   * - RTL, ``edge_8k`` (8 k, +60 kHz, +1 kHz/s, alternating): lock
     - 2,305
     - 1,531
   * - RTL, ``late_256k`` (uplink from symbol 1,500): lock after arrival
     - none
     - 669
   * - RTL, uplink at 20 dB from symbol 484: lock after arrival
     - none
     - 413
   * - RTL, ``fade_8k`` (1,000-symbol fade): lock after the return
     - 116
     - 111
   * - block testbench, lock at 256, 100, 32 and 8 ksymbol/s (20 dB)
     - 442, 464, 692, 878
     - 518, 575, 564, 717

Misses and what was not run
---------------------------

Two runs of the envelope set still miss: 100 ksymbol/s, -60 kHz,
alternating pattern, one seed with either drift. The first pair of windows
passed while the narrow stage swung: its window means of -13.6 and +29.3
average 7.9, below ``HANDOVER`` (8). The handover came 8 to 10% off, and
the Costas loop did not lock in the rest of the run. The loop design's run
of the alternating pattern with 16 seeds (256 runs at 10 dB and 60 kHz) had
three misses, at 256, 100 and 8 ksymbol/s, each after a first handover 7 to
9% off. With random data and all ones no run missed.

Sixteen further seeds (100 to 115, the same 256 cases) gave seven misses of
the alternating pattern, one at 256, two at each of 100 and 32 and two at 8
ksymbol/s, again each after a first handover 6 to 9% off, and none with
random data. The alternating pattern at 10 dB therefore keeps a chance of
about 2% of a late lock (10 of 512 runs). Two changes were tried on the
model and not kept. A decision-directed narrow discriminator (the cross
product signed by the dot product) lowered that pattern's jitter but raised
a tone's, because its sign is often wrong at the SNR of a quarter-symbol
dump. Testing only from the sixth window on gave 2 misses in 256 runs
against 2 in 128, with median locks 170 to 480 symbols later at 100 and 256
ksymbol/s.

The cause is the noise on a window's mean, not the averaging of the pair.
With the aid held at 10 dB the alternating pattern's window means have a
standard deviation of 12 to 20 at 100 ksymbol/s (``HANDOVER`` 8) and 6 to
12 at 8 ksymbol/s (``HANDOVER`` 4), and at a 4 to 6% residual the mean is
only 0.6 to 0.8 of its value without noise. One window pair therefore
cannot tell a residual of 1.5% from one of 6%. Further rules were run on
both seed sets (512 runs of the alternating pattern, 256 of random data)
and not kept. They ran in a scratch harness around the model, checked to
give the unchanged model's results exactly, which is not kept, so this
table can't be made again from the repository:

.. list-table::
   :header-rows: 1

   * - rule
     - alternating misses
     - random misses
     - longest lock of the rest
   * - now: the pair's sum below ``HANDOVER`` x 512
     - 10
     - 0
     - 2,869
   * - each of the last two windows below ``HANDOVER`` x 256
     - 42 of 256 (first set only)
     - 3 of 128
     - 2,818
   * - the last window and the pair both below the limit
     - 8 of 256 (first set only)
     - 0 of 128
     - 2,837
   * - the sum of the last three windows below ``HANDOVER`` x 768
     - 2 of 256 (first set only)
     - 0 of 128
     - 2,277
   * - a handover with no carrier lock after 1,024 outputs is taken back
       and the narrow stage resumes from the frequency it handed over
     - 6
     - 0
     - 2,966
   * - both of the two rules above
     - 6 of 256 (second set only)
     - 0 of 128
     - 2,837
   * - the Costas integrator loaded with the mean aid word of the last
       window
     - 6 of 256 (first set only)
     - 0 of 128
     - 2,607

The stricter tests on single windows often never pass, so the narrow
stage times out after 16 windows and the aid starts again too late. Taking
a handover back moves the misses to 8 ksymbol/s (five against three), where
the narrow stage hands over latest and a 4 to 5% handover that the Costas
loop would still pull in by symbol 2,900 is cut short. The resumed narrow
stage's second handover was again 3 to 6% off in the runs that missed. In
the partition testbench's envelope set at 256 ksymbol/s the resume locked
the case with seed 1001 at symbol 2,718 instead of 3,585, but cases that
had locked at 1,716 to 2,112 then locked at 1,924 to 2,569.

Synthesis of the partition gives 31,498 cells, 4,377 of them registers,
and 588,745 um2, against 31,144, 4,261 and 580,817 um2 for release 1.5's
RTL, 1.4% more area. Both meet 7.14 ns by synthesis's estimate with
0.006 ns, on paths outside the aid.

The block testbench's ``+test=tap_reload,tap_clamp`` exits with 23,117
assertion errors from the CIC's input check and ``BENCH PASS``, with the
same count on release 1.5's RTL. Every other set of the sign-off's bench
list passed.

Not run: layout and sign-off of the changed partition, equivalence, the
hand-run cases other than ``doppler_rates``, directed tests of the
mended behaviour (written separately from the documents), acquisition below
10 dB or below the nominal level, and ``SQUELCH_CONFIG`` other than 256,
on which the handover now depends.
