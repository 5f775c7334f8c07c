Release 2.2
===========

Release 2.2 is revision B made again with release 2.0's margin: the grid sum
adds its cells in a carry-save row and a prefix adder, and the read logic
takes one gate on each changed start path (run record eco-3). A clean clone
of commit 1e68895, with ``build/`` a link to an empty folder, ran ``make -k
signoff THREADS=4``. It rebuilt release 2.0 from synthesis to the filled GDS,
then the ECO on its routed database, wrote the hand-off views of both, and
ran the sign-off command with ``--release`` on both configurations (4 cores
each), the own checks of both, and the pattern sets of both beside them. It
took 147 minutes and ended with exit 0; that exit rests on a make rule that
hid one failing own check (below).

Release 2.0's routed DEF is that of release 2.0 bit for bit, md5
1eaa0b5a204560daa9b47f997a418960; revision B's is md5
c791ee463f2f4befdbd22560a4ce32cc, the layout of the working build's run
eco-3c.

Sign-off
--------

From the run's log::

  signoff run -j 4 signoff/pinafore.toml --release --out build/signoff/full
  SIGNOFF PASS pinafore: 30 passed; not applicable: frozen, rebuilt, levels, faults
  signoff run -j 4 signoff/pinafore_grid_sum.toml --release --out build/signoff/eco-full
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS pinafore_grid_sum: 31 passed; not applicable: rebuilt, levels, faults

Revision B's goals: cells_added 464 (at most 477), cells_removed 38 (at most
60), cells_moved 0, setup_slack_ns 0.90009 (at least 0.8). The frozen check
found no change to ports, pins, outline, start placement, clock tree or the
top metals beyond the 30 flops and 38 removed cells that it excepts; 832 nets
were routed again. Mutants 27 of 30 and 20 of 20 in control logic, with the
three survivors of release 2.0.

Own checks and patterns
-----------------------

Revision B's own scripts in the same run::

  clock checks: pass            (clk_core skew 0.372 ns, slew 0.163 ns against 0.18 ns)
  hold buffers: 1757 cells, 15878 of 617047 um2 of standard cells, 2.57% (limit 8%)
  utilization 55.34%: cells 617047 um2, macros 2656765 um2, core 5915858 um2 (floorplan 54%, limit 56%)
  ir_drop_pct: 0.707% at the workload's power, 0.884% at 1.25 times it (limit 2.0%)
  core signal layers: pass
  observation check: pass
  ratio      8.5% (limit 15%)   (idle 2.976 of 35.169 mW)
  output pads: result pass      (worst setup +3.310 ns at busy, func, slow)
  Verdict: EQUIVALENT           (final netlist against the patched RTL)
  scan shift: pass, reset state: pass, memory test with and without the planted fault and with test_mode high: pass
  scan chains: 8, 533 to 534 cells; floorplan check: pass, and refuses chains unbalanced by 20 flops
  frozen_table: 30 new flops, 38 removed cells and 0 leaf buffer excepted (equal to the committed table)
  the derivation's refusal: the proof refuses the dropped pin, and the report lists the mismatch

Revision B's pattern set::

  test coverage              98.58%       98.77%   (uncollapsed, collapsed)
  test time               35.466 ms at 25.0 MHz
  patterns: pass, all 1644 patterns, 7012329 strobes compared
  4 passed, 0 failed            (known-answer cases)

The refusals of the pattern simulation (flipped bit, broken chain, short
file, undefined character) each failed as they must, on both pattern sets.
The fault injection ran to its end on both::

  inject: 250 runs in 91.6 minutes, table in build/flow/patterns-sim/inject/injection.txt
  inject: chain-test 30: 30 agree; detected 100: 100 agree; undetected 30: 30 agree
  inject: 250 runs in 90.8 minutes, table in build/eco/grid_sum/flow/patterns-sim/inject/injection.txt
  inject: chain-test 30: 30 agree; detected 100: 100 agree; undetected 30: 30 agree
  inject: pass, every detected fault gives a known wrong value at its named pattern, no undetected one
          gives a known wrong value in any pattern, and every chain-test fault gives one in the chain test
          from each start of its flops

