TCDEM specification
===================

TCDEM demodulates the telecommand uplink of the spacecraft command receiver.
Each of the receiver's four redundant inputs feeds its own demodulator
partition (``demod``, instances ``u_demod0`` to ``u_demod3``), which turns
complex baseband samples into soft symbols with lock and SNR status. The top
(``tcdemod``) picks the best of the four symbol streams, finds the CLTUs in
it, corrects single errors in every BCH(63,56) codeblock and hands the
decoded frames to the command decoder. The block is built on IHP SG13G2 and
runs from one 140 MHz core clock, with the register port on a 70 MHz clock
divided from it.

Ports, registers and the outcome of every request are specified in the
interface and are not repeated here. Loop gains, acquisition at each symbol
rate and the register settings for each rate are in the loop design.
Chip-level clocks, pins, power and views are in the integration notes. Figures marked as estimates rest on the first size
estimate and on the kit's views, and the last section lists what will
replace each of them.

Data flow
---------

Samples enter each partition on its south edge, one complex sample every
fourth cycle (35 MS/s). The NCO and mixer rotate them to baseband, and the
CIC decimator brings them down to about 32 samples a symbol. The matched
filter computes an output at each strobe of the timing loop, two a symbol,
alternately in-phase and mid-phase. Each in-phase output gives one soft
symbol (``sym_data``), which leaves the partition on its north edge with the
lock and SNR status. The Costas loop closes on the matched-filter output and
steers the carrier NCO. Before it takes over, a frequency-locked aid on the
CIC output pulls the carrier in, and the aid starts again by itself while
the channel has no carrier to track.

In the top, the four symbol streams are written into the byte lanes of an
alignment buffer. The selector aligns them on the CLTU start sequence,
corrects the polarity of each and passes the best locked stream to the CLTU
decoder. The decoder writes the corrected information bytes into one of two
frame buffers, and a completed buffer is read out as a byte stream to the
command decoder. The register file serves the AXI4-Lite port on ``reg_clk``
and reaches each partition over its own configuration bus on ``clk``.

Partition units
~~~~~~~~~~~~~~~

Every unit runs on ``clk``. The datapath units sit behind one clock gate,
which is open while ``CTRL.ENABLE`` is set or a tap access is in progress.
Every partition port is registered inside the partition.

==================  ==========================================================
unit                function
==================  ==========================================================
``nco_mixer``       32-bit carrier phase accumulator advanced by the frequency
                    word in every cycle, 12-bit sine and cosine of amplitude
                    2047, rotation of each sample by minus the NCO phase
``cic_decimator``   four-stage complex CIC, ratio 4 to 4,096, output
                    saturated to 16 bits
``matched_filter``  256-sample history and 256-tap table in SRAM,
                    ``MAC_LANES`` 16x16 multipliers, one output for each
                    timing strobe, one soft symbol for each in-phase output,
                    host port of the tap table
``costas_loop``     polarity-type Costas loop on the in-phase outputs,
                    frequency-locked acquisition aid on the CIC output,
                    carrier frequency word register
``timing_loop``     timing NCO advanced at each CIC output, data-transition
                    tracking error, step clamp that keeps strobes at least
                    256 cycles apart
``lock_detect``     carrier lock, symbol lock and squelch
``snr_estimator``   second- and fourth-moment SNR estimate with sequential
                    square root and divide, linear Es/N0 in unsigned 8.8
``demod_regs``      channel registers on the configuration bus, restart pulse
                    when ``CTRL.ENABLE`` rises, tap access handshake, sticky
                    ``OVERRUN``, ``SYMBOL_COUNT``
``demod``           partition top with port registers, reset synchronizer
                    and clock gate
==================  ==========================================================

Top units
~~~~~~~~~

==================  ==========================================================
unit                function
==================  ==========================================================
``regfile``         AXI4-Lite slave on ``reg_clk``, register-port and top
                    core registers, one configuration bus on ``clk`` to each
                    partition
``channel_select``  alignment buffer, start sequence search in every stream,
                    alignment and polarity of each channel, best-channel
                    choice with hysteresis
``cltu_decoder``    started by the selector at a start sequence, BCH(63,56)
                    single-error correction, tail detection, writes into the
                    frame buffers
``frame_output``    reads a completed frame buffer out on ``frm_data`` with
                    ``frm_valid``, ``frm_ready`` and ``frm_last``
``tcdemod``         block top with the four partitions, reset synchronizers
                    for ``rst_n`` and ``reg_rst_n``, clock gates and SRAMs
==================  ==========================================================

Wrappers
~~~~~~~~

SRAMs, clock gates and synchronizers are used only through these wrappers.
Each SRAM wrapper ties the BIST inputs off, ties ``A_DLY`` and ``B_DLY`` to
1 and returns read data one cycle after the request.

==================  =====================================  ====================
wrapper             contents                               used for
==================  =====================================  ====================
``reset_sync``      two stages, asynchronous assertion,    ``rst_n`` in each
                    held inactive by ``test_mode``         partition,
                                                           ``reg_rst_n`` in the
                                                           top
``sync_reset``      two stages, synchronous assertion      ``rst_n`` in the top,
                    and release, delayed and held copies,  the register port's
                    held inactive by ``test_mode``         clear
``clock_gate``      ``sg13g2_slgcp_1``, opened by          partition datapath,
                    ``scan_en``                            top units
``sram_2p_256x32``  ``RM_IHPSG13_2P_256x32_c2_bm_bist``,   sample history
                    port A writes, port B reads
``sram_1p_256x16``  ``RM_IHPSG13_1P_256x16_c2_bm_bist``    tap table
``sram_1p_256x32``  ``RM_IHPSG13_1P_256x32_c2_bm_bist``    alignment buffer,
                                                           frame buffers
==================  =====================================  ====================

Datapath arithmetic
~~~~~~~~~~~~~~~~~~~

All values are two's complement unless stated. The reference model and the
testbench use these definitions.

- The mixer gives ``mix_i = (I cos p + Q sin p) >>> 11`` and
  ``mix_q = (Q cos p - I sin p) >>> 11``, where ``p`` is the top 10 bits of
  the 32-bit NCO phase, ``sin p = round(2047 sin(2π(p + 1/2) / 1024))`` and
  ``cos p`` likewise. A restart sets the phase to 0. Both outputs are 16 bits
  wide.
- The CIC has a gain of ``RATIO^4 / 2^SHIFT``. Its output is the full-width
  result shifted right by ``SHIFT`` and saturated to 16 bits.
- For a strobe whose newest sample is ``x[n]``, each rail of the
  matched-filter output is the sum over ``k = 0 .. TAP_COUNT-1`` of
  ``TAP[k] x[n - TAP_COUNT + 1 + k]``, so ``TAP[0]`` multiplies the oldest
  sample. Products are 16x16 bits and are accumulated at 40 bits, and the
  sum is shifted right by ``OUT_SHIFT`` and saturated to 16 bits.
- The soft symbol ``sym_data`` is the in-phase output shifted right by
  ``SYMBOL_SHIFT`` and saturated to 8 bits. Positive means a one.

The loops' formats and gains are in the loop design.

Rates and cycle budgets
-----------------------

=============================================  ===============================
quantity                                       value
=============================================  ===============================
core clock                                     140 MHz (7.142 ns)
samples on each input                          35 MS/s, one every fourth
                                               cycle, without stall
symbol rate                                    500 symbol/s to 256 ksymbol/s
CIC ratio                                      4 to 4,096, for about 32 CIC
                                               samples a symbol
CIC sample spacing at ratio 4                  16 cycles
symbol at 256 ksymbol/s                        546.9 cycles (3.906 us),
                                               34.2 CIC samples
matched-filter outputs at 256 ksymbol/s        one every 273.4 cycles (17.09
                                               CIC samples) on average
least strobe spacing                           256 cycles
sweep length                                   ``TAP_COUNT x 2 / MAC_LANES``
                                               cycles
codeblock at 256 ksymbol/s                     64 symbols, 35,000 cycles
=============================================  ===============================

Matched-filter sweep
~~~~~~~~~~~~~~~~~~~~

A lane is one 16x16 multiplier, and every complex tap needs two products, so
a sweep takes ``TAP_COUNT x 2 / MAC_LANES`` cycles. With two lanes the MAC
reads one history word and one tap in every cycle of a sweep, and 256 taps
take 256 cycles. The history is a two-port SRAM, and the CIC's writes never
take a read cycle from the sweep.

At 256 ksymbol/s the CIC runs at ratio 4 and delivers a sample every 16
cycles, and outputs are due 17.09 samples apart on average. The timing loop
places strobes on CIC samples, and in tracking two outputs can come 16
samples (256 cycles) apart. An acquisition step of a few percent of a symbol
could bring them 15 samples (240 cycles) apart, which is shorter than a full
sweep. The timing loop therefore clamps its step so that strobes are never
less than 256 cycles apart, at every ratio that the channel was restarted
with (design review R1). The clamp's limit on the step is derived in the
loop design.

