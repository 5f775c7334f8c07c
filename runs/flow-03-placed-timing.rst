Placement with the functional constraints
=========================================

The flow ran from synthesis through detailed placement with ``constraints/func.sdc``, at the slow
corner (1.08 V, 125 C), with 5% derate on both edges, 0.3 ns setup uncertainty and ideal clocks.
The floorplan came out at a core of 3,656.64 x 1,617.84 um in a die of 4,387 x 2,350 um, from
534,281 um2 of cells (scan twins counted) and 2,656,765 um2 of macros at 54% utilization.

::

  scan swap: 4239 of 4304 flip-flops replaced by their scan twins
  scan stitch: 4239 flops in 8 chains of 529 to 530, 5 lockup latches, longest 0.19% over shortest
  [INFO GPL-1019] Final overflow: 0.0987
  wns max 0.000
  tns max 0.000
  worst slack min -0.578
  Design area 3223190 um^2 54% utilization.

=========  ==================  =================
Group      Worst setup slack   Worst hold slack
=========  ==================  =================
clk_core   +1.121 ns           -0.578 ns
smp_clk    +23.792 ns          +0.388 ns
tck        +47.559 ns          +0.236 ns
=========  ==================  =================

The worst setup path is a transform bank read, ``u_bank0_l/u_macro/A_DOUT[15]`` to
``u_bank0_l/rdata[15]``: 7.80 ns clock to output under derate, three gates, and 0.335 ns of setup,
which leaves 1.12 ns, close to the 1.3 ns that the plan expects. The butterfly paths in
``u_path_u`` follow with about 1.5 ns to spare. The hold figure means nothing before the clock tree.

Repair inserted 1,189 buffers (among them the ``scan_en`` tree, now 678 nets of at most 8 loads)
and 1,398 tie cells, one for each tied macro pin. The 65 flops left out of the chains are the TAP's
48 and the first stage of each synchronizer. The floorplan check passes on the placed DEF at 54.48%
utilization.

Not checked yet: timing in the shift, capture and memory-test modes, and at the fast corner.
