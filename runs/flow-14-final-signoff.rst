Sign-off of the frozen RTL
==========================

``make gds`` rebuilt every stage from commit c4eb2db, the frozen RTL with its
outline, and ``signoff run signoff/pinafore.toml --record --out
build/signoff/full`` judged the result in 29 minutes. 27 checks passed. DRC,
which had failed on off-grid fill in the run before, now has no marker. The
four pending rows for that fill failed only because nothing fails under them,
and have been removed.

::

  PASS  slack        84 of 84 items passed
  PASS  lvs          25 of 25 items passed
  FAIL  drc          3 of 7 items passed
          fail pending/rule/metal2_filler_Offgrid: nothing fails under the pending row ...
  SIGNOFF FAIL pinafore (not signed off): 27 passed; failed: drc; open: routing

The one open item was the routing check's top layer. The limit then held
signal nets to Metal5, and the check counts ports, whose pins are the bond
pads on TopMetal2, so the 40 signal ports failed it. The row in
``signoff/pending`` called this a fault of the sign-off command, which was
wrong: the check did what it states, and the limit misstated the
specification, which holds core signal and clock wires to Metal1 to Metal5 and
not the pads. The limits now set no signal top layer, and the project's own
check of the final DEF holds the core's wires and vias to Metal1 to Metal5.
The same report gives 0 um of wire on TopMetal1 and TopMetal2. With the stale
rows removed the verdict of this layout would have been SIGNOFF OPEN, which
was not rerun.

.. table:: Figures of the run

   ============================== ===============
   figure                         value
   ============================== ===============
   setup slack, func slow         +0.951 ns
   hold slack, func fast          +0.014 ns
   setup slack, shift slow        +8.461 ns
   IR drop at workload power      0.067% (0.81 mV)
   cells after synthesis          32,724
   placed cells                   41,968
   utilization                    55.2%
   line and branch coverage       99.0% and 99.1%
   mutants, general and control   26 of 30, 20 of 20
   ============================== ===============

The project's own checks on the same layout: idle power 2.88 mW against
33.80 mW at full load (8.5%), clk_core skew at most 0.379 ns and clock slew at
most 0.174 ns at any corner and mode, hold buffers 1.25% of cell area,
utilization 55.16%, the equivalence proof of the filled netlist, the scan
shift through all eight chains, the reset-state simulation and the memory test
through the TAP with one planted fault (``u_spec_l`` alone fails) all pass.

Not checked: the kit's extra DRC rules, left out as in a release run.
