Release 2.1
===========

Release 2.1 is revision B: release 2.0 with the grid sum register
``GRID_SUM`` and the new ID and IDCODE, made as an ECO on release 2.0's
routed database (run records eco-1 and eco-2). A clean clone of commit
36c770c, with ``build/`` a link to an empty folder, ran ``make -k signoff
THREADS=4``. It rebuilt release 2.0 from synthesis to the filled GDS, then
the ECO on its routed database, wrote the hand-off views of both, and ran the
sign-off command on both configurations (4 cores each), the own checks of
both and the pattern sets of both beside them. Both sign-off runs passed, and every own script passed on both layouts. Release 2.0's fault injection passed (chain-test 30 of 30, detected 100 of 100, undetected 30 of 30 agree). Revision B's injection, the last step of the run, had finished about half of its runs when this record was written and is not counted as passed.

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

Revision B's own scripts in the same run::

  clock checks: pass            (clk_core skew 0.371 ns, slew 0.163 ns against 0.18 ns)
  hold buffers: 1756 cells, 15871 of 616847 um2 of standard cells, 2.57% (limit 8%)
  utilization 55.34%: cells 616847 um2, macros 2656765 um2, core 5915858 um2 (floorplan 54%, limit 56%)
  ir_drop_pct: 0.707% at the workload's power, 0.884% at 1.25 times it (limit 2.0%)
  core signal layers: pass
  observation check: pass       (2,935 macro input pins observed, 45 enables behind test_mode)
  ratio      8.5% (limit 15%)   (idle 2.976 of 35.179 mW)
  output pads: result pass      (worst setup +3.102 ns at busy, func, slow)
  Verdict: EQUIVALENT           (final netlist against the patched RTL)
  scan shift: pass, reset state: pass, memory test with and without the planted fault and with test_mode high: pass
  scan chains: 8, 533 to 534 cells; floorplan check: pass (and refuses chains unbalanced by 20 flops)
  hand-off views: pass

Revision B's pattern set::

  test coverage              98.56%       98.76%   (uncollapsed, collapsed)
  test time               35.164 ms at 25.0 MHz
  patterns: pass, all 1630 patterns, 6952551 strobes compared
  4 passed, 0 failed            (known-answer cases)

The refusals of the pattern simulation (flipped bit, broken chain, short
file, undefined character) each failed as they must. The derivation's refusal
and the frozen table's comparison with the edit passed.

Before and after
----------------

Both columns come from this run.

.. table:: Release 2.0 and revision B, from this run

   ============================== ===================== =====================
   figure                         release 2.0           revision B
   ============================== ===================== =====================
   cells after synthesis          34,051                34,358
   registers                      4,307                 4,337
   placed cells (no fill)         41,054                41,460
   standard-cell area             611,574 um2           616,847 um2
   utilization                    55.25%                55.34%
   setup slack (func, slow)       +0.900 ns             +0.057 ns
   hold slack (func, fast)        +0.087 ns             +0.081 ns
   clk_core skew, worst slew      0.366 ns, 0.163 ns    0.371 ns, 0.163 ns
   hold buffers                   1,730 (2.57%)         1,756 (2.57%)
   power (workload)               71.71 mW              71.91 mW
   IR drop at 1.25 x              0.882%                0.884%
   idle power                     8.5%                  8.5%
   wire length                    2.852 m               2.919 m
   chains                         530 to 531, 5 lockups 533 to 534, 5 lockups
   test coverage (uncollapsed)    98.56%                98.56%
   patterns, test time            1,625, 34.9 ms        1,630, 35.2 ms
   cells added, removed, moved    -                     642, 238, 0
   clock cells added              -                     0
   nets rerouted                  -                     1,521
   ============================== ===================== =====================

What was not run
----------------

DRC with the kit's extra rules, which a release leaves out, was run in the
working build on revision B's layout (the same DEF, md5 df2575e4) with
``signoff run signoff/pinafore-extra-rules.toml --only drc -D
layout=build/eco/grid_sum/flow``::

  PASS  drc          3 of 3 items passed, 7295 s

``signoff run --release`` was not run on revision B.
