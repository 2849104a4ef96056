First whole sign-off of the partition
=====================================

The first whole run of ``signoff run signoff/demod.toml`` read the first
routed layout (60 um leaf clusters, see ``first_route.rst``). It took about
30 minutes, most of it in DRC with the kit's extra rules. The verdict was::

    SIGNOFF FAIL demod (not signed off): 21 passed; failed: bench, coverage,
    mutants, gatesim, crossings, power, ir, record

Every layout, timing and logic check passed: placement, macros, grid,
routing, antenna, DRC, LVS, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, size, structure, equiv and rtl.
The figures were setup slack 0.955 ns and hold slack 0.049 ns over all
modes and corners, and no router or DRC marker.

The failures have three causes, none of them in the layout.

- The bench is the block's testbench, which also instantiates the top's
  256x32 SRAM. The partition's configuration names only its own two SRAMs,
  so the bench does not build (``Cannot find file containing module:
  'RM_IHPSG13_1P_256x32_c2_bm_bist'``). Bench, coverage, mutants, gatesim,
  power and IR all stop there.
- The crossing check finds the reset crossing into ``u_reset_sync`` in the
  shift mode, where the configuration lists it for ``func`` only.
- ``record`` needs a row for the partition in ``runs/signoff.csv``.

To see what the bench would give, we ran ``--only bench,power,ir`` on the
final layout with a local configuration that includes the partition's own
and adds a ``[[macro]]`` entry for that SRAM. All three passed::

    PASS  bench        4 of 4 items passed, 39 s
    PASS  power        3 of 3 items passed, 1043 s
    PASS  ir           2 of 2 items passed, 1138 s
    figures: bench_ksym_per_s=255.9 power_mw=37.365

The static drop was 0.04% (0.48 mV), fed over the 72 TopMetal1 supply pin
shapes. This takes the pins as ideal, so the drop of the top's grid comes
on top of it. Coverage, mutants and gatesim were not run with that
configuration.
