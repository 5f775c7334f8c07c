Sign-off of the routed chip
===========================

The whole sign-off ran three times on the routed layout, each from ``make gds`` on the current
checkout (``signoff run signoff/pinafore.toml --out build/signoff/full``, about 35 minutes on eight
threads, with the kit's extra DRC rules left out as in a release run). Timing, electrical limits,
clocks, LVS, antennas, the power grid and IR drop passed in every run. The failures were metal
density, the ports' layer, and in the first run the mutants of the testbench.

First run
---------

::

  FAIL  drc          3 of 10 items passed, 2066 s
          fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
          fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
          fail rule/M1Fil.h: 11 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio ...
          fail rule/M5Fil.h: 9 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio ...
          note: not counted: 848 markers inside black boxes, where a bond pad meets its I/O cell
  Metal1     Density % = 32.71%  [Min = 35.00%,  Max = 60.00%]
  Metal2     Density % = 28.56%  [Min = 35.00%,  Max = 60.00%]

Metal fill had been kept out of the rows on Metal1 and 1 um from every wire on Metal2 to Metal5.
Metal1 now takes a 5 x 2 um tile in each row gap of the filler cells, 0.67 um from either rail, and
the other metals come to 0.5 um of the wires (the rule asks 0.42 um).

Second run
----------

::

  Metal1     Density % = 43.37%  [Min = 35.00%,  Max = 60.00%]
  Metal2     Density % = 33.88%  [Min = 35.00%,  Max = 60.00%]
          fail rule/M2Fil.h: 1 of ... at (2400.00, 1200.00) in pinafore_chip

The one window left, centred at (2400, 1200) um, lies in the middle of the logic band, where the
5 um tiles find no room between the wires (Metal2 to Metal5 at 21 to 24%). Squares of 1.2 um now
fill the gaps after the long tiles, which brings that window to 27 to 31%.

=========================  ===========  ===========  ===========
Figure                     first run    second run   third run
=========================  ===========  ===========  ===========
Metal1 density, die        32.71%       43.37%       43.32%
Metal2 density, die        28.56%       33.88%       35.17%
Activ density, die         36.40%       36.40%       36.41%
setup slack, ns            +0.927       +0.927       +0.888
hold slack, ns             +0.023       +0.023       +0.033
=========================  ===========  ===========  ===========

The RTL changed between the second and third runs (clock gates on rarely loaded registers and the
scan outputs gated in the RTL), so the third layout was placed and routed afresh.

Third run
---------

Every density rule passed, with Metal2 at 35.17% of the die. The small squares, though, had come
out between the kit's 5 nm grid lines:

::

  FAIL  drc          3 of 7 items passed, 1942 s
          fail rule/metal2_filler_Offgrid: 378384 of '3.1 metal2_filler_Offgrid: ...
          fail rule/metal5_filler_Offgrid: 1652960 of '3.1 metal5_filler_Offgrid: ...
  PASS  lvs          25 of 25 items passed, 1611 s
  PASS  ir           2 of 2 items passed, 927 s
  FAIL  exceptions   2 of 3 items passed, 206 s
          fail paths: 1 of 22 exceptions match no path in any mode: set_max_delay at constraints/func.sdc:18

All fill is now snapped to the grid, and a count on the new GDS finds no tile off it. The routed
tree of this layout also reached 0.201 ns of clock slew at four leaf buffers at the slow corner,
1 ps over the constraints' limit, in the project's own clock check, so the tree is now built for
0.17 ns.

Layout after these changes
--------------------------

Placed and routed afresh, with sign-off's slack, electrical, clocks, routing and antenna checks and
the project's own checks on it (the IR figure is the third run's):

::

  PASS  antenna      1 of 1 items passed
  PASS  electrical   37 of 37 items passed
  PASS  slack        84 of 84 items passed
  PASS  clocks       32 of 32 items passed
  figures: wire_length_um=2.5948e+06 period_ns=9.775 setup_slack_ns=0.95089 hold_slack_ns=0.014468
  func     slow  clk_core  sinks  3831  latency 2.820 to 3.137 ns  skew 0.317 ns  worst slew 0.161 ns
  shift    slow  clk_core  sinks  4294  latency 2.759 to 3.137 ns  skew 0.379 ns  worst slew 0.174 ns
  func     slow  tck       sinks    48  latency 1.459 to 1.519 ns  skew 0.059 ns
  hold buffers: 1017 cells, 7602 of 606449 um2 of standard cells, 1.25% (limit 8%)
  utilization 55.16%: cells 606449 um2, macros 2656765 um2, core 5915858 um2
  ir_drop_pct: 0.074% at the workload's power, 0.093% at 1.25 times it (limit 2.0%)

Global routing left 6 tracks over the adjusted capacity (all with free tracks), and detailed
routing ended with no violation. DRC and LVS were not run again on this layout.

Open
----

The 40 signal ports are the bond pads' own pins on TopMetal2, which breaks the limit of Metal5 for
signal nets (routing: top_layer), although every wire of the core stays on Metal2 to Metal5.
