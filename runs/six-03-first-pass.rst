Six-bin derivative: first full pass
===================================

The first pass ran every stage of release 2.0's flow on the derivative, from its synthesis to the
filled GDS and its hand-off views (``make pinafore6-handoff``, commit ac818c0, eight threads), with
the band floorplan of ``runs/six-01-synthesis-floorplan.rst`` and the global route of
``runs/six-02-global-route.rst``. Two stages are new for this level:

- ``scan_en`` is timed in capture mode from the first layout, by revision B's capture constraints
  (0 to 16 ns after ``clk_core``). A stage after the clock tree puts six ``sg13g2_dlygate4sd3_1``
  behind its pad, ahead of its buffer tree, and checks its hold at both corners on the built tree
  with estimated wires:

  ::

    scan enable fast: hold -1.143 ns, setup 20.125 ns      (the built tree, no delay)
    scan enable slow: hold -2.281 ns, setup 15.175 ns
    scan enable: 6 sg13g2_dlygate4sd3_1 behind u_pad_scan_en, the farthest 57.6 um from its pin
    scan enable fast: hold 0.421 ns, setup 18.380 ns
    scan enable slow: hold 1.427 ns, setup 10.905 ns

  The count was set on the layout before the channel blockage (hold -1.203 and -2.384 ns without the
  chain, +0.337 and +1.258 ns with it), and kept.

- The band's channel between ``u_grid2`` and ``u_replica`` gets the soft placement blockage of the
  rows' channels.

The detailed router ended with no violation, antenna repair left none, and the timing ECO on the
routed database ended at +0.799 ns of setup and +0.093 ns of hold by the flow's own extraction.
A second build of the same commit gave the same DEF (md5 021cdb11).

Sign-off of the first pass
--------------------------

``signoff run signoff/pinafore6.toml`` (without the release bars, six jobs) on that layout passed 22
checks, among them every layout and timing check (slack in all four modes at all three corners,
electrical, clocks, routing, antenna, DRC, LVS, equivalence and the RTL check of the final netlist,
crossings). It failed the checks that run the chip bench, because revision B's bench still expected
revision B's identity:

::

  fail run/test=workload: BENCH FAIL: test workload, 1 errors, after: ERROR at 6.254 us:
    ID after rst_n (register 0x00): got 0x50414306, expected 0x50414302
  SIGNOFF FAIL pinafore6 (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim,
    power, ir, goals, record

The derivative's own benches (``runs/verif-07-six-bins.rst``, commit 0fc6020) then fixed every
bench-dependent failure without a change to the RTL or the layout. The second run on the same
layout (``build/signoff/pinafore6-pass2``, commit 0fc6020) passed 29 checks and failed only
``record``, for want of the level's rows in ``runs/signoff.csv``:

=========================================  ============================  ======================
figure (second run)                        derivative                    release 2.0 (2.3 run)
=========================================  ============================  ======================
setup slack, worst of all modes            +0.791 ns (func, slow)        +0.900 ns
hold slack, worst of all modes             +0.089 ns (func, fast)        +0.087 ns
``scan_en`` hold in capture (own report)   +1.124 ns slow, +0.339 ns     untimed
                                           fast; setup +13.053 ns
bench_block_cycles                         91,929 (goal 102,300)         65,085
power on the workload (typical)            72.37 mW                      -
static IR drop at that power               0.52% (VDD), bar 1.6%         -
cells after synthesis                      35,022                        34,051
utilization, routed                        55.07%                        55.25%
timed endpoints, exceptions                46,929 and 20                 -
coverage, lines and branches               99.0%, 99.2%                  -
mutants, all and control                   28 of 30, 20 of 20            -
wire length                                2.966 m                       -
=========================================  ============================  ======================

``scan_en``'s figures come from ``make pinafore6-scan-enable``, which times it in capture mode on the
final database with the sign-off run's parasitics; capture's worst hold in sign-off (+0.094 ns at the
fast corner) is a path from ``rst_n``. The project's own checks on the same layout: skew per domain at most 0.362 ns (``clk_core``, shift and
capture, slow), clock slew at most 0.173 ns on the ``clk_core`` tree against 0.18 ns, idle power
8.8% of full load (3.101 of 35.408 mW), every output pad timed at 10 pF with +3.206 ns or more
(``busy``, function), the scan shift through all eight chains (542 and 543 flops) and the
four-state reset simulation pass, and the memory test on the final netlist passes with every macro
good, fails only bit 11 with a stuck bit in ``u_grid2``, only its own bit with one in ``u_cap_l``,
``u_bank0_u`` and ``u_spec_l``, and sets all 12 fail bits with ``test_mode`` high from three random
chain states. The final netlist is proved equal to its synthesis.

``make pinafore6-patterns`` gave 1,831 patterns with 98.58% stuck-at test coverage (98.75%
collapsed) and no miss in the event simulation of every pattern.

Not run in this pass: the release bars (``--release``), which need the record rows first, and
the kit's extra DRC rules.

A rebuild of the stages after the clock tree at two threads, started by an edit of the hold report's
script, gave a different DEF (md5 1c990283). The whole flow at four and at eight threads gives md5
021cdb11, which the sign-off runs above read, and CI and the release runs use four. The memory test's planted-fault runs on the
final netlist overlapped that rebuild, so some of them may have read its netlist; the clean-checkout run
repeats them.
