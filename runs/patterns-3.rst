Patterns-3: stuck-at patterns of the release 1.0 netlist, shift model to 128 patterns
=====================================================================================

Patterns-3 replaces patterns-2 (``runs/patterns-2.rst``), whose fault
injection found an undetected fault that the patterns detect at pattern 9,
past the shift model's limit of 8. The generator of commit f4b658e runs the
shift model in passes of 1, 8, 32 and 128 patterns from an unknown power-up
state, each on the faults that the one before left, and counts a fault that
it leaves before the last pattern as aborted. A last pass from all-zero and
all-one starts only labels those that a known power-up state would show
(``power-up``, a part of ``aborted``). Every flop's power-up state is
unknown, in the generator as in the event simulation.

It ran on the final netlist of release 1.0 (``build/flow/final.v`` of the
flow-16 layout, DEF md5 1418f6b0) with the hand-off chain definitions, seed
1, 8 threads, 2,000 SAT conflicts a call, in 2,385 s (40 minutes), of which
2,357 s went to the shift model. Its STIL file has the same vectors as that
of patterns-2: the two files differ only in the output folder that the
header's command line names (``diff`` gives that one line). ``coverage.rpt``::

                        uncollapsed    collapsed
  faults                     282246       193047
  detected                   241954       169595
  untestable                   8099         6655
    tied                       7763         6351
    unused                        8            2
    redundant                   328          302
  undetected                  32193        16797
    macro                     18737         6363
    unknown                    2049          878
    aborted                   11407         9556
      of which power-up       10479         8798
  test coverage              88.26%       90.99%
  fault coverage             85.72%       87.85%

  random kept 1060, deterministic 1620, after compaction 1806
  vectors 968550, test time 38.742 ms at 25.0 MHz
  shift model: 37840 faults, 28425 detected, 9415 undetected; good machine over 128 patterns, 0 groups with a mismatch

  shift model pass 1: 37840 faults over up to 1 patterns, 9873 left
  shift model pass 2: 9873 faults over up to 8 patterns, 9504 left
  shift model pass 3: 9504 faults over up to 32 patterns, 9454 left
  shift model pass 4: 9454 faults over up to 128 patterns, 9415 left
  shift model pass 5: 9415 faults over up to 8 patterns from zero and one states, 8798 seen there (power-up)

The production target is 95% stuck-at test coverage. This set misses it on
both lists: 88.26% of the uncollapsed list, which is the usual basis, and
90.99% of the collapsed one. Nothing in the design was changed for it.

Undetected faults by cause and unit
-----------------------------------

``macro`` means that the fault becomes testable in a SAT call once the
macros' outputs are free and their inputs observed: the idle macros block
it. ``unknown`` means that it stays untestable with the macros free but is
not proved redundant, because a flop off the chains or another unknown
blocks it. ``aborted`` means that a SAT call reached its conflict limit or
that the shift model left the fault at 128 of the 1,806 patterns. Its
``power-up`` part are shift faults that a known start would show: most are
on clock buffers, clock gates (CLK, GATE, SCE, GCLK) and flop clock pins, and
keep a flop from shifting, so that it holds its unknown power-up value. A
fault is put into the redundant class only with an UNSAT proof on the
combinational model in which every flop and macro is cut.

