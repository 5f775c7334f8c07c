Lengthened start paths of revision B
====================================

Release 2.2's own check of the ECO (``make eco-new-paths``) failed: 124 of
the 128 start paths that the edit lengthens, into ``reg_rdata`` and the
IDCODE bits in four modes, lost more than their one new gate, by up to
0.188 ns (``reg_rdata[2]``). This record follows the fix on the same start
database with the same edit. Every trial below ran in the working build at 3
to 5 threads, each in a folder of its own (``ECO_BUILD=build/trial-NAME``),
from the ECO's derivation to the GDS, and was judged on sign-off's
parasitics of its filled layout (``signoff run signoff/pinafore_grid_sum.toml
--only parasitics``), with release 2.0's side read from the release 2.2 run.

Coupling report
---------------

``make eco-coupling`` (``flow/eco/path_nets.tcl`` and
``flow/eco/coupling_report.py``) lists, for the worst path through each
changed pin's start net, every net on it with its state (new, pins changed,
rerouted or unchanged), its capacitance in both sign-off extractions, and each
neighbour whose coupling to it rose, with the layer and the length that the
two wires run on adjacent tracks. Its summary on release 2.2's layout::

  lengthened paths: 32; nets on them: 230
  unchanged start nets whose coupling rose by 0.1 fF or more: 32
  capacitance added over all paths on new nets: +89.4 fF (a net counted once a path)
  capacitance added over all paths on pins changed nets: +146.8 fF (a net counted once a path)
  capacitance added over all paths on rerouted nets: +35.9 fF (a net counted once a path)
  capacitance added over all paths on unchanged nets: +75.6 fF (a net counted once a path)
  rise on unchanged start nets from new neighbours: 63.26 fF (counted once a path)
  adjacent runs beside unchanged start nets on Metal5: 338.4 um

The worst case is the read net ``u_regfile/_0202_`` on ``reg_rdata[2]``'s
path, which went from 16.8 fF to 31.4 fF::

  u_core/u_regfile/_0202_   unchanged   31.39   16.76   21.52    0.07
    + 11.03 fF from net9200 (new): Metal5 87.8 um
    + 10.42 fF from eco_grid_sum_0___DFFE_PN0P (new): Metal5 83.0 um

``grid_sum[0]``'s output and a repair buffer's net ran on both neighbour
tracks of its Metal5 segment for some 85 um. The report also shows a second
cause, which the plan did not name: the select of E5 is built from the SPI's
``reg_addr`` flops, which launch almost every lengthened path. Their nets
gain the select's loads and are routed anew, and repair buffered one of them
(``fanout9502`` on ``reg_addr[3]``, whose fanout went past eight). On
``reg_addr[6]`` the net went from 19 fF to 30 fF with pins, which costs
about 45 ps at its flop and 65 ps at the next gate on every path that starts
there.

Trials
------

Track reservation (``ECO_COUPLING=reserve``) reads the nets of release 2.0's
worst path through each changed pin from its own layout and extraction
(``build/eco/grid_sum/victims.txt``, 191 nets), and before the incremental
route puts an obstruction of one wire's width on each free neighbour track of
their segments (``flow/eco/reserve_tracks.py``), which comes off after
detailed routing. Repair's new buffers and inverters are kept out of the read
logic's area, the box round the register file's cells on those nets.
Layer separation (``ECO_COUPLING=layers``) holds the read gates' nets to the
two adjacent layers that those wires use least in that area (Metal4 and
Metal5: 1,111 and 1,623 um against 3,385 um on Metal3), by the router's
per-net layer range, and puts each read gate at its register. Start net
isolation (``ECO_ISOLATE=1``) gives each net of the changed registers' start
cones that the edit loads twice or more one buffer beside its own pin nearest
the new loads, which takes those loads, and keeps repair off every net of
those cones (758 nets, 9 buffered).

