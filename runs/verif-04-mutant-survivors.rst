Surviving mutants of flow-16
============================

The sign-off run of flow-16 caught 26 of the 30 drawn mutants and 20 of 20 in
control logic. Four survived::

  survivor 11 (all): rtl/acq_core.sv:876: u_core.u_mbist.quiet stuck at 1
  survivor 15 (all): rtl/sram_1p_1024x64.sv:59: u_core.u_spec_l.bist_men_pin stuck at 1 in 'bist_men_pin & bist_ren', in the logic of u_core.u_spec_l.read_last
  survivor 16 (all): rtl/scan_gate.sv:8: u_core.g_grid1.u_grid1.test_mode stuck at 1 at pin B of u_core.u_scan_gate6.u_cell
  survivor 29 (all): rtl/xform_path.sv:144: u_core.u_path_u.kind_now[0] stuck at 0 in 'kind_now == FWD_FIRST', in the logic of u_core.u_path_u.cap_read_request

Each was worked through the RTL and the documents to find whether it changes
anything at the chip's ports. One does, and the bench now catches it. The
other three do not, and stay as survivors with the reasons below.

Mutant 11, caught
-----------------

With ``quiet`` held high the memory-test controller stops waiting for the
other units. This shows only when a search runs at the request: the march
then starts while the search's 16-cycle flush is still going, and ``done``
comes about 17 core cycles early. The ``bist`` run now takes the time at
which ``busy`` falls at the end of the flush, runs ``clk_core`` at 40 ns until
``done``, and reads the MBIST register at the last TCK cycle at or before
10,246 core cycles later, where ``done`` must still be 0 (4 + 10,240 + 3
cycles from the flush to ``done`` in Test Procedures, Memory test, less one
for the edge that drops ``busy``). At 9.775 ns the 17 cycles are shorter than
the two TCK cycles of the ``done`` synchronizer, hence the slower clock. On
the unmutated RTL ``done`` came 10,251 cycles after ``busy`` fell, and on the
mutant 10,234::

  ERROR at 531.317 us: memory test done within 10,246 core cycles of the end of the search's flush: got 1, expected 0

``signoff run --only design,bench,mutants,coverage`` then caught 27 of 30
(90.0%) and 20 of 20.

Mutants 15, 16 and 29, no effect at the ports
---------------------------------------------

Mutant 15. ``bist_men_pin`` is ``bist_men`` gated by ``test_mode``. The memory-test
controller sets and clears ``bist_men`` and ``bist_ren`` in the same
branches, and ``bist_ren`` is only ever high with ``bist_men``, so with
``test_mode`` low the mutated term equals the original. With
``test_mode`` high no memory test can be requested, since the test
procedures hold ``trst_n`` and ``tck`` low in test mode. The documents do
not say what a memory test requested in test mode would report.

Mutant 16. In the RTL every ``scan_gate`` has its chain input tied low, because the
chains are stitched after global placement, so ``scan_out[6]`` is 0
whatever pin B carries.

Mutant 29. The mutated compare is true for the first two pass kinds, so
the upper path also requests capture reads during forward passes 2 to 10.
In those passes the path advances in every running cycle anyway, the
capture unit serves a read only when no write is pending and never
changes its RAM for it, and the read data is used only in the first
forward pass. With the mutation applied and assertions off, as in the
mutant runs, all nine bench runs pass with the grid compared word for
word. With assertions on, capture's ``reader_starts_first`` assertion
fires, so the RTL's own check sees the extra reads, but no port does.

Not done: no test runs a memory test request with ``test_mode`` high.
