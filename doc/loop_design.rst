Loop design
===========

Each channel recovers the carrier with a polarity-type Costas loop and the
symbol clock with an in-phase/mid-phase data-transition tracking loop (DTTL).
Both loops work on the matched-filter output at two samples a symbol. A
frequency-locked acquisition aid on the CIC output pulls a large carrier
offset in before the Costas loop takes over. This chapter gives the numeric
formats, the gains at each symbol rate, the register values that the
testbench programs, and the acquisition times found with the fixed-point
model (``model/demod_model.py``). The figures quoted here are printed by
``model/loop_design.py``.

Doppler
-------

The thesis "Diseño de un sistema de comunicaciones para satélite de órbita
baja basado en modulaciones de fase continua" (chapter 3, section 2, Efecto
Doppler) gives at most ±10 kHz and ±120 Hz/s for a low-orbit pass near
400 MHz. Scaled to an S-band uplink near 2.1 GHz these become about ±53 kHz
and ±630 Hz/s. We design direct BPSK for ±60 kHz and ±1 kHz/s.

In subcarrier mode the receiver has already removed the carrier, and the
subcarrier frequency is known to a few parts per million. We design the
subcarrier loops for a residual of 1% of the symbol rate without the aid.

Signal levels
-------------

The nominal input is a BPSK signal of magnitude 1024 LSB on the 12-bit
samples, one every fourth clock cycle (35 MS/s). All gains below are set for
that level. Loop gains scale with the signal amplitude (the aid's with its
square), so a weaker input gives proportionally narrower loops.

- The carrier NCO word is f x 2^32 / 140 MHz, so 1 LSB is 0.0326 Hz and
  ±60 kHz is ±1,840,700.
- The CIC ratio is R = round(35 MHz / (32 Rs)), held between 4 and 4,096,
  so the matched filter sees about 32 CIC samples a symbol (34.18 at
  256 ksymbol/s, where R stops at 4). ``SHIFT`` is ceil(4 log2 R) - 3, which
  puts the CIC gain R^4 / 2^SHIFT between 4 and 8. The largest input then
  gives at most 23,200 at the CIC output, so it never saturates.
- The matched filter integrates one symbol: ``TAP_COUNT`` is the number of
  CIC samples a symbol, rounded, and every tap is 131,072 / (gain x
  ``TAP_COUNT``), rounded. With ``OUT_SHIFT`` = 14 a symbol at the nominal
  level gives 8,192 at the filter output at every rate, which leaves room for
  noise down to 0 dB Es/N0 before the 16-bit output saturates.
- ``SYMBOL_SHIFT`` = 7 gives soft symbols of ±64 at the nominal level.

In subcarrier mode ``CARRIER_FREQ`` holds the subcarrier frequency and the
signal is otherwise handled as direct BPSK. A subcarrier that reaches the
input as a real signal (both sidebands) arrives at half the level, and its
taps must then be doubled. The model runs below use a single-sided
subcarrier only.

Timing loop
-----------

The timing NCO is a 32-bit accumulator advanced at each CIC sample by the
step, and each wrap strobes the matched filter. Two strobes a symbol give a
nominal step of

  ``SYMBOL_STEP`` = round(2^33 x R x Rs / 35 MHz)

Strobes alternate between in-phase (symbol) and mid-phase outputs. At each
in-phase output the loop forms the DTTL error from the mid-phase output M
that lies between the previous in-phase output and this one. For each rail
whose sign changed, M of that rail is added with the sign of the new
in-phase output, so the error is positive when the strobes are late. Using
both rails makes the detector independent of the carrier phase, so the
timing loop pulls in while the carrier is still being acquired. Once the
carrier is locked the quadrature rail adds noise but no signal, which we
accept for the sake of acquisition.

The loop filter is the same for both loops:

- P = (e x 2^16) >>> ``KP_SHIFT``
- the integrator, with 16 fraction bits (48 bits in the carrier loop, 49 in
  the timing loop), adds (e x 2^32) >>> ``KI_SHIFT``
- the loop output is P plus the integrator's integer part.

The step is ``SYMBOL_STEP`` plus the loop output. With 50% transitions the
average detector gain is 8,192 per symbol of timing error, and a step change
of one LSB held for a symbol moves the strobes by 32 / 2^33 of a symbol, so
the normalized gains are 2^(1 - ``KP_SHIFT``) and 2^(1 - ``KI_SHIFT``) at
every rate. We use ``KP_SHIFT`` = 6 and ``KI_SHIFT`` = 12 for tracking
(loop bandwidth 0.012 of the symbol rate, damping 0.71) and 4 and 8 for
acquisition (0.049, damping 0.73).

