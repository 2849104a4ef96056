SNR ECO of release 1.4
======================

Release 1.3's SNR estimator counted its 256-symbol windows from the
restart, whatever the lock, and dropped only the first. Release 1.4 takes
the windows only from symbols in carrier and symbol lock (specification,
SNR estimate). The change was made as a functional ECO on the routed
release 1.3 partition: the 1.3 RTL, bench, model and scripts are as they
were and still build the 1.3 layouts, the source changes are patches in
``eco/``, and the layout change is the ECO stage
``flow/demod/eco_snr_lock.tcl``.

The fault on release 1.3
------------------------

Every run below is on the 1.3 RTL, or on the 1.3 model, before any change.

The model's window-rule runs (``model/snr_lock_runs.py``, which computes
both releases' windows from the same model traces) at 8 ksymbol/s with
±60 kHz and ∓1 kHz/s: lock came 739 to 1,408 symbols after the restart, so
1.3's first estimate, from symbols 256 to 511, was taken before lock.

.. table:: First estimates at 8 ksymbol/s in the model (four runs a row)

   ======  ==================  =======================  =======================
   Es/N0   lock at symbol      1.3 first estimate (dB)  1.4 first estimate (dB)
   ======  ==================  =======================  =======================
   20 dB   739 to 820          16.40 to 18.16           20.45 to 20.78
   15 dB   954 to 987          10.94 to 13.31           15.54 to 15.94
   10 dB   1,277 to 1,408      0.59 to 1.18             10.82 to 11.83
   ======  ==================  =======================  =======================

The top-level bench's new hand-run case ``+test=snr_acquisition`` (four
channels at 8 ksymbol/s, ±60 kHz, ∓1 kHz/s, set to 20 and 10 dB; the bench
prints the true Es/N0 at the signal's frequency, which its noise filter puts
1.5 dB above the set value) failed on 1.3 with 8 errors:

.. code-block:: text

   channel 0 SNR 4587 (18.42 dB) at symbol 512, out of lock
   channel 1 SNR 4c90 (18.84 dB) at symbol 512, out of lock
   channel 2 SNR 0082 (-2.94 dB) at symbol 512, out of lock
   channel 3 SNR 0173 (1.61 dB) at symbol 512, out of lock
   channel 0 in lock from symbol 915, first SNR estimate due after symbol 1427
   channel 0 SNR 8400 at symbol 915, 0 symbols in lock, before its first estimate
   BENCH FAIL (8 errors)

.. table:: First estimates in the bench's hand-run case (Verilator, seed 1)

   =======  =========  ==========  =====  ========================  ======================
   channel  offset     true Es/N0  lock   1.3 (symbol 512)          1.4 (lock + 512)
   =======  =========  ==========  =====  ========================  ======================
   0        +60 kHz    21.53 dB    915    18.42 dB (-3.1)           21.17 dB (-0.36)
   1        -60 kHz    21.53 dB    964    18.84 dB (-2.7)           20.97 dB (-0.56)
   2        +60 kHz    11.52 dB    2,222  -2.94 dB (-14.5)          12.32 dB (+0.80)
   3        -60 kHz    11.52 dB    2,163  1.61 dB (-9.9)            11.65 dB (+0.13)
   =======  =========  ==========  =====  ========================  ======================

In the simulator the same case locked at symbols 903 to 2,702 on the 1.4
RTL, and its first estimates were -0.63 to +0.49 dB from the true Es/N0
(``release_1_4.rst``); 1.3 failed it there too.

At 256, 100 and 32 ksymbol/s (``+test=snr_acquisition +rates=all``) 1.3's
first estimate was within 0.3 dB on the bench's 20 dB channels, but at 256
and 100 ksymbol/s it came 109 and 74 symbols into lock and at 32 ksymbol/s
before lock. The value error is large only at 8 ksymbol/s and below, where
lock takes longer than 512 symbols; the window rule is broken at every
rate.

The loss of lock in mid-window without a restart is the new sign-off run
``+test=reset_crossing,snr_lock`` (256 ksymbol/s, channel 0 at 20 dB and
channel 1 at 14 dB, lock taken from channel 0 by ``LOCK_CONFIG`` with the
signal kept). It failed on 1.3 with 9 errors:

