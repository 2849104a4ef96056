Register-port clock against the core tree
=========================================

The first clock tree of the top (placed partition abstract, seed 1, four
threads) built ``reg_clk`` as its own shallow tree. ``clk`` is much deeper,
because its trunk runs along the north band to the four partitions, so the
two clocks reached the register file about 1 ns apart at the slow corner:

.. code-block:: text

   Clock reg_clk
     0.571   network latency u_regfile.req_addr[3]$_DFFE_PP0P_/CLK
   Clock clk
     1.321   network latency u_demod3/clk
     1.790   network latency u_frame_output.fetch_pipe[0]$_DFF_PP0_/CLK

Every path from ``reg_clk`` into ``clk`` inside the register file then
failed hold before repair, the worst by 0.537 ns
(``u_regfile.req_valid`` to ``u_regfile.req_valid_q``). Repairing these with
hold buffers would have cost setup on the opposite paths, which see the same
gap the other way.

We now delay ``reg_clk`` at its port with a chain of ``sg13g2_buf_4`` until
its mean arrival at the register file is within half a stage of the mean
``clk`` arrival at the register file's own ``clk`` registers
(``balance_clock_root`` in ``flow/lib/top_clock.tcl``). The chain is sized
at the slow corner.

.. list-table::
   :header-rows: 1

   * - tree
     - ``clk`` at the register file (ns)
     - ``reg_clk`` (ns)
     - worst hold, slow, before repair (ns)
   * - own trees
     - 1.635
     - 0.614
     - -0.537
   * - ``reg_clk`` delayed by 9 buffers
     - 1.635
     - 1.652
     - -0.452 (an SRAM input, repaired next)

On the routed partition views the chain grows to 14 buffers, because the
core tree is later by the partitions' own latency. After routing the two
means are 0.157 ns apart at slow and 0.08 ns at fast, measured flat. The
chain is matched at one corner only, which is why the first routed layout
on the routed views still missed hold by 27 ps at fast on one crossing path
(``routed_views.rst``).