Strobe spacing
~~~~~~~~~~~~~~

At 256 ksymbol/s an output is due every 273.4 cycles on average, and with
R = 4 a CIC sample comes every 16 cycles, so outputs are 17.09 samples
apart. The matched filter's sweep takes up to 256 cycles, so two strobes
must never come closer than 256 cycles (16 samples). The step is clamped to

  step <= floor((2^32 - 1) / M), with M = ceil(64 / R)

where M is the least number of CIC samples between strobes. After a wrap the
accumulator holds less than one step, so the next wrap needs at least M more
samples. At 256 ksymbol/s the limit is 268,435,455 against a nominal step of
251,316,943, which leaves 6.8% for the loop. The clamp acts while the
timing loop pulls in, and at 256 ksymbol/s the model reaches it in most
runs. It holds the spacing only while samples come every fourth cycle. For
R of 64 and up M is 1 and the clamp has no effect.

Carrier loop
------------

The Costas error is taken at every in-phase output: e = ``mf_q`` when
``mf_i`` is zero or positive, and -``mf_q`` otherwise (saturated to 16
bits). The loop filter is the one above, and

  ``freq_word`` = ``CARRIER_FREQ`` + P + integrator

A positive error means the signal leads the NCO, so the word increases. At
the nominal level the detector gain is 8,192 per radian. One LSB of
frequency held for a symbol turns the phase by 2 pi (140 MHz / Rs) / 2^32,
so the normalized proportional gain is 8,192 x 2^(16 - ``KP_SHIFT``) times
that, and the shifts grow by one for every halving of the symbol rate. We
set direct BPSK for a loop bandwidth of 0.03 of the symbol rate and
subcarrier mode for 0.02.

.. list-table:: Carrier loop at each rate
   :header-rows: 1

   * - rate and mode
     - ``KP_SHIFT``/``KI_SHIFT``
     - loop bandwidth
     - damping
     - phase error at 1 kHz/s
   * - 256 ksymbol/s direct
     - 12/17
     - 8.7 kHz (0.034 Rs)
     - 0.92
     - 0.00 degrees
   * - 100 ksymbol/s direct
     - 14/18
     - 3.2 kHz (0.032 Rs)
     - 0.52
     - 0.01 degrees
   * - 32 ksymbol/s direct
     - 15/20
     - 1.09 kHz (0.034 Rs)
     - 0.92
     - 0.11 degrees
   * - 8 ksymbol/s direct
     - 17/22
     - 272 Hz (0.034 Rs)
     - 0.92
     - 1.7 degrees
   * - 8 ksymbol/s, 16 kHz subcarrier
     - 18/23
     - 167 Hz (0.021 Rs)
     - 0.65
     -
   * - 500 symbol/s, 8 kHz subcarrier
     - 22/27
     - 10 Hz (0.021 Rs)
     - 0.65
     -

Because the gains are powers of two, the damping moves between 0.5 and 0.92
from rate to rate. The lock-in range of these loops is about 1.5% of the
symbol rate. One model run at 100 ksymbol/s handed over with a residual of
5% of the symbol rate, which was still not pulled in after 1,100 symbols, so
the aid must bring the residual within about 1 to 2%.

Update latency
~~~~~~~~~~~~~~

Both loops load their NCO word within 7 cycles of the matched-filter output
register: 4 cycles for the carrier word (error, shift, integrate, sum) and 5
for the timing step, which adds a clamp stage. The loops therefore see the
filter's sweep plus the update, about 45 cycles at 256 ksymbol/s, or 0.08 of
a symbol. At a loop bandwidth of 0.04 of the symbol rate that delay costs
well under one degree of phase margin, so the loops behave as the
one-update-a-symbol design above at every rate. An assertion in each loop
checks the latency in every simulation.

Acquisition aid
---------------

The matched-filter output cannot show a ±60 kHz offset below 120 ksymbol/s,
so the aid works on the CIC output, which spans ±16 symbol rates: ±4.4 MHz
at 256 ksymbol/s and ±128 kHz at 8 ksymbol/s. It is a first-order
frequency-locked loop in three stages, each with a discriminator that
multiplies a dump of CIC samples by an earlier one.

