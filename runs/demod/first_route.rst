First routed partition
======================

The partition went from its placed database to a routed, filled and
extracted layout in one pass of the new stages (clock tree, global route,
detailed route, finish), with 8 threads and seed 1. The clock tree was
built with leaf clusters of at most 8 sinks and 60 um, and a skew limit of
0.3 ns. Hold was repaired at the slow, typical and fast corners with a
0.1 ns margin after the tree, then again on the global routes.

The SRAM inputs needed the most hold repair, as expected at the slow
corner. Before repair the worst was the history SRAM's data input::

    u_matched_filter.u_history.u_macro/A_DIN[23]   library hold time 0.898
    -0.486   slack (VIOLATED)                       (slow corner)

Repair after the tree added 124 hold buffers and closed it. The SRAM read
paths kept 1.009 ns (history) and 1.440 ns (taps) of setup slack at the slow
corner after extraction, so the SRAM clock pins were left balanced with the
registers and no useful skew was spent on them.

Global routing had no overflow (one gcell edge over its adjusted capacity,
with free tracks). Detailed routing ended with no violations and found no
antenna violation after the four diodes added on the global routes.

The sign-off's timing checks (``slack``, ``electrical``, ``clocks``) passed on
this layout.

.. table:: Results by stage

   ============  ========  =======  ========  ========  =========  =====  ===========
   stage         WNS (ns)  TNS      hold      overflow  DRC        cells  cell area
                                    (ns)                markers           (um2)
   ============  ========  =======  ========  ========  =========  =====  ===========
   placement     0.727     0.0      -0.585                         33781   535,146
   clock tree    0.796     0.0      0.101                          34898   548,822
   global route  0.830     0.0      0.100     0                    35134   550,500
   final         0.734     0.0      0.041     0         0          35134  550,500
   sign-off      0.955     0.0      0.049
   ============  ========  =======  ========  ========  =========  =====  ===========

Setup is at the slow corner, hold the worst over the three corners. The
flow's figures rest on its own extraction and the sign-off's on its own.
Sign-off also gave a clock skew of 0.068 ns, a latency of 1.54 ns at the slow
corner and a clock slew of 58 ps at the typical corner.

The tree took 1,179 buffers for 4,263 sinks, and most leaf clusters held four
or five sinks. The record ``clock_clusters.rst`` follows that up.
