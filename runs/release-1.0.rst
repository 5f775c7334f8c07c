Release 1.0
===========

A clean clone of commit 1c9babf, with ``build/`` a link to an empty folder,
ran ``make signoff THREADS=8`` and then ``signoff run signoff/pinafore.toml
--release --out build/signoff/release`` on the same layout. ``make signoff``
took 50 minutes and ended with exit 0. The routed DEF is the one of flow-16,
bit for bit (md5 1418f6b0), as it was in an earlier clean clone of commit
e5b206a, whose ``make signoff`` also passed.

Sign-off in ``make signoff``::

  PASS  slack        84 of 84 items passed, 171 s
  PASS  crossings    15 of 15 items passed, 185 s
  PASS  coverage     3 of 3 items passed, 208 s
  PASS  gatesim      18 of 18 items passed, 391 s
  PASS  power        5 of 5 items passed, 937 s
  PASS  mutants      2 of 2 items passed, 938 s
  PASS  routing      5 of 5 items passed, 1012 s
  PASS  ir           2 of 2 items passed, 1093 s
  PASS  rtl          7 of 7 items passed, 1106 s
  PASS  lvs          25 of 25 items passed, 1610 s
  PASS  drc          3 of 3 items passed, 1943 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS pinafore: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run::

  PASS  slack        84 of 84 items passed, 148 s
  PASS  gatesim      18 of 18 items passed, 344 s
  PASS  mutants      2 of 2 items passed, 868 s
  PASS  power        5 of 5 items passed, 870 s
  PASS  ir           2 of 2 items passed, 1017 s
  PASS  lvs          25 of 25 items passed, 1475 s
  PASS  drc          3 of 3 items passed, 1818 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS pinafore: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 30 minutes, and its figures equal those of ``make signoff``.

The project's own scripts in the same ``make signoff``::

  clock checks: pass            (clk_core skew 0.329 ns, slew 0.197 ns, every mode and corner)
  hold buffers: 1183 cells, 8789 of 608374 um2 of standard cells, 1.44% (limit 8%)
  utilization 55.19%: cells 608374 um2, macros 2656765 um2, core 5915858 um2 (floorplan 54%, limit 56%)
  ir_drop_pct: 0.720% at the workload's power, 0.900% at 1.25 times it (limit 2.0%)
  core signal layers: pass
  ratio      8.8% (limit 15%)    (idle 2.958 mW, full load 33.688 mW)
  equivalence of the filled netlist with the RTL: proved
  SCAN PASS
  RESET STATE PASS
  mbist: every macro passes
  mbist: u_spec_l alone fails   (bit 3 of word 5 stuck at 1)
  hand-off views: pass          (and both bad views refused)

.. table:: Main figures of the release

   ================================ ==================================
   figure                           value
   ================================ ==================================
   setup slack, func slow           +0.868 ns
   hold slack, func fast            +0.083 ns
   sign-off power, both paths       69.89 mW (37.07 mW macros)
   IR drop VDD, VSS                 0.720%, 0.527% (8.64, 6.32 mV)
   cells after synthesis            32,724
   cell area, utilization           608,374 um2, 55.19%
   wire length                      2,574,390 um
   coverage, lines and branches     99.0%, 99.1%
   mutants, all and control         27 of 30, 20 of 20
   DRC, LVS                         0 markers (591 rules), pass
   ================================ ==================================

The extra DRC rules, which the release leaves out, ran on the same DEF in
``drc-extra-rules.rst`` with no marker. Nothing is pending.
