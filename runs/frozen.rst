Layouts of the frozen RTL
=========================

Both levels were built with ``make demod`` and then ``make tcdemod
PARTITION_VIEWS=build/demod/views`` from an empty build folder, with 8
threads and seed 1, in a clean checkout of commit cedc32a. The RTL of that
commit is the frozen RTL. The partition took about 4 minutes to its views
and the top about 8.

An earlier build of commit 1e82711 (RTL of 5bc9baa) was taken through a
whole sign-off of the partition that was stopped after the IR check. Its
gatesim check failed in every run at 4 ns, before reset had acted: the
bench held the resets low from time zero, so flops with an asynchronous
reset saw no edge, and registers behind a closed clock gate kept their
random start through reset::

    fail final/test=workload: fails from seed1, seed2, seed3, ones:
      %Error: channel_select.sv:414: Assertion failed ... a symbol arrived
      before the last one of its channel was written
    BENCH ERROR       7.1 ns core_reset: frm_valid high during core reset

The bench now drops both resets a quarter period after time zero, and the
clock gate wrapper opens while its reset is asserted (commit cedc32a). That
is the only RTL change from 5bc9baa, and it is the build below.

.. table:: Flow figures of the build of commit cedc32a

   ==========  ========  ========  ==========  ==========  ========  =====  ========  ===========
   level       stage     setup     setup TNS   hold WNS    overflow  DRC    cells     cell area
                         WNS (ns)  (ns)        (ns)                  marks            (um2)
   ==========  ========  ========  ==========  ==========  ========  =====  ========  ===========
   demod       place     0.670     0           -0.577                       34,164    537,033
   demod       cts       0.692     0           0.100                        34,748    548,502
   demod       grt       0.513     0           0.150       0                35,177    552,018
   demod       final     0.656     0           0.088       0         0      35,177    552,018
   tcdemod     final     0.466     0           0.066       0         0      10,093    173,952
   ==========  ========  ========  ==========  ==========  ========  =====  ========  ===========

Setup is at the slow corner and hold the worst of slow, typical and fast,
from the flow's own extraction. The top's figures count its own cells only,
without the partitions.

Sign-off and own checks
-----------------------

The partition's whole sign-off (``signoff run signoff/demod.toml -j 6
--record``, started on the build above with the bench and configuration of
commit 37926ca) passed lock, design, size, structure, crossings, equiv,
antenna, grid, placement, bench, parasitics, electrical, slack, corners,
coverage, macros, LVS, routing, exceptions, constrained, clocks, sdc, power
and IR (0.03% drop fed at the partition's pins, about 37.5 mW at the typical
corner from the workload's activity), DRC with the extra rules, and rtl.
gatesim passed 16 of 18 items: ``relock_polarity`` from random start 3
fails on the synthesized and the final netlist alike, where the selector's
switch from channel 0 to channel 1 at codeblock 7 ends the CLTU as
abandoned::

    fail final/test=relock_polarity: fails from seed3: BENCH FAIL, after:
      BENCH ERROR 3603267.6 ns relock_polarity: frame of CLTU 0 never received

Its mutant and record checks had not ended when this record was written.
A separate mutant run of the partition on the bench of commit 89085cd
caught 21 of 30 (bar 26) and 13 of 20 in control logic (bar 14).

The top was checked by parts on the same build
(``--only timing,placement,macros,grid,routing,antenna,structure,crossings,equiv,size``):
everything passed except crossings, which found the raw core reset reaching
the partitions' ``rst_n`` pins with no entry; the entry was added with its
reason (commit 37926ca) and crossings then passed. Its DRC ran by ``--only
drc``: the main rules gave 1,024 markers of ``metal1_pin_Offgrid``, and
nothing else. The report names only the first three, all in partition 3::

    OPEN  drc          3 of 4 items passed, 3524 s
        fail rule/metal1_pin_Offgrid: 1024 of '3.1 metal1_pin_Offgrid: ...'
            at (5483.15, 958.70) in tcdemod, (5483.75, 958.70) in tcdemod, ...

We first took them for pin shapes of the mirrored partitions. They are
256 in each of the four partitions, all inside the kit's tap SRAM, whose
layout has vertices 1 nm off the 5 nm grid. The top's run checked inside
the partitions because the partition's passing DRC and LVS did not exist
yet when it started (``tcdemod/offgrid_drc.rst``).

The project's own checks on the routed netlists and layouts of this build:

=====================================  ==========================================
check                                  result
=====================================  ==========================================
scan shift, partition                  4 chains of 1,065 and 1,066 flops, pass
scan shift, top (flat)                 20 chains, pass
control outputs after reset            7 of 7 (partition), 15 of 15 (top), pass
cell lists                             every netlist of both levels, pass
flat timing, func                      setup +0.466 ns slow, hold +0.066 ns fast
flat timing, shift                     setup +1.204 ns slow, hold +0.066 ns fast
clock at partition registers, slow     insertion 2.450 ns, skew 0.147 ns
core-domain skew, slow                 0.278 ns
channels                               39.84 um, every floorplan item holds
capacitance correlation                partition -5.6%, top -10.4% (miss)
=====================================  ==========================================

What was not run on this build: the top's whole sign-off (one whole run at
a time, and the partition's came first), the top's mutants and gatesim, and
the strict antenna deck of ``signoff help closing`` on the top's GDS.
