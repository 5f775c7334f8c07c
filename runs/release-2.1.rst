Release 2.1
===========

Release 2.1 is revision B: release 2.0 with the grid sum register
``GRID_SUM`` and the new ID and IDCODE, made as an ECO on release 2.0's
routed database (run records eco-1 and eco-2). A clean clone of commit
36c770c, with ``build/`` a link to an empty folder, ran ``make -k signoff
THREADS=4``. It rebuilt release 2.0 from synthesis to the filled GDS, then
the ECO on its routed database, wrote the hand-off views of both, and ran the
sign-off command on both configurations (4 cores each), the own checks of
both and the pattern sets of both beside them. Both sign-off runs passed; the own checks and pattern sets are recorded below once the run ends.

Release 2.0's routed DEF is that of release 2.0 bit for bit, md5
1eaa0b5a204560daa9b47f997a418960; revision B's is md5
df2575e4f37de1db7020abc25ce5a93f, the layout of commit 78d06ac.

Runs before this one
--------------------

- A clean-checkout run of commit fe232af gave SIGNOFF PASS for both
  configurations, and failed the project's clock check on revision B: the one
  new leaf buffer raised a branch net's slew to 0.196 ns against 0.18 ns
  (run record eco-2). The clock rule was changed in 78d06ac.
- A clean-checkout run of commit 78d06ac gave SIGNOFF PASS for release 2.0 and
  was stopped when the machine's disk filled: release 2.0's fault injection
  could not write its netlists, and revision B's mutant check ended in a
  crash. Old build folders were removed, and the run was started again from
  the next commit, which changes documents and run records only.

Sign-off
--------

From the run's log::

  SIGNOFF PASS pinafore: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS pinafore_grid_sum: 31 passed; not applicable: rebuilt, levels, faults

Revision B's frozen figures: cells_added 642, cells_removed 238,
cells_resized 0, cells_moved 0. Setup +0.057 ns, hold +0.081 ns, power
71.91 mW, IR drop 0.707%, lines 99.02%, branches 99.15%, mutants 27 of 30 and
20 of 20 in control logic.

Own checks and patterns
-----------------------

OWN_EXCERPT

Before and after
----------------

Both columns come from this run.

BEFORE_AFTER

What was not run
----------------

DRC with the kit's extra rules, which a release leaves out, EXTRA_DRC.
``signoff run --release`` was not run on revision B.
