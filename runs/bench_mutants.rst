Bench: mutant survivors and run time
====================================

The top's mutant check stood at 25 of 30 against a bar of 26, with five
survivors that the pending list judged invisible at the ports. We went
through each survivor's effect, wrote runs for the two that reach a
register, and wrote the run that the partition's record proposed for the
matched filter's phase flag. We then measured where the bench's time goes
and cut what could be cut without dropping a check or a stimulus. The RTL
is the frozen RTL of commit b05bd05 throughout. Every run below used six
threads or fewer on a shared machine.

New runs
--------

Each new check was seen to fail once on its mutant, with the mutant's own
``.log.cmd`` from the sign-off's mutants folder or with a scratch copy of the
RTL carrying the same change.

- ``timing_lock``, chained in the ``timing_acq`` run. Every channel starts
  with its symbols on time, the idle pattern (a transition at every
  symbol) and tracking gains, and must show carrier and symbol lock within
  37.5 symbols of ``ENABLE``. The bound comes from the lock detector: its
  64-output average reaches ``CARRIER_THRESHOLD`` (384) at the 37th
  in-phase output when the in-phase energy is 85% of the nominal 1,024
  (strobes up to half a CIC sample off the symbol), the first output comes
  half a symbol after ``ENABLE``, and one symbol is left for the first
  output's half history and the pipeline. With the output phase flag
  inverted, the in-phase outputs fall on the transitions, the tracking loop
  starts on its unstable point and the detector average starts below zero.
- ``core_reset`` sweeps the core reset over every core cycle of an accepted
  tap write, on channel 0 and then on channel 3, and reads the tap back.
  The tap table keeps its contents through a core reset, so the outcome
  shows the edge at which each partition entered reset. The specification
  puts every partition in reset at the same edge, so the two outcome
  strings must agree, and the sweep must span the write (no write at the
  first point, the write at the last).
- ``mirror`` drops the shared signal to a quarter of its level at 21 dB once
  the squelch thresholds are checked, and compares the four partitions'
  ``SNR`` at the first estimate whose window lies wholly after the drop.
  The noise term, which is the divisor, is then below 16 (about 8 at the
  20.9 dB read), so every low bit of the dividend reaches the quotient.
  The estimate must also read between 19 and 23 dB, where the divisor is
  13 or less. On the RTL from random starts with seeds 1 to 5 it read 19.9
  to 20.9 dB.

.. code-block:: text

   core_reset: channel 0 tap write cut by a core reset over 22 core cycles: -----WWWWWWWWWWWWWWWWW
   core_reset: channel 3 tap write cut by a core reset over 22 core cycles: -----WWWWWWWWWWWWWWWWW
   mirror: quarter-level signal at 21 dB: SNR 00007a60 (20.9 dB) after 1287 symbols
   timing_acq,timing_lock: channel 0 on time by 0.00 symbol: lock after 33.7 symbols, bound 37.5

Against the mutants (top draw numbers 17 and 32, partition number 24):

.. code-block:: text

   17  core_reset: a core reset cuts a tap write at another cycle in channel 3
       (----WWWWWWWWWWWWWWWWWW) than in channel 0 (-----WWWWWWWWWWWWWWWWW)
   32  mirror: channel 1 SNR 00007a61, channel 0 read 00007a60 at the same point after enable
   24  timing_acq,timing_lock: channel 0 on time by 0.00 symbol: lock after 50.6 symbols, bound 37.5
       (channels 1 to 3: 53.6, 49.7 and 52.7 symbols)

On the RTL the four channels locked after 32.7 to 34.8 symbols in scratch
runs with two seeds, against 48.7 to 53.6 with the phase flag inverted. The
margin below the bound is about 3 symbols, and noise at 30 dB moves the lock
point by about one.

The SNR check compares partitions because the expected estimate cannot be
computed bit for bit from the ports: the model is not cycle-exact, and the
bench does not see the filter outputs that the estimator sums. A mutant
that changes the divide in all four partitions alike, as the partition's
own draw does, moves the estimate by one LSB of 8.8 and passes the 2 dB
check.

Mutant scores
-------------

.. list-table::
   :header-rows: 1

   * - level and draw
     - before (bench of commit b240134)
     - after (bench of commit a2aff63)
   * - top, all (bar 26 of 30)
     - 25 of 30 (``build/mut-top-before``)
     - 27 of 30 (``build/mut-top-final``)
   * - top, control (bar 14 of 20)
     - 16 of 20
     - 16 of 20
   * - partition, all (bar 26 of 30)
     - 26 of 30 (whole run on the bench of b05bd05,
       ``demod/signoff_whole.rst``)
     - 27 of 30 (``build/mut-demod-1``)
   * - partition, control (bar 14 of 20)
     - 15 of 20
     - 15 of 20

The ``tcdemod:mutants`` row is gone from ``signoff/pending``, because the
check now passes and a row with nothing under it fails the sign-off.

Survivors
---------