Sweeps run back to back, with at most one strobe pending. Let ``T`` be the
sweep length plus any idle cycle between two sweeps. If a sweep starts ``d``
cycles after its strobe, the next one starts after its own pipeline delay or
``d + T - 256`` cycles after its strobe, whichever is later. With ``T`` at
most 256 the start delay never grows beyond the pipeline delay, and a strobe
never finds another one already pending. A strobe that does is lost and
sets ``STATUS.OVERRUN``.

The history is read oldest first. With 256 taps at ratio 4, the oldest
sample's slot is written again by the next CIC sample, 16 cycles after the
newest one. Each later slot is written 16 cycles after the one before, while
the sweep reaches it one cycle later (two with one lane), so the first read
is the binding one. The sweep must make its first history read within 15
cycles of the write of its newest sample. RTL assertions in the matched
filter check that no strobe is lost and that no sample is overwritten before
the sweep has read it.

These rules give one programming limit, the same at every rate. The clamp
lets strobes come 4 x ``RATIO`` x ceil(64 / ``RATIO``) cycles apart, which
is exactly 256 cycles at ratios 4, 8, 16, 32 and 64, the ratios of
256 ksymbol/s down to 17.1 ksymbol/s. ``TAP_COUNT x 2 / MAC_LANES`` must
therefore not exceed 256, and ``TAP_COUNT`` is at most 128 with one lane and
at most 256 with two. A longer sweep falls behind strobes at the clamp,
which are then lost or find their oldest samples overwritten.

The tap SRAM is single-port. A host tap read or write is held until a cycle
in which the sweep does not read the tap table, then done and acknowledged
(design review R5). With one lane, as built, each tap takes two cycles and
the table is read in the first of them only, so a host access waits at most
one cycle whatever the strobe spacing. With two lanes the table is read in
every cycle of a sweep. At ratio 4 the clamp then allows strobes exactly 256
cycles apart, so sweeps of 256 taps could run back to back for as long as
noise or a wrong rate holds the step at its clamp, and a held access would
never be served. A two-lane build must therefore clamp the step at ratio 4
to one strobe in 16.5 CIC samples. Every second spacing is then at least 17
samples (272 cycles), which leaves 16 idle cycles in every two sweeps and
still covers the 17.09 samples an output of 256 ksymbol/s needs. The
one-lane build keeps the clamp at 16 samples.

Loop latencies
~~~~~~~~~~~~~~

The Costas loop and the timing loop each update within 7 cycles, counted
from the cycle in which the matched-filter output stands in its output
register (``mf_valid``) to the cycle in which the new carrier frequency
word, or the new timing step, stands in its register. The 7 cycles are 1.3%
of a symbol at 256 ksymbol/s, and the loop design works out their effect
on the loops together with that of the sweep. Assertions in ``costas_loop``
and ``timing_loop`` check both latencies in every testbench run.

The carrier phase accumulator adds the frequency word in one cycle, every
cycle, because its register feeds only itself. The sine and cosine lookup
after it may be pipelined freely, since its latency lies outside both loops.

SRAM read paths
~~~~~~~~~~~~~~~

Read data goes straight into a register at the macro's pins with no logic
in between, because the SRAMs' clock-to-output is about 5.2 ns at the slow
corner. The SRAM clock may be advanced by useful skew where a read path
needs it, since the address and data inputs have several nanoseconds to
spare.

.. table:: Read path at the slow corner (estimate)

   ================================================  ========
   item                                              ns
   ================================================  ========
   clock period                                      7.142
   setup uncertainty                                 -0.20
   SRAM clock to output with 5% late derate          -5.46
   setup of the capturing scan flop                  -0.30
   left for the wire to the flop and clock skew      1.18
   ================================================  ========

The tap table's read data is registered at its pins in the north corner and
pipelined down to the lanes. Taps are read in a fixed order, and the sweep
reads them that many cycles ahead without losing throughput.

SRAM hold is worst at the slow corner, not at the fast one. It is about
1.0 ns on data and address at normal slews and up to 1.4 ns at the edge of
the table, against about 0.4 ns at the fast corner, while cells slow down
only about 2.2 times from fast to slow. Hold is therefore timed and repaired
at the slow, typical and fast corners (design review R9).

CLTU decoding
-------------

Framing and coding follow the CCSDS recommended standard *TC Synchronization
and Channel Coding*, section 3 (BCH codeblock) and section 5 (CLTU). A CLTU
is the 16-bit start sequence (``EB90``), a series of 64-bit codeblocks and a
tail sequence. A codeblock holds 56 information bits, 7 parity bits from the
generator ``x^7 + x^6 + x^2 + 1`` sent complemented, and a filler bit of 0.
The block does not derandomize.

Only the selector looks for the start sequence. It searches every channel
for ``EB90`` and its complement (``146F``), which gives the channel's
alignment and polarity, and starts the decoder when the selected channel
has one. The decoder has no search of its own. It reads the selected
channel from the alignment buffer, beginning with the first symbol of the
first codeblock, with the polarity already corrected, so a channel that
re-locks inverted between CLTUs is corrected once. Each codeblock is then
judged on its own, in this order:

1. A codeblock that differs from the tail sequence (``C5C5C5C5C5C5C579``) in
   at most one of its first 63 bits ends the CLTU. Its frame is sent unless
   no codeblock came before it.
2. A 148th codeblock makes the CLTU oversize.
3. A zero syndrome passes the 7 information bytes unchanged. The syndrome of
   a single error flips that bit (one of 63), and the codeblock is counted in
   ``CORRECTED_COUNT``.
4. Any other syndrome abandons the CLTU.

The tail is compared before the syndrome and allows one bit error, so a
single error in the tail can neither be corrected into a codeblock nor
abandon a good frame.

Frame length
~~~~~~~~~~~~

A frame buffer is 256x32 bits and holds 1,024 bytes. A TC transfer frame of
the maximum 1,024 octets needs 147 codeblocks, because 146 codeblocks carry
only 1,022. The 147 codeblocks decode to 1,029 bytes, of which the last five
are fill (design review R3). Up to 147 codeblocks are therefore normal. The
first 1,024 bytes are kept and the rest are dropped without a flag. A
maximum frame thus arrives whole without its fill, and a shorter frame keeps
its fill bytes for the layer above.

The outcomes of oversize, abandoned and dropped CLTUs are given in the
interface (Frame buffers against the decoder). A CLTU can begin only
with a free buffer, so a CLTU in progress always owns one. A CLTU that ends
while the other buffer still holds an unsent frame completes normally, and
both buffers then hold frames. A tail after no codeblock ends the CLTU and
counts it in ``CLTU_COUNT``, but sends no frame.

Channel selection
-----------------

Each channel's soft symbols are written into its own byte lane of the
256x32 alignment buffer, which holds the last 256 symbols of every channel.
Every stream is searched for the start sequence and its complement. A
channel that finds either is aligned, and the complement marks it inverted.
Its alignment is the buffer position at which the sequence ended, and from
there its symbols are read out in step with those of the selected channel.

The rules for choosing and switching channels are given in the
interface (Channel selection). Two of them come from the design
review. Between CLTUs the selector follows the best eligible channel at
every symbol (R4). A selected channel that dies after a CLTU is therefore
replaced before the next start sequence arrives, and the first CLTU after
reset is found on whichever channel locks first. Inside a CLTU a switch is
allowed only to a channel aligned on the same start sequence, so the
decoder never sees a codeblock assembled from two alignments. It waits for
a codeblock boundary unless the selected channel has lost lock. A channel
whose ``ENABLE`` is cleared delivers no more symbols, so a switch that
waited for the boundary would never come.

A channel that loses carrier or symbol lock and regains it may come back
with the opposite carrier phase. Its alignment and polarity are therefore
cleared at the loss (R7), and it can be chosen inside a CLTU again only
after it has found that CLTU's start sequence.

If the selected channel loses lock inside a CLTU and no channel can take
over, the CLTU is abandoned at once, because that channel's polarity and
alignment are void (R7) and a silent input gives all-zero codeblocks, which
the code corrects as one error. A channel can take over while it is aligned
on the CLTU's start sequence, eligible, and within 64 symbols of the read
position. Each channel counts its symbols since its start sequence without
wrapping, so a channel that ran on while the selected one stalled is not
read past the 256 symbols of the buffer. In manual mode a counter of
``clk`` cycles since the selected channel's last symbol abandons the CLTU
at 2^20 cycles (7.5 ms, 3.7 symbols at 500 symbol/s), so a channel that
stops delivering symbols can't hold the decoder. The counter runs in both
modes.

SNR estimate
------------

Each partition's estimator sums the power of 256 in-phase outputs and
their squares, and gives the second- and fourth-moment estimate of Es/N0 at the
end of each window (Loop design, SNR estimator). From release 1.4 it takes
its windows only from symbols in lock.

- A symbol counts when carrier lock and symbol lock are both set as its
  in-phase output leaves the matched filter. The lock detectors decide
  five cycles after each in-phase output, so a symbol counts on the
  decision that the previous in-phase output gave.
- While either lock is clear, the estimator is held as at a restart. No
  window accumulates and a partial window is discarded. A window gives no
  estimate when either lock clears on its 256th output.
- A clear, by a restart or by a loss of lock, sets ``SNR`` to 0 in the
  next cycle. If the estimator held an estimate other than 0,
  ``stat_snr_valid`` pulses once with ``stat_snr`` at 0, one cycle after
  the lock pins fall, so that the selector's copy reads 0 too.
