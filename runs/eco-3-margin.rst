ECO of revision B with margin
============================

Release 2.1's revision B held +0.057 ns of setup slack into ``grid_sum[29]``,
behind two ripple-carry adders of about 30 gates, and its derivation copied
the register file's whole read multiplexer (642 cells added, 238 removed).
This ECO makes the same function again on the same start database, release
2.0's routed database ahead of fill. The runs below are in the working build
at 8 threads, and each decided something; the ECO's layout takes about four
minutes from the derivation to the GDS.

Derivation
----------

The patch now adds both cells and the running sum in one row of full adders
and a 30-bit Sklansky prefix adder. A sequential equivalence proof (Yosys
``equiv_induct``) holds the new ``combine`` equal to release 2.1's, and
fails on a copy with one carry term broken.

The derivation builds the read terms of E5 from the SPI's ``reg_read`` and
``reg_addr`` flops and ORs one term a bit onto the start's D nets. Its first
run, on commit e557ae6::

  changed pins 32: 1 by or, 30 by read select, 1 by xor
  cells added 327
  cells removed 0
  cells copied from the new synthesis 256, by unit: u_core/u_combine 256
  dead start cells by unit: none
  proved by the solver in round 1: 43 matched nets and 122 changed or new pins

Placed stage, first derivation. ``flow/eco/placed.tcl`` timed the placed
edit before repair::

  eco placed: 30 new flops, setup into them -0.838, out of them -0.838, hold out of them 0.333

The worst path ran from ``grid_sum[3]`` through 36 gates into
``grid_sum[29]``: synthesis had folded the prefix adder back into a chain,
since with ideal clocks the chain fit the period. The ECO stopped there, as
the plan asks. The fix is a constraint of the ECO's synthesis alone,
``eco/grid_sum/synth.sdc``, which gives the paths into ``grid_sum`` 4.0 ns;
the signed-off constraints are unchanged. The second derivation (commit
deafa49) added 355 cells, and the placed stage read::

  eco placed: 30 new flops, setup into them 2.786, out of them 4.458, hold out of them 0.345

A make rule now stops the ECO after placement when a path of the new flops
has less than 2.0 ns. The two ``ID`` bits then took two gates each on their
start paths, a clear or set and the AND-OR term. The third derivation (commit
1797548) forms each term off the start's path, so every changed read bit
passes one new gate: 356 cells added, none removed, nothing in ``u_regfile``
dead. Its bounds, written by the derivation and committed before its first
layout stage, are 477 added (356, one clock leaf buffer and 4 repair cells for
each of 30 flops) and 60 removed (scan-path buffers and inverters that the
restitch frees; it freed 38 in release 2.1).

Layout
------

The stages of the third derivation::

  eco legalize: 356 cells, mean move 23.1 um, worst 141.3 um, 154 over 20 um
  eco clock: 30 flops on 24 existing leaves, 0 on a new leaf buffer, 0 clock cells added
  restitch: pieces in the order 7 3 4 5 2 0 6 1, 30 flops added, 4271 in 8 chains of 533 to 534, 5 of 5 lockup latches
  eco scan: 77 scan pins moved, 12 of them onto a kept buffer chain, 38 buffers removed
  eco repair mbist: 464 ECO cells, setup 0.865 hold 0.105
  eco route: 3 gcell edges over their adjusted capacity after global routing
  eco route: 0 violations after detailed routing
  eco timing func: setup 0.914 hold 0.074

``signoff run signoff/pinafore_grid_sum.toml --release`` on this layout in
the working build passed 30 checks and failed only ``record``, whose recorded
setup slack was still release 2.1's +0.057 ns; the figures were then written
with ``--record``::

  PASS  frozen       11 of 11 items passed, 244 s
  PASS  goals        7 of 7 items passed, 0 s
  goals: cells_added 464 (at most 477), cells_removed 38 (at most 60), cells_moved 0, setup_slack_ns 0.90009 (at least 0.8)
  figures: setup_slack_ns=0.90009 hold_slack_ns=0.074367 synth_cells=34428 cell_area_um2=6.1705e+05

