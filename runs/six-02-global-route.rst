Six-bin derivative: global route
================================

The first global route of the derivative, on the stages of release 2.0 with its reserves (0.5 on
Metal2, 0.4 on Metal3, 0.05 above), left 214 tracks of overflow on 101 gcell edges and stopped. Every
edge lay between ``u_grid2`` and ``u_replica`` or at the replica's lower left corner, from x 3,180 to
3,255 um and y 1,040 to 1,220 um: the band's new 60 um channel had no placement blockage, so the placer
had filled it with logic, and the wires between the north and south corridors, which can pass the
band's east end only through that channel, met the wires of the cells inside it.

::

  [INFO GRT-9038] Overflow: 214 tracks on 101 gcell edges, 0 edges short of tracks.
  bbox = (3211.2000, 1080.0000) - (3218.4000, 1087.2000)   capacity:17 usage:23 congestion:6

Each idea was judged at global route, from placement on:

====================================================================  ======================  ==================
change                                                                overflow, first route   after repair
====================================================================  ======================  ==================
release 2.0's stages and reserves                                     214 tracks, 101 edges   not reached
soft placement blockage in the band's channel, as in the rows         1 edge                  2 edges
and Metal3 at 0.35                                                    1 edge                  3 edges
and a region reserve of 0.1 on Metal2 and Metal3 in the channel       67 tracks, 26 edges     not reached
and routability-driven global placement                               1 edge                  3 edges
Metal2 at 0.45 and Metal3 at 0.35, with the channel blockage (kept)   1 edge                  2 edges
====================================================================  ======================  ==================

The region reserve cuts capacity on top of the layer's reserve rather than lifting it, so it took
tracks away from the channel, and it was dropped. Routability-driven placement changed nothing at the
hot edges and was dropped too.

Two edges stay one track over after repair, each with free tracks: the vertical edge at the replica's
lower left corner, beside the channel's south mouth (capacity 12, usage 13), and a horizontal edge at
``u_bank1_l``'s pin row (capacity 23, usage 24), where repair adds hold buffers in front of the macro
inputs. The level's settings let global routing leave up to three such edges (release 2.0 allows
none), and the detailed router then finished with no violation:

::

  [INFO DRT-0199]   Number of violations = 493.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

Open: the allowance of three edges. Release 2.0's own record of its global route found the same corner
of the replica the tightest, where a track was also left over until its reserves were tuned.