- Once both locks are set, a new window starts with the next in-phase
  output. The first full window in lock is dropped, as the first window
  after a restart was before, so the first estimate follows 512 in-phase
  outputs in lock.

We keep the dropped window. It costs no logic, because the rule and its
register are release 1.3's, where dropping it only after a restart would
need a term of its own, and the lock detectors decide on a 64-output
average, so the first window in lock can still hold the end of the
pull-in. In the model's window-rule runs (``model/snr_lock_runs.py`` in
release 1.4's copy of the model) the first window in lock read within
0.5 dB of the later windows' mean in 12 of 20 acquisitions, and from
0.8 dB under it to 1.2 dB over it in the others, against a standard deviation
of 0.3 to 0.6 dB for one window (Loop design, SNR estimator accuracy).

The selector keeps the last estimate that each partition strobed. A
channel that loses lock is not eligible, and its copy reads 0 from the
loss on. After it regains lock it reads 0 until its first new estimate,
512 symbols later, so it can take the selection from an eligible channel
with an estimate only by the hysteresis on a fresh estimate. Channels
that all read 0 are ranked as equal, the lower channel first.

Release 1.3 counted windows from the restart, whatever the lock, and
dropped only the first. At 8 ksymbol/s with a 60 kHz offset, lock came 739
to 1,408 symbols after the restart in the same model runs, so the first
estimate came from symbols 256 to 511, before lock, and read 1.8 to 3.6 dB
low on a 20 dB channel and 8.8 to 9.4 dB low on a 10 dB one. A window that
held a loss of lock mixed the unlocked outputs in, and the estimates went
on while the channel was out of lock. The bench's figures for both
releases are in the run record of the SNR ECO.

A fade that is shorter than the lock detectors' response is not seen. The
detectors average over 64 in-phase outputs with hysteresis at half the
threshold, so on a 20 dB channel with the signal gone, lock fell 96 to 97
symbols into the fade in the model, and fades of 5 to 80 symbols did not
clear it. A window that holds such a fade is still used and reads low
(16.4, 12.3 and 4.3 dB for fades of 5, 20 and 80 symbols in a 20 dB window
at 256 ksymbol/s), and so does the window in which a longer fade begins,
which ends before the detectors react (3.3 dB). A low reading can only
make the selector leave the faded channel, never choose it.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. No
port accepts a transfer while the logic behind it is in reset.

The core reset is sampled on ``clk`` by a two-stage synchronizer and is
asserted and released on clock edges only. The register port stops taking
core-domain requests as soon as the synchronizer shows the reset. The
partitions and the top's core logic enter reset two cycles later, after the
last request that the port could still accept, so the port never accepts a
core-domain request while the core is in reset. Each partition synchronizes
its reset pin again and leaves reset two cycles after it. The top's core
logic is held for those two cycles too, so both leave reset together. The
whole sequence is:

=============================================  ==============================
event                                          ``clk`` rising edge
=============================================  ==============================
``rst_n`` falls                                between edges 0 and 1
``CORE_RESET`` reads 1                         2
last core request accepted, answered SLVERR    3 or 4
partitions and top core logic in reset         4
``rst_n`` rises                                between edges n and n + 1
partition pins released                        n + 4
partitions and top core logic leave reset      n + 6
=============================================  ==============================

``clk`` must run while ``rst_n`` is low, and ``rst_n`` must stay low for at
least three ``clk`` cycles to be seen. A shorter pulse is either missed
whole or taken whole.

``reg_rst_n`` is asserted asynchronously, so the AXI4-Lite handshakes drop
at once, and released through a two-stage synchronizer on ``reg_clk``. The
registers whose outputs cross to ``clk`` (the request level, address, data
and direction) have no asynchronous reset. The request level is cleared
through its D input, with the port's other registers, from the third
``reg_clk`` edge after the port's reset asserts, and the payload is only
loaded when a request is taken. In the other direction, the core-side
request state that ``reg_clk`` reads (held, busy and response valid) is
cleared through its D inputs by the core reset. So every register that one
clock reads from the other changes on a clock edge only, and the crossing is
timed like any other path. A register cleared asynchronously could otherwise
be caught half-cleared by the other clock, which neither timing analysis nor
an RTL simulation shows. The project's reset-crossing check
(``make check-reset-crossing``) times through every asynchronous clear and
set and fails if any reaches a register of the other clock.

.. table:: One domain in reset

   =======================  ==========================  ========================
   item                     core reset alone            register reset alone
   =======================  ==========================  ========================
   partitions               loops, NCOs, filters, lock  keep running with their
                            and SNR cleared, channel    configuration
                            registers at reset values
                            (every channel disabled),
                            samples ignored
   tap tables               contents kept               contents kept
   selector, decoder        cleared, no channel         keep running
                            selected, frames in the
                            buffers dropped
   frame stream             ``frm_valid`` low           keeps sending
   top core registers       at reset values             kept
   register-port registers  kept                        at reset values
   =======================  ==========================  ========================

What the AXI4-Lite port does during and after each reset is given in the
interface (Requests against resets).

A core-domain request that the port accepted before it saw the core reset
is completed with SLVERR, and every accepted request gets exactly one
response (design review R6). After a core reset the core side of the
register file stays held until it has seen the request level low, and
``CORE_RESET`` reads this hold too. A stranded request is therefore never
run late in the core domain. After a register-port reset the port raises a
new request only once the core side reads idle, with no request busy and no
response pending, so an acknowledge left over from before the reset is
dropped and never completes a new request.

