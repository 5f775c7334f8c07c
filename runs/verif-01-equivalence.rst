Equivalence of the stitched netlist
===================================

``make prove`` compares the netlist of the stitched placement with the RTL in the functional mode,
with ``scan_en`` and ``test_mode`` held at 0 and the scan outputs removed from both designs. The
synthesized netlist passed at once. The stitched netlist failed with 3,718 differing points, nearly
every register's data input, and the checker named the reset synchronizer flops and the inverters of
the ``scan_en`` buffer tree as suspects.

The buffer tree was sound: every one of the 3,733 scan enable pins lies behind an even number of
inverters from the ``scan_en`` pad. The cause was the pad itself. The checker takes a library cell
marked as a pad for a black box, so the pad's output was a free input in both designs, and the
constant on the ``scan_en`` port never reached the scan flops. Their ``SCD`` pins were then compared
as live inputs. The fix reads the pads as plain buffers in a copy of the pad library for this check
alone, so that the constant passes through.

=====================================  ===============  ==========
Netlist                                result           time
=====================================  ===============  ==========
synthesized, pads as black boxes       equivalent       14 s
stitched, pads as black boxes          not equivalent   21 s
stitched, pads as buffers              equivalent       12 s
stitched, one NAND turned into a NOR   not equivalent   32 s
routed and filled, pads as buffers     equivalent       58 s
=====================================  ===============  ==========

The last row shows that the check fails on a changed gate in the register file. A netlist with a
changed gate in a block whose outputs no port observed (the sequencer, when the register file was
still a stub) gave no answer instead, which also fails the target. Glitches and clock domain
crossings are not judged, since the design has three clocks, and the scan modes are left to the
scan shift simulation.