- Wide stage: the discriminator is Im(x[n-1]* x[n]) on every CIC sample. Its
  sign is right over the whole CIC band, so it can't settle on an alias, but
  it sees the noise of the whole band.
- Narrow stage: the CIC samples are summed in dumps of 8 (a quarter symbol)
  and the discriminator runs on consecutive dumps. It spans ±2 symbol rates,
  and at 10 dB Es/N0 its frequency noise density is about 140 times lower.
- Fine stage: the dumps are 16 samples (a block, half a symbol), and each is
  taken with the dump two blocks, about a symbol, before it. The
  discriminator is the cross product of the two, Im(y[n-2]* y[n]), negated
  when their dot product Re(y[n-2]* y[n]) is negative. The two dumps carry
  the data of the same symbol or of two symbols a symbol apart, and the dot
  product's sign follows the data between them, so the data drops out of
  the sign of d. The fine stage pulls toward zero within about ±25% of the
  symbol rate, where the dot product changes sign at a quarter turn a
  symbol.

Every 16 CIC samples (a block) the discriminator sum of the block is scaled
to a frequency error d (>>> 16 in the wide stage, >>> 23 in the narrow
stage and >>> 25 in the fine stage), saturated to 24 bits, and the aid's
frequency integrator adds (d x 2^24) >>> ``GAIN_SHIFT`` in units of 2^-16
LSB in the wide stage, twice that in the narrow stage and half of it in the
fine stage. A tone then gives the wide and fine stages the same d per hertz
and the narrow stage half of it, and ``GAIN_SHIFT`` sets the wide and narrow
stages to a loop bandwidth of 0.0067 of the symbol rate and the fine stage
to 0.0033, for a tone at the nominal level. While the aid is active,
``freq_word`` is ``CARRIER_FREQ`` plus the integrator's integer part and the
Costas loop is held.

Handover
~~~~~~~~

The wide stage runs for 512 blocks (256 symbols). From its end d is summed
over windows of 256 blocks. The first four windows are the narrow stage and
the fine stage follows. At the end of each fine window from the second on
(the sixth window), the sum of the last two windows is compared with
``HANDOVER`` x 512. The Costas integrator is loaded with the aid's
integrator and the Costas loop takes over when the magnitude of that sum is
below the limit and squelch is released. The first handover can therefore
come 2,048 blocks (1,024 symbols) after ``ENABLE``, and later ones at the
ends of later windows. A window is summed whole, so its mean is the mean of
d over the window with no bias toward zero, and a steady d passes only if it
is below ``HANDOVER``.

While the aid runs the Costas loop is held, so the lock detectors can
assert when the aid's residual is small and drop again as the residual
turns the phase. In the SNR clear bench at 256 ksymbol/s on a clean signal
both locks were set at symbol 168 and fell at symbol 646, before the
handover at symbol 958, and were set again at symbol 1,043.

Data lowers the fine stage's gain a little, because a dump that spans a
data transition is smaller. With the aid held (``GAIN_SHIFT`` 31) and no
noise, the model gives these window means of d:

.. list-table:: Fine-stage d at 1.5% and 3% of the symbol rate
   :header-rows: 1

   * - rate
     - ones
     - random
     - alternating
     - ``HANDOVER``
   * - 256 ksymbol/s
     - 44.9, 88.9
     - 35.8, 71.5
     - 30.5, 61.2
     - 30
   * - 100 ksymbol/s
     - 38.0, 76.0
     - 30.4, 60.9
     - 25.0, 50.1
     - 26
   * - 32 ksymbol/s
     - 19.0, 38.0
     - 15.1, 30.4
     - 12.5, 25.4
     - 13
   * - 8 ksymbol/s
     - 20.0, 41.0
     - 16.2, 32.9
     - 13.5, 27.4
     - 14

``HANDOVER`` is the alternating pattern's d at 1.5% of the symbol rate,
rounded (``aid_handover`` of ``model/demod_model.py``, with the alternating
pattern at 0.66 of a tone). At the bench rates no data is therefore handed
over with a mean residual above about 1.6% of the symbol rate without
noise, and a tone within about 1%. At a rate where a symbol is exactly 32
CIC samples (one such rate for each R from 5 to 136, for example 99,431.8
symbol/s with R = 11), the dumps keep one phase against the symbols, and
the alternating pattern's d at 1.5% ranges from 18.8 to 35.1 with that
phase (``HANDOVER`` 25), so the limit lies near 2.0% at the worst phase.