The core reset reaches its pins through buffer trees that placement builds
once, before the timing-driven placement: in each partition from the
output gate of ``u_reset_sync`` (4,259 reset pins), and at the top from
``u_core_reset``, one tree for ``core_rst_n`` (985 reset pins) and one for
``partition_rst_n`` (the four partitions' ``rst_n``). Loads are grouped by
place, at most 8 a buffer (the kit Liberty's fanout limit), and each buffer
is the smallest that drives its load within 0.5 ns in the partition and
0.2 ns at the top. The partition's recovery paths keep about 4 ns, so its
leaves can be the smallest buffers; the fanout limit, not the size, sets
the count (4,259 pins need at least 533 leaves). Edges longer than
0.91 mm, the repeater spacing of least delay on the slow corner's estimate,
get repeaters. Later repairs leave the trees unless a recovery or removal
path misses its stage's margin, and each stage reports the trees' depth,
fanout and worst recovery and removal (run record "Core reset trees").

Clocking
--------

===========  ==================  ==============  ============================
clock        ``func``            ``shift``       clocks
===========  ==================  ==============  ============================
``clk``      140 MHz (7.142 ns)  20 MHz (50 ns)  every partition register and
                                                 most of the top
``reg_clk``  70 MHz (14.284 ns)  20 MHz (50 ns)  the AXI4-Lite side of the
                                                 register file
===========  ==================  ==============  ============================

``reg_clk`` is divided from ``clk`` by the receiver's clock generator and
arrives at its own pin, with its rising edges on every other rising edge of
``clk``. The constraints make it a second clock in phase with ``clk``, so
every path between the two is timed at 7.142 ns on the nearest edges. No
path between them needs a synchronizer, and the design never depends on
which ``clk`` edge carries a ``reg_clk`` edge.

The chip must deliver the two clocks' rising edges to the block's pins
within 0.3 ns of each other (integration notes, Clocks). The paths between them
are few and lie inside the register file. The constraints add the 0.3 ns to
the uncertainty between the two clocks (0.5 ns setup, 0.35 ns hold) rather
than to every path, so a hold repair on a path between them leaves room for
that skew. Inside the
block the ``reg_clk`` tree is balanced to the ``clk`` tree at the register
file. The two trees share no clock path, so the 5% derates act on the
whole of both, which costs the paths between them about 0.1 ns of hold at
the fast corner once the trees are built. The top's placement repairs their
hold that much further, ahead of its setup repair.

Core-domain skew is at most 0.7 ns and insertion delay at most 5.1 ns at
partition registers, both measured flat from the ``clk`` pin. The clock pins
lie on the north edge over the column, and the top's trunk runs along the
north band to each partition's clock pin. We share the insertion delay between the levels
as below.

.. table:: Insertion delay at the slow corner (estimate)

   ==============================================  =========  ==========
   segment                                         budget     expected
   ==============================================  =========  ==========
   top trunk to a partition clock pin (1.6 mm)     2.0 ns     1.4 ns
   partition tree to its registers                 3.1 ns     2.5 ns
   total at partition registers                    5.1 ns     3.9 ns
   ==============================================  =========  ==========

Sign-off also holds the registers on the block's port paths close to their
mean clock arrival. These are the sample registers in all four partitions
and the top's frame, status and AXI4-Lite registers. The top's trunk
balances the partitions' port registers against its own.

Modes and scan
~~~~~~~~~~~~~~

There are two modes, ``func`` and ``shift``. In ``shift`` the tester drives
``clk`` and ``reg_clk`` at 20 MHz, ``test_mode`` holds every synchronized
reset inactive and ``scan_en`` opens every clock gate through its test
enable. In ``func`` both are held low.

Every register is a scan flop. Each partition has four chains and the top's
own logic has four, and every chain is a top-level chain with its ports on
the west end. A chain holds at most about 1,200 flops (estimate), which is
60 us of shift at 20 MHz. No chain mixes ``clk`` and ``reg_clk``, and no
chain ends on the first stage of a synchronizer. Chains are stitched by
placement, which at the top puts each synchronizer's first stage straight
ahead of its second stage, and a project script shifts a pattern through
every chain of the routed netlist.

.. table:: Scan chains

   ============  ==========================  ===========  ====================
   chains        registers                   clock        ports on the west end
   ============  ==========================  ===========  ====================
   0 to 7        partitions 0 and 1          ``clk``      north band
   8 to 15       partitions 2 and 3          ``clk``      south band
   16, 17        top, core domain, south     ``clk``      south band
   18            top, core domain, north     ``clk``      north band
   19            top, register domain        ``reg_clk``  north band
   ============  ==========================  ===========  ====================

The top's core-domain flops are cut into three slices of equal count from
south to north, one a chain (16 to 18). The chains of partitions 2 and 3 and
the top's two southern chains leave from the south band, which takes 20
scan nets off the band west of the column. The scan pins of partitions 2
and 3 are on their north edges, so their nets still reach the north band,
through the channel between the two partitions (below).

The SRAMs are not tested by scan, and their BIST ports are tied off in the
wrappers. Placement gives these constant inputs shared tie cells, one for
at most eight neighbouring pins of one value, placed at the pins' centre
and kept from the later repairs, which would otherwise give every pin a
cell of its own (316 a partition in release 1.2, 41 now).

Floorplan
---------

The block is a strip of about 5:1 between its two neighbours, with the RF
front end along the south edge and the command decoder along the north.
From west to east it holds partitions 0 and 1, the top's own column, and
partitions 2 and 3. Top wires never cross a partition. They run in a band of
about 80 um along the north edge, which carries the buses between the
partitions and the top column with their repeaters, and in a band of about
20 um along the south edge for the sample input buffers. The channels
between partitions 0 and 1 and between 2 and 3 are plain and at most 40 um
wide.

.. table:: Placement along the strip (first sizes, estimate)

   ==============  ================  ===========  ========================
   instance        x (um)            orientation  pin group on north edge
   ==============  ================  ===========  ========================
   ``u_demod0``    0 to 950          R0           east part
   channel         950 to 990
   ``u_demod1``    990 to 1,940      R0           east part
   top column      1,940 to 2,590
   ``u_demod2``    2,590 to 3,540    MY           west part
   channel         3,540 to 3,580
   ``u_demod3``    3,580 to 4,530    MY           west part
   ==============  ================  ===========  ========================

Partitions 2 and 3 are mirrored so that every partition's pin group lies at
the end nearer the top column.

Inside a partition
~~~~~~~~~~~~~~~~~~

The history SRAM lies along the south edge, flipped (MX) so that its pins
face north into the MAC lanes. Samples enter through the south edge beside
it and pass through the mixer and CIC just above. The tap SRAM sits in the
north corner away from the top column with its pins facing south, and its
read data is registered at its pins. The loops, lock detectors and SNR
estimator sit between. The configuration, symbol, status, clock and scan
pins are on the north edge in the part nearer the top column.

Both SRAMs block Metal1 to Metal4 over their footprint, and only Metal5
crosses them. The history SRAM takes 703 um of the partition's 950 um
width, which leaves the samples a 247 um gap beside it and keeps the MAC
lanes in the rows just north of its pins.

Top column
~~~~~~~~~~

The column is about 650 um wide, so its three SRAMs (416.64 um wide each)
cannot stand side by side (design review R8). The two frame buffers are
stacked at its south end, the lower one flipped, and both face one
channel that holds the decoder's buffer logic. The alignment buffer sits at
the north end with its pins facing south into the selector. The register
file and the frame output sit beside it, under the north pins, which stand
east of the buffer with the clock and reset pins among them.

North band
~~~~~~~~~~

The north band is 20 rows (75.6 um) high. Every row has a via stack from
Metal1 to each TopMetal1 strap that it crosses, every 75.6 um, and each
stack takes about one Metal3 and one Metal5 track from its gcell. A band of
20 rows therefore loses some 40 tracks at every strap, which its size (234
nets at 3.21 tracks a micron) did not allow for. The band's rows are cut
where the buses are densest:

- Over the pin groups of partitions 1 and 2 (1,824 to 2,418 um and 3,068
  to 3,662 um), and across the column from partition 1 to 28 um east of the
  alignment buffer (2,903 um), the band keeps only its lowest eight rows
  (30.2 um), for the antenna diodes, port registers and repeaters at the
  partition edge. The 45.4 um above have no rows, so no cells and no
  stacks. Partitions 0 and 1's buses cross the column there to the
  register file.
- Beside the alignment buffer, where the buses turn down to the selector
  under it, the 40 um lane west of the buffer and 28 um east of it have no
  rows from the buffer's pin edge up to the kept rows. At the column's east
  edge a corridor of 36 um has none from half the buffer's height. Each
  takes in the strap pair next to it.
- West of partition 1's pin group, east of partition 2's, and over the
  register file, the band keeps all its rows.

In the kept rows over the cleared spans each rail keeps every other stack
to TopMetal1, and always its first, so the stacks there take half the
tracks. Those rows hold repeaters and diodes and draw little current. The
global router reserves 65% of Metal2 and 50% of Metal3 for pin access over
the rows where cells can stand, so the cleared areas, the corridors, the
channels and the memories' keep-outs offer those layers in full.

The scan nets of partitions 2 and 3 (chains 8 to 15) climb the channel
between the two partitions, not the column. Each passes a fixed buffer at
the channel's foot in the south band and one at its head in the north band,
so the column's east edge carries only the buses. Chain 18, the northern
slice of the top's flops, also takes in the band's registers east of the
column, and its links add two to four nets to the band there.

The cleared rows hold no cells, so they draw no current. The grid's straps
stay as they are over them, and rails cut short at a corridor reach a
strap on their other side.

Pin edges
~~~~~~~~~

===================  ============================================  =====
level and edge       pins                                          count
===================  ============================================  =====
block, south         ``smpN_*`` below partition N                  100
block, north         ``frm_*``, ``sts_*``, ``s_axi_*``, and the    146
                     clocks and resets, over the column
block, west, north   ``test_mode``, ``scan_en``, ``scan_in`` and   22
band                 ``scan_out`` of chains 0 to 7, 18 and 19
block, west, south   ``scan_in`` and ``scan_out`` of chains 8 to   20
band                 17
partition, south     ``smp_*``                                     25
partition, north     configuration, symbol, status, clock,         118
                     reset and scan
===================  ============================================  =====

Pins on the north and south edges use the vertical Metal4 and pins on the
west end the horizontal Metal3. The floorplan script
places them.

.. table:: Block pin rows

   ===================  ========  ==========  =======================================
   row                  layer     pitch (um)  place
   ===================  ========  ==========  =======================================
   north, 146 pins      Metal4    0.96        centred between the alignment buffer's
                                              east edge and partition 2, over the
                                              register file (139.2 um)
   west, north band     Metal3    1.26        from two pitches below the die's north
                                              edge downward (26.5 um)
   west, south band     Metal3    0.84        from four Metal3 tracks above the die's
                                              south edge upward (1.68 to 17.64 um)
   south, samples       Metal4    that of     straight below the partition pin that
                                  the         each feeds
                                  partition
   ===================  ========  ==========  =======================================

The north pins take every other Metal4 track, the south-band scan pins
every other Metal3 track and the north-band scan pins every third. The
north row (139.2 um) fits the 193 um between the alignment buffer and
partition 2, and the south-band group ends 1.26 um below the partitions.

Layers and power
~~~~~~~~~~~~~~~~

===========  =================  ==============================================
level        signals            power grid
===========  =================  ==============================================
partition    Metal1 to Metal5   Metal5 and TopMetal1, supply pins on
                                TopMetal1, Metal5 straps across the SRAMs'
                                Metal4 supply pins
top          Metal1 to Metal5   TopMetal1 and TopMetal2, joined to the
                                partitions' TopMetal1 pins from TopMetal2,
                                the top's SRAMs joined by Metal5 straps over
                                their own footprint only
===========  =================  ==============================================

Static IR drop is at most 3% of the supply on each rail for the block. The
drops of the two levels add, and each level gets 1.5%, which is 16.2 mV at
the slow corner's 1.08 V. Current density is held to the kit's DC limits by a
project script.

Spare cells
-----------

Release 1.5 is built with spare cells so that a later change of function
can be made as a metal-only ECO on its database. The spares stand in
islands, each a small block of cells with its own tie cells, placed and
fixed by the floorplan before any other cell is placed. An ECO that uses
them changes only the metal and via layers: it moves spare inputs off their
tie nets onto functional nets and joins spare outputs to the loads that it
needs. Every cell keeps its master and its place.

Island contents
~~~~~~~~~~~~~~~

We size the mix from release 1.4's SNR change, the one functional ECO so
far, which needed 11 new gates and 13 repair buffers (run record "SNR ECO of
release 1.4"). The gates were a NAND2, an OR2, a NOR2 (sized up to
``sg13g2_nor2_2``), two AND2, four NOR4, a NAND4 and an AO21, and the
repair added nine ``sg13g2_buf_1`` and four ``sg13g2_buf_2``. We also
consider three likely fixes:

- at the SNR estimator, a qualifying condition and a wide zero test like
  1.4's, which need 2- and 4-input NAND and NOR, AND-OR logic and
  inverters;
- at a loop's control (Costas or timing loop), a changed enable or clamp,
  which needs a MUX2 in front of a register, a comparison bit (XOR) and
  often one new register;
- at the top's register file, a new or changed configuration bit, which
  needs an address decode (NAND4 or NOR4), a MUX2 as the load enable, an
  AOI or OAI on the read-back path and one or two registers.

Each such fix lies within one unit, so it draws first on the island
nearest that unit and then on the next ones. Three islands of the kind
below give 6 NAND2 and 6 NOR2 (each also an inverter with its inputs
joined), 3 NAND4, 3 NOR4, 3 AOI21, 3 OAI21, 3 XOR2, 3 MUX2, 3 inverters, 3
buffers and 6 flops, which covers either of the other fixes. Release 1.4's
gates need one NOR4 more than three islands hold. The fourth is built from
two NOR2, a NAND2 and an inverter::

    y = INV(NAND2(NOR2(a, b), NOR2(c, d)))    (the NAND2 gives a + b + c + d)

With OR2 and AND2 as NOR2 or NAND2 with an inverter, and AO21 as AOI21 with
an inverter, the 11 gates of release 1.4 then take 18 spare cells from
three islands: 4 NAND2, 4 NOR2, 3 NOR4, a NAND4, an AOI21 and 5 inverters
(the 3 inverter cells and two NAND2 or NOR2 with joined inputs).

The second and third islands of a fix lie farther away than the first. At
the SNR estimator of the built partition, island 5 stands among the
estimator's registers (69 um from their centre, with 596 of its 607
registers within 450 um of it). Islands 4 and 2 lie 452 and 560 um from
that centre, with 235 and 39 of the registers within 450 um, so most of
their cells reach the estimator over nets of 450 to 750 um. A fix there
takes as much as it can from island 5 and the rest from island 4, and puts
the island's buffer on any such net that a spare gate of the smallest drive
cannot drive in time. Release 1.4's thirteen buffers fed one clear net of
53 loads, and a metal-only fix of that kind takes its buffers from unused
gates of further islands.
Every spare is from the logic cell list of the technology set-up, at the
smallest drive except the buffer, so that the new nets' loads can be driven
over the island distance below.

.. table:: One island (both levels)

   ===========  ====================  =====  ===========  ==========
   function     cell                  count  tied inputs  area (um2)
   ===========  ====================  =====  ===========  ==========
   NAND2        ``sg13g2_nand2_1``    2      4            14.52
   NAND4        ``sg13g2_nand4_1``    1      4            10.89
   NOR2         ``sg13g2_nor2_1``     2      4            14.52
   NOR4         ``sg13g2_nor4_1``     1      4            10.89
   AOI21        ``sg13g2_a21oi_1``    1      3            9.07
   OAI21        ``sg13g2_o21ai_1``    1      3            9.07
   XOR2         ``sg13g2_xor2_1``     1      2            14.52
   MUX2         ``sg13g2_mux2_1``     1      3            18.14
   inverter     ``sg13g2_inv_1``      1      1            5.44
   buffer       ``sg13g2_buf_2``      1      1            9.07
   scan flop    ``sg13g2_sdfrbpq_1``  2      2 (D)        127.01
   tie low      ``sg13g2_tielo``      4                   29.04
   island                             18     31           272.17
   ===========  ====================  =====  ===========  ==========

Inputs and outputs
~~~~~~~~~~~~~~~~~~

Every gate input and every flop's D input is held low by the island's own
tie cells, at most 8 pins to a tie cell (the kit Liberty's fanout limit),
as the SRAMs' constant inputs are shared. The 31 pins need 4 tie cells.
The tie cells and their nets are marked so that the repairs leave them, as
they would otherwise give every pin a tie cell of its own. Gate outputs are
left open. No input floats, and each gate's output is a constant.

An ECO that needs a constant 1 for an unused input of a wider gate joins
that input to one of the gate's used inputs (a NAND4 with two inputs joined
is a NAND3).

Spare flops
~~~~~~~~~~~

The two flops of an island are scan flops that already sit on a clock
tree, a reset and a scan chain, with only D tied low. A register that an
ECO makes from a spare must have the clock and reset of the RTL register
that it stands for, because sign-off's equivalence and RTL comparisons
check the next state and the clock of every register. In the partition
3,865 of the 4,261 registers (the SNR estimator, both loops, the lock
detectors, the matched filter, the CIC and the NCO) run on
``datapath_clk``, behind the clock gate ``u_datapath_gate``, which is open
while ``enable || tap_busy``. Only ``u_regs``, the port registers and the
reset synchronizer run on ``clk``. A spare on ``clk`` in place of a gated
register would load in every cycle in which the RTL's register holds, and
would need a MUX2 a flop and the gate's enable routed to it.

The flops therefore take the clock and reset of the registers around their
island, by query after the first placement:

- Every placed register is counted to the island whose centre is nearest,
  by the net on its clock pin (a clock port or a clock gate's output) and
  the net on its reset pin.
- The island's first flop takes the clock of most of those registers, and
  the reset net of most of them on that clock.
- The second flop takes the clock with the next count, where at least a
  tenth of the island's registers are on it. Failing that, it takes the
  first clock's other reset net, where at least a tenth have it, and else
  the same clock and reset as the first flop.
- The flops join those nets before the chains are stitched and the reset
  trees built. The tree builder then balances them with the other sinks of
  their clock, and the reset trees take them in as loads. The flops are
  placed and fixed, but not marked against change, because a marked sink
  stops the tree builder.

The placement's log gives each flop's clock and reset with the counts
(``spares:`` lines). The reset follows the neighbours. It is asynchronous
where they are cleared asynchronously, and tied inactive where they are
cleared through D, in which case the spare's reset pin is on the
neighbours' own tie-high net. An ECO that uses a tied spare clears it
through D with a spare gate (a NAND2 and an inverter as an AND2 of the new
D and the clear).

The register domain is the case that needs this. Every ``reg_clk``
register of ``u_regfile`` has its reset pin on a tie-high net and is
cleared through D by ``reg_clear_n``. The only asynchronous resets on
``reg_clk`` are the two flops of the ``u_port_reset`` synchronizer on
``reg_rst_n``. A spare on ``reg_rst_n`` or ``port_rst_n`` would be cleared
asynchronously where the RTL register is cleared through D, which fails
sign-off's equivalence, and a register so cleared and read by ``clk``
fails the reset-crossing check (``make check-reset-crossing``). The
core-side request state that ``reg_clk`` reads (``core_held``,
``core_busy``, ``resp_valid`` and ``resp_rdata``) is also cleared through
D, by the core reset, so a new register of that kind takes a tied spare on
``clk``.

.. table:: Spare flops as built (seed 1)

   =========  ======  =============================  =============================
   level      island  flop 0                         flop 1
   =========  ======  =============================  =============================
   ``demod``  0 to 3  ``datapath_clk``, reset        as flop 0
                      asynchronous
   ``demod``  4       ``datapath_clk``, reset        ``clk``, reset asynchronous
                      asynchronous
   ``demod``  5       ``datapath_clk``, reset        as flop 0
                      asynchronous
   top        0       ``clk``, reset tied            ``clk``, reset asynchronous
   top        1       ``out_clk``, reset tied        ``clk``, reset tied
   top        2       ``block_clk``, reset           ``clk``, reset asynchronous
                      asynchronous
   top        3       ``clk``, reset asynchronous    ``out_clk``, reset
                                                     asynchronous
   top        4       ``clk``, reset asynchronous    ``clk``, reset tied
   top        5       ``clk``, reset asynchronous    ``reg_clk``, reset tied
   =========  ======  =============================  =============================

Island 4 of the partition, beside ``u_regs``, is the one island where
``clk`` registers reach a tenth (361 of its 911 registers). At the top,
islands 1 to 3 lie at the frame buffers, where the decoder's codeblock
datapath runs on ``block_clk`` and the frame output on ``out_clk``, the two
gated clocks of the top. Island 5 lies nearest the register file, and its
second flop is on ``reg_clk`` (129 of its 714 registers), so that a fix on
the AXI4-Lite side has a register of its own clock. Island 4, also beside
the register file, gives a tied ``clk`` flop for the core-side request
state. The partition's reset tree has 4,271 reset pins (4,259 without the
spares).

Each flop is a scan flop on ``scan_en``, and the chains are stitched by
location after the first placement as for every other flop, so a spare
flop sits in the chain nearest to it. At the top, the stitch follows each
flop's clock to its port, so the ``reg_clk`` spare is on chain 19 and the
gated ones on the core domain's chains. Every register stays on a chain
(the floorplan check asks for this), and a spare flop that an ECO takes
into use keeps its place in its chain, so the chain's length and order,
and with them the test patterns' shape, are unchanged. The partition's
chains hold 1,068 or 1,069 flops (1,065 or 1,066 without the spares),
within the 1,200 of a chain.

A spare flop with an asynchronous reset holds 0 after reset. One with its
reset tied loads 0 from D at its first clock edge (a clock gate is open
while its domain is in reset). In ``func`` every spare then loads 0
at every edge, so no control output can be unknown through it. In
``shift`` it passes the chain's data like any other flop, so the scan shift
simulation covers it.

Islands and distance
~~~~~~~~~~~~~~~~~~~~

Islands lie on a grid over the level's placement area, one island at the
centre of each grid cell. An island that would meet a memory, its halo, a
blockage or a cut row moves to the nearest place where it meets none. We
keep islands 30 um from every memory, which keeps them off the memories'
pin faces, where the read registers stand in four rows behind a 10 um halo.
Islands never stand in the channels or the top's bands.

With the grid cell W/n by H/m, no point of the area is more than
W/(2n) + H/(2m) from its cell's centre, measured along x and y as a wire
runs. We hold every register of a level within 450 um of an island's centre
by that measure.

.. table:: Islands per level

   ============================  ======================  ====================
   item                          ``demod``               ``tcdemod`` column
   ============================  ======================  ====================
   area spread over              core, 1,169.3 x         top column, 650.4 x
                                 979.0 um                994.1 um
   grid                          3 x 2                   2 x 3
   largest distance on the grid  194.9 + 244.8 = 440 um  162.6 + 165.7 = 328 um
   islands                       6                       6
   cells                         108                     108
   area                          1,633 um2               1,633 um2
   share of the level's cells    0.30% of 546,000 um2    0.91% of 178,000 um2
   free-site bound (floorplan)   441 um                  338 um
   farthest register (placed)    425.9 um                322.3 um
   ============================  ======================  ====================

In the partition no grid centre lies within 30 um of a memory, so the
islands stay on the grid and the bound is 440 um (441 um measured on the
row sites, which lie on a 0.48 um grid). At the top the column's memories
cover four of the six grid centres, so those islands move beside the
memories, to their west and east. On a grid of 2 x 2 the two southern
centres fall on the frame buffers, and the moved islands left a free site
452 um from its nearest island, so the column takes 2 x 3. The floorplan therefore measures the bound on the placed islands:
it reports the largest distance from any free row site of the area to its
nearest island, which bounds every register that the placer can put
there. The floorplan check then measures the largest distance from a
placed register to its nearest island and fails above 450 um. The top's registers in the north and south bands lie outside the
column and are not held to the bound, because the bands take no islands.

Area and the partition's size
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Spares count as standard cells in our utilization. The floorplan sizes the
partition's core without them, from the synthesized cells with their scan
twins and 6% more for what the later stages add, at 54%, and rounds it
down to whole rows and site pairs. It then widens the core by the spares'
own area at 54% (1,633 / 0.54 = 3,024 um2, 3.09 um of the core's
979.02 um height), rounded up to whole site pairs, which gives 3.84 um.
The spares take no share of the growth, because no repair changes them.
The 12 flops add about two leaf buffers to the clock tree and one to the
reset tree. Sized together with the other cells and then rounded down, the
spares had gained only 1.92 um of width, about 1,880 um2 of core for their
1,633 um2, and the routed utilization rose about 0.06 points at every seed.
The floorplan's log gives the core with and without the spares
(``outline:`` lines).

The partition's width sets the strip's length, so the four partitions
lengthen it by 4 x 3.84 um. The partition's die is 1,190.40 x 994.14 um,
1,183,424 um2, and the strip 5,493.60 x 1,092.42 um, 6,001,319 um2, against
the outline goals of 1,185,000 and 6,010,000 um2. Its east and west
margins between core and die are eight sites, since those edges hold no
pin, and its north and south margins two rows. The figures in the table
below are release 1.5's, whose margins were twenty sites. The top's spares add to
its cell area (1,633 um2, 0.91% of its own cells, where the column's
utilization is about 16%) but not to its outline. We give the column the
same number of islands as the partition because its memories break its
free area into strips.

.. table:: The partition and top with and without spares (with spares at seed 1)

   ==================================  ======================  ======================
   figure                              without spares          with spares
   ==================================  ======================  ======================
   partition core                      1,165.44 x 979.02 um    1,169.28 x 979.02 um
   partition die                       1,184.64 x 994.14 um,   1,188.48 x 994.14 um,
                                       1,177,697 um2           1,181,516 um2
   strip                               5,470.56 x 1,092.42 um  5,485.92 x 1,092.42 um,
                                       (from the partition's   5,992,929 um2
                                       width)
   partition cells, placed             52.3%                   533,813 um2 (52.32%)
   partition cells, routed             544,041 to 544,765 um2  546,430 um2 (53.55%),
                                       (53.52 to 53.59%) over  of which the spares
                                       seeds 1 to 5            1,633 um2
   top's own cells, routed                                     178,481 um2 (16.6%)
   ==================================  ======================  ======================

The utilization is cells over the core less the macros, as the floorplan
check reports it. The figures without spares are those of the same flow
without islands, in the run record "Partition area and overflow over seeds
1 to 5". With the spares the partition's other cells take 544,797 um2, and
the spares take 43% of the 3,759 um2 that they add to the core.

Finding and using them
~~~~~~~~~~~~~~~~~~~~~~

Every spare instance is named ``spare<island>_<function>_<n>``, such as
``spare3_nand2_1`` or ``spare3_flop_0``, the tie cells
``spare<island>_tie_<n>`` and their nets ``spare<island>_tie_<n>_net``.
Islands are numbered by grid row from the south, west to east. An ECO script finds an island by the prefix
(``get_cells spare3_*``), a kind by master, and the islands near a unit by
location. The floorplan's log lists each island with its box (``spares: island``
lines). Inside the
partition, each of the four instances has its own islands
(``u_demod0/spare3_nand2_1``), but a partition ECO changes all four alike.