The worst setup path is release 2.0's SRAM read path again. The worst path
into the new flops, as sign-off reads it (func, slow), is 13 gates of adder
behind one buffer::

  3.780 ^ u_core/u_combine/write_data[31]$_DFFE_PP_/Q (sg13g2_sdfrbpq_2)
  4.698 ^ fanout9497/X (sg13g2_buf_1)
  5.165 v u_core/u_combine/eco_grid_sum_cell_301/X (sg13g2_xor2_1)
  ...   (11 more gates)
  9.606 v u_core/u_combine/grid_sum[27]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
  2.693   slack (MET)

New paths
---------

``make eco-new-paths`` times the new flops and every start path that the
edit lengthens on each layout's sign-off parasitics (release 2.0's from a
slack run of its own layout)::

  mode     corner     into   out of to reg_rdata
  func     slow     +2.693   +3.606       +7.682
  func     fast     +0.149   +0.203       +0.203
  shift    slow    +15.268  +33.832      +37.907
  mbist    slow     +2.693   +3.606       +7.682

The new flops meet the +2.0 ns target in every mode, and hold from
``grid_sum`` into ``reg_rdata`` is +0.203 ns at the fast corner. The
lengthened start paths miss their target: 124 of 128 lose more than their new
gate (its delay and the change of the register's setup time), by up to
0.187 ns (``reg_rdata[2]``, +5.840 ns in release 2.0, +5.454 ns here, gate
0.200 ns). The start logic itself is unchanged. New wires run beside its
wires in the register file: one read net (``u_regfile/_0202_``) goes from
15 fF, nearly all to ground, to 28 fF, 19 fF of it coupling to a grid sum
output and a repair buffer's net. Twice the spacing on the new nets was tried
in the route stage and overflowed the incremental global route every time::

  all 613 nets, Metal2 to Metal5      35 gcell edges over
  all nets, Metal4 and Metal5 only   163 edges over
  nets over 60 um                    274 edges over
  nets over 100 um (156 nets)         87 edges over
  nets over 200 um (86 nets)          11 edges over

The route stage accepts five edges a track over, so the rule was dropped,
and the miss stands in ``signoff/pending``. Every such path keeps +5.3 ns or
more in function; the TAP's are timed on ``tck``.

Correlation
-----------

``make eco-correlation`` lists the ten worst setup paths as sign-off read
them and as the flow's timer reads them, on its own extraction and on
sign-off's (the extraction and timer columns split the difference)::

  mode      sign-off      flow difference extraction   timer  endpoint
  func        +0.900    +0.926     +0.026     -0.004  +0.030  u_bank0_l/rdata[6]
  func        +0.910    +0.926     +0.016     -0.010  +0.026  u_bank0_u/rdata[6]
  func        +0.920    +0.959     +0.039     -0.008  +0.048  u_bank0_u/rdata[11]
  func        +0.920    +0.953     +0.032     -0.011  +0.043  u_bank0_u/rdata[15]
  func        +0.925    +0.925     +0.000     -0.018  +0.019  u_cap_l/rdata[8]
  func        +0.926    +0.952     +0.026     -0.010  +0.036  u_bank0_u/rdata[7]
  func        +0.926    +0.967     +0.040     -0.008  +0.048  u_bank0_u/rdata[10]
  func        +0.927    +0.928     +0.001     -0.004  +0.005  u_bank0_l/rdata[22]
  func        +0.927    +0.966     +0.039     -0.008  +0.048  u_bank0_u/rdata[4]
  func        +0.930    +0.981     +0.051     -0.006  +0.057  u_bank1_u/rdata[30] *

All ten are SRAM reads of release 2.0. One differs by more than 50 ps, and
its difference lies in the timers, not in extraction: on sign-off's own
parasitics the flow's timer still reads it 57 ps better. Sign-off's report
of the worst of them shows where: at the macro's ``A_DOUT[6]`` sign-off has a
slew of 0.108 ns and 0.297 ns to the flop, the flow's timer 0.143 ns and
0.266 ns, with the same 32.7 fF on the net. The macro's output stage is
calculated differently, and the flow reads SRAM read paths 20 to 60 ps
optimistic. The clock and flop figures agree within 5 ps.

Not run here
------------

Revision B's pattern set ran in the working build (98.58% test coverage,
1,644 patterns); its simulation and fault injection, and the other targets,
are those of the release run (``runs/release-2.2.rst``).