Top, main draw:

- 15, the datapath gate of partition 3 open whenever the core is out of
  reset (``~rst_n`` inverted in ``open_gate``). The datapath then clocks
  while the channel is disabled, but samples are dropped at the mixer
  without ``ENABLE``, no CIC sample reaches the filter or the loops, a
  disabled channel's outputs are forced low, and the restart at every
  enable clears the phase, filters and loops. In reset the gate is closed,
  every register behind it that has a reset is cleared without a clock
  edge, and one without a reset loads after the reset the same idle inputs
  that it would have loaded in it. The change shows only in clock activity
  and power.
- 23, the aid's dump hold register of partition 0 loaded at every CIC
  sample in the wide stage as well. Only the narrow stage reads it, and the
  narrow stage loads it at every CIC sample, in the same cycle as the
  sample whose dump it closes, so no read ever sees a value from the wide
  stage.
- 31, the SNR noise term of partition 3 loaded in every state, not only in
  ``SETUP``. The divide reads it only in ``DIVIDE``, where it is loaded from
  ``second_moment`` and ``root`` again. Neither changes there: ``root`` is
  written only in ``ROOT`` and when a root starts, and ``second_moment``
  once every 256 in-phase outputs, before the root starts. The value is
  therefore the one ``SETUP`` loaded.

