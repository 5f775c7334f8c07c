Global-route overflow and the sustained power
=============================================

Overflow under the TopMetal1 straps
-----------------------------------

Flow-13 and flow-14 left global routing with edges over the adjusted
capacity, and detailed routing started from that. The congestion report of
flow-14 named five gcells after the repairs, each 7.2 um square::

  Vertical congestion   capacity:2  usage:4   (1886.4, 763.2) - (1893.6, 770.4)
  Vertical congestion   capacity:2  usage:3   (2491.2, 1137.6) - (2498.4, 1144.8)
  Vertical congestion   capacity:5  usage:6   (3211.2, 1000.8) - (3218.4, 1008.0)
  Horizontal congestion capacity:21 usage:22  (2188.8, 770.4) - (2196.0, 777.6)

A vertical capacity of 2 in a gcell of 15 tracks means that something closes
most of Metal2 and Metal4 there. A query of the database in those gcells
found the same object each time: a TopMetal1 strap of the core mesh
(x = 1887.4, 2192.8, 2495.2 and 3210.4 um) and, at every Metal1 rail of its
net, a via stack from Metal1 up to it, 5.62 um wide on Metal2 to Metal5
(``via1_2_6000_440_1_14``, 14 cuts in a row). A stack every 7.56 um closes
every vertical track under the strap on Metal2 and Metal4. With a strap of
each net every 37.8 um, 16% of the vertical tracks of the core were closed in
this way, and where pin-dense logic sat under a strap (next to the bank
pins, in the combine unit, in the twiddle table) routing ran out.

The connection from the rails to TopMetal1 is now limited to four columns of
cuts (``add_pdn_connect -max_columns 4``), so each stack is about 1.6 um wide
and leaves 8 of the 12 tracks under a strap free. The global-route stage also
fails now when the router writes a congestion report, which it does only
where overflow is left. The same stage on the old grid stopped with::

  Error: global_route.tcl, 37 global routing left overflow, listed in build/flow/reports/8_congestion.rpt

.. table:: Global routing before and after

   ============================== ==================== ====================
   figure                         flow-14 (full stack) flow-15 (four cuts)
   ============================== ==================== ====================
   overflow of the first routes   19,407 tracks        15,626 tracks
   after the congestion rounds    7 tracks, 7 edges    0
   after the timing repairs       6 edges, 6 tracks    0
   detailed-route violations      0                    0
   ============================== ==================== ====================

Power window for the IR drop
----------------------------

The sign-off power of flow-14, 6.41 mW, averaged the whole workload run of
11.8 ms, resets and the waits between blocks included, while the standard
cells alone draw 33.80 mW at full load. The sign-off configuration now sets
the power window to the bench's ``load_from_ns`` and ``load_to_ns`` figures,
the 550 us of the first block in which both transform paths run. The macros'
power is part of the figure: the kit's SRAM Liberty gives an energy per
access and condition, 92 to 118 pJ for a 1024x64 read or write, and sign-off
counts it under ``macro_power_mw``.

.. table:: Sign-off power and static drop per rail, typical corner

   ============================ ============= ============== ==============
   run                          power         VDD drop       VSS drop
   ============================ ============= ============== ==============
   flow-14, whole run           6.41 mW       0.81 mV 0.067% 0.64 mV 0.054%
   flow-14, both paths running  70.05 mW      7.61 mV 0.634% 5.49 mV 0.457%
   flow-15, four-cut stacks     same window   8.64 mV 0.72%  6.32 mV 0.53%
   ============================ ============= ============== ==============

Of the 70.05 mW of flow-14's window, 37.07 mW are the macros, 18.80 mW the
registers, 8.15 mW combinational cells and 6.01 mW the clock trees. The
worst node lies by the pin edge of ``u_bank1_l`` at (1951, 771) um. At 1.25
times the power the drop is 0.90% on VDD for flow-15, against the
specification's 2%, so the grid needs no more metal and no more feed. The
narrower stacks cost 1 mV.

A hold miss that the ECO did not see
------------------------------------

Sign-off of flow-15 (run stopped after the checks below, in favour of
flow-16) passed everything but one hold path at the fast corner::

  FAIL  slack  82 of 84 items passed
    fail hold/func/fast_1p32V_m40C: -0.006394 ns (at least 0), u_core/u_path_l/bank0_waddr[2]$_DFF_P_/Q
         to u_core/u_bank0_l/u_macro/B_ADDR[2]; 1 of 10113 endpoints miss

The ECO rounds judged slack on the global routes' estimates, which gave this
path +0.096 ns, because the router's own extraction counted the metal of each
pad pin as 1.5 pF. Flow-16 extracts at sign-off's RC corners before any
Liberty is read (see its record). Not checked in flow-15: DRC, LVS and the
own scripts.
