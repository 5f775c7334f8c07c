Floorplan check on a bad layout
===============================

``tests/flow/rotate_macro.py`` turns ``u_core/u_spec_u/u_macro`` of the placed DEF to orientation E,
and ``make check-floorplan-refuses`` expects ``flow/check_floorplan.py`` to refuse it. It did:

::

  FAIL u_spec_u is placed E, not N
  FAIL u_spec_u is not flush with the core edge
  FAIL channel between u_spec_u and u_grid0 is 508.02 um, not 60.0 um
  FAIL u_spec_u lies outside the core
  FAIL north channel at x 2668.88 has no soft placement blockage
  floorplan check: 5 failures

On the placed DEF itself the check passes, at 54.48% utilization with 8 chains of 529 to 530 cells.
