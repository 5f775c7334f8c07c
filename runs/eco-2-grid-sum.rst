ECO layout of revision B
========================

Revision B's edit (run record eco-1) was laid into release 2.0's routed
database ahead of fill by the stages of ``flow/eco/`` (``make eco-layout``):
functional edit, clock leaves, restitch, repair per mode, incremental route,
extracted timing rounds, then release 2.0's own fill and GDS. Every stage runs
in seconds to a minute, and the whole layout takes about five minutes on
8 threads. Start cells are locked whenever the placer runs, and repair works
with every start cell and routed net held. The runs below decided something,
failed ones too; the figures are those of the runs named.

Runs that decided the flow
--------------------------

First layouts. Each new gate was placed at the mean of the cells of its own
unit that it connects to. Without free sites beside the new gates, global
routing left two gcell edges a track over, beside the copied read
multiplexer (3,232, 871 um). One free site each side of every new gate spread
the edit (mean move 18 um) and left nine grid sum flops beyond 60 um of any
clock leaf with a free slot. Two sites everywhere routed, but spread the
accumulator so that setup ended at -0.265 ns after repair. Two sites for the
register file's gates alone, one for the others, routed and met timing:
setup +0.138 ns by the flow's extraction.

Moved start cells. The frozen check found five start cells moved by up to
2.4 um: repair's own legalization moved neighbours of the buffers it added.
Every start cell is now locked while repair runs, and no start cell has moved
since. The new clock leaf buffer and its net had one name, which stopped
sign-off's netlist reader; they are now ``clkbuf_leaf_eco_grid_sum`` and
``clknet_leaf_eco_grid_sum``, after the tree's own names.

Equivalence. The first ECO sign-off passed every layout and timing check but
equivalence, with 13 ``reg_rdata`` bits that differed from the new
synthesis::

  FAIL  equiv        5 of 6 items passed, 1023 s
        fail registers: 13 of 4340 registers' next states differ from the synthesised netlist:
        u_core.u_regfile.reg_rdata[14], u_core.u_regfile.reg_rdata[16], ... and 8 more

Random simulation had taken 13 ``block_count`` bits as equal to XORs of those
bits with the counter's carry, which differ only when the 14 bits below are
all ones. A miter of the matched nets, solved by Yosys' SAT command, gave the
counterexample. The derivation now keeps every start net of equal signature as
a candidate, prefers a register's own output, and proves every match and every
changed pin with the solver before it writes the edit.

Clock reach and route. The corrected edit placed the flops differently, and
nine were again beyond 60 um of a free leaf; the reach is now 100 um, whose
wire adds about 20 fF to a leaf. Global routing then overflowed at other
edges. The router reports that the start's own routes already overflow their
adjusted edges by 15 tracks when they are loaded (GRT-1276), and that the one
to three edges the new nets leave over have free tracks (GRT-9010). Lower
layer reserves did not change that. The route stage now accepts up to five
edges a track over, and fails unless detailed routing ends with no violation
and every net wired. Joining the leaves whose clock arrives latest, to give
the accumulator a later capture edge, gained under 0.1 ns of estimated latency
and left 11 edges over with clock wires up to 77 um long, so it was dropped.
With two free sites beside the register file's gates and none elsewhere, the
layout routed with two edges a track over and no violation.

Own checks. The own checks of the first full ECO sign-off ran release 2.0's
make rules in the ECO's folder. make passes ``-o`` to no sub-make, so a nested
make rebuilt synthesis to stitch there and overwrote the ECO's chain listing;
the ECO stages then ran again from that listing (3,960 scan pins moved). The
rules from synthesis to detailed route and the listing's rule are now left
out in an ECO's folder. The ECO layout rebuilt from an empty folder gave the
same DEF as the one signed off, md5 ed54c3b5e31a8828cf033e229419653e: the
stages repeat exactly.