The control draw passes with 91 (the register file's target reloaded from
the same request), 95 (partition 3's ``sweep_half`` restarting at 1), 98
(partition 2's history write enable never reset) and 101 (partition 0's
``settled`` never reset, which every restart clears) surviving.

Partition, main draw: 11 (the same datapath gate change as top 15), 19 (the
lowest bit of the aid's dump, a few LSB of frequency word at most) and 30
(one accumulator bit at a restart, reloaded before use), as the partition's
whole-run record gives them. The control draw leaves 90, 93, 96, 103 and
110, none of which we have traced.

Survivors after the fine stage
------------------------------

The recorded run of commit bead18f drew its mutants from the RTL with the
aid's fine stage. The partition's main draw caught 26 of 30 and its
control draw 16 of 20; the top's caught 27 of 30 and 14 of 20.

- Partition 1, bit 6 of the aid's dump sum stuck at 1 in the narrow and
  fine stages: the frequency word moves by a few LSB, and every sign-off
  run still locks. ``make unit-costas-aid``, which holds the aid to the
  model bit for bit, fails on it at the first narrow-stage word.
- Partition 21, the window count running in the wide stage as well: the
  wide stage is 512 blocks from a start that clears the count, two whole
  windows, so the count is back at 0 when the narrow stage begins. The
  window sum that it also gates reaches only the first window's total,
  and no handover is tested before the sixth window. The mutant is
  equivalent; the unit bench passes on it.
- Partition 22, no start after 16 windows or four squelched windows: the
  sign-off bench always hands over. ``make unit-costas-aid`` fails on it
  at the start after four squelched windows, and ``make
  unit-acquisition-late`` fails on its 3,000-symbol fade.
- Partition 11 and top 15, the datapath gate's reset inverted, and top 31,
  as in the earlier draw above.
- Top 27, the aid's restart no longer clearing the Costas loop's
  ``integrate_valid``: a restart comes at an in-phase output that starts no
  Costas update, or at a window's end while the aid holds the loop, and
  the last update's pipeline ended four cycles after its output, so the
  register is already clear. Argued, not shown.

The control survivors (partition 90, 93, 97 and 103; top 91, 96, 99, 100,
104 and 110) are not traced.

Bench time
----------

The bench spends its time in the design, not in the bench's own models. A
callgrind profile of ``reg_reset`` puts about 85% of the instructions in the
design's evaluation and Verilator's scheduling of it. The bench's own
processes took about 3%, the wake-ups of tasks waiting on a clock edge
about 7% and the clock generator's delays about 3%. A run with the channels
mostly idle still costs about 2.4 G instructions per simulated millisecond,
against 3.5 with all four channels at 256 ksymbol/s. The simulated time
therefore sets the cost, and the stimuli set the simulated time:
acquisition, CLTU lengths, SNR windows of 256 symbols and lock-detector
decay.

Wall time on this machine is not a steady measure. Other sessions' sign-off
runs kept the load between 2 and 14 on 15 cores. The original bench's
twelve runs summed to 20 s of CPU at one time and 27 s half an hour later.
The sign-off's bench check, at six threads and a load of about 2, read
26.3 s for the top and 27.4 s for the partition before the changes, and
27.2 s and 27.5 s after them. The 73 s quoted before was not reproduced.
The highest reading here was 42 s, for the set that briefly held the
subcarrier case (below). We compared the benches by instruction count
(callgrind, seed 1), which does not move with the load.

Two changes cut time without touching a check or a stimulus:

- ``drain`` waits until every channel is 16 symbols past the stream's end,
  not 64. Frames came about 3 symbols after the end at the slowest channel,
  and the counters are read after that.
- ``wait_clk`` sleeps from a falling edge to the cycle before its last edge,
  timed by the measured clock period, and ``wait_symbol`` sleeps until 16
  cycles before its symbol is due, so a long wait no longer wakes every
  cycle.

.. list-table:: Instructions (G) and simulated time (ms) per run, top level
   :header-rows: 1

   * - run
     - before
     - after
   * - ``workload``
     - 11.10, 3.01
     - 10.20, 2.82
   * - ``core_reset`` (after: with the tap sweep)
     - 9.60, 2.62
     - 8.81, 2.46
   * - ``reg_reset``
     - 6.49, 1.76
     - 5.69, 1.57
   * - ``timing_acq`` (after: with ``timing_lock``)
     - 9.40, 2.56
     - 9.73, 2.70
   * - ``doppler``
     - 16.97, 5.54
     - 16.81, 5.54
   * - ``dead_channel``
     - 12.57, 3.42
     - 11.68, 3.23
   * - ``relock_polarity``
     - 12.95, 3.52
     - 12.07, 3.33
   * - ``register_port``
     - 15.27, 5.93
     - 14.45, 5.75
   * - ``relock_all``
     - 18.40, 5.00
     - 15.54, 4.29
   * - ``reset_crossing``
     - 3.08, 1.28
     - 3.09, 1.28
   * - ``tap_reload,tap_clamp``
     - 14.24, 3.87
     - 12.68, 3.50
   * - ``mirror`` (after: with the weak-signal SNR)
     - 22.13, 6.02
     - 28.80, 7.93
   * - all twelve
     - 152.2, 44.5
     - 149.6, 44.4

The runs with a drain lost 5 to 16% each, and ``doppler`` and
``reset_crossing``, which have none, stayed as they were. The three new
checks cost about as much as that saved, so the total is nearly the same,
and it stays under the advised 40 s on a quiet machine. The partition's
check builds and runs the same twelve runs through ``dut.u_demod0`` and costs
the same, so every figure above is paid twice, once at each level, and again
in gatesim and mutants.

Cases outside the sign-off runs
-------------------------------

None of these fits the remaining time, and they stay hand-run cases. Each
was run at seed 1 on the bench of commit 4febaf8, one thread each.

.. list-table::
   :header-rows: 1

   * - case
     - command
     - outcome
     - run time
   * - R3 frame length
     - ``+test=frame_length``
     - passes: frames of 1,022, 1,024 and 1,024 bytes, the 148-codeblock
       CLTU counted oversize
     - 51 s (112 ms simulated)
   * - R2 at 256, 100, 32 and 8 ksymbol/s
     - ``+test=doppler +rates=all``
     - passes: lock after 390, 565, 920 and 929 symbols, the 8 ksymbol/s
       word 59,877 Hz against 59,880 Hz
     - 60 s (120 ms simulated)
   * - R2 on a 16 kHz subcarrier
     - ``+test=doppler +rates=subcarrier``
     - passes: subcarrier channel locked after 98 symbols, 16,076 Hz
       against 16,080 Hz
     - 6.2 s (16 ms simulated)
   * - R7 with 40 codeblocks
     - ``+test=relock_polarity +relock_case=relock_long``
     - passes: channel 2 re-locked inverted at codeblock 4, the selector
       left the fading channel 1 for channel 0 at codeblock 6, and the
       280-byte frame matched
     - 5.3 s (10.8 ms simulated)

The subcarrier case was chained into the ``reset_crossing`` run for a
while, with its 100 ksymbol/s channel left out because the ``doppler`` run
has it. That run alone took 45.5 G instructions (18.5 ms simulated), against
152 G for the whole bench before, and with the first version, which kept
that channel, the bench check read 42 s for the twelve runs at a moderate
load. It was taken out again. R7 with 40 codeblocks would add about 7 ms
to ``relock_polarity`` and stays a plusarg.

Release 1.4's hand-run cases (``make hand-cases-eco``), the 8 ksymbol/s
SNR acquisition case among them, and its change to the R7 case are in
``snr_eco.rst``.

Not done
--------

- The SNR estimate is not checked against a bit-exact expected value,
  for the reason given above.
- Top survivors 15, 23 and 31 are argued, not shown. No proof was run
  beyond the sign-off's own.
- The partition's control survivors and top control survivors 95 and 98
  were not traced.
- The on-time lock bound leaves about 3 symbols of margin on the RTL. Gate
  runs from random starts draw other noise, which at 30 dB moves lock by
  about a symbol; gatesim was not run on the new bench.
- Bench time was not measured inside a whole sign-off, where the other
  checks load the machine.
- The tap-write sweep assumes that the register file reaches every
  partition in the same number of cycles. That holds as built, but the
  specification states only that the partitions enter reset together. A
  change that moved all four partitions' reset alike would pass it.
- The README's list of weaknesses and the review table's R1 and R7 rows
  still describe the bench before these runs.
