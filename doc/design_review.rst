TCDEM design review
===================

The plan was reviewed independently before design work began, with only the
statement of work and the plan in hand. Each fault was shown with a concrete
case worked through the plan, and the plan was then changed. The table keeps each
finding with its failing case, its severity, the change made or the reason
for none, and the test or run that covers it. The status column says
whether that test or run exists yet.

===========  ====================================================
severity     meaning
===========  ====================================================
function     a wrong output, a lost frame or a hang in normal use
sign-off     a sign-off check would fail
milestone    a project milestone would be passed on a wrong basis
minor        a figure stated two ways
ECO use      a later ECO could not use the layout as planned
none         no fault
===========  ====================================================

Testbench runs are named by their ``+test`` argument. The runs
``+test=workload``, ``+test=reg_reset``, ``+test=register_port`` and
``+test=mirror`` answer no single finding. They measure the throughput and
give the activity for power, test the register reset alone, test the
AXI4-Lite ordering rules of the interface, and compare the four
channels bit for bit with every register field read back. A run may chain
tests, such as ``+test=tap_reload,tap_clamp``, because the sign-off takes
twelve runs at most.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 23 24 12

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - At 256 ksymbol/s (CIC ratio 4) outputs fall 17.09 CIC samples apart
       on average. A timing step of 0.26% of a symbol brings two strobes 16
       samples (256 cycles) apart, and an acquisition step of 3.2% brings
       them 15 samples (240 cycles) apart, inside one 256-cycle sweep. An
       output is lost, the in-phase and mid-phase order flips, and a late
       sweep reads an overwritten sample.
     - function
     - The timing loop clamps its step so that strobes are never less than
       256 cycles apart. Sweeps run back to back with one strobe pending at
       most, and the history is read oldest first.
     - ``+test=timing_acq`` at 256 ksymbol/s, starting half a symbol out
       with acquisition gains. Assertions in ``matched_filter`` that no
       strobe is lost and no sample is overwritten before it is read, and
       in ``timing_loop`` that strobes are at least 256 cycles apart. A
       coverage point on the least strobe spacing.
     - run and assertions in every bench run, passing; the coverage point
       on the least spacing is not written (the bench checks the spacing of
       every ratio through ``SYMBOL_COUNT`` instead)
   * - R2
     - Direct BPSK at 8 ksymbol/s with +60 kHz. The matched-filter output
       runs at 16 kS/s, so the offset aliases to -4 kHz, 27 dB down, and an
       aid on that output locks to the alias or to noise. Every rate below
       120 ksymbol/s fails the same way.
     - function
     - The frequency-locked aid works on the CIC output, which spans at
       least plus or minus 120 kHz at every direct rate, and hands over to
       the Costas loop once the residual offset is within its pull-in.
     - Model runs and ``+test=doppler`` at 8, 32 and 100 ksymbol/s with
       plus or minus 60 kHz and 1 kHz/s. Carrier lock within the
       acquisition time of the loop design, never on an alias.
     - model runs pass; the sign-off run covers 100 ksymbol/s; 8, 32 and
       256 ksymbol/s and the subcarrier pass in ``make hand-cases``
       (``+test=doppler +rates=all`` and ``+rates=subcarrier``), which stay
       out of the sign-off list for time
   * - R3
     - A 1,024-octet TC frame takes 147 codeblocks, which decode to 1,029
       bytes with five of fill. A 1,024-byte frame buffer overflows on this
       legal frame, and on a 1,023-octet frame too.
     - function
     - Up to 147 codeblocks are normal. The first 1,024 bytes are kept and
       the rest dropped without a flag. A CLTU of 148 codeblocks or more is
       oversize, abandoned and counted.
     - ``+test=frame_length`` with 1,022-, 1,023- and 1,024-octet frames
       and a 148-codeblock CLTU.
     - passes as ``+test=frame_length`` in ``make hand-cases``, outside the
       sign-off list for time; the decoder's unit bench covers 147 and 148
       codeblocks
   * - R4
     - Channel 0 is selected, a CLTU ends, and channel 0 loses lock. With
       switching only at codeblock boundaries the selector waits for a start
       sequence in channel 0 that never comes. Every later CLTU is lost
       while three channels hold lock, and after reset no first selection
       is made.
     - function
     - While the decoder searches, the selector may switch at any symbol.
       Inside a CLTU it switches only at codeblock boundaries.
     - ``+test=dead_channel``, in which the selected channel is squelched
       between two CLTUs and the second is decoded from the next-best
       channel.
       The first CLTU after reset is decoded in every run.
     - passes
   * - R5
     - At the top rate the single-port tap SRAM is read 256 cycles in every
       273, and back-to-back AXI4-Lite tap writes come every 2 to 4
       cycles. Without a handshake a write either steals a tap read, which
       spoils an output, or is dropped.
     - function
     - The configuration bus acknowledges each request. A tap access waits
       until the sweep leaves the tap SRAM idle, and the write response
       follows the write. An output whose sweep overlaps a reload may use
       old or new taps.
     - ``tap_reload`` (run ``+test=tap_reload,tap_clamp``) at 256
       ksymbol/s. All 256 taps are rewritten
       back to back and read back, every strobe gives an output, and
       outputs after the last response match the model with the new taps.
     - passes; negated taps flip the channel's reported polarity at the
       next CLTU
   * - R6
     - A read of a partition status register is accepted, and ``rst_n``
       falls while the request crosses the strip. The core side clears, no
       read data returns, and with ``reg_rst_n`` high the port never
       answers. The host hangs until the register domain is reset.
     - function
     - A request accepted before the core reset is seen is completed with
       SLVERR, and no core-domain request is accepted while it is seen.
       Since the second review (S2 below) the core reset is sampled on
       ``clk`` and the port sees it two cycles before it is applied, with
       no synchronizer into ``reg_clk``.
     - ``+test=core_reset`` asserts ``rst_n`` in every cycle of an
       accepted read and write and expects exactly one response each, then
       makes an access in the first cycle after the reset ends. An
       assertion in ``regfile`` checks one response for each accepted
       request, and an AXI4-Lite checker runs in every run.
     - passes, with the assertion and the checker in every run;
       ``+test=reset_crossing`` adds resets on every phase against
       ``reg_clk``
   * - R7
     - Channel 2 fades in codeblock 5 and re-locks with the opposite carrier
       phase. The selected channel then fades, and channel 2 is chosen
       under its old polarity. Its inverted codeblock is uncorrectable and
       the CLTU is abandoned, although two other channels held lock.
     - function
     - Loss of carrier or symbol lock clears a channel's alignment and
       polarity, and it cannot be selected until it finds a start sequence.
     - ``+test=relock_polarity``, a 40-codeblock CLTU in which channel 2
       re-locks rotated by 180 degrees and then channel 1 fades. The CLTU
       is decoded without error from channel 0 or 3.
     - the sign-off run passes with a 10-codeblock CLTU and the fade in
       codeblock 3, shortened for time; the 40-codeblock CLTU
       (``+relock_case=relock_long`` in ``make hand-cases``) passes, channel 2
       re-locking inverted at codeblock 4 and the selector leaving the
       fading channel 1 for channel 0 at codeblock 6. From random start 3 the gate
       level run failed on the frozen layout, because the faded channel
       kept its noise at 0.3 of its level (3.5 dB) and its last codeblock
       before the switch had 4 hard errors. The fade now lowers the noise
       with the level, as the finding describes. From release 1.4 a
       re-locked channel reads ``SNR`` 0 for 512 symbols, and the short
       sign-off run no longer tells a cleared polarity from a stale one
       (a selector mutant that keeps it passes there). The 40-codeblock
       case waits for channel 2's first new estimate, 515 symbols after
       its re-lock, before the fade; it passes on the 1.4 RTL and fails on
       that mutant (channel 2 selected with its stale polarity at
       codeblock 15).
   * - R8
     - Three 416.64 um SRAMs side by side need 1,250 um, against a 700 um
       top column, and overlap partition 2. Widening the column to fit them
       makes the strip about 6:1.
     - sign-off
     - The column is about 650 um wide. The two frame buffers are stacked
       at its south end facing one channel, and the alignment buffer sits
       at its north end facing south.
     - The CI floorplan check, and ``signoff run --early`` on the top's
       placed layout.
     - both pass in CI
   * - R9
     - The two-port SRAM's data hold is 1.01 ns at the slow corner against
       0.39 ns at the fast one, while cells slow down only 2.2 times. A path
       repaired to just pass at fast has 0.96 ns at slow against the
       1.06 ns it needs, and about 400 SRAM inputs are exposed. The plan
       timed hold at the fast corner only.
     - sign-off
     - Hold is timed and repaired at the slow, typical and fast corners.
     - ``signoff run --only slack`` on the first routed partition, reading
       the hold items at the slow and typical corners on the SRAM inputs.
     - hold passes at slow, typical and fast in the routed partition's
       sign-off, SRAM inputs included
   * - R10
     - A path at -0.36 ns after placement passes the 5% criterion for
       fixing the RTL, then gains about 0.25 ns of clock derate and 0.3 ns
       of skew after the tree and fails sign-off by about 0.9 ns.
     - milestone
     - The 5% criterion stays only as the bar for RTL fixes before the
       first full pass, and RTL freeze waits for the routed pass. Each
       stage's margin, set by path class from the correlation record,
       covers what the later stages take, and the estimates take the
       corner's wire values and sign-off's cut resistance.
     - The per-stage correlation record, judging each stage's margin by
       path class on the endpoints within 1 ns of it.
     - The run record "Correlation by stage" holds 64 of 65 stage and class
       margins at both levels (the top's boundary hold at global route
       missed by 8 ps in that record); the run record
       "Stage margins for release 1.1" gives the causes and the attempts
   * - R11
     - The plan's 1,000 x 760 um partition core gives 50.3% by its own
       definition (cells over core less macros) and 58.5% by sign-off's
       ``utilisation_pct`` (macros included). Neither is 54%.
     - minor
     - The specification states its definition and recomputes the first
       size (about 717,000 um2, 950 x 760 um). The README shows both
       figures.
     - The utilization figure of the CI floorplan script on the placed
       partition.
     - 48.4% placed and 49.8% routed by our definition, 55.2% by
       ``utilisation_pct``
   * - R12
     - The ``cells`` setting was read as a cap of twice the estimate, beside
       a sign-off size check of 1.5 times the planned size.
     - none
     - No change beyond a clearer table. ``cells`` is the planned-size
       setting, set on purpose at twice each level's own estimate, so the
       size check allows three times the estimate. The top's setting counts
       its own logic only.
     - No test needed.
     - not applicable

