Hold margin on the global routes
================================

With the 100 um leaf clusters, the final layout met hold at every corner but
not with the routing stage's 0.05 ns margin at the fast corner. Global
routing had repaired hold to 0.1 ns on its own estimates, and extraction
then read the history SRAM's write address about 0.07 ns worse::

    Startpoint: u_matched_filter.write_sequence[0]$_DFFE_PP0P_
    Endpoint: u_matched_filter.u_history.u_macro
    Corner: fast
                0.033   slack (MET)

The next endpoints were the sample input registers at 0.050 to 0.060 ns,
whose input delay has a minimum of 0.0 at the partition's pins.

We now repair hold on the global routes to 0.1 ns above the routing stage's
margin (0.15 ns), so that the fast corner keeps its margin after extraction.

.. table:: Before and after (flow figures unless noted)

   ===========================  ============  ============
   figure                       0.10 ns       0.15 ns
   ===========================  ============  ============
   hold buffers on the routes   24            185
   setup WNS at global route    0.906         0.399
   final setup WNS, slow        0.833         0.547
   final hold WNS, slow         0.199         0.305
   final hold WNS, typical      0.107         0.165
   final hold WNS, fast         0.033         0.071
   final cells                  35,182        35,343
   final cell area (um2)        552,977       554,359
   sign-off setup slack         not run       0.661
   sign-off hold slack          not run       0.091
   ===========================  ============  ============

Setup fell by about 0.3 ns. The worst setup path is now the scan input
``scan_in[1]`` to the first flop of its chain near the history SRAM, where
the port buffer (``sg13g2_buf_1``) drives 0.167 pF with a slew of 1.05 ns at
the flop, within the limits. It still keeps 0.547 ns in the flow and
0.661 ns at sign-off, so we accept the trade. The sign-off's ``slack``, ``electrical`` and ``clocks``
checks passed on the new layout.