At 10 dB a third of the input samples clip, which lowers d to about 0.7 of
the values above, so the limit then lies near 2% of the symbol rate for the
alternating pattern. The window means also spread with the noise. With the
aid held at 1.5% of the symbol rate, their standard deviation is 0.09 to
0.17 of ``HANDOVER`` for the alternating pattern, so the mean of a pair of
windows at a residual of 4% lies about five standard deviations or more above
the limit.
The narrow stage's discriminator is not used for the test, because its gain
depends on the data (0.4 of a tone's for the alternating pattern) and its
window means at 10 dB spread as widely as ``HANDOVER``.

The Costas loop has to pull in what the aid leaves. In the model at 10 dB,
with the aid off and a fixed residual, it locked from 1.5% of the symbol
rate within 153 symbols, from 3% within 408, from 4% within 857 and from 5%
within 1,090, with random or alternating data at 256, 100 and
8 ksymbol/s. From 6% it took up to 2,122 symbols and once did not lock in
2,500.

Restarts
~~~~~~~~

The aid starts again by itself, from ``CARRIER_FREQ`` and its wide stage,
while the channel has no carrier to track:

- in the narrow or fine stage, when the last four windows have ended with
  squelch asserted, or when 16 windows have passed without a handover;
- after a handover that has not yet given carrier lock, when 512 in-phase
  outputs have passed without it;
- after a handover that has given carrier lock, when 2,048 in-phase outputs
  in a row have passed without it.

The lock is taken as it stood before each output, and the count of outputs
starts again from the output after a release of squelch. A release at the
output that reaches the limit does not hold the start back. ``STATUS`` bit 3 is set again while
the aid runs. The aid starts again only while ``AID_ENABLE`` is set. An aid
that runs out of windows with ``AID_ENABLE`` cleared stops, and the Costas
loop starts from ``CARRIER_FREQ`` with its integrator cleared.

A handover within the fine stage's limit gives carrier lock within about
150 symbols, and one at 3% of the symbol rate within about 400, so 512
outputs cut short only a handover that the Costas loop would pull in late
or not at all. The aid then starts again, and a first handover 1,024
symbols after ``ENABLE`` (958 at 256 ksymbol/s) is followed by a second one
near symbol 2,560, with lock about 150 symbols later (2,710). Each window
that the second handover waits adds 128 symbols, so it must come within two
windows of its first chance for lock to fall inside the allowance.

With no uplink the channel stays squelched, so the aid never hands over and
starts again every 768 symbols (256 in the wide stage and the four windows
of the narrow stage), before its fine stage begins. An uplink that arrives
is acquired by the stage that is running if it lies within the stage's
reach, and otherwise by a later start. The reach of the narrow stage is ±2
symbol rates, so at 8 ksymbol/s an uplink 60 kHz off that arrives late in
a start waits for the next one. Once squelch is released the windows no
longer end squelched, and the next start comes from the 16-window limit,
or from a handover to a false null of the fine stage that gives no lock
within 512 outputs. In the model's sweep of arrivals at 10 dB (under
Acquisition, below) the uplink locked within 2,005 symbols of its arrival,
inside the allowance.

The count of 512 outputs applies only until the handover has given carrier
lock, so a fade later on does not cut short a Costas loop that is pulling
in again, and the count starts again when a fade ends. A fade that begins
after a handover and before its first lock is not bridged: the count runs
on through it, the aid starts again 512 outputs after the handover, and
the returning signal is acquired as a late uplink. In the model at
8 ksymbol/s, 60 kHz and 10 dB, a fade from symbol 1,030 to 1,600 after a
handover at symbol 1,026 gave lock 1,023 to 1,044 symbols after the signal
returned, against 55 to 99 for a fade that ended at symbol 1,300.

A handover needs squelch released, so the squelch threshold sets the input
levels at which the aid can hand over. At 10 dB and 1,024 LSB a rail the
energy average reads 718 to 785 (a third of the samples clip) and noise
alone about 78, so a ``THRESHOLD`` of 256 releases squelch with about 1.5 dB
to spare below the nominal level. The usable ``THRESHOLD`` lies between
about 40, at which noise alone releases squelch and the aid hands over to
noise, and about 350.

