Revision C and the derivative: clean-checkout run with the derivative's outline goal
====================================================================================

A clean clone of commit fd09634, with ``build/`` a link to an empty folder, ran ``make -k signoff
THREADS=4`` from 18:39 to 22:16 (217 minutes), both levels side by side at a lower priority, with CI
from a fresh clone beside it for its first 25 minutes. The commit holds the derivative's locked limits
with its outline as a goal (``die_area_um2`` = 10,954,339 um2) and the idle check's present script. No
other command touched the run's folder or processes. The run ended with exit 2, from the derivative's
fault injection alone (below); every other target of both levels passed inside the run. It rebuilt
revision C's DEF (md5 b33d0e2d) and the derivative's (md5 3f3d5af4) bit for bit as in the working
builds on which ``runs/signoff.csv`` was recorded, and as in the clean-checkout run of 37fd9b3
(``runs/revc-06-clean-run.rst``).

Sign-off
--------

From the run's log::

  signoff run -j 3 signoff/pinafore.toml --release --out build/signoff/full
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       2 of 2 items passed, 538 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS pinafore: 31 passed; not applicable: frozen, rebuilt, levels
  signoff run -j 3 signoff/pinafore6.toml --release --out build/signoff/pinafore6
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS pinafore6: 30 passed; not applicable: frozen, rebuilt, levels, faults

The derivative's goals are the throughput goal and its outline, ``die_area_um2`` at least and at most
10,954,339 um2; the run measured 10,954,339 (4,387 x 2,497 um).

========================================  =========================  =========================
figure (the run's report.json)            revision C                 derivative
========================================  =========================  =========================
setup, function, slow corner              +0.879 ns                  +0.815 ns
hold, function, fast corner               +0.030 ns                  +0.025 ns
die area                                  10,309,450 um2             10,954,339 um2
utilization                               55.51%                     55.13%
power of the workload run                 71.99 mW                   72.89 mW
IR drop (sign-off)                        0.72%                      0.50%
cells after synthesis                     34,859                     35,249
router violations, DRC                    0, 0                       0, 0
mutants, all / control                    27 of 30 / 20 of 20        28 of 30 / 20 of 20
line and branch coverage                  99.0% / 99.1%              99.0% / 99.1%
crossings                                 16 of 16                   16 of 16
========================================  =========================  =========================

The mutant survivors are those of the run of 37fd9b3: on revision C ``bist_men_pin`` held at 1 in
``u_spec_l``'s read-load term, ``scan_gate``'s pin B held at 1, and ``macro_observe``'s inversion;
on the derivative the first two.

Own checks
----------

Every own check of both levels ran inside the run and passed, with the same figures as the run of
37fd9b3, since the layouts are the same:

=============================================  ==================================  ==================================
check                                          revision C                          derivative
=============================================  ==================================  ==================================
clock skew, clk_core (slow)                    0.279 ns                            0.312 ns
clock slew, clk_core (slow)                    0.154 ns                            0.151 ns
hold buffers                                   2.48%                               2.33%
IR drop at 1.25 x the workload's power         0.90%                               0.63%
idle standard-cell power                       9.7% (3.394 of 35.138 mW)           9.9% (3.564 of 35.918 mW)
core signal layers                             Metal2 to Metal5                    Metal2 to Metal5
macro input pins observed in scan              2,935 (11 macros)                   3,216 (12 macros)
output pads, setup at 10 pF                    +3.536 ns (``spi_miso``)            +2.803 ns (``busy``)
``scan_en`` in capture, hold slow / fast       +1.775 / +0.613 ns                  +1.288 / +0.443 ns
``scan_en`` in capture, setup slow             +14.028 ns                          +16.107 ns
scan chains                                    8 of 541 to 542 cells               8 of 550 to 551 cells
floorplan check (routed)                       pass                                pass
=============================================  ==================================  ==================================

Revision C's idle check ran with the present script and passed::

  full load  35.138 mW
  idle       3.394 mW
  ratio      9.7% (limit 15%)
  power-idle: PASS

The memory test on the final netlists (planted faults and test mode), scan shift, reset state,
hand-off views and every refusal of the own checks passed or failed as each should.

Patterns
--------

Both pattern sets simulate on their final netlists with no miss::

  PATTERNS PASS: 1063362 vectors, 8351265 strobes compared, 0 missed
  PATTERNS PASS: 1125894 vectors, 8840169 strobes compared, 0 missed

Revision C's set is the same file as the working build's (1,942 patterns after compaction, 98.38%
stuck-at test coverage, 98.68% collapsed); the derivative's has 2,024 patterns and 98.36% (98.65%).
Revision C's fault injection agrees with the generator on all 160 faults of its draw::

  inject: 250 runs in 137.9 minutes, table in build/flow/patterns-sim/inject/injection.txt
  inject: chain-test 30: 30 agree; detected 100: 100 agree; undetected 30: 30 agree

The derivative's disagrees on the same 2 of its 160 as in the run of 37fd9b3, both counted undetected
by the generator and detected by the simulation::

  inject: 250 runs in 148.6 minutes, table in build/pinafore6/flow/patterns-sim/inject/injection.txt
  inject: chain-test 30: 30 agree; detected 100: 100 agree; undetected 30: 28 agree, 2 simulation detects
  inject: disagreement, fanout8439/A stuck-at-0 (undetected): simulation detects
  inject: disagreement, u_core/u_path_l/result_low[20]$_DFF_P_/SCE stuck-at-0 (undetected): simulation detects X or Z strobed from pattern 1

This is the run's one failure, and it stands in ``signoff/pending``. No fix was tried.

Test mode
---------

Both final netlists passed ``equiv`` and ``rtl`` with ``test_mode`` high::

  PASS  rtl          7 of 7 items passed, 227 s
        note: not a full proof: 454 of 16271 compare points rest on 20000 random cycles
  PASS  rtl          7 of 7 items passed, 230 s
        note: not a full proof: 459 of 16764 compare points rest on 20000 random cycles

Not met or not run
------------------

- The derivative's fault injection fails, as above; the derivative is therefore not signed off in
  full.
- The CI run beside the run took 1,511 s, and a CI run of 3b79a4e alone afterwards 1,350 s, both
  over the aim of 20 minutes.