An ECO may:

- disconnect spare inputs from their tie nets and connect them to
  functional nets;
- connect spare outputs, or a spare flop's Q beside its chain link, to
  functional loads;
- disconnect functional pins and reconnect them to spare outputs.

It may not move, add, remove or resize a cell, change the clock, reset,
``scan_en`` or scan data pins of a spare flop, or change the tie cells.

The ECO's sign-off configuration holds the layout by a ``[frozen]`` table
against release 1.5's routed layout. ``base_layers`` alone holds only the
same cells in the same places, so its ``keep`` list also takes
``clock_tree``, ``ports``, ``pins`` and ``outline``. No kind of that table
holds a spare flop's reset, ``scan_en`` or scan data net, or the chain
order, so that ECO also brings a project check that compares the nets on
every spare flop's ``CLK``, ``RESET_B``, ``SCE`` and ``SCD`` pins, and the
order of every chain, with release 1.5's. That check is part of the ECO's
work and is not built now. Note that ``base_layers`` counts the fill cells
too, so the ECO stage must route with release 1.5's fill in place and
neither remove nor add fill.

Checks with spares
~~~~~~~~~~~~~~~~~~

The spares are not in the RTL. In ``func`` a spare flop's Q reaches only
the next flop's scan data input, which ``scan_en`` low ignores, and a spare
gate's output reaches nothing, so no port and no functional register sees
a spare. The comparisons of netlist against synthesis and RTL, and the
equivalence tool, take registers that they cannot pair as free, so the
spare flops need no entry, and the sign-off's structure check finds no
constant output on a spare, because no spare output has a net. The scan
shift simulation shifts through the spare flops with the rest of each
chain, and the four-state reset simulation sees them reset with their
domain or loaded from their tied D. An ECO that connects a spare gives it a net, and its sign-off then
sees the spares that are still tied as constant outputs.

