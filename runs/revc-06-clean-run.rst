Revision C: clean-checkout run
==============================

A clean clone of commit 37fd9b3, with ``build/`` a link to an empty folder, ran ``make -k signoff
THREADS=4`` from 13:28, both levels side by side at a lower priority, with CI from a fresh clone beside
it for its first 39 minutes. It took 230 minutes and ended with exit 2, from the stopped recipe of
revision C's own checks and from the derivative's fault injection (below). It rebuilt revision C's DEF (b33d0e2d) and the derivative's (3f3d5af4)
bit for bit as in the working builds on which ``runs/signoff.csv`` was recorded.

Sign-off
--------

From the run's log::

  signoff run -j 3 signoff/pinafore.toml --release --out build/signoff/full
  PASS  faults       2 of 2 items passed
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS pinafore: 31 passed; not applicable: frozen, rebuilt, levels
  signoff run -j 3 signoff/pinafore6.toml --release --out build/signoff/pinafore6
  SIGNOFF PASS pinafore6: 30 passed; not applicable: frozen, rebuilt, levels, faults

========================================  =========================  =========================
figure                                    revision C                 derivative
========================================  =========================  =========================
setup, function, slow corner              +0.879 ns                  +0.815 ns
hold, function, fast corner               +0.030 ns                  +0.025 ns
power of the workload run                 71.99 mW                   72.89 mW
IR drop (sign-off)                        0.72%                      0.50%
cells after synthesis                     34,859                     35,249
mutants, all / control                    27 of 30 / 20 of 20        28 of 30 / 20 of 20
line and branch coverage                  99.0% / 99.1%              99.0% / 99.1%
crossings                                 16 of 16                   16 of 16
========================================  =========================  =========================

The worst hold path of both levels runs from ``u_capture/ram_data_l[9]`` into ``u_cap_l``'s
``A_DIN[9]`` at the fast corner; the macro-hold stage pads heads under 0.10 ns on the flow's own
extraction, and sign-off's extraction reads 0.07 ns less.

Own checks
----------

Every own check of the derivative passed in the run: clock skew 0.312 ns and clock slew 0.151 ns on
``clk_core``, hold buffers 2.33%, utilization 55.13%, IR drop 0.63% at 1.25 times the workload's
power, idle power 9.9%, Metal2 to Metal5, 3,216 macro pins observed, memory test with four planted
faults and in test mode, scan shift, reset state, output pads (+2.803 ns), hand-off views, chains and
``scan_en`` in capture (hold +1.520 ns slow, +0.452 ns fast).

Revision C's own checks did not run in the run itself. At 13:43, while the run was in sign-off, a
``pkill -f`` that stopped the working build's own checks matched the clean run's recipe shell of
``signoff-checks`` too, since its command line holds the same make call, and ended it; the sign-off
command beneath it ran on and passed. The checks were run afterwards in the same clean folder with
``make -k clock-reports signoff-scripts checks-final handoff-refuses output-pads output-pads-refuses
SIGNOFF_OUT=build/signoff/full``, on the run's layout and its sign-off parasitics, and passed, with
one failure: the idle-power check, which found no power report::

  Found 168 unannotated drivers.
  Error: power_report.tcl, 18 stoll
  power-idle: FAIL, 2 problem(s)

The timing tool's VCD reader stopped on the bench's real variables, which the four new tests added
(their timing variables). A copy of the idle window's file without real value changes read cleanly.
Commit 6f4e46c makes the script's copy of each window leave them out; no cell pin carries a real. With
that script, on the run's own activity files, the check passes::

  full load  35.138 mW
  idle       3.394 mW
  ratio      9.7% (limit 15%)
  power-idle: PASS

The rest of ``signoff-scripts`` then ran with ``make -o power-idle`` and passed: clock skew 0.279 ns
and slew 0.154 ns on ``clk_core``, hold buffers 2.48%, utilization 55.51%, IR drop 0.90% at 1.25 times
the workload's power, Metal2 to Metal5, 2,935 macro pins observed. Output pads (+3.536 ns on
``spi_miso``), the memory test with a planted fault in ``u_spec_l`` and in test mode, scan shift,
reset state, hand-off views and their refusals passed in the same call.

Patterns
--------

Both pattern sets simulate on their final netlists with no miss, and every refusal of the pattern
simulation and of the generator's known-answer cases failed as it should::

  PATTERNS PASS: 1063362 vectors, 8351265 strobes compared, 0 missed
  PATTERNS PASS: 1125894 vectors, 8840169 strobes compared, 0 missed

Revision C's set has 1,942 patterns after compaction and 98.38% stuck-at test coverage (98.68%
collapsed), the derivative's 2,024 and 98.36% (98.65%). Revision C's fault injection agrees with the
generator on all 160 faults of its draw::

  inject: 250 runs in 140.8 minutes, table in build/flow/patterns-sim/inject/injection.txt
  inject: chain-test 30: 30 agree; detected 100: 100 agree; undetected 30: 30 agree

The derivative's disagrees on 2 of its 160, both faults that the generator counts undetected and
the simulation detects::

  inject: 250 runs in 159.8 minutes, table in build/pinafore6/flow/patterns-sim/inject/injection.txt
  inject: chain-test 30: 30 agree; detected 100: 100 agree; undetected 30: 28 agree, 2 simulation detects
  fanout8439/A stuck-at-0                                  undetected  chip      0  1    simulation detects
  u_core/u_path_l/result_low[20]$_DFF_P_/SCE stuck-at-0    undetected  u_path_l  0  197  simulation detects
                                                                             X or Z strobed from pattern 1

The second is a scan flop's scan enable held low, which breaks its chain: the simulation strobes X from
the first pattern, as for the clock gate's scan enable in the derivative's draw before the mends. The
generator's model of scan enable pins is the suspect; no fix was tried, and the item stands in
``signoff/pending``. Neither fault is claimed as detected, so the coverage figure errs low on them.

On the final layouts the chains passed (eight of 541 to 542 and of 550 to 551 cells, five lockup
latches each), and ``scan_en`` in capture on the sign-off parasitics reads hold +1.775 ns slow and
+0.613 ns fast on revision C, +1.288 ns and +0.443 ns on the derivative, setup +14.028 and +16.107 ns.
Both final netlists passed ``equiv`` and ``rtl`` with ``test_mode`` high (``rtl`` rests 454 of 4,421
and 459 of 4,490 register next states on 64 random runs).

Not met or not run
------------------

- Revision C's own checks ran after the run, in its folder, and its idle check passed only with the
  script of commit 6f4e46c; a clean-checkout run of a commit that holds it is still to be made.
- The derivative's fault injection fails, as above.
- The CI run beside it took 2,325 s, over its aim of 20 minutes, and was not timed alone.
