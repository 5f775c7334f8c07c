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
