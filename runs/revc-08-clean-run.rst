Revision C and the derivative: clean-checkout run with the clock pad's buffer
===============================================================================

A clean clone of commit bc3928e, with ``build/`` a link to an empty folder, ran ``make -k signoff
THREADS=4`` from 11:56 to 14:54 (177 minutes), both levels side by side at a lower priority.
Beside it ran CI from a fresh clone of the same commit with an empty HOME (passed in 1,343 s), a
rebuild of both layouts at eight threads in a third folder, and the layout pictures, drawn from the
working builds' DEFs. No other command touched the run's folder or processes. The run ended with exit 2, from the derivative's
fault injection alone (below); every other target of both levels passed inside the run.

The commit adds a stage on the routed database, ahead of the timing ECO rounds, that puts one
sg13g2_buf_2 in the core row nearest the clock pad's pin as the pad's only load (``flow/clock_pad.tcl``),
and the clock check's judgement of a clock pad's core-side output at the constraints' clock-path slew.
The run rebuilt revision C's DEF (md5 acdcf96d) and the derivative's (md5 66c958fc) bit for bit as in
the working builds on which ``runs/signoff.csv`` was recorded; the rebuild at eight threads gave the
same two DEFs.

The clock pad's core-side output
--------------------------------

The run's clock reports, on sign-off's extracted parasitics, give ``u_pad_clk_core/p2c`` these
slews; the constraints hold ``clk_core``'s clock path to 0.2 ns in every mode:

==========================  ==================  ==================
mode, corner                revision C          derivative
==========================  ==================  ==================
func, slow_1p08V_125C       0.1855 ns           0.1821 ns
shift, slow_1p08V_125C      0.1855 ns           0.1821 ns
capture, slow_1p08V_125C    0.1855 ns           0.1821 ns
mbist, slow_1p08V_125C      0.1855 ns           0.1821 ns
each mode, fast corner      0.0740 ns           0.0727 ns
==========================  ==================  ==================

