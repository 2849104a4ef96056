Top routed on the placed partition abstract
===========================================

Before the partition was routed we took the top from its placed database
through clock tree, global and detailed route, fill and extraction against
the placed partition's abstract and timing views (seed 1, four threads).
The flow ran through, and its own timing looked clean:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, slow (ns)
     - hold WNS, worst corner (ns)
     - cells
     - cell area (um2)
   * - clock tree, repaired
     - +0.838
     - +0.100
     - 8,982
     - 164,992
   * - global route
     - +0.799
     - +0.101
     - 9,671
     - 170,035
   * - final, extracted
     - +0.731
     - +0.021 (fast)
     - 9,671
     - 170,035

Detailed routing ended with no violations, and global routing with no edge
over its physical capacity (479 edges over the adjusted capacity, all with
free tracks).

The placed abstract has no clock tree inside, so its timing views carry no
internal latency, and the top's tree balanced the partitions' clock pins
against the top's own registers. Timed flat with the routed partition's
netlist and parasitics under each instance, the partitions' registers come
about 1.5 ns after the top's:

.. code-block:: text

   partition registers 17052, latency 2.267 to 2.544 ns, mean 2.481 ns, skew 0.277 ns
   core registers 18448, latency 1.393 to 2.544 ns, mean 2.415 ns, skew 1.151 ns
   Error: clock_check.tcl, 72 core-domain skew 1.151 ns, over 0.7 ns

This is also the run on which the flat clock check (``make clock-tcdemod``)
was seen to fail. We take from it that the top's tree can only be built on
views that carry the partition's tree. The flow now reads the partition's
views from ``PARTITION_VIEWS``, which names the routed views as soon as they
exist, and the tree builder starts each partition's branch earlier by the
latency that the view gives (``max_clock_tree_path``, 1.38 to 1.87 ns at
slow depending on slew). On those views the same check gives a core-domain
skew of 0.417 ns (``routed_views.rst``).
