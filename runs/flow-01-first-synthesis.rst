First synthesis
===============

The first synthesis ran on the port-complete core while the transform paths and the twiddle table
were still empty, so it counts the control, capture, combine and memory wrappers only. It gave
17,459 cells in ``acq_core``, 2,678 of them registers, and met the 9.775 ns clock by the
synthesis estimate. The pads, the scan inputs and the supply pads were dropped because nothing read
them, which stopped the floorplan at ``place_pads`` (``PAD-0102 Unable to find instance:
u_pad_scan_in_7``). Every pad in ``rtl/pinafore_chip.sv`` now carries ``(* keep *)``.

Once the paths were filled in, the same script gave the following counts (core only, pads
excluded). The plan estimated about 29,900 cells before scan, repair and clock tree.

====================  ======  =========  ======
Instance              Cells   Registers  Macros
====================  ======  =========  ======
u_path_u              7,537   945        0
u_path_l              7,453   911        0
u_combine             5,314   433        0
u_twiddle             1,885   64         0
u_fe                  1,547   173        0
u_capture             1,537   304        0
u_fifo                1,355   342        0
u_regfile             1,134   235        0
u_sequencer           1,054   201        0
five 1024x64 wrappers 1,622   330        5
four 1024x32 2P       774     136        4
two 1024x32 1P        331     68         2
u_mbist               266     47         0
u_spi                 236     61         0
u_tap                 222     48         0
glue and small units  223     6          0
total                 32,490  4,304      11
====================  ======  =========  ======

No clock gate was inferred in ``u_regfile`` (``SEQ-011 no clock gates: no enable can be taken``),
so its registers still run on ``ck_aon`` behind multiplexers. The generate block around the second
grid macro names it ``u_core/g_grid1.u_grid1/u_macro``, which the floorplan matches by its last
level.
