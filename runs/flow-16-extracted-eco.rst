ECO on extracted parasitics, and the first SIGNOFF PASS
=======================================================

Flow-15 missed hold by 6.4 ps at the fast corner, from a transform path's
write-address register into ``u_bank0_l``'s ``B_ADDR[2]``. The ECO rounds
had not seen it: they judged slack on the global routes' estimates, which gave
the path +0.096 ns, since the router's extraction made every pad net 1.62 pF.

The cause of that figure was found while the hand-off views were rebuilt.
With Liberty loaded, the router's extraction adds the LEF shapes of each
connected pin to the net's metal, and the bond pad's pin is a 70 um square on
every layer from Metal2 to TopMetal2. ``flow/extract.tcl`` now extracts in a
session of its own, before any Liberty is read, with the kit's via
resistances and the rules' capacitances scaled by 1.12 at slow and 0.88 at
fast, which are sign-off's RC corners. Each ECO round reads those parasitics
for the database it starts from::

  eco func: before
  eco func: setup 0.445 hold -0.010
  eco func: after
  eco func: setup 0.445 hold 0.076
  eco shift: before
  eco shift: setup 8.304 hold -0.566
  eco shift: after
  eco shift: setup 8.304 hold 0.092

The func round added 153 hold buffers and resized 10 cells, the shift round
217 and 2, and each detailed route ended with no violation. The other six
rounds found nothing to repair. The extracted hold of the missing path,
-0.010 ns, was within 4 ps of sign-off's -0.006 ns. Setup reads 0.42 ns worse
in the ECO than at sign-off; the ECO repairs no setup path while its own
figure is positive.

The cause first given here, output pads driving the 10 pF board load beyond
their Liberty tables, was wrong. The pads' delay tables reach 15 pF (2 pF is
their capacitance limit), and the ECO's worst path is a register-to-register
path of ``clk_core`` (``u_core/u_path_l/bank0_wdata[1]`` to
``u_core/u_combine/mixed_products[1][16]``). The difference is the cell
Liberty: the flow reads the kit's revision 0.1.4, and sign-off then read the
layout platform's older copy, revision 0.1.3. Run record
``runs/signoff-kit-liberty.rst`` gives the figures and the change.

Whole sign-off of flow-16
-------------------------

``signoff run signoff/pinafore.toml --record`` on the flow-16 layout (commit
04fc7e6, copied aside and named with ``-D layout=``) took 24 minutes::

  PASS  slack        84 of 84 items passed
  PASS  power        5 of 5 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          25 of 25 items passed
  PASS  drc          ... ran 591 KLayout rules, density
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS pinafore: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Flow-14 against flow-16

   ============================== ================ ================
   figure                         flow-14          flow-16
   ============================== ================ ================
   setup slack, func slow         +0.951 ns        +0.868 ns
   hold slack, func fast          +0.014 ns        +0.083 ns
   hold slack, shift fast         not recorded     +0.107 ns
   global-route overflow          6 edges          0
   power (sign-off window)        6.41 mW          69.89 mW
   of which macros                0.67 mW          37.07 mW
   IR drop VDD, VSS               0.067%, 0.054%   0.720%, 0.527%
   cell area                      606,449 um2      608,374 um2
   wire length                    2,594,780 um     2,574,390 um
   DRC, LVS, router violations    0, pass, 0       0, pass, 0
   verdict                        FAIL (routing)   PASS
   ============================== ================ ================

The project's own scripts on the same layout: clk_core skew at most 0.329 ns
(shift, slow), clk_core clock slew at most 0.197 ns against 0.2 ns at
``clkbuf_leaf_5_u_core__1430_``, the final netlist proved equal to the RTL,
the scan shift through every chain, the four-state reset check, the memory
test through the TAP (``u_spec_l`` alone fails with its planted fault), the
hand-off views and their cross-checks. The clock slew of 0.197 ns is 23 ps
higher than in flow-14 and leaves 3 ps.

The mutants check passed at 26 of 30, as before. Its four survivors are
worked through in ``verif-04-mutant-survivors.rst``, which added a test. The kit's
extra DRC rules were left out of this run, as at a release, and were run on
the same layout on their own (see ``drc-extra-rules.rst``).