Second review
-------------

A second reading of the plan against the statement of work gave five more
cases. We wrote a directed run, an assertion or a timing check for each and
ran it on the design as it stood (RTL of commit ``cedc32a`` with the
assertion of S2 added) before any change.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 23 24 12

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S1
     - Every channel loses lock between two CLTUs and re-locks in the next
       acquisition sequence. If the decoder searched its own stream from
       the selection, it would miss the start sequence. If it also took
       the complement as inverted, a channel that re-locked inverted would
       be corrected twice.
     - function
     - None needed in the RTL. Only the selector searches, and the decoder
       reads from the first codeblock with the polarity corrected once. The
       specification said that the decoder searched, which was wrong, and
       now states the rule. The CLTU model refuses an inverted CLTU.
     - ``+test=relock_all``: all four channels come back inverted, once
       early and once 4 symbols before the start sequence ends.
     - already handled, passes
   * - S2
     - ``reg_rst_n`` falls while a write crosses to ``clk``. The request,
       address and data registers clear asynchronously at slightly
       different times, and ``clk`` can take a half-cleared request. The
       other way, the core reset reached the port two ``reg_clk`` edges
       late, so core requests were accepted while the core was in reset.
     - function
     - The core reset is sampled on ``clk``. The port stops taking core
       requests when it is seen, and the core is reset two cycles later.
       Every register of the port is cleared through its D input, and
       only the handshakes drop at once, through gates at the pins. The
       core-side state that ``reg_clk`` reads is cleared the same way.
     - An assertion in ``regfile`` that no core request is accepted in
       reset (fired 20 times in 64 resets before the fix).
       ``+test=reset_crossing``. ``make check-reset-crossing`` times
       through every asynchronous clear (2,082 endpoints on the frozen
       top, none now).
     - fixed
   * - S3
     - At ratio 4 a timing step held at its clamp gives strobes 256 cycles
       apart, sweeps run back to back, and a held tap write is never
       served, so the register port hangs.
     - function
     - None needed as built. With one MAC lane the sweep reads the tap
       SRAM in every second cycle only. The specification gives the clamp
       of 16.5 samples that a two-lane build would need.
     - ``tap_clamp`` (run ``+test=tap_reload,tap_clamp``): the step at
       its clamp, 512 tap accesses each answered within 10 cycles against
       a bound of 134.
     - already handled, passes; two lanes not built
   * - S4
     - A tap write is held in partition 0 when ``reg_rst_n`` alone is
       asserted. After release the next read could take the old
       acknowledge as its own and return wrong data with OKAY.
     - function
     - None needed. After a register-port reset the port passes no core
       request until the core side reads idle, so the old acknowledge is
       dropped.
     - ``tap_clamp``, second part: the reset swept over 24 cycles of the
       hold at two phases, then known registers read back.
     - already handled, passes
   * - S5
     - The chip may deliver ``reg_clk`` 0.2 ns after ``clk``. A path
       between them repaired to zero hold slack then fails by 0.15 ns, and
       nothing in the block's sign-off shows it.
     - function
     - The integration notes require the two clock pins within 0.3 ns.
       The constraints add it to the setup and hold uncertainty between
       the two clocks (0.5 and 0.35 ns), so the flow repairs for it.
     - The top's timing at every corner and ``make check-flat``.
     - fixed; the worst path between the clocks meets by +0.263 ns
       (setup, slow) and +0.208 ns (hold, fast)

