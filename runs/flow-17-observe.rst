Macro inputs observed in scan: the layout of release 2.0
========================================================

Run flow-17 laid out the RTL of commit a7b6912, in which each SRAM wrapper's
read register captures an XOR compaction of its macro's inputs while
``test_mode`` is high, in the outline, macro places, pin sides and power grid
of release 1.1. It was built in ``build/r2`` with 8 threads from the flow of
commit 17125d1 and signed off there. The runs that failed on the way are
described first.

Placement and the read path
---------------------------

The new stage ``2_observe`` put each signal's macro pins and its compaction
input on one net behind a head buffer, or on a chain of buffers that ends at
the compaction input where a signal drives more than seven pins, and kept
repair off those nets::

  macro inputs: 853 head buffers, 293 chain buffers, 142 buffers of synthesis removed
  macro inputs: 45 enable pins behind a test_mode gate, unobserved in scan

Placed timing met setup (WNS 0) as in release 1.1. Synthesis folded the
test-mode select into the read register's load gate (``a22oi`` and
``o21ai`` where release 1.1 had ``a22oi`` and an inverter), so the SRAM read
path kept its slack:

.. table:: SRAM read path, placed, ideal clocks, func slow (macro clock to ``rdata``)

   ============= ============= =========
   wrapper       release 1.1   flow-17
   ============= ============= =========
   ``u_cap_u``   +1.051 ns     +1.210 ns
   ``u_bank0_u`` +1.029 ns     +1.017 ns
   ``u_spec_l``  +1.137 ns     +1.172 ns
   ``u_replica`` +1.134 ns     +1.200 ns
   ``u_grid0``   +1.148 ns     +1.210 ns
   ============= ============= =========

Failed runs
-----------

The first global route left one track of overflow at the replica's pin row
and 74 pins over the macros' 0.6 ns slew limit at the global routes'
estimate, up to 1.30 ns at ``u_grid0``'s ``A_BM``. Global placement had put
the head buffers between their source and their pins, up to 900 um from the
macro (``u_grid0/observe_head_502`` at y = 754 um, its pins at 1,648 um), and
repair may not buffer the nets behind a head. The detailed placement step now
moves every head and chain buffer to the middle of its loads, so the long wire
lies ahead of it, and the hold stage sizes them until the slew at their loads
is under 0.4 ns. The slew violations then were those of release 1.1 (the
output pads and the clock pad, listed in sign-off's configuration), and the
overflow was gone.

The project's new observation check (``flow/check_observe.py``) then found a
clock leaf buffer, ``clkbuf_leaf_2__015_``, that drove nothing. The tree step
feeds each falling-edge inverter from the level of the tree whose fall
arrival fits, which can leave a leaf buffer without a load. The same check
finds three such cells in the release 1.1 layout. The tree step now removes
leaf buffers left without a load, and the ones that fed only them (two here).

With those two buffers gone, global routing again left one track over, at the
replica's west corner and then, after the repair's incremental route, under
``u_bank1_u``'s pin row. The router reported free tracks at both, over its
adjusted capacity. 150 rounds in place of 50 changed nothing, and a Metal3
reserve of 0.45 moved the overflow from one pin row to the other. The chains
add about three tracks along each pin row on Metal3, and with a reserve of 0.4
there the route ended with none.

Hold into the macros
--------------------

The stage ``7_macro_hold`` pads hold ahead of the heads in each mode, before
any other hold repair, to 0.1 ns at the placement estimate. Only the mbist mode
needed it::

  macro hold mbist: 300 delay cells added, 0 heads under 0.10 ns, 0 of them held back by setup
  macro hold shift: 18 head and chain buffers sized up

Repair at global route and in the ECO rounds added more hold buffers into
the macros, which lie ahead of the heads, since the nets behind them are kept
from repair. The ECO converged in its first round of each mode::

  eco func: setup 0.915 hold -0.017    (138 hold buffers)
  eco func: setup 0.915 hold 0.087
  eco shift: setup 6.657 hold 0.109

Sign-off
--------

``signoff run signoff/pinafore.toml -D layout=build/r2`` passed 29 checks and
failed one, ``record``, whose figures were those of release 1.1::

  fail setup_slack_ns: 0.90019, recorded as 0.50812 (within 0.196)
  fail synth_cells: 34051, recorded as 32724 (within 654)
  fail wire_length_um: 2.8524e+06, recorded as 2.5744e+06 (within 5.15e+04)

``runs/signoff.csv`` took this run's figures. The worst setup path is an SRAM
read, ``u_bank0_l`` ``A_DOUT[6]`` to ``rdata[6]`` (+0.900 ns, func, slow):
7.896 ns from the macro clock, 0.104 ns in ``a22oi`` and 0.193 ns in
``o21ai``. The worst hold path runs into ``u_spec_u``'s ``A_WEN`` (+0.087 ns,
func, fast). Mutants: 27 of 30 caught; the survivors are the two of
``runs/verif-04-mutant-survivors.rst`` and one in the compaction, worked
through in ``runs/verif-05-observing-wrappers.rst``. DRC, LVS and antennas
were clean.

The project's own scripts on the same layout passed: clock skew at most
0.366 ns (clk_core, slow), clk_core clock slew at most 0.163 ns against the
0.18 ns that the check now allows (0.2 ns less 20 ps), hold buffers 2.57% of
cell area, IR drop 0.882% at 1.25 times 71.7 mW, utilization 55.25%, core
signal layers, and the observation check::

  macro inputs: 2935 pins observed in scan, 45 enable pins behind a test_mode gate, 11 macros

The hold-buffer check counted only hold buffers named at the top level until
this run. Release 1.1 had 3,189, not 1,183, at 3.87% of cell area.

.. table:: Before and after

   ====================================== ============== ==============
   figure                                 release 1.1    flow-17
   ====================================== ============== ==============
   cells after synthesis (sign-off)       32,724         34,051
   cell area                              608,374 um2    611,574 um2
   utilization                            55.19%         55.25%
   wire length                            2,574,390 um   2,852,400 um
   setup slack, func slow                 +0.508 ns      +0.900 ns
   hold slack, func fast                  +0.075 ns      +0.087 ns
   clk_core clock slew, slow              0.197 ns       0.163 ns
   clk_core skew, shift slow              0.329 ns       0.366 ns
   hold buffers                           3,189, 3.87%   1,730, 2.57%
   power (sign-off window)                70.41 mW       71.71 mW
   IR drop at 1.25 times, VDD             0.906%         0.882%
   global-route overflow                  0              0
   macro input pins observed in scan      0              2,935
   ====================================== ============== ==============

Not run on this build: the kit's extra DRC rules (run separately on the same
GDS) and ``make patterns`` (run in the release run).
