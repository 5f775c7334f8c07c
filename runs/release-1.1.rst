Release 1.1
===========

Release 1.1 adds the stuck-at scan patterns to the layout of release 1.0.
A clean clone of commit 083fa5a, with ``build/`` a link to an empty folder,
ran ``make signoff THREADS=8``. It rebuilt every stage from synthesis to
the filled GDS, wrote the hand-off views, and then ran the sign-off command
(4 cores) and its own checks beside ``make patterns``. It took 131 minutes
and ended with exit 0.

The routed DEF is the one of release 1.0 (flow-16), bit for bit: its md5 is
1418f6b033ce8522b92bbfaaee9d9801 in this run as in flow-16 and in the
release 1.0 run. The final netlist, the STIL file and the coverage report
therefore belong to that layout.

Sign-off in ``make signoff``::

  PASS  crossings    15 of 15 items passed, 260 s
  PASS  bench        14 of 14 items passed, 667 s
  PASS  equiv        6 of 6 items passed, 668 s
  PASS  routing      5 of 5 items passed, 1061 s
  PASS  coverage     3 of 3 items passed, 1474 s
  PASS  power        5 of 5 items passed, 2148 s
  PASS  slack        84 of 84 items passed, 2799 s
  PASS  ir           2 of 2 items passed, 2839 s
  PASS  drc          3 of 3 items passed, 2854 s
  PASS  lvs          25 of 25 items passed, 2965 s
  PASS  gatesim      18 of 18 items passed, 3089 s
  PASS  mutants      2 of 2 items passed, 3357 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS pinafore: 30 passed; not applicable: frozen, rebuilt, levels, faults

(an excerpt: every group of the run passed). Its figures are those of the
whole run on the kit's Liberty (``runs/signoff-kit-liberty.rst``): setup
+0.508 ns (func, slow), hold +0.075 ns (func, fast), 70.41 mW, IR drop
0.725% on VDD.

The project's own scripts in the same ``make signoff``::

  clock checks: pass            (clk_core skew 0.329 ns, slew 0.197 ns, every mode and corner)
  hold buffers: 1183 cells, 8789 of 608374 um2 of standard cells, 1.44% (limit 8%)
  utilization 55.19%: cells 608374 um2, macros 2656765 um2, core 5915858 um2 (floorplan 54%, limit 56%)
  ir_drop_pct: 0.725% at the workload's power, 0.906% at 1.25 times it (limit 2.0%)
  core signal layers: pass
  ratio      8.8% (limit 15%)
  equivalence of the filled netlist with the RTL: EQUIVALENT
  SCAN PASS
  mbist: every macro passes
  mbist: u_spec_l alone fails
  hand-off views: pass          (and both bad views refused)
  output pads at 10 pF: result pass (worst setup busy +3.528 ns func slow, worst hold tdo +2.221 ns fast)

``make patterns`` in the same run::

  generator: 3540 s on 8 threads beside sign-off; coverage.rpt equal to patterns-3's but for run times
  test coverage 88.26% uncollapsed, 90.99% collapsed; 1806 patterns, 968550 vectors, 38.742 ms at 25 MHz
  PATTERNS PASS: 968550 vectors, 7233149 strobes compared, 0 missed     (686 s)
  patterns: the flipped bit is refused, one miss in pattern 2 on scan_out[3]
  patterns: the broken chain 3 fails the load, 442 misses at scan_out[3], the first in pattern 1
  patterns: the reader refuses the copy with a character fewer in scan_in[0] of the load_unload on line 4419
  patterns: the reader refuses the copy with an undefined character in scan_in[0] of the load_unload on line 4419
  inject: 130 runs in 59.6 minutes (8 side by side)
  inject: detected 100: 100 agree; undetected 30: 30 agree
  inject: pass, every detected fault gives a known wrong value at its named pattern and no undetected one gives a known wrong value in any pattern
  3 passed, 0 failed          (known-answer cases chain, reconvergent, tied)

The fault list is the one of patterns-3 byte for byte (md5 a1a07db1), and
the STIL file differs from patterns-3's only in the output folder that its
header's command line names.

After it, ``signoff run signoff/pinafore.toml --release --out
build/signoff/release`` ran on the same build, with every core, in 32
minutes::

  PASS  slack        84 of 84 items passed, 135 s
  PASS  record       20 of 20 items passed, 0 s
  figures: ... power_mw=70.414 period_ns=9.775 setup_slack_ns=0.50812 hold_slack_ns=0.07548 timed_endpoints=41206 ...
  SIGNOFF PASS pinafore: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run for this release: the kit's extra DRC rules, which a release leaves
out (``runs/drc-extra-rules.rst`` ran them on this layout with no marker).

Open at release 1.1, as the README lists: the stuck-at test coverage misses
the 95% target (88.26% uncollapsed), the shift model stops at 128 patterns,
and the event simulation's refusals do not run in CI.
