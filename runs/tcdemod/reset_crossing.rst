Resets against the clock crossing
=================================

The second design review (``doc/design_review.rst``, S2 and S6 to S10)
found that the resets could corrupt the crossing between ``reg_clk`` and
``clk``: registers read by the other clock were cleared asynchronously, and
the register port could take a core request while the core was already in
reset. Neither shows in an RTL simulation or in ordinary timing. We wrote
two checks for them and ran both on the frozen top first.

``make check-reset-crossing`` times through every asynchronous clear and
set (OpenSTA with preset and clear arcs on). It fails if such a path from
one clock's registers reaches the other clock's registers, or if a path
from a reset pin through a clear reaches anything but a synchronizer stage
or an output pin. ``make check-reset-timing`` takes the routed netlists and
extraction of both levels, flat, and times the clears that a reset applied
on a clock edge causes at the pins that keep state through a core reset
(the tap tables) and at the output pins.

.. code-block:: text

   frozen top, synthesized netlist
     clk reset into reg_clk registers: 2 endpoints
     reg_clk reset into clk registers: 431 endpoints
     registers reached from a reset pin through an asynchronous clear or set: 1647
   FAIL reset crossing: 2080 endpoints reached through an asynchronous clear or set

   frozen layouts, slow corner, before the check was limited to the tap tables
     setup: 623 endpoints, worst slack -0.883 ns, 11 negative
   (frm_data, frm_last, sts_channel_valid and sts_carrier_lock among them)

Fixes
-----

- The core reset is sampled on ``clk``. The port stops taking core requests
  when it is seen, and the partitions and the top's core logic enter reset
  two cycles later. The gate stays shut until the core is released.
- Every register of the register port is cleared through its D input, and
  only the AXI4-Lite handshakes drop at once, through gates at the pins.
  The core-side state that ``reg_clk`` reads is cleared the same way.
- The frame and status output registers are cleared through their D inputs.
- The partitions' reset route along the strip is held to 1.6 ns, because
  the first layout of the new resets missed at the tap tables:

.. code-block:: text

   first layout of the new resets, slow
     setup: 108 endpoints, worst slack -0.981 ns, 38 negative
     u_core_reset.delay_stage[1] -> 3 rebuffers along the strip (2.9 ns)
       -> u_demod3/u_reset_sync.stage2 -> reset tree -> tap_mem_wr -> u_taps A_WEN

   with the route bound
     setup: 108 endpoints, worst slack 0.695 ns, 0 negative

Result on the sign-off layout
-----------------------------

The layout that the top's sign-off reads (seed 1, four threads, the
partition's frozen layout under it) gives:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - reset crossing, synthesized and routed top
     - no endpoint
   * - reset timing, slow, typical, fast
     - setup +0.647, +3.080, +4.429 ns; hold +2.299, +1.354, +0.853 ns
   * - flow timing, slow
     - setup +0.203 ns (a ``reg_clk`` to ``clk`` path), hold +0.094 ns
       (fast)
   * - flat timing, ``func``, slow and fast
     - setup +0.205 ns, hold +0.095 ns

A random start state now runs for four ``clk`` edges before the core reset
acts. The partition's assertions fired on it in the top's gate-level runs,
and the bench judged ``frm_valid`` before the reset had cleared it. The
assertions now wait for a reset, and the bench for the fifth edge. The
netlists of both levels came out of synthesis unchanged, checksum for
checksum.

Not checked: the reset-timing check takes the kit's SRAM timing views as
they are, and does not cover the history, alignment and frame buffers,
whose contents are not used after a core reset.
