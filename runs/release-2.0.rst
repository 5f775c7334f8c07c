Release 2.0
===========

Release 2.0 observes the SRAM macros' inputs in scan and credits the chain
test with faults that stop a shift, on a new layout in the frozen outline. A
clean clone of commit f46961f, with ``build/`` a link to an empty folder, ran
``make signoff THREADS=8``. It rebuilt every stage from synthesis to the
filled GDS, wrote the hand-off views, and ran the sign-off command (4 cores)
and its own checks beside ``make patterns``. It took 80 minutes (4,808 s)
and ended with exit 0.

The routed DEF is that of flow-17 (``runs/flow-17-observe.rst``) bit for bit,
md5 1eaa0b5a204560daa9b47f997a418960.

Sign-off in ``make signoff`` (an excerpt; every group passed)::

  PASS  equiv        6 of 6 items passed, 326 s
  PASS  bench        14 of 14 items passed, 416 s
  PASS  electrical   37 of 37 items passed, 1013 s
  PASS  slack        84 of 84 items passed, 1026 s
  PASS  lvs          25 of 25 items passed, 1778 s
  PASS  ir           2 of 2 items passed, 2049 s
  PASS  drc          3 of 3 items passed, 2103 s
  PASS  mutants      2 of 2 items passed, 2367 s
  PASS  record       20 of 20 items passed, 0 s
  figures: ... synth_cells=34051 cell_area_um2=6.1157e+05 wire_length_um=2.8524e+06 power_mw=71.713
           setup_slack_ns=0.90019 hold_slack_ns=0.086594 ...
  SIGNOFF PASS pinafore: 30 passed; not applicable: frozen, rebuilt, levels, faults

The worst setup path is an SRAM read into ``u_bank0_l``'s ``rdata[6]``
(+0.900 ns, func, slow), the worst hold path runs into ``u_spec_u``'s
``A_WEN`` (+0.087 ns, func, fast). Mutants: 27 of 30, 20 of 20 in control
logic; the three survivors are worked through in
``runs/verif-04-mutant-survivors.rst`` and
``runs/verif-05-observing-wrappers.rst``.

The project's own scripts in the same run::

  clock checks: pass            (clk_core skew 0.366 ns shift slow, slew 0.163 ns against 0.18 ns)
  hold buffers: 1730 cells, 15693 of 611574 um2 of standard cells, 2.57% (limit 8%)
  utilization 55.25%: cells 611574 um2, macros 2656765 um2, core 5915858 um2 (floorplan 54%, limit 56%)
  ir_drop_pct: 0.706% at the workload's power, 0.882% at 1.25 times it (limit 2.0%)
  core signal layers: pass
  macro inputs: 2935 pins observed in scan, 45 enable pins behind a test_mode gate, 11 macros
  observation check: pass
  full load  34.909 mW, idle 2.976 mW      power-idle: PASS (8.5%, limit 15%)
  equivalence of the filled netlist with the RTL: EQUIVALENT
  SCAN PASS
  RESET STATE PASS
  mbist: every macro passes
  mbist: u_spec_l alone fails
  mbist: with test_mode high the test ends with every fail bit set     (three random chain states)
  hand-off views: pass          (and both bad views refused)
  output pads at 10 pF: result pass (worst setup busy +3.311 ns func slow, worst hold tdo +2.194 ns fast)

``make patterns`` in the same run (record ``runs/patterns-4.rst``)::

  generator: 730 s on 8 threads beside sign-off
  test coverage 98.56% uncollapsed, 98.75% collapsed; 13403 faults detected by the chain test
  1625 patterns, 871530 vectors, 34.861 ms at 25 MHz
  PATTERNS PASS: 871530 vectors, 6882459 strobes compared, 0 missed
  patterns: the flipped bit is refused, one miss in pattern 2 on scan_out[3]
  patterns: the broken chain 3 fails the load, 406 misses at scan_out[3], the first in pattern 1
  inject: 250 runs in 54.8 minutes
  inject: chain-test 30: 30 agree; detected 100: 100 agree; undetected 30: 30 agree
  4 passed, 0 failed          (known-answer cases chain, clock_stop, reconvergent, tied)

After it, ``signoff run signoff/pinafore.toml --release --out
build/signoff/release`` ran on the same build with 8 cores, in 31 minutes::

  PASS  mutants      2 of 2 items passed, 1392 s
  PASS  lvs          25 of 25 items passed, 1679 s
  PASS  drc          3 of 3 items passed, 1854 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS pinafore: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra DRC rules, which a release leaves out, ran once on the GDS of
flow-17, whose DEF this run reproduced (``signoff run
signoff/pinafore-extra-rules.toml -D layout=build/r2 --only drc``, 76
minutes): ``PASS drc 3 of 3 items passed``, with the 848 markers inside the
kit's pad cells where a bond pad meets its I/O cell not counted, as in
``runs/drc-extra-rules.rst``.

.. table:: Figures that moved, release 1.1 against release 2.0 (both clean-checkout runs)

   ====================================== ================ ================
   figure                                 release 1.1      release 2.0
   ====================================== ================ ================
   cells after synthesis (sign-off)       32,724           34,051
   cell area                              608,374 um2      611,574 um2
   utilization                            55.19%           55.25%
   wire length                            2,574,390 um     2,852,400 um
   setup slack, worst mode and corner     +0.508 ns        +0.900 ns
   hold slack, worst mode and corner      +0.075 ns        +0.087 ns
   clk_core clock slew, slow              0.197 ns         0.163 ns
   clock skew, worst domain               0.329 ns         0.366 ns
   hold buffers                           3,189 (3.87%)    1,730 (2.57%)
   power (sign-off window)                70.41 mW         71.71 mW
   IR drop at 1.25 times, VDD             0.906%           0.882%
   idle power over full load              8.8%             8.5%
   output pads, worst setup               +3.528 ns        +3.311 ns
   output pads, worst hold                +2.221 ns        +2.194 ns
   stuck-at test coverage, uncollapsed    88.26%           98.56%
   stuck-at patterns                      1,806            1,625
   test time at 25 MHz                    38.7 ms          34.9 ms
   ====================================== ================ ================

Release 1.1's hold-buffer figure is recounted here: its own check counted
1,183 cells (1.44%), those named at the top level only. Unchanged: die and
core, 0 global-route overflow, chains of 530 to 531 flops with 5 lockup
latches, DRC, LVS and the router clean, the block's 65,085 cycles.

The commits after f46961f change CI's refusal target, documents and run
records only; the release is commit f46961f.
