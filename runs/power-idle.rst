Idle power against full load
============================

``verify/power_idle.py`` runs the workload test of the testbench on the netlist of a layout, in
Verilator with ``tests/power/dump_top.sv`` as its top, and dumps two windows that the bench
prints: both transform paths running (``load_from_ns`` to ``load_to_ns``, 550 us) and capture
alone after the search (``idle_from_ns`` to ``idle_to_ns``, 200 us). OpenROAD then reads the
layout, the typical Liberty (1.20 V, 25 C, since the target names no corner) and each window's
activity, and sums the sequential, combinational and clock groups of ``report_power``. Macros
and pads are left out, but the core nets that the input pads drive are counted, since on a
placed layout they stand in for the clock tree. ``make power-idle`` runs it on the final layout
at sign-off, and ``make power-idle-placed`` on the placed one.

Both layouts came from one flow run on the checkout at commit 3267cfd (placed DEF md5
15d0c88d, final DEF md5 64e8d26c). The netlist simulation passed the workload test, with the
windows at 9,612,817 to 10,162,817 ns and 11,600,687 to 11,800,687 ns, and every pin but the 40
bond pads had activity.

==================  ===============================  =========  ========  =====
layout              parasitics                       full load  idle      ratio
==================  ===============================  =========  ========  =====
placed              estimated from the placement     26.46 mW   5.03 mW   19.0%
routed and filled   extracted (platform rcx rules)   37.07 mW   6.54 mW   17.6%
==================  ===============================  =========  ========  =====

Both are over the 15% of the specification, so the check fails. The routed ratio is lower only
because the gated branches' trees add to full load (6.96 mW of clock group against 0.78 mW at
placement).

Cause
-----

The idle power is the clock power of registers on ``ck_aon`` that hold their value. Of the 1,438
registers clocked in the idle window, 697 never change, and they take 2.88 of the 4.36 mW
of register power::

  module        registers  clocked  output still  with enable  idle mW  of which still
  u_capture           304      304            53          223    1.130           0.238
  u_regfile           235      235           235          227    1.054           1.054
  u_sequencer         201      201           201          196    0.903           0.903
  u_fifo              342      342            21          316    0.426           0.053
  u_spi                59       59            59           48    0.268           0.268
  u_cap_l/u_cap_u      68       68            68           66    0.307           0.307

On the routed layout the clock trees add 1.96 mW in idle (30% of it). The ``clk_core`` tree
ahead of the gates, which is ``ck_aon`` with the trunk to the four root gates, takes 1.76 mW of
that, and the sample clock's tree 0.17 mW. The transform paths, the combine and the grid
draw nothing in idle (their gated clock outputs are still, which the check verifies).

The plan loads the regfile's registers through inferred clock gates, but synthesis inferred
none: its log says ``SEQ-011 ... no clock gates: no enable can be taken``, and the netlist holds
only the four root gates. A trial synthesis with clock gating over the whole design put 91 gates
into the SRAM wrappers and none into the regfile, the sequencer, capture or the SPI slave, and
reported 75 enables as late or untimed.

Fix
---

The dependable fix is in the RTL: ``clock_gate`` instances at the unit level on ``ck_aon``, so
that the held registers and their tree leaves stop. An estimate on the placed layout, with each
register clocked only where its output changes and 4.5 uW for each added gate, gave 15.9% for
the regfile alone (the plan's intent), which is not enough, and 13.1% with the sequencer too.

Commit ea64b5e put gates of this kind into the RTL: the regfile, the sequencer,
capture and the FIFO's read data now sit behind ``clock_gate`` instances whose enables cover
every load condition. A copy of commit 5c6e0b8 (``git archive``) was taken through the flow to
the filled layout in a folder of its own (placed DEF md5 7f1f5897, final DEF md5 bd123e3a), and
the check passes on both:

==================  ==========================  =========  ========  =====
layout              RTL                         full load  idle      ratio
==================  ==========================  =========  ========  =====
placed              3267cfd, root gates only    26.46 mW   5.03 mW   19.0%
placed              5c6e0b8, unit gates         23.91 mW   1.82 mW   7.6%
routed and filled   3267cfd, root gates only    37.07 mW   6.54 mW   17.6%
routed and filled   5c6e0b8, unit gates         33.95 mW   2.94 mW   8.6%
==================  ==========================  =========  ========  =====

On the routed layout with the fix, the idle power is led by the clock trees (1.26 mW, 43%), the
FIFO (0.33 mW), the front end on the sample clock (0.32 mW), the SPI slave (0.27 mW, not gated)
and the capture RAM wrappers' read registers (0.31 mW, not gated). Gating the last two would
add margin if the clock trees grow.

Checks that the script refuses
------------------------------

``make power-idle-refuses`` spoils the placed run's inputs with ``tests/power/bad_inputs.py``:
the windows swapped, the idle window cut to one instant, a missing layout, and the activity of a
netlist copy whose four root gates have their enables tied high. Every case failed as it
should::

  power-idle: FAIL u_core/u_cg_path_u/u_cell/GCLK toggles in the idle window (9.67e+07 per second)
  power-idle: FAIL idle power is 525.7% of full load, over 15%
  power-idle: FAIL the idle window is empty (0 ns, 1001 changes)
  power-idle: FAIL cannot read build/power/bad/missing.def
  power-idle: FAIL u_core/u_cg_grid/u_cell/GCLK toggles in the idle window (1.502e+08 per second)
  power-idle: FAIL idle power is 48.0% of full load, over 15%

Open points
-----------

The routed figures use the script's own extraction with the platform's rules, as the hand-off
views do, and not sign-off's SPEF. The netlist is simulated without delays, so glitch power is
not counted. Verilator dumps the testbench's signals too, which the power tool ignores. The
layouts with the fix were built in a copy of the checkout and not by the project's own flow
run, which still holds the layouts without it, so ``make power-idle`` will pass only once that
run is repeated.
