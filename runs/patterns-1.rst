Patterns-1: stuck-at patterns of the release 1.0 netlist
========================================================

Patterns-2 and patterns-3 replace this run. Its shift model took a fault
as detected when it showed from an all-zero and from an all-one start, which
a flop that the test never clocks does not prove; the figures below are
therefore high.

The generator ran on the final netlist of release 1.0 (``build/flow/final.v``
of the flow-16 layout, DEF md5 1418f6b0) with the hand-off chain
definitions, seed 1, 4 threads, 2,000 SAT conflicts a call, in 652 s, of
which 610 s went to the shift model. ``coverage.rpt``::

                        uncollapsed    collapsed
  faults                     282246       193047
  detected                   252292       178341
  untestable                   8099         6655
    tied                       7763         6351
    unused                        8            2
    redundant                   328          302
  undetected                  21855         8051
    macro                     18737         6363
    unknown                    2046          877
    aborted                    1072          811
  test coverage              92.03%       95.68%
  fault coverage             89.39%       92.38%

  random kept 1060, deterministic 1627, after compaction 1811
  vectors 971230, test time 38.849 ms at 25.0 MHz
  shift model: 37933 faults simulated, 37264 detected, 669 undetected

The production target is 95% stuck-at test coverage. The collapsed list
meets it; the uncollapsed list, which is the usual basis, misses it by
3 points. Nothing in the design was changed for it.

Undetected faults by cause and unit
-----------------------------------

.. table:: Undetected faults, uncollapsed (largest units)

   ==================== ====== ======= ======= ==========================================
   unit                 macro  unknown aborted design change that would recover them
   ==================== ====== ======= ======= ==========================================
   chip (pads, tree,    7,196  192     247     most are repair and hold buffers on macro
   repair buffers)                             pins: as for the macro wrappers below
   u_spec_u, u_spec_l   2,904  0       137     a test-mode bypass from each macro's data
                                               inputs to its outputs, or scan flops that
                                               observe the macro pins
   u_bank0/1_u/l        4,632  0       143     the same, on the two-port banks
   u_grid0, u_grid1,    2,487  0       206     the same
   u_replica
   u_cap_u, u_cap_l     1,258  0       70      the same
   u_tap                0      678     0       TAP flops held in reset by ``trst_n``; a
                                               test-mode reset bypass would let scan
                                               reach them
   u_spi, u_regfile     0      681     9       synchronizer first stages off the chains;
                                               two-capture patterns
   u_fifo               0      268     20      the same
   ==================== ====== ======= ======= ==========================================

``macro`` means that the fault becomes testable in a SAT call once the
macros' outputs are free and their inputs observed: the idle macros block
it. ``unknown`` means that it stays untestable with the macros free but is
not proved redundant, because a non-scan flop or another unknown blocks it.
``aborted`` means that a SAT call reached its limit. A fault is put into the
redundant class only with an UNSAT proof on the combinational model in which
every flop and macro is cut.

Event simulation
----------------

``make patterns-sim`` simulated all 1,811 patterns of this run's STIL file
on the final netlist with the kit's cell and SRAM models and no timing, in
829 s on 4 threads::

  patterns: 1811 patterns, 971230 vectors, 7252611 strobes, table scan: period 40 ns, inputs at 5 ns, clk_core pulse 0 to 20 ns, strobe at 35 ns
  patterns: pass, all 1811 patterns, 7252611 strobes compared

The fault injection (100 detected and 30 undetected faults, seed 1, 41
units, 61 stuck-at 0 and 69 stuck-at 1) was started on the same files; its
estimate was 76 minutes at 6 runs side by side (0.81 ms a vector on one
thread with the other runs beside it). It did not end within the session.
When it was last read, 92 of the 130 runs had ended with a failed compare
and 0 had passed every strobe, but the script had not yet written its table,
so the agreement of each run with the pattern that the fault list names was
not judged, and no injection count stands as a result.

What failed or is unchecked
---------------------------

- The known-answer case ``chain`` disagrees with the exhaustive reference on
  14 faults: faults on the capture clock (clock gate CLK, SCE and GCLK, a
  flop's CLK) that the reference detects at pattern 1 are credited at
  pattern 9, ``u_d1/B`` stuck at 1 is detectable by one pattern but is left
  aborted, and ``u_cg/GCLK`` stuck at 1 is detectable only by a sequence of
  two captures. The other two cases agree fault by fault. CI runs those two
  and the refusals; ``make patterns-cases`` runs all three and fails.
- The shift model simulates four patterns per fault group, so 669 faults
  that act while shifting are left undetected by it.
- The figures of this record come from ``make patterns-atpg`` and ``make
  patterns-sim`` in the working tree with the engine of commit 93ea3ad; the
  injection counts are not yet recorded.
