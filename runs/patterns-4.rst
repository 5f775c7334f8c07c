Patterns-4: stuck-at patterns of the release 2.0 netlist
========================================================

Patterns-4 is the pattern set of the flow-17 layout, whose SRAM wrappers
capture a compaction of their macro's inputs in test mode
(``runs/flow-17-observe.rst``), made by the generator of commit f46961f,
which credits the chain test with faults that stop a shift (Pinafore-ACQ
specification, Chain test). It ran in the release 2.0 run (``make signoff``
from a clean clone of f46961f) on ``build/flow/final.v`` with the hand-off
chain definitions, seed 1, 8 threads, in 753 s. ``coverage.rpt``::

                        uncollapsed    collapsed
  faults                     284370       196560
  detected                   267576       184776
    by the chain test         13403        10750
  untestable                  12883         9446
    tied                      12532         9118
    unused                        0            0
    redundant                   351          328
  undetected                   3911         2338
    macro                       730          638
    unknown                    2100          867
    aborted                    1081          833
      of which power-up         712          632
  test coverage              98.56%       98.75%
  fault coverage             94.09%       94.00%

  random kept 1060, deterministic 1425, after compaction 1624, and the chain test
  vectors 871530, test time 34.861 ms at 25.0 MHz
  chain test: 10760 faults stop flops and leave the others pulsing, 10750 detected
    for every value of the stopped flops

The production target of 95% test coverage of the uncollapsed list is met,
at 98.56%. The same generator gave 91.80% on the release 1.1 netlist (a
trial run outside the record table), where
the macros' inputs were not observed, so the chain-test credit brings about
3.5 points and the observation of the macro inputs about 6.8.

Fault coverage, which counts the untestable faults as missed, is 94.09%.
The tied class grew from 7,763 to 12,532 faults. The tie chains' buffers
carry a constant, so one of each pin's two faults cannot be set, and the
enables' AND gates hold their outputs at 0 in test mode.

Faults left by cause
--------------------

.. table:: Undetected faults, uncollapsed

   =========================== ======== ==========================================================
   cause                       faults   where
   =========================== ======== ==========================================================
   macro, in front of macros   104      50 on buffers, 16 on inverters, 38 on logic gates
   macro, elsewhere            626      logic that reaches only the macros' outputs or the
                                        AND-gated enables, 42 to 90 in each wrapper
   unknown                     2,100    behind flops off the chains or other unknowns: the TAP,
                                        held in reset in test mode (668), the SPI port (555),
                                        the FIFO (288), the register file (175), the sequencer
                                        (76) and others
   aborted                     1,081    712 of them shift faults that only a known power-up
                                        state shows (clock buffers held high, the clock mux)
   =========================== ======== ==========================================================

Before, 7,196 faults lay on chip-level cells in front of macro pins and
11,541 more behind the idle macros. The coverage report names every fault on
the AND gates that drive the macros' MEN and BIST_MEN pins: stuck-at-0 is
untestable there (the gate's output is 0 in test mode), stuck-at-1 is
detected for the single-port macros, where the AND output also feeds the read
register's load, and undetected on the two-port macros' port B (B_MEN and
B_BIST_MEN, eight faults). Ten stop faults get no chain-test credit: nine
clock buffers stuck at 1 and the clock mux's A1 stuck at 1, in each of which
a clock held high keeps a lockup latch closed, so that no strobe shows both
values of the stopped flops.

Event simulation, refusals and injection
----------------------------------------

In the same run the event simulation applied all 1,625 patterns (871,530
vectors, 6,882,459 strobes) to the final netlist with the kit's models and
no timing, and missed none. It refused a copy with one expected bit flipped
(one miss, pattern 2, ``scan_out[3]``), a netlist with chain 3 broken (406
misses at ``scan_out[3]``, from pattern 1), a copy with a character missing
and one with an undefined waveform character. Fault injection ran 250
simulations in 54.8 minutes on 8 cores::

  inject: seed 1, 100 detected, 30 undetected and 30 chain-test faults in 41 units, 75 stuck-at-0 and 85 stuck-at-1
  inject: the chain-test faults reach 1 to 1079 chained flops, 3350 in all, each run from zeros, ones, a random start and an unknown one
  inject: chain-test 30: 30 agree; detected 100: 100 agree; undetected 30: 30 agree

The four known-answer cases (``chain``, ``clock_stop``, ``reconvergent``,
``tied``) agreed with the exhaustive reference fault by fault.

Not run: a timed simulation of the patterns. The shift model simulates only
the first 128 patterns from the unknown state, so the aborted shift faults
outside the power-up part may be detected later in the set; the figure errs
low there.