.. table:: Trials against release 2.2 (slow corner; excess is the loss beyond the new gate)

   ========== ============================== ======= ========== ========== ======== =========== ==========
   trial      fix                            paths   worst      median     GR edges coupling    new flops
                                             failing excess ns  excess ns  over     rise, fF    into, ns
   ========== ============================== ======= ========== ========== ======== =========== ==========
   r22        release 2.2                    124     0.188      0.078      3        63.3        +2.693
   reserve    reservation, every repair cell 128     0.151      0.127      4        11.6        +2.345
              kept out
   layers     layer separation               124     0.149      0.083      4        49.4        +2.671
   r2         reservation                    128     0.133      0.081      2        14.5        +2.522
   c1         reservation and layers         128     0.125      0.090      4        11.5        +2.453
   c3         r2, isolation on the paths     128     0.102      0.068      2        12.0        +2.555
   c4         c1, isolation on the paths     128     0.128      0.080      4        20.7        +2.595
   c5         r2, isolation on the cones,    128     0.100      0.070      0        1.2         +2.654
              buffers at the driver
   c6         c5, buffers beside a pin       128     0.098      0.065      0        2.8         +2.645
              chosen too early
   c7         c6, gates at their registers   120     0.093      0.068      4        3.6         +2.590
   c8         c5, buffers beside the nearest 128     0.080      0.052      0        1.9         +2.514
              pin
   c9         c8, gates at their registers   124     0.109      0.061      4        3.6         +2.463
   ========== ============================== ======= ========== ========== ======== =========== ==========

"Coupling rise" is the rise on unchanged start nets from new neighbours,
summed over the paths. Every trial met setup (+0.914 ns) and hold (+0.072 to
+0.088 ns) at the ECO's own timing stage, and held hold into and out of the
new flops at the fast corner (+0.145 ns or more).

Two runs failed before a layout. Reservation first covered Metal2 too (1,559
obstructions): the detailed router left 74 shorts between obstructions and
pins or patches of other nets, since Metal2 is where the cells' pins are
reached, so Metal2 is left free. Layer separation first held every new net
with a pin in the area (507 nets) and left 8 gcell edges over capacity; it
now holds only the read gates' nets (100).

The first reservation trial kept every new repair cell out of the area,
gates that repair rebuilt from the edit's select included, which moved them
off the read logic and lengthened ``reg_addr[6]``'s net to 104 um (+12 fF).
Only buffers and inverters are kept out since trial r2. Reservation alone
(r2) cut the coupling of unchanged start nets from 63 to 15 fF, and layer
separation alone cut it to 49 fF with 4 gcell edges over. Their combination
(c1, c4, c9) never beat reservation alone, because read gates held to
Metal4 and Metal5 meet the reserved tracks there. Isolation made the
difference on the second cause, and only once its buffer went beside the pin
nearest the new loads after those were placed (c8; in c6 the pin was chosen
before the edit's cells had places): ``reg_addr[6]``'s net is 39 um and 24 fF with
pins, against 34 um and 19 fF in release 2.0, where a buffer at the flop gave
50 um. A test on release 2.0's database that kept the net's wire and only
added the buffer's pin gave the same 53 um as a rerouted net, so the router
routes such a net anew either way.

What stays
----------

Trial c8 is the release's (``ECO_COUPLING=reserve``, ``ECO_ISOLATE=1``): no
gcell edge over its adjusted capacity, 1.9 fF of coupling on unchanged start
nets, and every path within 0.080 ns of its new gate (median 0.052 ns). The
check still fails on all 128 paths, against its 5 ps tolerance. What is left
is the load of the select on the address flops: on ``reg_rdata[10]`` the
path through ``reg_addr[6]`` arrives 0.021 ns later at the flop's output
(0.019 to 0.024 pF) and 0.029 ns later at the new gate::

  release 2.0   0.019  0.126  0.420  3.680 v u_core/u_spi/reg_addr[6]$_DFFE_PN0P_/Q
  c8            0.024  0.140  0.441  3.702 v u_core/u_spi/reg_addr[6]$_DFFE_PN0P_/Q

One buffer input is about 2 fF, about 10 ps at that flop, so no route meets
the tolerance while the select is built from ``reg_addr`` (E5). The check
stays in ``signoff/pending`` with this figure, the three approaches and the
cause. Not tried: a select taken from another register, which would change
the edit and its bounds.
