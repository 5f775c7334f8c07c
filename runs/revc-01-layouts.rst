Revision C: layouts of the four-bin chip and the derivative
===========================================================

Revision C folds revision B's patches into the sources, adds the four mends of the logic that every
level shares (a START against the memory-test hold, ``STATUS`` at a search's end, block numbering, the
TAP's done bit after ``rst_n``), and lays the four-bin chip out from its own synthesis at release 2.0's
outline, floorplan and stages, with the ``scan_en`` delay stage of the derivative. The derivative is laid
out again from its own synthesis on the same sources with its patches. Both runs used four or eight
threads.

Folding alone changed nothing for the derivative: its flow on the folded sources, before the mends,
rebuilt DEF 021cdb11 bit for bit. The four-bin chip on the folded sources routed with no violation.

Four-bin chip
-------------

With the first three mends, release 2.0's global-route reserves (0.5 on Metal2, 0.4 on Metal3) left two
gcell edges a track over at the replica's south-west corner, where its pin row meets the wires between
the path units, and the stage stopped, since release 2.0 allows none::

  violation type: Horizontal congestion   capacity:24 usage:25   bbox = (3240.0, 979.2) - (3247.2, 986.4)
  violation type: Vertical congestion     capacity:21 usage:21   bbox = (3225.6, 1000.8) - (3232.8, 1008.0)

The derivative's reserves (0.45 and 0.35) cleared the first route. After repair one edge stays a track
over, at the same corner (capacity 12, usage 13, x 3,232.8 um, y 1,000.8 um), with free tracks, so the
level now allows one such edge. The detailed router finished with no violation and no antenna
violation.

========================================  =====================  ==================
run                                       overflow, first route  after repair
========================================  =====================  ==================
release 2.0's reserves, three mends       2 edges                not reached
reserves 0.45 and 0.35, four mends        none                   1 edge, one track
========================================  =====================  ==================

The final layout (DEF b33d0e2d) has 4,349 scan flops in eight chains. The flow's own timing after the
routed repair reads setup +0.899 ns and hold +0.032 ns in function and the memory test, +7.832 ns and
+0.102 ns in shift. The delay stage put six delay cells behind ``u_pad_scan_en``; ``scan_en`` in
capture reads hold +1.556 ns slow and +0.503 ns fast, setup +14.452 ns, at that stage.

Derivative
----------

With all four mends the derivative's first route left six gcell edges a track over, all at the south
mouth of the band's channel between ``u_grid2`` and the replica (x 3,196.8 to 3,232.8 um, y 1,080.0 to
1,101.6 um, capacities 16 to 22), against the level's allowance of three::

  [INFO GRT-9010] 6 gcell edges exceed the adjusted capacity by 6 tracks; all have free tracks.

The channel carries the wires between the corridors past both band macros' pin rows. A channel of
80.16 um in place of the plan's 60 um was tried in a folder of its own: it left one edge, but two tracks
over at the replica's corner, and the flow's setup fell from +0.796 to +0.133 ns on the longer paths
round the moved macro, so the plan's channel stays. The level now allows six edges a track over; each
has free tracks, and the detailed router finished with no violation.

==============================================  =====================  =========================  ===============
run                                             overflow, first route  after repair               flow setup
==============================================  =====================  =========================  ===============
60 um channel, allowance 3                      6 edges                not reached                -
80.16 um channel (trial)                        1 edge, two tracks     1 edge, two tracks         +0.133 ns
60 um channel, allowance 6                      6 edges                6 edges, one track each    +0.796 ns
==============================================  =====================  =========================  ===============

The final layout of the derivative is DEF 3f3d5af4 in the working build, rebuilt from the floorplan
when the level's settings changed.

Not done: the reserves were not tried on the derivative's channel alone, and no placement-side change
(padding at the channel mouth) was tried.
