Patterns-2: stuck-at patterns of the release 1.0 netlist, unknown power-up state
=================================================================================

Patterns-2 replaces patterns-1. The generator now takes the power-up state of
every flop as unknown. Patterns-1 let a fault count as detected when it
showed from an all-zero and from an all-one start; a flop that the test never
clocks keeps a value that is neither, so those detections were not proved.
An injected clock-buffer fault that patterns-1 called detected at pattern 1
(``clkbuf_0_u_core__1428_/A`` stuck at 0) gave only X on the strobes in the
event simulation, and no known wrong value. With the change, the
known-answer case ``chain`` agrees with the exhaustive reference fault by
fault, as the other two do.

The generator of commit f8f9276 ran on the final netlist of release 1.0
(``build/flow/final.v`` of the flow-16 layout, DEF md5 1418f6b0) with the
hand-off chain definitions, seed 1, 4 threads, 2,000 SAT conflicts a call,
in 693 s, of which 657 s went to the shift model (8 patterns a fault group).
The event simulation and the fault injection below ran on its STIL file.
The generator of the next commit (ac3ebe4), which only names the power-up
cause in the fault list and the report, ran again in 749 s and wrote the
same patterns and the same classes: its STIL file differs only in the
output folder that its header names, and its fault list only in the cause
word of the power-up faults. ``coverage.rpt`` of that run::

                        uncollapsed    collapsed
  faults                     282246       193047
  detected                   241838       169506
  untestable                   8099         6655
    tied                       7763         6351
    unused                        8            2
    redundant                   328          302
  undetected                  32309        16886
    macro                     18737         6363
    unknown                   12638         9762
      of which power-up       10589         8884   (seen only from a known start)
    aborted                     934          761
  test coverage              88.21%       90.94%
  fault coverage             85.68%       87.81%

  random kept 1060, deterministic 1620, after compaction 1806
  vectors 968550, test time 38.742 ms at 25.0 MHz
  shift model: 37840 faults simulated, 28336 detected, 9504 undetected

Patterns-3 (``runs/patterns-3.rst``) replaces these figures: the fault
injection below found the shift model's limit of 8 patterns too short.

Event simulation
----------------

``make patterns-sim`` simulated all 1,806 patterns of the STIL file on the
final netlist with the kit's cell and SRAM models and no timing, in 891 s
(15.7 minutes) on 4 threads::

  patterns: 1806 patterns, 968550 vectors, 7233149 strobes, table scan: period 40 ns, inputs at 5 ns, clk_core pulse 0 to 20 ns, strobe at 35 ns
  PATTERNS PASS: 968550 vectors, 7233149 strobes compared, 0 missed
  patterns: pass, all 1806 patterns, 7233149 strobes compared

``make patterns-refuses`` on the same files (commit fdefe8c's testbench)::

  patterns: the flipped bit is refused, one miss in pattern 2 on scan_out[3]
  patterns: the broken chain 3 fails the load, 442 misses at scan_out[3], the first in pattern 1
  patterns: the reader refuses the copy with a character fewer in scan_in[0] of the load_unload on line 4419
  patterns: the reader refuses the copy with an undefined character in scan_in[0] of the load_unload on line 4419

Fault injection
---------------

``make patterns-inject`` (commit fdefe8c's script, 10 runs side by side, 56
minutes) drew 100 detected and 30 undetected faults with seed 1 from this
fault list, in 41 units, 61 stuck at 0 and 69 stuck at 1, and failed::

  inject: detected 100: 100 agree; undetected 30: 29 agree, 1 simulation detects
  inject: disagreement, u_core/u_fe/out_lower[5]$_DFFE_PP_/SCE stuck-at-0 (undetected): simulation detects X or Z strobed from pattern 1

Every detected fault gave a known wrong value at the pattern that the fault
list names, and at no earlier one. The undetected fault ``u_fe``
``out_lower[5]`` SCE stuck at 0 gave a known wrong value at pattern 9: with
its scan enable stuck low the flop loads its own output while shifting
until its enable is high, which first happens in pattern 9, and from then
on it is known. The shift model had stopped at 8 patterns and called the
fault unknown (power-up). A run of the generator with a limit of 16 patterns
and a trace of that fault alone found it at pattern 9 as well. The fix is in
patterns-3: the shift model goes on to 128 patterns, and what it leaves is
aborted, not unknown. Twelve other undetected faults gave X or Z on some
strobe and no known wrong value, which agrees with their class; two detected
faults gave X or Z before their named pattern.
