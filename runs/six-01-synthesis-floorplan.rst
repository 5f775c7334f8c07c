Six-bin derivative: first synthesis, floorplan and placement
============================================================

The derivative's sources are revision B's with its own patch (six bins on ``pinafore_chip``, its ID and
IDCODE), written by ``make pinafore6-src``, and synthesized by the flow's own script as release 2.0's
RTL is. All figures below come from ``make pinafore6-timing`` at commit 625a2c9 (eight threads), beside
release 2.0's placement rebuilt from the same commit in a scratch folder.

Synthesis
---------

=========================  ===========  ===========  ==============
figure                     release 2.0  revision B   derivative
=========================  ===========  ===========  ==============
cells (synthesis report)   34,086       34,463       35,058
cells in units             34,011       34,388       34,982
registers                  4,307        4,337        4,407
=========================  ===========  ===========  ==============

Revision B's column is the ECO's own synthesis, with its 4.0 ns budget on the grid sum. The derivative
adds 594 cells to it: 504 in ``u_grid2``'s wrapper (its collar and the compaction that observes its
inputs), 90 of glue in ``acq_core`` and a few dozen spread over the units. ``combine`` stays at 5,820
cells, since its grid select and read-modify-write already follow the bin count. The cell setting of the
locked limits is 62,000, so the size check's bar (1.5 times that) is far off.

Floorplan
---------

The floorplan script derives the outline from this netlist with every flop counted as its scan twin, as
for release 2.0, and places ``u_grid2`` a 60 um channel west of ``u_replica``, both centred on the
middle band.

::

  floorplan: no frozen outline, core height 1765.26 um derived at 54%
  floorplan: cells 567405 um2, macros 2920711 um2, core 3656.64 x 1765.26 um, die 4387 x 2497 um
  floorplan: u_grid2 in the band, corridors of 377.92 um at least
  floorplan: u_replica in the band, corridors of 377.92 um at least

The plan's estimate was a core of about 1,766 um and a die of about 4,387 x 2,498 um, with corridors of
about 378 um. Release 2.0's corridor beside the replica measures 304.04 um by the same rule (the gap to
the row macros above and below). The floorplan check passes at global placement with utilization
54.40%, eight chains of 542 to 543 cells, and a lockup latch at every change of clock branch. The same
check run with release 2.0's band refuses the layout (``macros outside the plan's rows and band:
['u_grid2']``).

Placed timing
-------------

Slow corner, ideal clocks, 5% on-chip variation and the 0.3 ns setup uncertainty:

=====================  ===========  ==========
worst slack, ns        release 2.0  derivative
=====================  ===========  ==========
clk_core, setup        +1.017       +0.867
smp_clk, setup         +23.781      +23.781
hold, before the tree  -0.323       -0.359
design area, um2       3,233,601    3,515,152
utilization            55%          54%
=====================  ===========  ==========

The derivative's worst clk_core path is 0.150 ns closer to the period than release 2.0's, within the
margin that routing kept for release 2.0, so the band floorplan of the plan was taken to routing
without trying the two rows of six.