On revision C's layout of commit 15a65b4 (DEF b33d0e2d), where the pad drove the tree's root buffer
(sg13g2_buf_16) over about 90 um of wire, the clock reports on the parasitics of ``signoff run --only
slack,electrical`` gave 0.2046 ns in each slow mode, and the clock check of this commit fails on them
in all four slow modes; the check was not run on the derivative's layout of that commit. The
buffer's stage reports where it went, on revision C and on the derivative::

  clock pad: sg13g2_buf_2 88.3 um from the pin of u_pad_clk_core (29.2 um from the core's edge beside it)
  clock pad: slew at u_pad_clk_core/p2c 0.1841 ns by estimate
  clock pad: sg13g2_buf_2 64.8 um from the pin of u_pad_clk_core (8.1 um from the core's edge beside it)
  clock pad: slew at u_pad_clk_core/p2c 0.1803 ns by estimate

The replica's macro fills the core's edge beside the pad's pin on both levels, so the buffer sits
below the macro. The pad's tables give its output a fall transition of 0.208 ns at the slow corner at
their smallest load, 24 fF; the load here is under that, so the figures above are the timer's
extrapolation of the table. The later clock costs the tester's inputs hold in shift (-0.302 ns before
the ECO's first shift round on revision C, against -0.230 ns on the layout before), which the ECO rounds
repair as before: 312 hold buffers in that round against 273, and the whole hold-buffer area is 2.53%
against 2.48%.

Sign-off
--------

From the run's log::

  signoff run -j 3 signoff/pinafore.toml --release --out build/signoff/full
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       2 of 2 items passed, 465 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS pinafore: 31 passed; not applicable: frozen, rebuilt, levels
  signoff run -j 3 signoff/pinafore6.toml --release --out build/signoff/pinafore6
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS pinafore6: 30 passed; not applicable: frozen, rebuilt, levels, faults

========================================  =========================  =========================
figure (the run's report.json)            revision C                 derivative
========================================  =========================  =========================
setup, function, slow corner              +0.879 ns                  +0.815 ns
hold, function, fast corner               +0.030 ns                  +0.025 ns
die area                                  10,309,450 um2             10,954,339 um2
cell area                                 627,369 um2                637,958 um2
power of the workload run                 72.00 mW                   72.90 mW
IR drop (sign-off)                        0.72%                      0.50%
cells after synthesis                     34,859                     35,249
========================================  =========================  =========================

Own checks
----------

Every own check of both levels ran inside the run and passed:

=============================================  ==================================  ==================================
check                                          revision C                          derivative
=============================================  ==================================  ==================================
clock skew, clk_core (slow)                    0.279 ns                            0.312 ns
clock slew, clk_core tree (slow)               0.144 ns                            0.150 ns
clock slew, clock pad's core-side output       0.1855 ns                           0.1821 ns
hold buffers                                   2.53%                               2.37%
IR drop at 1.25 x the workload's power         0.90%                               0.63%
idle standard-cell power                       9.7% (3.404 of 35.136 mW)           9.9% (3.563 of 35.926 mW)
utilization                                    55.51%                              55.13%
core signal layers                             Metal2 to Metal5                    Metal2 to Metal5
macro input pins observed in scan              2,935 (11 macros)                   3,216 (12 macros)
output pads, setup at 10 pF                    +3.534 ns (``spi_miso``)            +2.803 ns (``busy``)
``scan_en`` in capture, hold slow / fast       +1.644 / +0.559 ns                  +1.158 / +0.388 ns
``scan_en`` in capture, setup slow             +14.143 ns                          +16.220 ns
scan chains                                    8 of 541 to 542 cells               8 of 550 to 551 cells
=============================================  ==================================  ==================================

The memory test on the final netlists (planted faults and test mode), scan shift, reset state,
hand-off views and every refusal of the own checks passed or failed as each should.

Patterns
--------

Both pattern sets simulate on their final netlists with no miss::

  PATTERNS PASS: 1063362 vectors, 8351265 strobes compared, 0 missed
  PATTERNS PASS: 1125894 vectors, 8840169 strobes compared, 0 missed

Revision C's set has 1,942 patterns after compaction, 98.37% stuck-at test coverage (98.68%
collapsed); the derivative's has 2,023 patterns and 98.36% (98.65%). Revision C's fault injection
agrees with the generator on all 160 faults of its draw::

  inject: 250 runs in 103.1 minutes, table in build/flow/patterns-sim/inject/injection.txt
  inject: chain-test 30: 30 agree; detected 100: 100 agree; undetected 30: 30 agree

The derivative's disagrees on the same 2 of its 160 as in the runs of 37fd9b3 and fd09634, both
counted undetected by the generator and detected by the simulation::

  inject: 250 runs in 125.1 minutes, table in build/pinafore6/flow/patterns-sim/inject/injection.txt
  inject: chain-test 30: 30 agree; detected 100: 100 agree; undetected 30: 28 agree, 2 simulation detects
  inject: disagreement, fanout8439/A stuck-at-0 (undetected): simulation detects
  inject: disagreement, u_core/u_path_l/result_low[20]$_DFF_P_/SCE stuck-at-0 (undetected): simulation detects X or Z strobed from pattern 1

This is the run's one failure, and it stands in ``signoff/pending``. No fix was tried.

Test mode
---------

Both final netlists passed ``equiv`` and ``rtl`` with ``test_mode`` high::

  PASS  rtl          7 of 7 items passed, 222 s
        note: not a full proof: 454 of 16271 compare points rest on 20000 random cycles
  PASS  rtl          7 of 7 items passed, 223 s
        note: not a full proof: 459 of 16764 compare points rest on 20000 random cycles

Not met or not run
------------------

- The derivative's fault injection fails, as above; the derivative is therefore not signed off in
  full.
- The clock pad's slews above lie under the smallest load of the pad's timing tables and are the
  timer's extrapolation; they keep the 0.2 ns of the constraints, not the 20 ps margin that the
  tree keeps.
- CI beside the run took 1,343 s, over the aim of 20 minutes; it was not timed alone.
- The layout pictures were drawn from the working builds' DEFs, which are the run's.