Sizes and margins
-----------------

Cells per level
~~~~~~~~~~~~~~~

=========================  ========  ==============  ==============  =====  =========
level                      plan      first           frozen RTL,     SRAMs  ``cells``
                                     synthesis       routed
=========================  ========  ==============  ==============  =====  =========
``demod`` (each)           16,000    30,692 (2       31,393 synth.,  2      32,000
                                     lanes), 29,408  35,687 placed
                                     (1 lane)
``tcdemod`` (own logic)    11,000    6,580           6,371 synth.,   3      22,000
                                                     about 10,000
                                                     placed
block                      75,000    124,000         about 152,800   11
                                                     placed
=========================  ========  ==============  ==============  =====  =========

``MAC_LANES`` was planned at 2 and may be 1 or 2. It was set once, at the
first synthesis, to the value that brings the partition nearest 16,000
placed cells. That is 1 (29,408 cells against 30,692 with two lanes), and
it is held. One lane still serves the top rate: it allows 128 taps an
output there, and the loop design uses about 34.

The first synthesis put the partition at about twice the plan and the top
at about 0.6 times it, so the plan's sizes are corrected here and nothing
was padded or cut. Most of the partition's cells are arithmetic that the
plan's 20 um2 a cell did not foresee: the CIC's 61-bit integrators and
combs (about 5,900 cells), the Costas loop with its acquisition aid (about
5,600) and the SNR estimator (about 4,100). The ``cells`` setting (twice the
plan's own estimate) still covers both levels, since the sign-off's size
check allows 1.5 times it (design review R12). The placed counts include
scan, the clock trees, hold buffers and repair.

Partition core
~~~~~~~~~~~~~~

We define utilization as standard-cell area (buffers and clock tree
included, fill and decap excluded) over the core area less the macro
footprints (design review R11). Sign-off's ``utilisation_pct`` counts the
macros as cells and is a different figure. The CI floorplan script reports
ours, and the README shows both.

.. table:: Partition core (estimate)

   ======================================================  ==================
   item                                                    value
   ======================================================  ==================
   standard cells, 16,000 at about 20 um2                  320,000 um2
   history SRAM, 702.83 x 136.97 um                        96,267 um2
   tap SRAM, 236.8 x 118.78 um                             28,127 um2
   core at 54%, 320,000 / 0.54 + 124,394                   717,000 um2
   core chosen (the history SRAM sets the least width)     950 x 760 um
   area of the core chosen                                 722,000 um2
   utilization by our definition                           53.5%
   sign-off's ``utilisation_pct`` (macros included)        61.6%
   ======================================================  ==================

The floorplan sizes the core from the synthesized cells with their scan
twins, 6% more for what the later stages add, at 54% (below), and then
widens it for the spare cells (Spare cells, Area and the partition's
size). The project's
floorplan check holds the routed partition to a window and the placed one
to the same window less what the stages after placement add:

.. table:: Partition utilization windows

   ======================  ============  =====================================
   layout                  window        derived from
   ======================  ============  =====================================
   routed                  52.5 to 54.0  54% at most; at least the synthesized
                                         cells with the clock and reset trees
                                         alone (3.1% over them), so
                                         54 x 1.031 / 1.06
   placed                  50.2 to 52.7  the routed window over the growth
                                         from placement to routing, 2.5% at
                                         least (the clock tree 2.1% and the
                                         hold repair 0.4%) and 4.5% at most
                                         (release 1.2: 4.7%), so 52.5 / 1.045
                                         and 54.0 / 1.025
   ======================  ============  =====================================

Strip outline
~~~~~~~~~~~~~

.. table:: Strip (estimate)

   ============================================  ===============
   item                                          um
   ============================================  ===============
   four partitions                               3,800
   top column                                    650
   two channels                                  80
   core width                                    4,530
   partition height                              760
   north and south bands                         100
   core height                                   860
   outline with 10 um to the die edge            4,550 x 880
   ============================================  ===============

The outline is about 5.2:1. The top column (650 x 860 um) holds
148,466 um2 of SRAM and about 220,000 um2 of the top's own cells, which is
54% of the rest of its area, and the bands give another 388,000 um2 for
repeaters.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition, so the top has
nearly a whole cycle for each crossing of the strip. The longest crossing
runs from the pin group of partition 0 (or 3) to the far side of the
selector in the top column. That is about 1.8 mm along the north band and
0.3 mm down the column, 2.1 mm in all, and we budget 2.3 mm to allow for
detours around the column's SRAMs. The crossings of partitions 1 and 2 are
about 0.6 mm.

We estimate wire delay from the kit's slow-corner Liberty and the flow's
per-layer RC. The average signal wire has 2.3 ohm/um and 0.19 fF/um (typical
values plus 10% for the slow corner's RC). Each repeater stage is taken as
the buffer's table delay at the segment's load plus the segment's
distributed RC delay. Repeated with ``sg13g2_buf_8`` about every millimetre,
such a wire takes 0.51 ns/mm, and a route on Metal5 alone about
0.21 ns/mm. We budget 0.6 ns/mm, which gives the longest crossing about
1.4 ns.

.. table:: Longest crossing at the slow corner (estimate)

   ================================================  ==========  ==========
   item                                              into (ns)   out (ns)
   ================================================  ==========  ==========
   launching scan flop, clock to output              0.45        0.45
   wire inside the partition, pin to register        0.10        0.10
   crossing, 2.3 mm at 0.6 ns/mm                     1.40        1.40
   5% derate on the data path                        0.10        0.10
   clock skew and clock derate across the boundary   1.00        1.00
   setup of the capturing scan flop                  0.30        0.30
   setup uncertainty                                 0.20        0.20
   total                                             3.55        3.55
   left of the 7.142 ns period                       3.59        3.59
   ================================================  ==========  ==========

We give the top 65% of the period on these groups and leave the partition
35%. The partition's share needs 0.6 to 0.75 ns of its 2.5 ns and the top's
2.8 to 2.95 ns of its 4.64 ns, and each side keeps a similar reserve. The
sample inputs come from the block's pins through a buffer in the south band.
Their top share adds about 0.3 ns for the buffer and the band and 0.35 ns
of skew against the mean clock arrival to the block's 2.9 ns input delay,
which makes 3.55 ns against the 4.29 ns given.

.. table:: Partition port budgets (``func``, estimate)

   ===================================  ====  =========  =======  =========
   ports                                dir   max (ns)   share    min (ns)
   ===================================  ====  =========  =======  =========
   ``smp_i``, ``smp_q``, ``smp_valid``  in    4.29       60%      0.0
   ``cfg_addr``, ``cfg_wdata``          in    4.64       65%      0.0
   ``cfg_wr``, ``cfg_rd``               in    4.64       65%      0.0
   ``cfg_ack``, ``cfg_rdata``           out   4.64       65%      0.0
   ``sym_data``, ``sym_valid``          out   4.64       65%      0.0
   ``stat_*``                           out   4.64       65%      0.0
   ``scan_in``, ``scan_out``            both  4.64       65%      0.0
   ===================================  ====  =========  =======  =========

Delays count from the mean clock arrival at the partition's registers. The
minimum of 0.0 leaves hold across the boundary to the top, where the flat
timing script checks it with both levels' parasitics. The scan ports take
the configuration ports' budget in ``func``, because the chains run through
functional flops. In ``shift`` every partition port and ``scan_en`` have
input and output delays of 20 ns (40% of the 50 ns period), which covers
the longest scan net many times over: about 6 mm from the west end along
the south band, up the channel between partitions 2 and 3 and back along
the north band to partition 2's pin group. ``rst_n`` is
driven from a register of the top's core reset sequence and is bounded at
one period, and ``test_mode`` and ``scan_en`` are constant in ``func``.

Stage margins
~~~~~~~~~~~~~

Each stage of the flow closes timing against the period less its margin,
and the margin covers what the later stages add (design review R10). The
margins are set by path class, because the classes lose in different ways:
the partition's paths inside and at its ports, the top's own paths, the
crossings between ``clk`` and ``reg_clk`` and the paths across the
partition boundary, and at both levels the chains' hops into a flop's scan
data input. A class's margin at a stage is at least the largest loss from
that stage to sign-off among the class's endpoints within 1 ns of the
margin, in the run record "Correlation by stage". The partition's setup
repair closes against the margin of its inside paths, and against that of
its port paths only where one of them misses it. The top's setup repair
closes against the largest margin of its classes within each clock, and
the crossings between the clocks against their own (below). Hold repair
leaves the scan data inputs out (their checks are turned off) while it
repairs the other paths to the stage's margin, then repairs every path to
the scan class's margin.

The margins hold at every seed of the placer and router, not at one. Each
class's margin at each stage is at least the largest loss that the
correlation record measured for it over seeds 1 to 5, at both levels (the
top with the partition of the same seed). They were set in rounds, first
from release 1.3's five seeds and then from each build of release 1.5's
flow at seeds 1 to 5 (run record "Release 1.5", stage margins). Where a
seed lost more than its margin, the margin was raised to that loss plus
0.02 ns, 0.05 ns for the partition's port class and the top's hold
classes, and 0.10 ns for the top's setup classes, whose losses moved most
between seeds. A margin that already covered its loss stayed. The first
estimate gave 0.5 ns inside a partition and 1.0 ns across the boundary
before the tree.

The crossings between ``clk`` and ``reg_clk`` lose the most. Their
shortest paths, which have the most setup slack, take up to 1.8 ns of hold
delay cells after the stage, and the record's window moves up with the
margin, so each raise brought in endpoints that lost more (at placement
0.48, 0.59, then 0.96 ns). Judged again with larger margins on the same
stage and sign-off reports, their largest loss stops growing at 2.96 ns at
synthesis, 1.43 ns at placement, 0.88 ns after the tree and 0.73 ns at
global route, and their margins lie above those. Margins that large would
raise every class's repair target, since the top's repair closes against
the largest margin of its classes, so the crossings are repaired apart.
Each of the top's setup repairs runs against the largest margin of its
other classes, with the crossings' own margin less that one added to the
uncertainty between the two clocks for the repair and taken off after.
Synthesis times the crossings with the constraints' uncertainty between
the clocks, so their synthesis margin bounds the estimate only, as the
floorplan's margins do. The top keeps a scan hold margin of its own after
the tree (0.29 ns against the partition's 0.13 ns), because the shared one
would have put delay cells on the partition's 4,269 hops.

.. table:: Setup and hold margins by stage and path class (ns)

   ==============  ===========  ===========  ===========  ===========  ===========  ===========
   stage           inside       ports        scan         own          crossing     boundary
   ==============  ===========  ===========  ===========  ===========  ===========  ===========
   synthesis       0.30         0.30         0.30         1.06         3.10         0.50
   floorplan       1.23 / 0.60  0.60 / 0.40  0.50 / 0.60  2.53 / 1.00  0.50 / 0.40  0.50 / 0.40
   placement       0.60 / 0.60  0.80 / 0.40  0.60 / 0.60  0.85 / 1.00  1.55 / 0.40  0.50 / 0.40
   clock tree      0.30 / 0.18  0.38 / 0.18  0.30 / 0.13  0.61 / 0.30  1.00 / 0.24  0.15 / 0.15
   global route    0.08 / 0.18  0.55 / 0.18  0.05 / 0.12  0.39 / 0.15  0.85 / 0.15  0.05 / 0.15
   routed, ECO     0.05 / 0.05  0.05 / 0.05  0.05 / 0.05  0.55 / 0.11  0.41 / 0.05  0.05 / 0.07
   ==============  ===========  ===========  ===========  ===========  ===========  ===========

The scan column gives both levels' scan classes, except the top's scan
hold after the tree (0.29 ns). After the repairs that followed release 1.5
the global route's setup margins for inside paths (0.05 ns) and for the
top's own paths (0.12 ns) were below the losses at seed 1, 0.064 and
0.168 ns, and were raised to 0.08 and 0.20 ns. The build of commit 6b88bb9,
whose partition took the aid's fine stage, lost more than four of the top's
own margins at seed 1: 0.960 ns at synthesis and 0.285 ns at global route
on inputs from ``frm_ready``, and after routing 0.451 ns of setup and
0.057 ns of hold in the selector. Each was raised by the rule above, to
1.06, 0.39, 0.55 and 0.11 ns.

.. table:: Largest loss over seeds 1 to 5 of release 1.5's flow, setup / hold (ns)

   ==============  ===============  ===============  ===============  ===============  ===============  ===============
   stage           inside           ports            scan             own              crossing         boundary
   ==============  ===============  ===============  ===============  ===============  ===============  ===============
   synthesis       +0.157           none             none             +0.949           +2.574           -0.626
   floorplan       +1.130 / +0.122  none / -0.116    none             +2.254 / +0.150  none / -0.123    -0.285 / +0.212
   placement       +0.388 / +0.112  +0.797 / +0.151  none / +0.219    +0.892 / +0.154  +1.263 / +0.182  -0.640 / +0.279
   clock tree      +0.297 / +0.086  +0.245 / +0.069  none / +0.130    +0.309 / +0.104  +0.532 / +0.196  -0.942 / +0.099
   global route    -0.017 / +0.070  +0.477 / +0.033  none / +0.089    -0.006 / +0.091  +0.543 / +0.117  -0.934 / +0.104
   routed, ECO     +0.002 / +0.012  +0.004 / +0.007  none / +0.014    +0.050 / +0.016  +0.024 / +0.010  -0.915 / +0.020
   ==============  ===============  ===============  ===============  ===============  ===============  ===============

A loss is a stage's slack less sign-off's on the same endpoint, the
largest among the class's endpoints within 1 ns of the margin; "none"
means no endpoint lay in that window at any seed. The scan column is the
larger of the two levels' scan classes. Seed 1 is the recorded run of
release 1.5 and seeds 2 to 5 builds of the same commit. Every other margin
holds at every seed, with at least 0.003 ns of headroom in the partition
and 0.005 ns at the top. The top's own setup at synthesis and at placement
missed its margin there (0.949 ns against 0.90 at seed 1, and 0.877 and
0.892 ns against 0.85 at seeds 1 and 3, on input paths from
``frm_ready``). The margins given above hold at seed 1 in the recorded run
of commit bead18f (``runs/correlation.rst``); other seeds were not built.

Each cell gives setup / hold. Synthesis times no hold, and before the tree
no stage repairs hold, so the floorplan's and placement's hold margins
bound the ideal-clock estimate only (the top's reset removal paths lost up
to 1.1 ns of it to the repair chains before the reset trees; with the
trees, the largest placed hold loss of the top's own class is 0.15 ns). The floorplan has
no wires, so its margins hold the whole wire delay (the top's own paths
lose up to 2.4 ns of it and the partition's up to 1.2 ns), and no repair
reads them. The partition's port paths lose up to 0.76 ns after
placement, most of it in the delay cells that the tree stage puts behind
the input buffers for hold; they keep over 1.1 ns at placement, so their
margin costs no repair. The scan class's hops are a few microns of wire
from one flop to the next, and their hold lost at most 0.07 ns in the
partition and 0.27 ns at the top from the tree to sign-off in the builds
of release 1.5, the top's at one seed, against up to 0.24 ns for the other
paths. After the tree the skew and derates are in
the timing, and the margins cover the later repairs: hold delay cells that
land on D pins shared with long paths, and global routes that the detailed
router shortens. Uncertainty (0.2 ns
setup, 50 ps hold, 0.5 and 0.35 ns between the two clocks) and the 5%
derates are in the timing at every stage from synthesis on. The estimates
of the typical and fast corners serve hold and take the lower wire values
(the extraction rules' resistance, and for placed nets the capacitance of
Metal4 and Metal5). The slow corner's placed nets take 1.1 ohm/um, what
sign-off extracts on nets over 300 um.

The placed-slack criterion stays as the bar for fixing long paths in the RTL
before the first full pass. Paths are reworked until placed slack at the
slow corner, with scan flops, clock gates, derates and uncertainty in, is
within about 5% of the period (0.36 ns). RTL freeze waits for the first
routed pass.

RTL freeze and outline
----------------------

The RTL is frozen at commit b05bd05. The first freeze, at cedc32a, covered
both levels. The second design review (design review, S1 to S10)
then changed the top's reset handling, register port and output registers
(commits 033580b to 7c83aca), and the changed plan was reviewed again
before the top was laid out anew. Commits 104ee03 and b05bd05 made the
assertions of both levels wait for a reset, which changes no synthesized
cell. The partition's logic has not changed since cedc32a: its netlist from
the RTL of b05bd05 is identical to that of cedc32a. Its layout was laid out
anew at 54% from that netlist (below). Any later change to
``rtl/`` goes through the review, and one asked for as an ECO leaves the
frozen RTL and scripts as they are and comes as a patch and a script on the
frozen database. Release 1.4's SNR change, reviewed before its patch was
written (design review, SNR ECO review) and signed off as an ECO,
was merged into ``rtl/`` for release 1.5 (commit 48d5e99). ``rtl/``
then equals the patched copy that release 1.4's release run signed off,
and no other RTL change was made. The partition's netlist of release 1.5
comes from that RTL.

The first routed layouts of the frozen RTL (``runs/frozen.rst``) gave a
partition die of 1,232.6 x 1,031.9 um at 49.8% by our utilization, because
the floorplan left 15% of the cell area for the tree and repair. The routed
partition needed 6.0% over its synthesized cells with their scan twins, so
the floorplan now sizes the core with that growth at 54% and rounds it down
to whole rows and site pairs (``runs/demod/outline_54.rst``). Release 1.2's
flow grew it by 8.4% and release 1.3's by 5.7% (``runs/demod/area_1_3.rst``). The top's
north band is sized from the partitions' buses that it carries (234 nets of
partitions 0 and 1 on Metal3 and Metal5 at the share that global route
leaves them, 3.21 tracks a micron, 75.6 um), and its core stops one row and
two sites inside the die, so that the rows' wells and the grid's via stacks
stay inside the outline. The supply stacks of every row also narrow the
band's tracks at each TopMetal1 strap, so over the pin groups of partitions
1 and 2 the band keeps rows only along the partition edge, and the scan
chains that end east of the column leave from the south band
(``runs/tcdemod/north_edge.rst``).

=======================================  ===================================
item                                     routed, with spares (seed 1)
=======================================  ===================================
partition core                           1,182.72 x 979.02 um
partition die                            1,190.40 x 994.14 um, 1.183 mm2
                                         (limit 1.185 mm2)
partition utilization                    53.59% by our definition, 58.6% by
                                         sign-off's ``utilisation_pct``
strip                                    5,493.60 x 1,092.42 um, 6.001 mm2
                                         (limit 6.010 mm2), 5.03:1
bands                                    north 75.6 um and south 15.1 um of
                                         rows, one row to each die edge; the
                                         north band keeps 30.2 um of rows
                                         from 1,824 to 2,903 um and from
                                         3,068 to 3,662 um
=======================================  ===================================

Estimates and what replaces them
--------------------------------

==========================================  ===================================
figure                                      replaced by
==========================================  ===================================
cells per level, ``MAC_LANES``              the first synthesis of each level
partition core, utilization, outline        the first placed partition and top
                                            (the outline enters the limits at
                                            RTL freeze)
chain lengths                               scan insertion on the first placed
                                            netlists
wire delay, longest crossing, port budgets  the first placed top with
                                            repeaters, timed with the
                                            partitions' views
insertion delay split, boundary skew        the first clock trees of both
                                            levels, measured flat
stage margins                               the run record "Correlation by
                                            stage", regenerated from the build
                                            and sign-off runs by
                                            ``make correlation-record``
SRAM read path and hold                     routed timing of the first
                                            partition
==========================================  ===================================
