Six-bin derivative: clean-checkout runs
=======================================

First run: the disk filled
--------------------------

A clean clone of commit 9568c47 ran ``make -k signoff THREADS=4``, the three levels side by side,
from 21:33. It rebuilt release 2.0's DEF bit for bit (md5 1eaa0b5a), revision B's (79978397) and the
derivative's (021cdb11, that of the working build's first pass). Sign-off passed on release 2.0
(``SIGNOFF PASS pinafore: 30 passed``), and the 85 check results printed up to then were all passes.

After about two hours the machine's disk filled, with earlier runs' folders and the three levels'
mutant and fault-injection copies:

::

  File "/opt/signoff/signoff/mutate.py", line 424, in equivalent
  OSError: [Errno 28] No space left on device
  File "/work/clean-14/verify/inject_faults.py", line 370, in run
  OSError: [Errno 28] No space left on device
  inject: disagreement, u_core/u_bank0_u/rebuffer1535/A stuck-at-0 (undetected): not run the simulation did not finish (0)

The sign-off runs of revision B and of the derivative stopped inside their mutants checks, and revision
B's fault injection stopped; release 2.0's injection ended with two runs that its simulations could
not write. The run was stopped, no figure of it is taken for a verdict, and about 90 GB of old trial, run and
clean-checkout folders were removed. The crashes came from the full disk, not from the design: a
whole run of the three levels had written 14 GB when it was stopped, so it needs 20 GB or more of free disk.

Second run
----------

A clean clone of commit 0918b33 (the same sources and flow, with the derivative's layout picture and
a comment in release 2.0's layout settings) started ``make -k signoff THREADS=4`` at 23:41, at a
lower priority than CI, which ran beside it for its first minutes. It rebuilt the same three DEFs,
and after about 65 minutes the command with the release bars passed on every level:

::

  SIGNOFF PASS pinafore: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS pinafore_grid_sum: 32 passed; not applicable: rebuilt, levels
  SIGNOFF PASS pinafore6: 30 passed; not applicable: frozen, rebuilt, levels, faults

=========================  ============  ============  ============
figure                     release 2.0   revision B    derivative
=========================  ============  ============  ============
setup slack                +0.900 ns     +0.900 ns     +0.791 ns
hold slack                 +0.087 ns     +0.087 ns     +0.089 ns
bench_block_cycles         65,085        65,085        91,929
power on the workload      71.71 mW      71.90 mW      72.37 mW
IR drop at that power      0.71%         0.71%         0.52%
mutants caught (all)       90.0%         90.0%         93.3%
=========================  ============  ============  ============

The whole run took 152 minutes and ended with exit 2. Beside the sign-off passes above:

- Every own script passed on the derivative's final layout: skew (at most 0.362 ns), clock slew, hold
  buffers, utilization, IR drop at 1.25 times the workload's power, idle power (8.8%), routing layers,
  macro input observation, the chains and band (``make pinafore6-chains``), the output pads at 10 pF,
  the scan shift through all eight chains, the four-state reset simulation, the memory test on the
  final netlist (a planted fault in ``u_grid2``, ``u_cap_l``, ``u_bank0_u`` or ``u_spec_l`` fails its
  own bit alone, and ``test_mode`` high sets every fail bit from three random chain states), the
  hand-off views and their refusals, and ``scan_en`` in capture (hold +1.124 ns slow, +0.339 ns fast,
  setup +13.053 ns). Release 2.0's and revision B's own scripts passed as in release 2.3, but for
  revision B's lengthened start paths, which fail as listed.
- The equivalence and RTL checks of the three final netlists in test mode passed (the derivative's
  ``rtl`` rests 441 of 16,476 compare points on random cycles).
- The derivative's pattern set: 1,831 patterns, 98.58% test coverage (98.75% collapsed), 40.2 ms at
  25 MHz, and the event simulation of every pattern missed nothing. Its fault injection failed:

  ::

    inject: 250 runs in 104.2 minutes, table in build/pinafore6/flow/patterns-sim/inject/injection.txt
    inject: chain-test 30: 30 agree; detected 100: 99 agree, 1 missed; undetected 30: 28 agree, 2 simulation detects
    inject: disagreement, u_core/u_cg_path_l/u_cell/SCE stuck-at-0 (detected): missed X or Z strobed from pattern 1
    inject: disagreement, u_core/u_rst_smp/rebuffer3265/X stuck-at-1 (undetected): simulation detects
    inject: disagreement, u_core/u_smp_mux/u_cell/A1 stuck-at-1 (undetected): simulation detects X or Z strobed from pattern 1

  The draw of the derivative's fault list reached the scan enable of a root clock gate and the sample
  clock's mux and reset synchronizer, which the other levels' draws did not. The pattern generator
  counts one of them detected that the simulation does not see, so its coverage can err high by such
  faults, and two the other way. It stands in ``signoff/pending``; no fix was tried in this run.
  Release 2.0's and revision B's injections agreed on all 160 faults.

The derivative is therefore not signed off in full: sign-off passes with the release bars, and one
of the project's own checks, the fault injection, does not.

CI
--

CI ran from a fresh clone of commit 0918b33 with an empty HOME (``.ci/run`` with ``THREADS=4``) beside
the second clean-checkout run, which ran at a lower priority, and passed in 847 s, within its 20
minutes. The derivative's two steps took 51 s (its patches, model checks at six bins and the lock,
design and bench checks of both its configurations) and 74 s (its flow through global placement with
the floorplan, scan and observation checks, the proof of that netlist and ``signoff run --early`` on
its placement):

::

  PASS  six-bin bench     51 s  build/verif/ci/six-bin_bench.log
  PASS  six-bin flow      74 s  build/verif/ci/six-bin_flow.log
  PASS  patterns         155 s  build/verif/ci/patterns.log
  CI PASS after 844 s
