Netlist simulations
===================

``make checks`` simulates the stitched netlist, and ``make checks-final`` the final one, with the
kit's cell and SRAM models and no timing. All of them pass but one: in the final and the stitched
netlist ``scan_out`` is unknown in the functional mode.

The scan shift test holds ``test_mode`` and ``scan_en`` high, clocks ``clk_core`` at 40 ns and
shifts zeros and then 400 random bits into all eight chains at once. Every bit must appear at its
``scan_out`` exactly a chain length later, with the lengths taken from ``scan_chains.txt``. A copy
of the netlist in which one flop takes the scan input of its neighbour, so that one flop drops
out of the chain, fails in that chain alone (208 of 938 bits wrong in chain 3).

The memory test is started through the TAP (instruction ``1000``), and the status register is read
every 10 us until done is set, after 107.6 us. With a stuck bit planted in the model of one
single-port macro, that macro's fail bit alone is set (``u_spec_l``, ``u_cap_u``, ``u_replica`` and
``u_grid1`` were tried).

The reset state test drives every input to a known value, holds ``rst_n`` low for 200 ns and
``trst_n`` for 100 ns, then reads ``ID`` over SPI and ``IDCODE`` through the TAP. From the end of
the reset on, ``busy``, ``irq``, ``spi_miso``, ``tdo`` and ``scan_out`` must be known at every core
clock. A copy of the RTL in which the sequencer's reset leaves ``busy`` alone fails, as it should.

==========================  ===========  ==============================  ================
Netlist                     scan shift   memory test, without and with   reset state
                                         a fault
==========================  ===========  ==============================  ================
RTL                         not run      not run                         pass
synthesized                 not run      not run                         pass
stitched                    pass         pass, ``u_spec_l`` alone fails  fail
final                       pass         pass, ``u_spec_l`` alone fails  fail
==========================  ===========  ==============================  ================

The reset state fails because every chain ends in a flop without reset, which drives its
``scan_out`` pad directly in every mode. The RTL ties ``scan_out`` low outside test mode, so the
equivalence check, which drops the scan outputs, cannot see the difference. ``scan_out`` stays
unknown until the datapath first writes those flops. Gating each chain's end with ``test_mode``,
or ending each chain in a flop with reset, would hold the pads low in function.

The memory test on the RTL is left to the testbench. A fault in a two-port bank macro is not
planted, since only the single-port model is copied with a stuck bit.
