Global and detailed routing
===========================

Signals and clocks route on Metal2 to Metal5, with Metal1 left to the cells' pins. With the
reserves that the kit's notes give for Metal2, Metal3 and the layers above (0.65, 0.5, 0.15), the
global route ended with overflow at the pin edges of the macros, worst at the lower left corner of
``u_replica``, where the wires to the combine logic turn round the macro over 1,398 tie cells of
tied macro pins.

::

  [INFO GRT-9010] 21 gcell edges exceed the adjusted capacity by 27 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (2462.4, 1252.8) (2491.2, 1281.6) um: 107% of what detailed routing can fill
  bbox = (3225.6000, 1000.8000) - (3232.8000, 1008.0000)   capacity:17 usage:21

Each idea was judged at global route on the same placed database:

===========================================================  ==================
Change                                                       Overflow, tracks
===========================================================  ==================
reserves 0.65 / 0.5 / 0.15                                   27
Metal2 at 0.55                                               17
Metal2 at 0.6                                                21
Metal4 and Metal5 at 0.05                                    17
200 congestion rounds                                        21
one site of padding on every cell                            30
placement blockage beside the replica's corner               33
Metal2 reserve of 0.3 along the macros' pin edges            786
padding of 4 sites on the tie cells, with 0.5 / 0.5 / 0.05   3
0.45 / 0.45 / 0.1                                            3
0.4 / 0.4 / 0                                                2
0.5 / 0.5 / 0.05 (kept)                                      1
===========================================================  ==================

The kept reserves leave one track over the adjusted capacity on one gcell edge, with free tracks,
in the final run. The detailed router then finished with no violation in five rounds, in about
five seconds on eight threads, and antenna repair left none.

::

  [INFO DRT-0195] Start 0th optimization iteration.   Number of violations = 467.
  [INFO DRT-0195] Start 5th optimization iteration.   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

Not settled: the last track of overflow. The tie cells at the macro pins come from placement's
repair and would be better shared between pins.