During a fade the Costas loop coasts on its integrator, which holds the
frequency, and carrier lock drops about 90 to 100 outputs into the fade. A
fade of up to about 2,000 symbols is therefore bridged by the Costas loop
(in the partition testbench at 256 ksymbol/s and 10 dB, 2,020 symbols were
bridged and 2,050 not), which
locks again soon after the signal returns. After a longer fade the aid
starts again and searches until the signal returns, which is then acquired
as an uplink that arrives late. Note that a new uplink at another frequency
that arrives while the Costas loop still coasts waits for the restart. The
model's runs of fades are listed under Acquisition.

The aid is enabled for direct BPSK only, from 8 ksymbol/s up. In subcarrier
mode the residual is within the Costas loop's pull-in and ``AID_ENABLE`` is
0. Below 8 ksymbol/s the CIC output's ±16 symbol rates would not span a
60 kHz offset.

Lock detectors and squelch
--------------------------

Each detector is an average over 64 in-phase outputs, kept as an
accumulator with 6 fraction bits (acc += x - acc >>> 6) so that it has no
truncation bias. All quantities are products of 16-bit outputs shifted right
by 16, so the nominal signal gives 1,024.

.. list-table::
   :header-rows: 1

   * - detector
     - averaged quantity
     - nominal, locked
     - asserted when the average
     - released when the average
   * - carrier lock
     - (``mf_i``\ ^2 - ``mf_q``\ ^2) at in-phase outputs
     - 1,024
     - reaches ``CARRIER_THRESHOLD`` (384)
     - falls below half the threshold, rounded down
   * - symbol lock
     - in-phase energy minus the preceding mid-phase energy
       (``mf_i``\ ^2 + ``mf_q``\ ^2)
     - 512
     - reaches ``SYMBOL_THRESHOLD`` (192)
     - falls below half the threshold, rounded down
   * - squelch
     - in-phase energy
     - 1,024 plus noise
     - falls below ``THRESHOLD`` (256)
     - reaches twice the threshold

Noise adds equally to both rails, so the carrier and symbol quantities have
no noise term on average. Squelch is asserted after a restart and is
released once the energy average reaches twice its threshold.

SNR estimator
-------------

The estimator takes p = (``mf_i``\ ^2 + ``mf_q``\ ^2) >>> 12 at each in-phase
output (16,384 at the nominal level) and sums p and p^2 over 256 outputs.
With M2 and M4 the two means, the signal power is S = sqrt(2 M2^2 - M4) and
the noise power is M2 - S. The result is S x 256 / (M2 - S), unsigned 8.8,
saturated at 0xFFFF (24 dB), and 0 when 2 M2^2 - M4 is not positive. The
square root and the divide are bit-serial, 20 and 28 steps, once every 256
symbols.

In release 1.3 the first window after a restart is dropped, so the first
estimate follows the 512th in-phase output. That window holds the matched
filter's empty history and the timing loop's pull-in, and the amplitude
spread of those outputs reads as noise. In the top-level testbench at
256 ksymbol/s with acquisition gains, a channel at 20 dB Es/N0 read 15.9 dB
from its first window and 20.1 dB from its second, and the first-window
error grows with Es/N0, so two channels could be ranked the wrong way. A
window can still overlap the end of the aid's pull-in. In the 8 ksymbol/s
partition run below, the second window read 18.4 dB before lock at symbol
779.

From release 1.4 the windows are taken only from symbols in carrier and
symbol lock, and the first full window in lock is dropped, so the first
estimate follows the 512th in-phase output in lock (specification, SNR
estimate). The figures below that name no release are release 1.3's.

The unit bench in ``tests/unit/demod_snr`` drives the estimator with in-phase
outputs at set Es/N0. It checks every estimate bit for bit against the
arithmetic above, checks that the first window after a restart gives none,
and requires the mean of eight estimates to lie within 0.4 dB of the set
Es/N0 from 10 dB up to saturation and to rise with it.

Register values
---------------

The values below are those that the testbench programs. Every tap from 0
to ``TAP_COUNT`` - 1 is written with the value given, and the rest are not
used. ``CTRL`` is written last, with
``ENABLE`` set.

