Clock tree
==========

The tree was built on the placed database with the four root clock gates
(``u_core/u_cg_*/u_cell``) moved into a square at the centre of the core, where the trunk from the
east clock pad ends. Leaves drive at most eight sinks, the fanout limit of the Liberty. Figures
below are latencies at register and macro clock pins at the slow corner, from
``flow/clock_report.tcl`` on placement estimates, except the last row, which reads sign-off's
extracted parasitics of the routed design.

::

  [WARNING CTS-0912] The tree of clk_core has a skew of 829.4 ps, and routing may add 217.2 ps.
  [INFO CTS-0017]     Max level of the clock tree: 35.
  func     slow  tck       sinks    48  latency 2.302 to 2.952 ns  skew 0.650 ns
  u_core/u_tap/_327_/Y                         buffer/output   2.9510  0.0273
  u_core/u_tap/instruction[3]$_DFFE_NN0P_/CLK  register/input  2.9514  0.0273

Three faults were found in turn. With the skew bound at 0.5 ns the builder spent skew on slack,
and clk_core came out 0.52 ns wide before routing. The six falling-edge registers of the TAP hang
behind one inverter at a leaf, and the tree's fall edge reaches them 0.77 ns after its rise edge
reaches the other tck registers, which the builder does not balance. With buffers 200 um apart the
trunk was 25 levels deep and clk_core reached its registers after 5.7 ns, so that every tester
input in the scan modes needed over 5.7 ns of hold padding; that padding then broke the 9.775 ns
bound of the same inputs in func (see the routed-timing record).

The bound went to 0.25 ns (``CTS_EXTRA_ARGS`` in the make include), the inverter of each
falling-edge leaf is now fed from the tree level whose fall arrival makes up its lateness
(``u_core/u_tap/_327_`` moved to ``clknet_7_0_0__015_``), and the trunk's buffers stand up to
800 um apart.

==========================================  ===========  ===========  ===========  ===========
Run                                         clk_core     clk_core     tck skew     smp_clk
                                            latency ns   skew ns      ns           skew ns
==========================================  ===========  ===========  ===========  ===========
bound 0.5 ns, 200 um                        4.60-5.12    0.52         0.56         0.25
bound 0.25 ns, 200 um                       5.63-5.77    0.14         0.65         0.11
bound 0.25 ns, 200 um, inverter moved       5.63-5.77    0.14         0.12         0.11
bound 0.25 ns, 400 um                       3.87-4.15    0.28         0.12         0.19
bound 0.25 ns, 800 um (kept)                2.74-2.96    0.23         0.13         0.10
kept, routed, sign-off parasitics, slow     2.59-2.91    0.32         0.11         0.13
kept, routed, sign-off parasitics, fast     1.11-1.28    0.16         0.05         0.04
==========================================  ===========  ===========  ===========  ===========

The tree has 1,008 buffers on clk_core and 24 on tck. The worst clock-path slew of clk_core on the
routed design is 0.166 ns at the slow corner, under the 0.2 ns that the constraints set. The clock
pad's own output (``u_pad_clk_core/p2c``) is not counted, since its fall transition is at least
0.208 ns at any load in the pad's Liberty.
