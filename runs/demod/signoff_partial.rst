Sign-off of the final layouts, by parts
=======================================

While the top's whole sign-off held the machine, the partition was checked
with ``--only`` runs that left DRC out. The configuration by then named the
top's SRAM for the bench and listed the shift-mode reset crossing.

On the layout of run 3 (``hold_margin.rst``) the first such run gave::

    SIGNOFF FAIL demod (not signed off): 24 passed; failed: mutants, gatesim, rtl

Bench, coverage, power and IR passed (37.3 mW, 255.9 ksymbol/s in the
workload). The three failures are outside the layout.

- ``gatesim`` fails in every test, on the synthesized netlist as on the
  final one, from the three random starts and from all ones. Each run stops
  at 4.0 ns on the assertion in ``channel_select.sv`` line 414 ("a symbol
  arrived before the last one of its channel was written"). That assertion
  is gated only by the top's synchronized reset, which starts random in a
  netlist run, so it reads random flop states before any reset has acted.
  One run that drew benign values (``doppler``, seed 2) went on and locked.
- ``rtl`` found one register of the RTL with no partner in the netlist
  (``u_snr_estimator.settled``). The estimator's RTL had changed after that
  synthesis, so the netlist was out of date. Run 4 synthesized it again.
- ``mutants`` caught 20 of 30 mutants (at least 85% needed) and 13 of 20 in
  control logic (at least 70%). The survivors are listed in the run's
  ``mutants.csv``, among them ``u_regs.symbol_step`` never reset and
  ``symbol_level >= symbol_on`` stuck at 1 in ``lock_detect``.

On the layout of run 4 the second run passed lock, design, size,
placement, structure, grid, antenna, bench, crossings, coverage, equiv,
macros, electrical, parasitics, slack, corners, exceptions, constrained,
clocks and sdc. Its LVS failed on a stale GDS (``stale_gds.rst``). The run
was stopped before mutants, gatesim, rtl, power and IR had finished, and
DRC was not run on that layout.