.. code-block:: text

   channel 0 in lock from symbol 43, first SNR estimate due after symbol 555
   channel 0 SNR 6808 at symbol 512, 469 symbols in lock, before its first estimate
   channel 0 out of lock at symbol 656: SNR 6808, 6808 before
   channel 0 SNR 6808 just after the loss of lock, expected 0
   channel 0 SNR 5867 (19.46 dB) at symbol 768, out of lock
   channel 0 in lock from symbol 817, first SNR estimate due after symbol 1329
   channel 0 selected at symbol 820, 3 symbols after channel 0 regained lock, with SNR 5867
   BENCH FAIL (9 errors)

Release 1.3 kept the old estimate through the loss, gave a new one at the
window's end from 100 symbols in lock and 156 out of it, and the selector
took channel 0 back 3 symbols after its re-lock on that estimate. The
frozen bench's weak-signal check also read an estimate taken out of lock:
at a quarter of the level all four channels lost lock at symbols 965 to
1,052, and the check read 20.9 dB at symbol 1,287.

The change
----------

The specification and interface were changed first, and reviewed before
the patch was written (design review, SNR ECO review, V1 to V9). The
review moved the strobe from a level held out of lock to one pulse at a
clear.

.. table:: Patches in ``eco/``, applied in the order of ``eco/series``

   ===============================  ====================================================
   patch                            change
   ===============================  ====================================================
   ``snr_lock_rtl.patch``           ``snr_estimator`` takes ``locked`` (carrier and
                                    symbol lock, from ``demod``) and is cleared while it
                                    is low; a clear pulses ``snr_valid`` if the estimate
                                    was not 0
   ``snr_lock_model.patch``         the model's estimator with the same rule
   ``snr_lock_unit_bench.patch``    the estimator's unit bench, bit for bit against the
                                    model's rule, with the lock cases
   ``snr_lock_bench.patch``         the top bench: ``snr_lock`` in the sign-off runs,
                                    ``snr_acquisition`` as a hand-run case, and the
                                    doppler, mirror and weak-signal checks that the rule
                                    changes
   ``snr_lock_model_runs.patch``    ``model/snr_lock_runs.py``: both releases' window
                                    rules on the same model runs
   ===============================  ====================================================

The bench's changed expectations, each for the new rule: the doppler and
mirror runs wait for 512 symbols in lock instead of 544 after the restart,
and check that ``SNR`` is 0 until then; the weak-signal step lowers the
lock thresholds to a sixteenth, so that the channels stay in lock at a
quarter of the level, and reads the estimate 512 symbols after a forced
re-lock. The estimator's unit bench now strobes a restart's clear, and its
0.1 dB check against the unquantized estimate is widened near saturation,
where the integer root alone moves the estimate by more.

Every new or changed check fails on the 1.3 RTL and passes on the patched
RTL (seed 1):

.. table:: New and changed checks

   ==============================  ===========================================  ===========================================
   check                           1.3 RTL                                      1.4 RTL
   ==============================  ===========================================  ===========================================
   ``snr_lock``                    9 errors (above)                             pass: first estimates at lock + 512,
                                                                                ``SNR`` 0 through the loss, selection
                                                                                waits for the new estimate
   ``snr_acquisition`` (hand)      8 errors (above)                             pass, first estimates -0.56 to +0.80 dB
                                                                                from the true Es/N0
   doppler                         estimate at symbol 518, 84 in lock           estimate due after 946, read at 947
   mirror, acquisition             estimate at 512, 110 in lock                 due after 914, read at 915
   mirror, weak signal             estimate at 777, 2 symbols in lock           20.36 dB against 21.01 dB, 512 in lock,
                                                                                four partitions equal
   estimator unit bench            no ``locked`` port; with it left unused,     pass
                                   43 errors
   ==============================  ===========================================  ===========================================

The ECO stage
-------------

The stage reads release 1.3's routed and filled partition
(``build/demod/6_final.odb``) with its extraction, takes the fill out, and
finds every object by query:

- the restart register (``u_regs.restart``), the lock registers
  (``u_lock_detect.carrier_lock``, ``symbol_lock``), the estimator's
  estimate registers and its strobe register, by their register names;
- the gates below the restart register, by tracing its net through its
  buffers and inverters (514 pins, 121 buffers), each with the registers
  that its output reaches.