New paths and correlation
-------------------------

The check of the new paths, at the end of the run (and once before, in the
clean folder, when both sign-off runs had ended, with the same result)::

  mode     corner     into   out of to reg_rdata
  func     slow     +2.693   +3.606       +7.682
  func     fast     +0.149   +0.203       +0.203
  mbist    slow     +2.693   +3.606       +7.682
  new paths: fail, 128 lengthened start paths compared

The new flops meet +2.0 ns in every mode. 124 of the 128 lengthened start
paths lose more than their new gate, by up to 0.187 ns, from coupling to new
wires (run record eco-3); the row ``eco_new_paths`` in ``signoff/pending``
holds it. In commit 1e68895 the make rule passed the report through ``tee``,
whose exit status hid the failure; commit 03f1705 makes the rule fail. The
correlation table of the ten worst setup paths equals that of run eco-3c,
with one path 51 ps apart, in the timers' reading of an SRAM output.

Before and after
----------------

Release 2.0 and revision B of release 2.2 from this run; release 2.1 from its
own clean-checkout run (``runs/release-2.1.rst``).

.. table:: Releases 2.0, 2.1 and 2.2

   ============================== ===================== ===================== =====================
   figure                         release 2.0           release 2.1 (rev. B)  release 2.2 (rev. B)
   ============================== ===================== ===================== =====================
   cells after synthesis          34,051                34,358                34,428
   cells added, removed, moved    -                     642, 238, 0           464, 38, 0
   cells added by the derivation  -                     517 (200 dead)        356 (none dead)
   clock cells added              -                     0                     0
   placed cells (no fill)         41,054                41,460                41,481
   standard-cell area             611,574 um2           616,847 um2           617,047 um2
   utilization                    55.25%                55.34%                55.34%
   setup slack (func, slow)       +0.900 ns             +0.057 ns             +0.900 ns
   setup into the new flops       -                     +0.057 ns             +2.693 ns
   hold slack (func, fast)        +0.087 ns             +0.081 ns             +0.074 ns
   clk_core skew, worst slew      0.366 ns, 0.163 ns    0.371 ns, 0.163 ns    0.372 ns, 0.163 ns
   hold buffers                   1,730 (2.57%)         1,756 (2.57%)         1,757 (2.57%)
   power (workload)               71.71 mW              71.91 mW              71.90 mW
   IR drop at 1.25 x              0.882%                0.884%                0.884%
   idle power                     8.5%                  8.5%                  8.5%
   wire length                    2.852 m               2.919 m               2.896 m
   nets rerouted                  -                     1,521                 832
   chains                         530 to 531, 5 lockups 533 to 534, 5 lockups 533 to 534, 5 lockups
   test coverage (uncollapsed)    98.56%                98.56%                98.58%
   patterns, test time            1,625, 34.9 ms        1,630, 35.2 ms        1,644, 35.5 ms
   ============================== ===================== ===================== =====================

After the release run
---------------------

Commit 6f9aefc adds checks to revision B's bench for six mutants that a
second mutant draw (seed 2) had left alive. They ran in a working build on
the same sources: the bench passed (15 of 15, 36 s of simulation), the
default draw passed (27 of 30, 20 of 20), coverage 99.03% of lines and
99.16% of branches, and the seed-2 draw caught 25 of 30 (its bar is 85%) and
16 of 20 in control logic. The release run did not include them.

What was not run
----------------

DRC with the kit's extra rules, which a release leaves out, ran in the
working build on revision B's layout (the same DEF, md5 c791ee46) with
``signoff run signoff/pinafore-extra-rules.toml --only drc -D
layout=build/eco/grid_sum/flow``::

  PASS  drc          3 of 3 items passed, 8910 s
        note: not counted: 848 markers inside black boxes, where a bond pad meets its I/O cell

The markers are those of release 2.0 (``runs/drc-extra-rules.rst``).
``signoff run --release`` is the sign-off run of this record on both
configurations. CI passed from a fresh clone with an
empty HOME on commit a89e7ed (828 s).
