Sign-off on the kit's cell Liberty
==================================

Sign-off of release 1.0 read the standard-cell Liberty that the layout
platform carries (revision 0.1.3), while synthesis, the flow and its ECO
rounds read the kit's own files (revision 0.1.4, the one under ``$PDK_ROOT``).
The newer files are slower, so the released setup figure of +0.868 ns was
optimistic. The review of release 1.0 took the gap between the ECO's +0.445 ns
and sign-off's +0.868 ns for an effect of the output pads' load, but the pads'
delay tables reach 15 pF (their capacitance limit is 2 pF) and the worst
path is a register-to-register path of ``clk_core``.

The four combinations of Liberty and parasitics on the routed database of
flow-16 (worst func setup at the slow corner, one corner loaded a session):

.. table:: Worst func setup, slow corner, flow-16 layout

   ================== ======================= ==========
   cell Liberty       parasitics              setup (ns)
   ================== ======================= ==========
   kit 0.1.4          flow's extraction       +0.445
   kit 0.1.4          sign-off's extraction   +0.510
   platform 0.1.3     flow's extraction       +0.805
   platform 0.1.3     sign-off's extraction   +0.869
   ================== ======================= ==========

Each ``[[corner]]`` of ``signoff/pinafore.common.toml`` now names the kit's
Liberty as its ``lib``. The whole run with ``--record`` on the flow-16 layout
(signoff 1.6d, 27 minutes at 6 jobs) passed every check, and
``runs/signoff.csv`` holds its figures::

  PASS  slack        84 of 84 items passed, 668 s
  setup/func/slow_1p08V_125C  0.50812 ns, u_core/u_path_l/bank0_wdata[1]$_DFF_P_/Q to u_core/u_combine/mixed_products[1][16]$_DFF_P_/D
  hold/func/fast_1p32V_m40C   0.07548 ns, u_core/u_combine/grid_wen[1]$_DFF_PN0_/Q to ...
  SIGNOFF PASS pinafore: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Sign-off figures on the flow-16 layout

   ============================= ================ ================
   figure                        platform 0.1.3   kit 0.1.4
   ============================= ================ ================
   setup, func, slow             +0.868 ns        +0.508 ns
   hold, func, fast              +0.083 ns        +0.075 ns
   hold, shift and capture, fast +0.107 ns        +0.092 ns
   clock-pin slew at typical     81.5 ps          84.3 ps
   power, sustained workload     69.89 mW         70.41 mW
   IR drop VDD / VSS             0.720% / 0.527%  0.725% / 0.531%
   ============================= ================ ================

The same run with the old files, also with signoff 1.6d, gave the release
1.0 figures exactly. No check changed its verdict, and the layout was not
touched.