Dead scan-path cells. On that layout the macro-input observation check found
seven inverters that drove nothing::

  FAIL rebuffer6533 (sg13g2_inv_4): no output drives a load
  ...
  observation check: 7 failures

The restitch traced a scan pin's source through buffers only, so it took
paths through an inverter pair as changed (104 pins moved), and a moved pin
left the inverters of its old path without a load. It now follows inverter
pairs (72 pins moved) and removes every buffer and inverter that a moved pin
leaves without a load: 38 cells, which with the 200 dead cells exceeded the
removal bound of 225. The bound was restated at 260 before the signed-off run
(run record eco-1).

Timing. Each of these changes moved the accumulator's slack by up to 0.1 ns
through placement alone, since the path is about 30 gates deep: the flow's
extraction read it at +0.034, -0.034, 0.000 and -0.079 ns in turn. Joining
the leaves whose clock arrives latest among those at most 20 um further than
the nearest gained about 0.03 ns and is kept. Holding only the start's own
nets in the timing rounds, so that repair could rebuild the ECO's logic,
gave -0.001 ns by estimate but -0.133 ns once the changed nets were routed
and extracted, and was not kept. Sign-off's own extraction reads the path
0.13 ns better than the flow's.

The layout
----------

``flow/eco`` logs of the layout that is signed off (commit 78d06ac)::

  eco legalize: 517 cells, mean move 16.4 um, worst 152.2 um, 125 over 20 um
  eco functional: 517 cells added, 200 removed
  eco clock: 30 flops on 21 existing leaves, 0 on a new leaf buffer, 0 clock cells added
  restitch: pieces in the order 7 3 4 5 2 0 6 1, 30 flops added, 4271 in 8 chains of 533 to 534, 5 of 5 lockup latches
  eco scan: 72 scan pins moved, 12 of them onto a kept buffer chain, 38 buffers removed
  eco route: 1089 nets to route
  eco route: 0 violations after detailed routing
  eco timing func: setup -0.071 hold 0.080

The leaves that the flops joined hold at most six sinks, and no clock cell was
added. The restitch kept the hold padding of the moved scan paths where it
could: a pin whose source changed took over the buffer chain freed by
another, or kept its own with the chain's head moved. The global route of
this layout left no edge over capacity. The legalizer moved 125 of the 517
new cells more than 20 um from the middle of their neighbours, and one flop
152 um, because the area around the peak search and the register file is 60
to 90% full.

New leaf buffer. In the clean-checkout run of commit fe232af both
configurations gave SIGNOFF PASS, but the project's clock check failed on the
ECO: one flop had no leaf with a free slot within 100 um, and its new leaf
buffer, on branch net ``clknet_7_14__f_u_core__1429_`` with eight loads,
raised that net's slew from 0.163 to 0.196 ns::

  FAIL func slow clk_core: slew 0.196 ns at clkbuf_7_14__f_u_core__1429_/X (buffer/output) over 0.180 ns (0.2 ns less 0.02 ns)
  clock checks: 32 failures

A leaf's own net drives six sinks at most and keeps its margin, so a flop now
joins a leaf up to 200 um away before a leaf buffer is added. In this layout
every new flop joined an existing leaf, and the worst ``clk_core`` slew is
0.163 ns again.

Worst paths at sign-off (func), from the release 2.1 run::

  setup slow  +0.057 ns  write_data[1] -> grid_sum[29]   the accumulator, about 30 gates
  hold  fast  +0.081 ns  write_data[31] -> u_replica A_DIN[31]   release 2.0: +0.087 ns

The accumulator is the worst setup path of revision B. Synthesis built the
pair adder and the 30-bit sum as carry chains, so it is about 8.3 ns of logic
where the plan assumed 3 ns. The flow's extraction read it at -0.071 ns and
sign-off's at +0.057 ns; the ECO's repair, which may touch only the ECO's own
cells and nets, gained no more than a few picoseconds on it.