The fix of S2 changed the reset plan, so the changed plan was reviewed
again with only the statement of work and the plan documents in hand.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 23 24 12

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - S6
     - Unit and wrapper tables, the interface's port table and the port
       budget text still described the asynchronous core reset. Built from
       them, the port would accept requests up to edge 6 with the core in
       reset from edge 4.
     - function
     - The documents now describe the sampled reset.
     - Reading of the documents.
     - fixed
   * - S7
     - A one-cycle ``rst_n`` pulse left the request gate open between the
       synchronizer's release and the start of the held core reset, so a
       request could be taken at edge 4 as the core entered reset.
     - function
     - The gate is held from the synchronizer until the core is released,
       and the held reset has no gap for a short pulse.
     - The assertion of S2 in every run.
     - fixed
   * - S8
     - ``reg_rst_n`` falling in the setup window of the edge that takes a
       write: the handshake registers clear at once, and the load of the
       crossing registers can split between two requests.
     - function
     - Every register of the port is cleared on a clock edge, and the
       handshakes are gated by ``reg_rst_n`` at the pins. A request taken
       as the reset falls may be carried out whole, never in part.
     - ``make check-reset-crossing`` also fails any register reached from
       a reset pin through an asynchronous clear, other than a
       synchronizer stage.
     - fixed
   * - S9
     - The partitions clear asynchronously from their reset pin. A held
       tap write in flight when the core reset is applied can meet the
       clear inside the tap SRAM's setup window and write a wrong address.
       The output pins can change outside their budget the same way.
     - function
     - The frame and status output registers are cleared through their D
       inputs. The partitions' reset route along the strip is bounded, so
       the clears settle within the cycle at the tap tables.
     - ``make check-reset-timing``, flat through the asynchronous clears,
       to the tap tables and the output pins: -0.981 ns at the tap tables
       before the route bound, +0.621 ns after it (slow).
     - fixed
   * - S10
     - The register that drives the partitions' reset pins is a scan flop
       and would toggle the pins during shift.
     - sign-off
     - None needed: ``test_mode`` holds that output inactive, as it does
       every synchronized reset.
     - ``make check-scan-tcdemod`` shifts through every chain.
     - already handled

