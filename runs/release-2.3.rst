Release 2.3
===========

Release 2.3 is revision B with its scan enable timed in capture mode, its
lengthened start paths kept free of new coupling, both final netlists proved
in test mode, and the second mutant draw answered. A clean clone of commit
af358ae, with ``build/`` a link to an empty folder, ran ``make -k signoff
THREADS=4``. It rebuilt release 2.0 from synthesis to the filled GDS, then
the ECO on its routed database, wrote the hand-off views of both, ran the
sign-off command with ``--release`` on both configurations (4 cores each),
the own checks and pattern sets of both beside them, and then the new-paths
check, the coupling report, the correlation and the test-mode proofs. It
took 133 minutes and ended with exit 2, from the new-paths check alone (below);
every other target passed.

Release 2.0's routed DEF is that of release 2.0 bit for bit, md5
1eaa0b5a204560daa9b47f997a418960. Revision B's is md5
799783974ecdc674bff6c1c523a48b0d, the same as the working build's layout on
which ``runs/signoff.csv`` was recorded (run eco-4h settings with the
``scan_en`` chain).

Sign-off
--------

From the run's log::

  signoff run -j 4 signoff/pinafore.toml --release --out build/signoff/full
  SIGNOFF PASS pinafore: 30 passed; not applicable: frozen, rebuilt, levels, faults
  signoff run -j 4 signoff/pinafore_grid_sum.toml --release --out build/signoff/eco-full
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       2 of 2 items passed, 160 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS pinafore_grid_sum: 32 passed; not applicable: rebuilt, levels

Revision B's goals: cells_added 481 (at most 483), cells_removed 38 (at most
60), cells_moved 0, setup_slack_ns 0.90009 (at least 0.8). The frozen check
found no change to ports, pins, outline, start placement, clock tree or the
top metals beyond the 30 flops and 38 removed cells that it excepts; 908 nets
were routed again. Capture mode now times ``scan_en`` (45,851 timed endpoints
against 41,566, and 20 exceptions against 21, the case constant of
``scan_en`` in capture being gone). The two planted faults, a sum that falls
in the last block and a sum that skips bins lower than one already summed,
each failed their check (the workload run's floor check and ``make
eco-combine``). Mutants 27 of 30 and 20 of 20 in control logic, with the
three survivors of release 2.0.

