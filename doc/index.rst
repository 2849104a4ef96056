TCDEM documents
===============

- The `specification <specification.rst>`_ describes the architecture, its
  cycle budgets, CLTU decoding, channel selection, resets, clocking and
  floorplan, and derives the sizes and margins.
- The `interface <interface.rst>`_ specifies the ports, the registers and
  the outcome of every request.
- The `loop design <loop_design.rst>`_ gives the loop gains, acquisition at
  each symbol rate and the register settings for each rate.
- The `integration notes <integration.rst>`_ cover clocks, resets, pins,
  port timing, power, scan and the hand-off views for the chip.
- The `design review <design_review.rst>`_ lists the findings of the plan's
  review and the tests and runs that cover them.