North band
----------

The top's floorplan change for the north band (the band's rows, the north
pin row, and the scan pins split between the two bands) was reviewed with
only the statement of work and the changed plan in hand. The reviewer
worked the pin rows against the edges and tracks, the scan chains' routes
and lengths, the band's tracks against its nets at each stretch, and the
supply of the cut rows. The pin counts, the pitches of the north and west
rows, the bands west of partition 1's pin group and east of partition 2's,
the south band's tracks, shift timing and the IR drop of cut rows passed.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 23 24 12

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - N1
     - Over partition 2's pin group the band keeps eight rows with their
       stacks, 226.7 tracks, and carries partitions 2 and 3's buses, the
       16 scan nets of chains 8 to 15 (which climb the column to reach the
       partitions' north pins) and the test controls: about 232 nets.
     - sign-off
     - The scan nets of partitions 2 and 3 climb the channel between them
       through fixed buffers at its foot and head. The kept rows over the
       cleared spans keep every other supply stack. The global router
       reserves the pin-access share of Metal2 and Metal3 over the rows
       where cells can stand, so the cleared areas and keep-outs offer
       those layers in full.
     - The top's global route at the flow's seed (no edge over the
       adjusted capacity) and over seeds 1 to 6; ``make check-floorplan``
       (scan nets through the channel's head and foot).
     - fixed
   * - N2
     - Across the column from partition 1 to the register file the band
       kept all 20 rows, 202.7 tracks, against about 220 nets of
       partitions 0 and 1.
     - sign-off
     - The band keeps its lowest eight rows there too, up to 28 um east
       of the alignment buffer, and the lanes beside the buffer have no
       rows from its pin edge up.
     - The top's global route; ``make check-floorplan`` (no band row above
       the eighth over the cleared spans).
     - fixed
   * - N3
     - The south-band scan pins, centred on the band's rows as the plan
       said, would reach 19.32 um, above the partitions' south edge at
       18.90 um.
     - minor
     - The plan states the script's placement, from four Metal3 tracks
       above the die's edge (1.68 to 17.64 um).
     - ``make check-floorplan`` (scan pins in their bands).
     - fixed in the plan
   * - N4
     - Chain 18, the top's northern slice, takes in the band's registers
       east of the column, so the north band also carries scan nets east
       of it, which the plan denied.
     - minor
     - The plan says so, and the two to four nets of its links stand in
       the band's count.
     - The top's global route.
     - fixed in the plan
   * - N5
     - The partition port budgets still gave 4.4 mm as the longest scan
       net. Through the south band it is about 6 mm.
     - minor
     - The figure is corrected. The shift budgets of 20 ns cover it.
     - The ``shift`` mode's timing at sign-off and ``make
       check-scan-tcdemod``.
     - fixed in the plan
   * - N6
     - The plan gave the IR-drop share as 18 mV at 1.2 V, while the
       targets stand at the slow corner's 1.08 V, where 1.5% is 16.2 mV.
     - minor
     - The plan gives 16.2 mV. The limits hold the percentage.
     - Sign-off's IR drop at both levels.
     - fixed in the plan
   * - N7
     - The outline table still gave 75.6 um of band rows everywhere, and
       the floorplan check held no target for the band rows, the north
       pin span or the scan bands.
     - minor
     - The table is corrected, and the check holds all three.
     - ``make check-floorplan``.
     - fixed

SNR ECO review
--------------

Release 1.4 changes the SNR estimator by a functional ECO, so that it takes
its windows only from symbols in lock (specification, SNR estimate). Before
the patch was written, a reviewer who had no part in it worked the change
through with the statement of work, the interface and the change in hand,
and ran each case in simulation. The first draft held ``stat_snr_valid``
asserted out of lock. The rows below are the review's findings on that
draft.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 23 24 12

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - V1
     - The estimator's unit bench leaves the new lock input open. In
       simulation it reads 0, the estimator is held cleared, and the bench
       reports 14,341,135 errors. Tied high, the bench passes.
     - function
     - The unit bench's patch drives the lock input five cycles after each
       in-phase output, as the lock detectors do, and adds lock cases.
     - The unit bench, bit for bit against the model's window rules and
       arithmetic: lock from a restart, loss in mid-window, lock rising 1
       to 300 cycles after an output, loss and return between two outputs,
       loss on a window's 256th output, restarts around a re-lock.
     - passing on the patched RTL; on 1.3's estimator with the lock input
       left unused, 43 errors
   * - V2
     - ``+test=doppler`` and ``+test=mirror`` pass on 1.3 and fail on the
       draft. Both expect an ``SNR`` estimate 544 symbols after the
       restart, but the channels lock at 438 symbols and the first
       estimate now comes 512 outputs after lock. In the mirror run's
       weak-signal step, a quarter of the level lowers the lock quantities
       below their release levels, lock falls about 100 symbols after the
       drop and ``SNR`` reads 0. Release 1.3 read 20.3 dB there only because
       it went on estimating out of lock.
     - function
     - The bench's patch waits for lock and 512 in-phase outputs, and the
       weak-signal step keeps lock with lower ``LOCK_CONFIG`` thresholds.
     - ``+test=doppler`` and ``+test=mirror`` on the patched RTL, each
       checking that ``SNR`` is 0 until exactly 512 symbols after lock.
     - passing on the patched RTL; both fail on 1.3 (an estimate 84 and
       110 symbols into lock)
   * - V3
     - No test covers the purpose of the change. A mutant that never
       renews the selector's copy on a loss of lock passes every bench
       run that the draft passes. With channel 0 faded until it loses lock
       and then restored, the draft selects it again 512.1 symbols after
       its re-lock, the mutant after 15.0 and release 1.3 after 14.0.
     - minor
     - A bench run that fades the best channel until it loses lock and
       restores it.
     - ``+test=reset_crossing,snr_lock`` in the sign-off bench: lock is
       taken from the best channel in mid-window and given back, its
       ``SNR`` reads 0 from the loss until 512 symbols after the re-lock,
       and the selection waits for that estimate.
     - passing on the patched RTL; fails on 1.3 (channel 0 selected 3
       symbols after its re-lock on its old estimate)
   * - V4
     - The port rules were off by a cycle. ``stat_snr_valid`` rose one
       cycle after the lock pins fell and stayed high with ``stat_snr`` at
       0 for one cycle after the re-lock, which reads as an estimate of 0
       in lock. ``SNR`` clears one cycle after the internal lock falls.
     - documentation
     - The strobe is no longer held (V8). The interface gives the cycle of
       the clear at the register and at the ports.
     - The unit bench's one-cycle clear rule at the estimator's outputs,
       and from release 1.5 the partition bench ``make unit-snr-clear``
       (in CI), which checks ``stat_snr_valid`` and ``stat_snr`` in the
       cycles after a lock pin falls, for each pin alone, with and without
       an estimate held, and on a window's last output.
     - passing; the same bench fails on a copy whose clear comes a cycle
       late (``make unit-snr-clear-late``, 16 errors)
   * - V5
     - The loop design note still said that the first estimate follows
       the 512th output after a restart, and quoted an estimate held at
       lock that the change removes.
     - documentation
     - The note says which figures are release 1.3's and points to the
       specification for 1.4.
     - Reading of the note.
     - fixed
   * - V6
     - The held strobe wrote an ``snr`` line in every cycle out of lock to
       the partition bench's trace: 13.6 million lines at 8 ksymbol/s, and
       a mean estimate of -47.9 dB.
     - minor
     - The strobe pulses once at a clear (V8).
     - The partition bench on model stimulus (``tests/unit/demod_loops``)
       on the patched RTL.
     - passing, one trace line at each estimate and each clear
   * - V7
     - The specification's model figures for 1.4 could not be reproduced
       from the model in the tree, which has no lock rule, and some 1.3
       figures differed from the loop design note's runs.
     - documentation
     - The model's patch adds the lock rule and a run that prints the
       figures, and the documents quote that run.
     - The model's window-rule runs (``model/snr_lock_runs.py`` in
       release 1.4's copy), which print every figure that the
       specification quotes.
     - fixed
   * - V8
     - The draft put the lock term on all 507 registers that the restart
       clears, where 109 need it, and held the strobe for whole fades.
     - minor
     - The strobe pulses once with ``stat_snr`` at 0 when a clear removes
       an estimate other than 0. The lock term stays on every register
       that the restart clears: in the routed netlist the restart reaches
       the estimator through 82 gates, so moving those gates to the new
       clear is the smaller edit of the layout.
     - The equivalence checks of the ECO'd netlist against the patched
       RTL, and V3's run.
     - fixed in the patch
   * - V9
     - The specification said that a loss of lock abandons a square root
       or divide under way. Lock cannot change then. The case that does
       occur was not named: lock cleared by a window's own 256th output
       leaves that window without an estimate.
     - documentation
     - The specification says so.
     - V1's second case.
     - fixed

Spare cell review
-----------------

Release 1.5 adds islands of spare cells for a metal-only ECO on its
database (specification, Spare cells). A reviewer who had no part in the
section worked its draft through with the statement of work and the
specification in hand, taking an ECO register at the SNR estimator, one on
each side of the register port, release 1.4's gates, and the core and
outline figures. The island mix, the tie sharing, the scan chain lengths
and the partition's grid passed. The rows below are the review's findings
on that draft, with what the flow and the specification now do.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 23 24 12

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - Every partition spare flop was on the ungated ``clk``, while 3,865
       of the 4,261 registers (estimator, loops, lock detectors, matched
       filter, CIC, NCO) run on ``datapath_clk`` behind
       ``u_datapath_gate``, open while ``enable || tap_busy``. A new
       estimator register made from a spare loads in every cycle in which
       the RTL's register holds, so sign-off's equiv and rtl checks (next
       state and clock of each register) fail, unless the ECO adds a MUX2
       a flop and routes the gate's enable hundreds of microns.
     - ECO use
     - After the first placement each island's flops take the clock and
       reset of the registers placed nearest to it, found by query from the
       clock pins' nets (port or clock-gate output). The first takes the
       most common clock, the second the next one where a tenth of the
       registers have it. In the partition every island has flops on
       ``datapath_clk``, and island 4, beside ``u_regs``, one on ``clk``.
       At the top, island 2 gives one to ``block_clk`` and islands 1 and 3
       one each to ``out_clk``.
     - The placement's ``spares:`` log lines, one a flop with its clock,
       reset and counts; sign-off's structure, equiv, rtl and clocks
       groups and ``make check-scan-demod`` and ``check-scan-tcdemod`` on
       the built layouts. An ECO register on a spare is proved only by the
       next ECO's own sign-off.
     - fixed in the flow and the specification; passing
   * - C2
     - The top's ``reg_clk`` spare was to be on the register domain's
       reset, but no register-port register has an asynchronous reset. The
       125 ``reg_clk`` flops of ``u_regfile`` have their reset pins on a
       tie-high net and are cleared through D by ``reg_clear_n``, and the
       only asynchronous resets on ``reg_clk`` are the two ``u_port_reset``
       flops on ``reg_rst_n``. A spare on ``port_rst_n`` or ``reg_rst_n``
       taken into use fails ``make check-reset-crossing`` and sign-off's
       equiv. The built flop took the most common reset net of the domain,
       by count and not traced, which was the tie net by chance.
     - ECO use
     - A spare's reset follows the registers nearest its island on its own
       clock: asynchronous where theirs is, and their tie-high net where
       they are cleared through D (the net's driver is a tie cell). The
       ``reg_clk`` spare is tied high, and the specification says that an
       ECO clears it through D with a spare gate. The core-side request
       state that ``reg_clk`` reads (``core_held``, ``core_busy``,
       ``resp_valid``, ``resp_rdata``) is also cleared through D, and
       islands 0, 1 and 4 give tied ``clk`` flops for such a register.
     - The placement's log (``spare5_flop_1`` on ``reg_clk``, reset tied
       high like 127 of its neighbours); ``make check-reset-crossing`` on
       the synthesized and the routed top; sign-off's crossings group at
       the top.
     - fixed in the flow and the specification; passing
   * - C3
     - The floorplan sized the core at 54% with the spares' area and then
       rounded it down to whole rows and site pairs, so the spares'
       1,633 um2 got about 1,880 um2 of core (87%), and the routed
       utilization rose about 0.06 points at every seed. The partitions'
       spares also lengthen the strip by 4 x 1.92 um, which the
       specification did not say.
     - minor
     - The core is sized without the spares as before, then widened by
       their area at 54% (3,024 um2) rounded up to whole site pairs
       (3.84 um), and the floorplan's log gives the core with and without
       them. Partition core 1,169.28 x 979.02 um, die 1,188.48 x 994.14 um
       (1,181,516 um2), strip 5,485.92 x 1,092.42 um (5,992,929 um2,
       5.02:1), and the specification's figures are corrected.
     - ``make check-channels-demod`` (routed utilization 53.55% at seed 1,
       in its window of 52.5 to 54.0%; 53.52 to 53.59% without spares);
       ``make check-floorplan`` (placed 52.32%); sign-off's
       ``die_area_um2`` of both levels against the outline goals of
       1,185,000 and 6,010,000 um2. Sign-off's goals check itself was not
       run on these layouts.
     - fixed; passing
   * - C4
     - On a grid of 2 x 2 over the top column the two southern centres
       fall on the frame buffers, and the moved islands leave free sites
       up to 452 um from an island, over the 450 um bound.
     - sign-off
     - None needed in the flow: the column already takes a grid of 2 x 3,
       whose free-site bound is 338 um. The specification gives the
       reason for the grid.
     - The top floorplan's log (every free site within 338 um); ``make
       check-floorplan`` and ``make check-channels-tcdemod`` (farthest
       column register 322.3 um from an island, placed and routed).
     - already handled
   * - C5
     - The section said that three islands cover release 1.4's 11 gates,
       but those took four NOR4 and three islands hold three. At the SNR
       estimator, two of the three islands in reach lie beyond 450 um.
     - minor
     - The specification builds the fourth NOR4 from two NOR2, a NAND2
       and an inverter, so the 11 gates take 18 cells of three islands,
       and gives the estimator's distances: island 5 at 69 um from the
       centre of its registers, islands 4 and 2 at 452 and 560 um.
     - A query on the routed partition at seed 1 (the estimator's 607
       registers against each island's centre).
     - fixed in the plan
   * - C6
     - ``[frozen] keep = ["base_layers"]`` holds only the same cells in
       the same places, not the forbidden changes to a spare flop's clock,
       reset, ``scan_en`` or scan data pins.
     - minor
     - The specification says that the next ECO's sign-off configuration
       adds ``clock_tree``, ``ports``, ``pins`` and ``outline`` to
       ``keep``, and that a project check of each spare flop's ``CLK``,
       ``RESET_B``, ``SCE`` and ``SCD`` nets and of the chain order
       against release 1.5's is part of that ECO. Because ``base_layers``
       counts fill, the ECO stage routes with the fill in place.
     - The next ECO's sign-off configuration and its spare-pin check,
       which must be seen to fail on a copy with one spare's clock moved.
     - fixed in the plan; the check is not built

Channel selection review
------------------------

The selection rules inside a CLTU changed so that a channel that stops
delivering symbols, as when its ``ENABLE`` is cleared, can't hold the
decoder (interface, Channel selection). A reviewer who had no part in the
change worked it through with the specification, the interface and the
RTL, running a bench of the selector, the decoder and the frame output.
Two channels 0 to 64 symbols apart in either order, lock losses at every
point of a codeblock, the silence counter at 500 symbol/s and against the
decoder's stalls, and a core reset passed. The rows below are the faults
found on the first version of the change, with what the selector now does.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 23 24 12

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - D1
     - The window for joining a CLTU counts the selected channel's
       symbols, so it stayed open while that channel was silent. Channel 0
       disabled after its 64th CLTU symbol, and a channel that locked 20
       symbols after the start found a later CLTU's start sequence 514
       symbols on: it was taken as a member and one 21-byte frame held
       codeblocks 1.1, 2.2 and 2.3.
     - function
     - Inside a CLTU a start sequence is taken only while the selected
       channel is locked.
     - ``make unit-selector``, case splice.
     - fixed; passing
   * - D2
     - A switch inside a CLTU was checked against membership only, and the
       read position is taken modulo 256. A member squelched while the
       selected channel stalled, released 300 symbols later, was read 44
       symbols past its slot: a 56-byte frame of codeblocks 1.1 and 1.6 to
       1.12. A manual switch did the same, and a chain of switches from a
       channel 64 behind to one 64 ahead read a codeblock across the wrap.
     - function
     - Each channel counts its symbols since its start sequence, and the
       read position likewise, without wrapping. Inside a CLTU only a
       member at most 64 symbols from the read position is a candidate,
       in automatic and manual mode. A manual switch to any other channel
       abandons the CLTU.
     - ``make unit-selector``, cases squelched member, manual far channel
       and chain.
     - fixed; passing
   * - D3
     - A selected channel whose input went to zero kept ``ENABLE`` and
       delivered zero symbols. Lock fell 107 symbols later with no other
       member, and the all-zero codeblocks, one error from a codeword,
       were corrected one after another until the CLTU was oversize 9,472
       symbols after its start, while three CLTUs on another channel were
       lost.
     - function
     - A CLTU whose selected channel loses lock with no channel to take
       over is abandoned at once. The channel's polarity and alignment are
       void from that loss (R7), so nothing it delivers can be trusted.
     - ``make unit-selector``, case zero input; ``make unit-top-ports``,
       test abandon.
     - fixed; passing
   * - D4
     - ``ABANDONED_COUNT`` was described as counting uncorrectable
       codeblocks, while the selection rules counted other causes in it.
     - minor
     - The register table names every cause.
     - The selector bench reads the abandoned events of every case.
     - fixed
   * - D5
     - A fade costs about 107 symbols before lock falls, so a codeblock
       read from a fading channel can still abandon a CLTU with a clean
       aligned channel in the buffer. Rewinding the read position to the
       codeblock's start on a switch for a lost lock would recover it.
     - none
     - No change. The interface states the loss.
     - None.
     - open, documented

Acquisition aid review
----------------------

The aid's handover test and its restarts changed so that the handover
happens within the Costas loop's pull-in for every data pattern and an
uplink that arrives after a handover is acquired (loop design, Acquisition
aid). A reviewer who had no part in the change worked it through with the
loop design, the RTL and the model, running the model on two cores. The
windowed handover test, the counters' widths, the update latency, CTRL
writes with ``ENABLE`` set, subcarrier mode, the lock and SNR windows, and
the block testbench's older ``AID_CONFIG`` values passed. The rows below
are the faults found, with what the aid and the loop design now do.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 23 24 12

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - A1
     - 8 ksymbol/s, -45 kHz, +1 kHz/s, a fade of 1,800 symbols from
       symbol 2,000. Carrier lock drops 78 outputs into the fade, so the
       count of 2,048 unlocked outputs ends near symbol 4,126, 326 symbols
       after the signal returns 2.8% of Rs off, which needs up to 408 to
       pull in. The restart cut the pull-in short: lock 1,329 symbols after
       the return at one seed, 163 at the other.
     - function
     - The count starts again when squelch is released, so a returning
       signal gets all 2,048 outputs. The model of commit 749f3ef locked
       163 and 343 symbols after an 1,800-symbol fade and 215 and 486 after
       a 2,000-symbol fade, with no restart.
     - The model's fade runs (loop design, Acquisition) and the partition
       loop bench's ``fade_8k`` case.
     - fixed
   * - A2
     - At 8 ksymbol/s an uplink 60 kHz off that arrives late in the wide
       stage lies outside the narrow stage's ±2 symbol rates and waits for
       the next start, up to 768 symbols. Arrivals at symbols 200 and 260
       locked 1,514 to 2,404 symbols after arrival, and one alternating run
       at +60 kHz was not locked 3,100 symbols after it.
     - function
     - No change to the aid at the time. With the fine stage (below) the
       model's sweep of arrivals at 256, 32 and 8 ksymbol/s locked within
       2,005 symbols of the arrival (loop design, Restarts).
     - The partition bench's late-uplink cases at 256 ksymbol/s
       (``make unit-acquisition-late``) and the model's sweep
       (``model/loop_design.py --arrivals``); the 8 ksymbol/s phases are
       not in a bench.
     - closed by the fine stage in the model
   * - A3
     - A handover needs squelch released, which needs the energy average
       above twice ``THRESHOLD``. At 10 dB it reads 718 to 785 at the
       nominal level, 1.5 to 1.9 dB above 512, so at 2.1 dB below the
       nominal level one model run never handed over. A ``THRESHOLD`` of 40
       or less releases squelch on noise, and the aid hands over to noise.
     - minor
     - The loop design states the usable ``THRESHOLD`` range and the level
       margin at the table's value.
     - None.
     - documented
   * - A4
     - ``AID_ENABLE`` cleared while the aid ran with no uplink: a narrow
       stage that ran out of windows started the aid again whatever
       ``AID_ENABLE`` read, so ``STATUS`` bit 3 stayed set and the Costas
       loop never ran. Set again with the loop unlocked, the aid started 1
       to 2,048 outputs later, from a count kept while it was off.
     - minor
     - The aid starts again only while ``AID_ENABLE`` is set, stops with
       the Costas loop started from ``CARRIER_FREQ`` otherwise, and counts
       unlocked outputs only while it is set.
     - None; the model has no register writes at run time and no bench
       writes ``AID_ENABLE`` on a running channel.
     - fixed, not tested
   * - A5
     - No lowest direct rate was stated. Below 8 ksymbol/s the CIC output's
       ±16 symbol rates don't span a 60 kHz offset.
     - minor
     - The loop design states 8 ksymbol/s as the lowest direct rate.
     - None.
     - documented

Fine-stage review
-----------------

The aid gained a fine stage after the narrow stage, with a handover test on
a discriminator whose sign does not depend on the data, and a restart 512
outputs after a handover that gives no lock (loop design, Acquisition
aid). A reviewer who had no part in the change worked it through with the
loop design, the RTL and the model. The RTL's products, stage changes and
restarts matched the model bit for bit on the loop alone, with a CIC sample
every 16 cycles and down to every 14 (it first fails at 12), and the dump,
product and sum widths hold at saturated inputs. ``AID_ENABLE`` and
``CTRL`` writes, the window restarts, squelch and ``STATUS`` bit 3 behaved
as documented. In the reviewer's runs of the model every acquisition after
``ENABLE`` inside the envelope locked in time, 64 runs with the block
testbench's values at 20 dB included. In about 700 runs of a late uplink
at 8 ksymbol/s, 60 kHz and 10 dB, lock came at most 2,233 symbols after
the arrival, and the narrow stage left at most 24.1% of the symbol rate
for the fine stage, whose reach is about 25%. The rows below are the faults
found.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 23 24 12

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - F1
     - The partition's acquisition bench still judged the old rules. Held
       with ``AID_CONFIG`` 0xFFFF001F, the aid hands over about 23% of Rs
       off and the RTL starts it again 512 outputs later, which the bench
       failed as too early. A copy with the limit at 2,048 failed only on
       its missing lock, and a handover at 1,024 blocks passed the earliest
       handover check.
     - sign-off
     - The bench judges a handover 2,048 blocks after each start, on its
       window grid, and a start after a handover against 512 outputs before
       the first lock and 2,048 in a row after it. Each changed check was
       seen to fail on a patched copy of the RTL.
     - ``make unit-acquisition-late`` (with two fades at 10 dB),
       ``unit-acquisition-edge`` and ``unit-acquisition-alternating``
     - fixed
   * - F2
     - The README still gave the listed miss and a pending row that the
       change had removed, and said that the block testbench programs other
       ``AID_CONFIG`` values than the loop design's.
     - milestone
     - The README states the design as it is.
     - None.
     - fixed
   * - F3
     - A fade that begins after a handover and before its first lock: at
       8 ksymbol/s, +60 kHz, 10 dB, a handover at symbol 1,025 to 1,027
       0.1 to 0.4% off and no signal from symbol 1,030 to 1,600. The count
       of 512 runs on through the fade, the aid starts again near 1,539,
       and lock comes 1,023 to 1,044 symbols after the signal returns,
       against 55 to 99 when the fade ends at 1,300. The loop design said
       that fades of up to about 2,100 symbols are bridged.
     - minor
     - No change to the RTL, since the allowance after ``ENABLE`` is not
       affected. The loop design states the case (Restarts).
     - The model's run of the case.
     - open, documented
   * - F4
     - A release of squelch at the output that reaches the limit of 512 or
       2,048: the RTL starts the aid again, and the model cleared its count
       and did not.
     - minor
     - The model follows the RTL, and the loop design states the rule.
     - The reviewer's bench of the loop against the model.
     - fixed in the model
   * - F5
     - At a rate where a symbol is exactly 32 CIC samples (99,431.8
       symbol/s, R = 11) the fine-stage d of the alternating pattern at
       1.5% ranges from 18.8 to 35.1 with the timing phase against
       ``HANDOVER`` 25, so the limit lies near 2.0% (2.8% at 10 dB), not
       1.6%. Sixteen acquisitions at that rate and phase locked by symbol
       1,357 with handovers within 1.21%.
     - minor
     - The loop design states the spread.
     - None.
     - documented