.. list-table:: Channel registers at the bench rates
   :header-rows: 1
   :stub-columns: 1

   * - register
     - 256 k direct
     - 256 k, R1 run
     - 100 k direct
     - 32 k direct
     - 8 k direct
     - 8 k, 16 kHz subcarrier
   * - ``CTRL``
     - 0x00000003
     - 0x00000001
     - 0x00000003
     - 0x00000003
     - 0x00000003
     - 0x00000001
   * - ``CARRIER_FREQ``
     - 0x00000000
     - 0x00000000
     - 0x00000000
     - 0x00000000
     - 0x00000000
     - 0x00077D65
   * - ``CIC_CONFIG``
     - 0x00050004
     - 0x00050004
     - 0x000B000B
     - 0x00120022
     - 0x001A0089
     - 0x001A0089
   * - ``SYMBOL_STEP``
     - 0x0EFACACF
     - 0x0EFACACF
     - 0x101767DD
     - 0x0FEA777C
     - 0x10086D12
     - 0x10086D12
   * - ``MF_CONFIG``
     - 0x070E0022
     - 0x070E0022
     - 0x070E0020
     - 0x070E0020
     - 0x070E0020
     - 0x070E0020
   * - ``TAP[i]``
     - 482 (0x01E2)
     - 482 (0x01E2)
     - 573 (0x023D)
     - 803 (0x0323)
     - 780 (0x030C)
     - 780 (0x030C)
   * - ``CARRIER_LOOP``
     - 0x0000110C
     - 0x0000100C
     - 0x0000120E
     - 0x0000140F
     - 0x00001611
     - 0x00001712
   * - ``TIMING_LOOP``
     - 0x00000C06
     - 0x00000804
     - 0x00000C06
     - 0x00000C06
     - 0x00000C06
     - 0x00000C06
   * - ``AID_CONFIG``
     - 0x001E0003
     - 0x001E0003
     - 0x001A0004
     - 0x000D0005
     - 0x000E0007
     - 0x00000000
   * - ``LOCK_CONFIG``
     - 0x00C00180
     - 0x00C00180
     - 0x00C00180
     - 0x00C00180
     - 0x00C00180
     - 0x00C00180
   * - ``SQUELCH_CONFIG``
     - 0x00000100
     - 0x00000100
     - 0x00000100
     - 0x00000100
     - 0x00000100
     - 0x00000100
   * - acquisition allowance (symbols)
     - 3,000
     - 200
     - 3,000
     - 3,000
     - 3,000
     - 300

The R1 run starts half a symbol out of timing with no carrier offset, so the
aid is off and the acquisition gains for both loops are used. The clamp is
reached in that run.

The allowance is the number of in-phase outputs (symbols) after ``ENABLE``
rises by which carrier and symbol lock must be asserted and stay asserted,
for any offset up to ±60 kHz and rate up to ±1 kHz/s in direct mode, and
Es/N0 of 10 dB or more in noise of 32 symbol rates equivalent bandwidth,
centred on zero frequency. N0 counts the noise of both rails (TCDEM
interface, Samples). The allowance is about twice the median acquisition of
the slowest case that the model shows under those conditions, the
alternating pattern at 8 ksymbol/s (Acquisition, below).

Other rates use the formulas of this chapter. ``model/demod_model.py``
(``design_registers``) computes every value.

Acquisition
-----------

The figures below are printed by ``python3 model/loop_design.py --threads 4``
on the model of commit 49d78ab (194 s). The acquisition runs start from a
restart with the symbol timing 0.5 symbol out and the allowance's noise, 32
symbol rates equivalent bandwidth. At each direct rate they take 60 kHz of
either sign with a drift of either sign, and three data patterns at 10 dB
(two seeds each) and two at 20 dB (one seed). The acquisition symbol is the
first in-phase output from which carrier and symbol lock stay asserted to
the end of the run (3,000 symbols). All-ones data has no transitions and
never gives symbol lock, so for it only carrier lock is judged.

.. list-table:: Model acquisition at 60 kHz, 8 runs at 10 dB and 4 at 20 dB a row
   :header-rows: 1

   * - rate and data
     - first handover, largest residual at 10 dB
     - lock at 10 dB, median and longest
     - lock at 20 dB, longest
   * - 256 k, random
     - 0.5%
     - 1,033, 1,050
     - 1,033
   * - 256 k, alternating
     - 0.5%
     - 1,007, 1,038
     - 984
   * - 256 k, all ones
     - 0.3%
     - 1,010, 1,063
     -
   * - 100 k, random
     - 0.4%
     - 1,091, 1,157
     - 1,079
   * - 100 k, alternating
     - 0.6%
     - 1,118, 1,255
     - 1,107
   * - 100 k, all ones
     - 0.3%
     - 1,037, 1,135
     -
   * - 32 k, random
     - 0.7%
     - 1,081, 1,118
     - 1,085
   * - 32 k, alternating
     - 1.1%
     - 1,084, 1,115
     - 1,103
   * - 32 k, all ones
     - 0.4%
     - 1,070, 1,102
     -
   * - 8 k, random
     - 0.6%
     - 1,089, 1,120
     - 1,061
   * - 8 k, alternating
     - 1.0%
     - 1,346, 1,458
     - 1,106
   * - 8 k, all ones
     - 0.3%
     - 1,103, 1,124
     -