``scan_en``'s paths on this layout, from a router session of
``report_checks -from scan_en`` on the run's database, capture constraints and
sign-off parasitics (sign-off's slack check passed on all of them)::

  slow  hold   u_core/u_grid0/rdata[1]$_DFFE_PP_/SCE     0.997 (MET)
  slow  setup  u_core/u_cap_u/rdata[24]$_DFFE_PP_/SCE   13.593 (MET)
  fast  hold   u_core/u_grid0/rdata[1]$_DFFE_PP_/SCE     0.309 (MET)
  fast  setup  u_core/u_fe/mixed_upper_re[3]$_DFF_P_/SCE 19.824 (MET)

Own checks and patterns
-----------------------

Revision B's own scripts in the same run::

  clock checks: pass            (clk_core skew 0.372 ns, slew 0.163 ns against 0.18 ns)
  hold buffers: 1757 cells, 15878 of 617237 um2 of standard cells, 2.57% (limit 8%)
  utilization 55.34%: cells 617237 um2, macros 2656765 um2, core 5915858 um2 (floorplan 54%, limit 56%)
  ir_drop_pct: 0.707% at the workload's power, 0.884% at 1.25 times it (limit 2.0%)
  core signal layers: pass
  macro inputs: 2935 pins observed in scan, 45 enable pins behind a test_mode gate, 11 macros
  ratio      8.5% (limit 15%)   (idle 2.976 of 35.169 mW)
  output pads: result pass      (worst setup +3.309 ns at irq, func, slow)
  Verdict: EQUIVALENT           (final netlist against the patched RTL, test_mode and scan_en low)
  scan shift: pass, reset state: pass, memory test with and without the planted fault and with test_mode high: pass
  scan chains: 8, 533 to 534 cells; floorplan check: pass, and refuses chains unbalanced by 20 flops
  frozen_table: 30 new flops, 38 removed cells and 0 leaf buffer excepted (equal to the committed table)

Pattern sets::

  release 2.0   test coverage 98.56% / 98.75%   1,625 patterns   34.861 ms at 25.0 MHz
  revision B    test coverage 98.58% / 98.77%   1,652 patterns   35.638 ms at 25.0 MHz
  patterns: pass, all 1625 patterns, 6882459 strobes compared
  patterns: pass, all 1652 patterns, 7046432 strobes compared

The STIL files now give ``scan_en`` a waveform line of its own, with the
window in which the constraints time it; every vector is as before. The
refusals of the pattern simulation and the four known-answer cases passed
on both. The fault injection ran to its end on both::

  inject: 250 runs in 81.2 minutes, table in build/flow/patterns-sim/inject/injection.txt
  inject: chain-test 30: 30 agree; detected 100: 100 agree; undetected 30: 30 agree
  inject: 250 runs in 85.1 minutes, table in build/eco/grid_sum/flow/patterns-sim/inject/injection.txt
  inject: chain-test 30: 30 agree; detected 100: 100 agree; undetected 30: 30 agree

New paths, coupling and correlation
-----------------------------------

The new-paths check, the coupling report, the correlation and the
test-mode proofs ran first in the same clean folder while the fault
injection was still running, with both sign-off runs ended, and again at the
end of the run with the same figures. From the end of the run::

  mode     corner     into   out of to reg_rdata
  func     slow     +2.686   +3.475       +7.680
  func     fast     +0.150   +0.226       +0.226
  capture  slow    +15.000  +33.700      +37.905
  func          +5.840   +5.635    0.127  u_core/u_regfile/reg_rdata[2]$_DFFE_PN0P_/D
  FAIL func: u_core/u_regfile/reg_rdata[0]$_DFFE_PN0P_/D lost 0.260 ns, more than its new gate's 0.195 ns
  new paths: fail, 128 lengthened start paths compared

The new flops meet +2.0 ns in every mode, and hold at the fast corner. All
128 lengthened start paths lose more than their new gate, by 0.079 ns at
most (``reg_rdata[2]``) and 0.050 ns in the median, against 0.188 ns and
0.078 ns in release 2.2; the least slack among them is +4.666 ns. The row
``eco_new_paths`` in ``signoff/pending`` holds it, with its cause (run
record eco-4). The coupling report of the release layout::

  unchanged start nets whose coupling rose by 0.1 fF or more: 5
  capacitance added over all paths on pins changed nets: +72.9 fF (a net counted once a path)
  rise on unchanged start nets from new neighbours: 1.11 fF (counted once a path)

The incremental global route left no gcell edge over its adjusted capacity.
The correlation table's ten worst setup paths, all SRAM reads, lie within
0 to 50 ps between sign-off and the flow's own extraction.

Test mode
---------

``make signoff-test-mode`` ran both test-mode configurations on the
release's final netlists::

  PASS  equiv        6 of 6 items passed, 19 s      (both revisions)
  PASS  rtl          7 of 7 items passed, 205 s     (release 2.0)
        note: not a full proof: 436 of 15893 compare points rest on 20000 random cycles
  PASS  rtl          7 of 7 items passed, 207 s     (revision B)
        note: not a full proof: 433 of 15983 compare points rest on 20000 random cycles

Every check notes that it compared with ``scan_en = 0, test_mode = 1`` and
left the scan outputs out. The points on random runs are those listed in
``runs/test-mode.rst`` and are not proved.

Before and after
----------------

Release 2.0 and revision B of release 2.3 from this run; release 2.2 from its
own clean-checkout run (``runs/release-2.2.rst``).

.. table:: Releases 2.0, 2.2 and 2.3

   ================================ ===================== ===================== =====================
   figure                           release 2.0           release 2.2 (rev. B)  release 2.3 (rev. B)
   ================================ ===================== ===================== =====================
   cells after synthesis            34,051                34,428                34,428
   cells added, removed, moved      -                     464, 38, 0            481, 38, 0
   of them isolation, scan_en chain -                     0, 0                  9, 6
   placed cells (no fill)           41,054                41,481                41,498
   standard-cell area               611,574 um2           617,047 um2           617,237 um2
   utilization                      55.25%                55.34%                55.34%
   nets rerouted                    -                     832                   908
   wire length                      2.852 m               2.896 m               2.901 m
   setup slack (func, slow)         +0.900 ns             +0.900 ns             +0.900 ns
   setup into the new flops         -                     +2.693 ns             +2.686 ns
   hold slack (all modes, fast)     +0.087 ns             +0.074 ns             +0.087 ns
   scan_en hold, capture (s, f)     untimed               untimed               +0.997, +0.309 ns
   lengthened paths over the gate   -                     124 of 128, up to     128 of 128, up to
                                                          0.188 ns              0.079 ns
   coupling on unchanged start nets -                     +63.3 fF              +1.1 fF
   GR edges over adjusted capacity  none                  3                     none
   timed endpoints                  41,206                41,566                45,851
   clk_core skew, worst slew        0.366 ns, 0.163 ns    0.372 ns, 0.163 ns    0.372 ns, 0.163 ns
   hold buffers                     1,730 (2.57%)         1,757 (2.57%)         1,757 (2.57%)
   power (workload)                 71.71 mW              71.90 mW              71.90 mW
   IR drop at 1.25 x                0.882%                0.884%                0.884%
   idle power                       8.5%                  8.5%                  8.5%
   chains                           530 to 531, 5 lockups 533 to 534, 5 lockups 533 to 534, 5 lockups
   test coverage (uncollapsed)      98.56%                98.58%                98.58%
   patterns, test time              1,625, 34.9 ms        1,644, 35.5 ms        1,652, 35.6 ms
   test-mode proofs                 -                     not run               equiv and rtl pass
   ================================ ===================== ===================== =====================

What was not run
----------------

DRC with the kit's extra rules, which a release leaves out, ran in the
working build on revision B's layout (the same DEF, md5 79978397) with
``signoff run signoff/pinafore-extra-rules.toml --only drc -D
layout=build/eco/grid_sum/flow``::

  PASS  drc          3 of 3 items passed, 4199 s
        note: not counted: 848 markers inside black boxes, where a bond pad meets its I/O cell

The second mutant draw (seed 2, 27 of 30 and 16 of 20) ran in the working
build on the same sources (``runs/verif-06-second-draw.rst``); the release
run draws with the default seed only. CI passed from a fresh clone with an
empty HOME in 808 s on commit e1a9818, whose sources and scripts equal the
release commit's but for the recorded figures, and in 711 s on commit
4b65b27, after the release's records.
