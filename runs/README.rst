Runs
====

Each level keeps its table of layout runs (stage reached, setup WNS and
TNS, hold, global-route overflow, detailed-route markers, area) and a short
record of each run that decided something, failed ones included:

- ``demod/runs.rst``: the partition's runs. Records: ``first_route.rst``,
  ``clock_clusters.rst``, ``hold_margin.rst``, ``signoff_first.rst``,
  ``signoff_partial.rst``, ``stale_gds.rst``, ``signoff_whole.rst``,
  ``rebuild.rst``.
- ``tcdemod/runs.rst``: the top's runs. Records: ``placed_abstract.rst``,
  ``register_clock.rst``, ``routed_views.rst``, ``signoff_full.rst``,
  ``offgrid_drc.rst``, ``estimate_rc.rst``, ``clock_skew.rst``,
  ``reset_crossing.rst``, ``signoff_whole.rst``.
- ``frozen.rst``: the layouts built from a clean build folder at the RTL
  freeze, with their sign-off results and the project's own checks.
- ``bench_mutants.rst``: the bench's runs for the mutant survivors at both
  levels, the bench's run time, and the cases run by hand outside the
  sign-off runs.

``signoff.csv`` is written by the sign-off command's ``--record`` run and is
committed as it came out. It holds each level's figures from its last whole
run (``demod/signoff_whole.rst``, ``tcdemod/signoff_whole.rst``).