Every run locked, none needed a second start of the aid, every run ended
within 46 Hz of the true offset, so none settled on an alias, and one run
(32 ksymbol/s, random data, 10 dB) had one symbol error after lock. Every
first handover came at the end of the sixth window, 1,024 symbols after
``ENABLE`` (958 at 256 ksymbol/s, where a block is 0.47 symbols). At the end
of the narrow stage the residual was at most 13.3% of the symbol rate (8
ksymbol/s, alternating data, 10 dB), inside the fine stage's reach. The
longest figure is 1,458 symbols, with the alternating pattern at 8
ksymbol/s.

The same acquisition at 10 to 10.5 dB, 20 to 60 kHz of either sign and
±1 kHz/s, drawn at random 384 times at each direct rate with the
alternating pattern (``--draws 384 --patterns alternating``, 481 s at six
threads), locked in every run, at the latest at symbol 1,236, 1,283, 1,372
and 1,506 at 256, 100, 32 and 8 ksymbol/s, with a largest first-handover
residual of 1.6% of the symbol rate and no second start of the aid. 96
draws a rate with random data and with all ones (``--draws 96 --patterns
random,ones``) locked by symbol 1,261 and 1,157.

The same runs with an uplink that arrives late, or fades, at 10 dB with
random data at 45 kHz (two seeds each):

.. list-table:: Model runs with the signal absent for a span, lock after it returns
   :header-rows: 1

   * - case
     - 256 ksymbol/s
     - 8 ksymbol/s
   * - no signal for the first 700 symbols
     - 1,051, 1,167
     - 1,098, 1,163
   * - no signal for the first 1,500 symbols
     - 936, 875
     - 1,137, 1,159
   * - fade of 200 symbols from symbol 2,000
     - 67, 76
     - 76, 66
   * - fade of 1,000 symbols from symbol 2,000
     - 98, 130
     - 118, 105
   * - fade of 3,000 symbols from symbol 2,000
     - 785, 887
     - 988, 1,012

The Costas loop bridges the fades of 200 and 1,000 symbols. In the fades of
3,000 symbols the aid had started again and acquired the returning signal
as a late uplink. A sweep of the uplink's arrival from symbol 40 to 1,540
in steps of 60, at 60 kHz of either sign with the matching drift, random
and alternating data, 10 dB, at 256, 32 and 8 ksymbol/s (``--arrivals``,
312 runs), locked in every run within 2,005 symbols of the
arrival, the longest with the alternating pattern at 8 ksymbol/s.

Three kinds of run keep the aid off:

- the R1 run at 256 ksymbol/s with acquisition gains: lock at 57 and 99
  symbols at 10 dB, 35 and 45 at 20 dB, with the clamp reached and a least
  strobe spacing of 256 cycles
- 8 ksymbol/s on a 16 kHz subcarrier 80 Hz above it: 111 and 117 at 10 dB,
  83 and 86 at 20 dB
- the same 80 Hz below: 126 and 118 at 10 dB, 88 and 86 at 20 dB

SNR estimator accuracy
~~~~~~~~~~~~~~~~~~~~~~

At 32 ksymbol/s, in noise of 4 symbol rates equivalent bandwidth so that the
input clips little, the estimate over 256 symbols is:

.. list-table::
   :header-rows: 1

   * - Es/N0
     - mean estimate
     - standard deviation
     - input samples clipped
   * - 3 dB
     - 3.8 to 4.7 dB
     - 0.5 dB
     - 20%
   * - 6 dB
     - 6.3 to 6.8 dB
     - 0.4 dB
     - 9%
   * - 10 dB
     - 10.0 to 10.3 dB
     - 0.3 dB
     - 1.4%
   * - 15 dB
     - 15.0 to 15.2 dB
     - 0.3 dB
     - 0
   * - 20 dB
     - 20.0 to 20.1 dB
     - 0.3 dB
     - 0

The estimate is within 0.4 dB from 10 dB up and reads high at low Es/N0,
where the input clips and the M2M4 estimator is biased. Its range ends at
24 dB, where it saturates.