.. table:: Undetected faults, uncollapsed (units with more than 100), from ``coverage.rpt``

   ==================== ====== ======= ======= ======== ==========================================
   unit                 macro  unknown aborted power-up what would recover them
   ==================== ====== ======= ======= ======== ==========================================
   chip (pads, tree,    7,196  192     3,343   3,191    macro: repair and hold buffers on macro
   repair buffers)                                      pins, as for the wrappers below;
                                                        power-up: clock-tree buffers, as below
   u_spec_u, u_spec_l   2,904  0       392     264      a test-mode bypass from each macro's data
                                                        inputs to its outputs, or scan flops that
                                                        observe the macro pins
   u_bank0/1_u/l        4,632  0       400     272      the same, on the two-port banks
   u_grid0, u_grid1,    2,487  0       588     396      the same
   u_replica
   u_cap_u, u_cap_l     1,258  0       200     136      the same
   u_core               112    10      5       0        macro: repair and hold buffers on macro
                                                        pins, as above
   u_path_u, u_path_l   4      46      3,697   3,499    power-up: clock gates and clock pins of the
                                                        transform flops; a fault simulation that
                                                        takes a stopped flop's value as one unknown
                                                        constant, which a chain's shift then shows
                                                        against both values of the expected data
   u_fifo               0      268     891     871      power-up as above; the unknown ones are
                                                        synchronizer stages off the chains and the
                                                        hold buffers in front of them, which
                                                        patterns of two captures would pass on
   u_combine, u_fe,     96     37      1,846   1,840    power-up as above
   u_capture, u_twiddle
   u_tap                0      678     0       0        TAP flops held in reset by ``trst_n``; a
                                                        test-mode reset bypass would let scan
                                                        reach them
   u_spi, u_regfile     0      682     10      2        blocked by flops off the chains: the
                                                        synchronizer stages and the hold buffers
                                                        in front of them (468 in u_spi), and
                                                        gates that those flops or the TAP feed;
                                                        patterns of two captures would reach
                                                        part of them
   ==================== ====== ======= ======= ======== ==========================================

The power-up part is a limit of the generator and of the simulation with X
at power-up, not of the design: on a tester a flop that never shifts gives
a constant, which the shifted data of both values would show. Neither the
generator nor the event simulation proves that, so the faults stay
undetected. Were all 10,479 detected, the uncollapsed test coverage would be
92.08%, still short of 95%; the macros' class, 6.8% of the testable faults,
keeps it short.

Event simulation and refusals
-----------------------------

The STIL file's vectors are those of patterns-2, whose event simulation of
all 1,806 patterns on the final netlist (891 s on 4 threads, testbench of
commit fdefe8c) compared 7,233,149 strobes with no miss, and whose
refusals passed; ``runs/patterns-2.rst`` has the excerpts.

Fault injection
---------------

``make patterns-inject`` (commit fdefe8c's script, 12 runs side by side, 68
minutes beside other runs) drew 100 detected and 30 undetected faults with
seed 1 from this fault list, in 41 units, 61 stuck at 0 and 69 stuck at 1.
The undetected ones are 13 macro, 4 unknown, 8 power-up and 5 other
aborted faults; the detected ones are named at patterns 1 to 682. Each went
into a copy of the final netlist; a detected fault ran to its named
pattern, an undetected one through all 1,806::

  inject: detected 100: 100 agree; undetected 30: 30 agree
  inject: pass, every detected fault gives a known wrong value at its named pattern and no undetected one gives a known wrong value in any pattern

Every detected fault gave its first known wrong value at the named pattern.
Thirteen undetected faults gave X or Z on some strobes and no known wrong
value, which agrees with their class: an X or Z fails a strobe, as it would
on a tester, but proves no difference. Two detected faults gave X or Z
before their named pattern. The table is
``build/flow/patterns-sim/inject/injection.txt``; its first lines::

  fault                                                   class     unit       named pattern  first known miss  agreement
  fanout9035/X stuck-at-0                                 detected  chip       2              2                 agree
  u_core/u_bank0_l/u_collar/_055_/A stuck-at-1            detected  u_bank0_l  415            415               agree
  u_core/u_bank0_u/rdata[2]$_DFFE_PP_/RESET_B stuck-at-0  detected  u_bank0_u  1              1                 agree

The sample is 130 of 282,246 faults: it checks the fault simulation where
it was drawn, and a fault-simulation error that none of these faults meets
would not show.

What failed or is unchecked
---------------------------

- Stuck-at test coverage misses the 95% target (88.26% uncollapsed).
- The shift model stops at 128 patterns: between 33 and 128 it found 39
  more faults, so some of the 9,415 that it leaves would likely show later
  in the set. They are counted undetected (aborted), which makes the figure
  low rather than high.
- No known-answer case holds a fault of the power-up class, so that class
  is checked on the chip by the injection sample alone.
- The event-simulation refusals (flipped bit, broken chain) need the final
  netlist and its STIL file, so they run in ``make patterns`` and ``make
  signoff``; CI runs the generator's known-answer cases and their refusals,
  not these.
