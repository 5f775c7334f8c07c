Timing of the routed design
===========================

After the tree, each mode is repaired in turn at the slow and fast corners (func, then shift,
capture, mbist and func again), and again on the routed database in two rounds of the four modes.
Hold repair aims at 0.1 ns before routing, which covers the input hold of the SRAMs (up to 1.05 ns
at the slow corner), and at 0.05 ns on the routed design. Sign-off's slack and electrical checks
judge each layout.

Three faults were found on the way.

The router's own extraction gave func a setup slack of -1.9 ns, on paths from the SPI and reset
pads. It counts the metal of each pad pin as wire, 1.5 pF on every pad net, where sign-off
extracts 0.19 pF for the same net:

::

  *D_NET *37 1.61992          (rst_n, router's extraction)
  4 *68779:pad 1.51897
  2  194.7150    0.3215    0.2181    0.2181 ^ rst_n (in)          (sign-off)

Repairs on the routed database therefore go by estimates, and sign-off judges the result.

On placement estimates, the routed design failed hold in shift and capture on one path,
``scan_in[1]`` to ``u_core/u_cap_l/rdata[21]$_DFFE_PP_/SCD``, by 0.546 ns. The estimates put
1.1 ns more delay on its long wires than sign-off did (arrival 5.93 against 4.79 ns).
Estimates on the global routes gave 4.57 ns, so the ECO rounds now use those.

With those estimates hold passed, but the hold padding of the tester's inputs, timed against
clk_core with no minimum delay in the scan modes, came to 86 buffers (9.4 ns at the slow corner)
on ``spi_sclk``. That broke the 9.775 ns bound of the same input in func by 0.94 ns, and the
recovery of ``u_core/u_rst_core/stage1`` from ``rst_n`` by 0.21 ns. The padding follows the clock
latency, which was 5.7 ns. With the trunk's buffers 800 um apart (see the clock-tree record) it is
2.9 ns, and every mode passes.

=====================================  ==========  ==========  ================================
Layout                                 Setup ns    Hold ns     Sign-off slack, electrical
=====================================  ==========  ==========  ================================
first route, placement estimates       +0.963      +0.036      pass, pass
tree bound 0.25 ns, placement est.     +0.979      -0.546      fail (scan_in[1], 6 items), pass
tree bound 0.25 ns, global-route est.  -0.939      +0.039      fail (spi_sclk, rst_n), pass
trunk at 800 um, global-route est.     +0.927      +0.023      pass, pass
=====================================  ==========  ==========  ================================

The worst setup path is the read of a transform bank into its output register, as at placement.
Hold at 0.023 ns is thin, at the fast corner in func. Hold buffers are 995 cells, 1.22% of the
standard-cell area.

Not settled: the router's extraction on pad nets, so the hand-off SPEF files carry the same
1.5 pF on every pad net, and one extraction serves all three corners in them.