The table is release 1.3's. Release 1.4's model starts the windows at lock
and drops the first in lock, so the same runs average other windows: 3.77
to 4.71, 6.16 to 6.97, 9.96 to 10.44, 14.93 to 15.27 and 19.93 to 20.24 dB,
with standard deviations of 0.29 to 0.56 dB (``run_snr`` of
``model/loop_design.py`` in release 1.4's copy of the model). At 10 dB one
seed reads 0.44 dB high, just outside the 0.4 dB above.

RTL against the model
---------------------

The partition testbench in ``tests/unit/demod_loops`` runs the whole
``demod`` partition on samples written by the model
(``model/loop_design.py --stimulus``). It fails unless carrier and symbol
lock are asserted by the allowance and stay asserted, and ``check_trace.py``
then compares the soft symbols with the symbols sent.
``tests/unit/demod_loops/run.sh`` builds and runs the two 20 dB cases and
two unit benches, and runs other stimulus cases named in ``CASES``. The
figures below are from the RTL and model of commit 49d78ab, with the 20 dB
cases at 2,000 symbols.

.. list-table::
   :header-rows: 1

   * - case
     - RTL lock
     - model lock
     - errors after lock
     - SNR estimate
   * - ``direct_256k``: +60 kHz, -1 kHz/s, random, 20 dB, 2,000 symbols
     - 882
     - 761
     - 0 of 1,118
     - 19.8 dB
   * - ``direct_8k``: +60 kHz, -1 kHz/s, random, 20 dB, 2,000 symbols
     - 1,092
     - 985
     - 0 of 908
     - 20.7 dB
   * - ``edge_256k``: -60 kHz, -1 kHz/s, alternating, 10 dB
     - 1,199
     - 1,041
     - 0 of 1,801
     - 10.0 dB
   * - ``edge_100k``: +60 kHz, +1 kHz/s, alternating, 10 dB
     - 1,134
     - 1,091
     - 0 of 1,866
     - 10.2 dB
   * - ``edge_8k``: +60 kHz, +1 kHz/s, alternating, 10 dB
     - 1,228
     - 1,250
     - 0 of 1,773
     - 11.2 dB
   * - ``late_256k``: +60 kHz, -1 kHz/s, random, 10 dB, no signal before
       symbol 1,500
     - 2,596
     - 2,440
     - 0 of 1,899
     - 10.2 dB
   * - ``fade_8k``: +40 kHz, +1 kHz/s, random, 10 dB, no signal in symbols
       2,000 to 3,000
     - 3,110
     - 3,154
     - 0 of 2,890
     - 10.2 dB

The 10 dB cases run 3,000 symbols after the signal appears. The Costas bench
checks the loop filter's words against the model's arithmetic, and the
timing bench holds the detector late at 256 ksymbol/s with acquisition
gains, so that the step stays at its clamp (least strobe spacing 256
cycles). Each loop's latency assertion and the strobe spacing assertion
were seen to fire on a broken update or on CIC samples every second cycle.

At 20 dB both lock before the handover, while the aid still runs, as soon
as its frequency comes close enough for the detectors, and the model
applies a loop update up to one CIC sample early and rounds its sine and
cosine differently, so the lock points differ by about a hundred symbols.
At 10 dB these small differences change which noise the aid sees, and the
lock points differ within the spread of the model's runs. At the end of
the ``direct_8k`` run the carrier word was 59,761 Hz against a true
offset of 59,750 Hz.

What the model shows and what it doesn't
----------------------------------------

The model shows pull-in and lock at each bench rate over the full Doppler
range with random, alternating and all-ones data, that the aid never
settles on an alias, the aid's restarts for a late uplink and after a long
fade, the tracking of the Doppler rate, the strobe spacing under the clamp,
and the SNR estimator's accuracy. It does not show:

- cycle slips or mean time to loss of lock at low Es/N0, which need far
  longer runs than these
- the subcarrier at rates below 8 ksymbol/s beyond one 500 symbol/s run
  (lock at symbol 114 at 10 dB)
- a real, two-sided subcarrier, or inputs weaker than the nominal level
- acquisition below 10 dB Es/N0, where the aid's wide stage is too noisy to
  reach the narrow stage's range in 256 symbols
- a miss of the allowance that is rarer than about one run in 500: none of
  the 1,536 random draws of the alternating pattern at 10 dB above, nor
  the 768 with other data, missed