80 gates serve only the estimator's registers and move to the new clear
(``eco_snr_clear``, or its inverse where the tree inverts). 2 gates also
serve the lock detector, the matched filter or the timing loop, and are
copied for the estimator. The scan data pins on the tree stay. The new
logic is 11 gates (the lock NAND, the clear and its inverse, the two AND
copies, four NOR4 and a NAND4 for the estimate's zero test, and an AO21 on
the strobe's D input). They are put at the centre of the pins that they
join and legalized into free sites with every start cell locked; the
stage then routes the changed nets (42), repairs on the extraction with
every start cell and untouched net held, and routes again.

.. code-block:: text

   eco: 80 gates below the restart register moved to the clear, 2 copied
   eco: 11 cells and 11 nets added, 83 pins moved
   eco_snr_edit: ... setup_wns_ns -1.805 ... hold_wns_ns 0.119
   eco_snr_repair changes: 13 cells added, 0 removed, 1 resized, 0 moved
   antenna: detailed route, worst gate input62/A on Metal4 at 158.0 of 200 (79.0%)
   eco_snr changes: 24 cells added, 0 removed, 0 resized, 0 moved
   5_3_eco: ... utilization_pct 53.9, setup_wns_ns 0.708 ... hold_wns_ns 0.119

After the edit, the clear's inverse drove 53 gate inputs from one NOR2, and
its slew put the estimator's registers 1.805 ns short at the slow corner.
The repair buffered it and the clear (3 fanout and 10 slew buffers) and
sized the NOR2 up. On the routed ECO the paths through the new gates have
1.590 ns of setup slack at the slow corner and 0.340 ns of hold slack at
the fast one (``reports/eco_snr.paths.rpt``). The antenna repair after the
detailed route had nothing to do, and the worst gate is release 1.3's.

A first version placed the zero test's NAND4, which joins only new gates,
at the core's origin, because its centre had no start pin to count; its
nets ran 1.5 mm. New gates that join only new gates are now placed at the
centre of those (29 cells added before, 24 after). The stage gives the
same DEF from an empty folder again (md5 6536f6a4dfee).

The routed ECO netlist is proved equal to the patched RTL by the
equivalence tool (``make eq-demod-eco``, with release 1.3's synthesis
hints): equivalent, exit 0, in 5 minutes on the development build, whose
DEF is the release's. Sign-off's ``equiv`` proves it equal to the patched
RTL's new synthesis too.

The partition's LEF is unchanged, and its Liberty views differ only in the
sixth digit of a few index values. The top keeps release 1.3's netlist,
placement and wiring; its GDS is merged again with the edited partition's,
and its timing views are written again with the partition's new ones.

The top's frozen start
----------------------

The first configuration of the top's ECO level named release 1.3's DEF as
the frozen start, with every kind kept. Sign-off stopped it with
``frozen.start is the final layout itself``, for the copy of the DEF as
much as for the file, and the database cannot stand in, because sign-off
reads no database of the layout tool (``incompatible database schema
revision``). The start is now 1.3's netlist, which holds the ports, the
netlist, its logic and the clock tree (0 cells added, removed or resized),
and ``make check-top-unchanged`` holds the top's DEF against 1.3's byte for
byte. That check passes on the ECO's top and failed, as it should, on a
copy of the DEF with one cell (``_05232_``) moved by a site.

A run that rebuilt the top
--------------------------

The first run of the ECO's project checks passed the edited partition's
views as ``PARTITION_VIEWS``. The top's scan check names the top's netlist
as a prerequisite, and with those views make saw the top's technology
set-up as out of date and built the whole top again from synthesis (other
cells, setup +0.665 ns at sign-off on ``u_channel_select.best_snr[13]``
against 1.3's +0.740 ns). Every check passed on it, but it was not release
1.3's top. The checks of the top now read the partition's views through
``CHECK_VIEWS``, apart from the views that the top was built with, and the
runs below are on release 1.3's top (DEF md5 2ddc76159715, as in release
1.3's record).

Sign-off
--------

The recorded run, ``make signoff THREADS=10 SIGNOFF_FLAGS=--record`` from
a clean clone of commit 772de6e, built release 1.3's layouts (the same DEFs
as release 1.3's record, md5 3237b1f4b67a and 2ddc76159715), the ECO (DEF
md5 6536f6a4dfee, as in the development build), and signed off both ECO
levels:

.. code-block:: text

   SIGNOFF PASS demod_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS tcdemod_eco: 31 passed; not applicable: rebuilt, faults, record

   PASS  frozen       5 of 5 items passed        (demod_eco)
   PASS  frozen       4 of 4 items passed        (tcdemod_eco)
   PASS  goals        6 of 6 items passed        (demod_eco)
   PASS  goals        5 of 5 items passed        (tcdemod_eco)
   PASS  levels       1 of 1 items passed        (tcdemod_eco)
   PASS top unchanged: build/tcdemod_eco/6_final.def equals release 1.3's DEF
   record demod: margins held at 39 of 39 stage and class checks
   record tcdemod: margins held at 52 of 52 stage and class checks

Every project check passed on the ECO layouts in the same run: scan shift
through the 4 and 20 chains, the four-state reset simulations (7 and 15
control outputs known), flat timing in both modes at the three corners
(+0.708 ns setup at slow, +0.116 ns hold at fast), the flat clock targets
(insertion 2.261 ns, skew 0.121 ns at the partition registers, slow), the
floorplan check (53.95%), correlation (+2.9% and -5.6%), the stage
margins, current density (15.8% and 18.4% of the kit's limit), the cell
lists, the reset crossing and reset timing (+1.702 ns), and the top's DEF
against release 1.3's.

.. table:: The ECO's targets (goals of ``signoff/demod_eco.toml``) against the figures

   ================  ======  ========
   figure            goal    measured
   ================  ======  ========
   cells_added       40      24
   cells_removed     0       0
   cells_resized     0       0
   cells_moved       0       0
   nets_rerouted     120     87
   ================  ======  ========

.. table:: The partition before and after

   ==========================  ==============  ==============
   figure (sign-off)           release 1.3     release 1.4
   ==========================  ==============  ==============
   setup slack, slow           +0.784 ns       +0.784 ns
   hold slack                  +0.115 ns       +0.115 ns
   cell area                   548,742 um2     548,956 um2
   utilization, cells over     53.93%          53.95%
   core less macros
   power on the workload       37.66 mW        37.68 mW
   wire length                 1,400,700 um    1,403,644 um
   ==========================  ==============  ==============

Hand-run cases
--------------

The 40-codeblock R7 case of the bench (``+test=relock_polarity
+relock_case=relock_long``) waited for no estimate. Under the 1.4 rule the
re-locked channel 2 read ``SNR`` 0 for 512 symbols, so the fade of the
selected channel three codeblocks later did not show whether a stale
polarity is cleared. The case now polls channel 2's ``SNR`` until its first
new estimate, checks that it lies above the other unselected channels', and
fades the selected channel only then. On the patched RTL (seed 1, 12 s):

.. code-block:: text

   relock_polarity: channel 2 SNR 17.45 dB at codeblock 12, 515 symbols after its re-lock
   relock_polarity: switched from channel 1 to 0 at codeblock 15
   relock_polarity: after the fade the CLTU came from channels 0

On a copy whose selector does not clear a channel's alignment and polarity
at a loss of lock, it fails (seeds 1 to 3):

.. code-block:: text

   relock_polarity: switched from channel 1 to 2 at codeblock 15
   relock_polarity: channel 2 selected with its stale polarity inside the CLTU
   BENCH SUMMARY relock_polarity: 1 CLTUs sent, 0 frames received, 0 matched, 303 register requests, 5 errors

What was not checked
--------------------

- The partition ports' cycle of the clear (``stat_snr_valid`` one cycle
  after the lock pins fall) is not checked by any bench: the top bench
  cannot see ``stat_snr_valid``, and the unit bench checks the estimator's
  own one-cycle rule only.
- The short sign-off run ``+test=relock_polarity`` (R7) no longer tests
  what it was written for. A re-locked channel now reads ``SNR`` 0 for 512
  symbols, so the selector would not pick it whatever its polarity when the
  selected channel fades three codeblocks later: a selector that keeps a
  stale polarity passes it on the 1.4 RTL, where it failed it on 1.3's. The
  40-codeblock hand-run case now waits for channel 2's first new estimate
  before the fade (``snr_lock_relock_long.patch``), and catches it
  (below).
- Fades shorter than the lock detectors' response (about 100 symbols at
  20 dB) still enter a window and read low, in both releases.
- The value of the weak-signal estimate is held within 2 dB of the true
  Es/N0, not bit for bit: it rests on matched-filter outputs that reach no
  top port, and the model is not cycle-exact. Its arithmetic at that level
  is checked bit for bit in the unit bench.
- Seven start cells of the restart's tree (``_29547_``, ``_46762_``,
  ``_46805_``, ``fanout3698``, ``fanout4589``, ``rebuffer2695``,
  ``rebuffer2716``) drive nothing after the edit, since every gate below
  them moved to the clear. They stay, because taking them out would remove
  start cells; a sweep with them excepted from the frozen table was not
  tried.
- The ECO stage finds its registers by name and traces the restart's gates
  in this netlist. On another netlist it stops if a register is missing,
  and its counts of moved and copied gates would differ.
