Pinafore-ACQ integration notes
==============================

Pinafore-ACQ is a flat IHP SG13G2 chip of 4,387 x 2,350 um, seal ring
included, with 64 pads, 16 on each side. The core runs at 102.3 MHz from
``clk_core``. An RF front end delivers 4-bit samples with their own clock on
the west side, a host controls the chip over SPI on the east side, and a
tester reaches eight scan chains on the south and north sides and, through
the TAP, the memory test of the 11 SRAM macros. The processing is specified in
the Pinafore-ACQ specification and the ports and registers in the
Pinafore-ACQ interface. The scan and memory test sequences are given in Test
Procedures. Figures are those of run flow-17, the layout of release 2.0,
unless another run is named, and section Revisions gives how the chip,
revision C, relates to release 2.0. The six-bin derivative has 12 macros in
an outline of its own, and section Six-bin derivative gives what changes for
it.

Pads
----

The pad cells are the kit's I/O cells, 80 um wide and 180 um deep, closed into
a ring by sg13g2_Corner and sg13g2_Filler cells, and their supply rails join
by abutment. Each has a 70 x 70 um bond pad on TopMetal2 outside it, whose
centre lies 105 um from the die edge, just inside the 70 um seal ring. Bond
pads are 105 um apart on the west and east sides and 225 um apart on the
south and north sides. Pads are numbered from the south on the west and east
sides and from the west on the south and north sides, and positions are
given from the lower left corner of the die.

Every input is an sg13g2_IOPadIn. Every output is an sg13g2_IOPadOut16mA,
which is always driven and takes up to 4.67 ns into 10 pF at the slow corner
(see Ports and board).

.. table:: Signal pads, bond pad centres from the final DEF of flow-17 (the pad ring of flow-16)

   =============== ===== === ============ =================== === =====
   port            side  no. centre (um)  pad cell            dir drive
   =============== ===== === ============ =================== === =====
   ``smp_clk``     west  2   105, 490     sg13g2_IOPadIn      in
   ``smp_i[3]``    west  4   105, 700     sg13g2_IOPadIn      in
   ``smp_i[2]``    west  5   105, 805     sg13g2_IOPadIn      in
   ``smp_i[1]``    west  6   105, 910     sg13g2_IOPadIn      in
   ``smp_i[0]``    west  10  105, 1,330   sg13g2_IOPadIn      in
   ``smp_q[3]``    west  11  105, 1,435   sg13g2_IOPadIn      in
   ``smp_q[2]``    west  12  105, 1,540   sg13g2_IOPadIn      in
   ``smp_q[1]``    west  14  105, 1,750   sg13g2_IOPadIn      in
   ``smp_q[0]``    west  15  105, 1,855   sg13g2_IOPadIn      in
   ``clk_core``    east  7   4,282, 1,015 sg13g2_IOPadIn      in
   ``rst_n``       east  9   4,282, 1,225 sg13g2_IOPadIn      in
   ``spi_sclk``    east  10  4,282, 1,330 sg13g2_IOPadIn      in
   ``spi_csn``     east  11  4,282, 1,435 sg13g2_IOPadIn      in
   ``spi_mosi``    east  12  4,282, 1,540 sg13g2_IOPadIn      in
   ``spi_miso``    east  13  4,282, 1,645 sg13g2_IOPadOut16mA out 16 mA
   ``irq``         east  14  4,282, 1,750 sg13g2_IOPadOut16mA out 16 mA
   ``busy``        east  15  4,282, 1,855 sg13g2_IOPadOut16mA out 16 mA
   ``tck``         south 1   505, 105     sg13g2_IOPadIn      in
   ``tms``         south 2   730, 105     sg13g2_IOPadIn      in
   ``tdi``         south 3   955, 105     sg13g2_IOPadIn      in
   ``tdo``         south 5   1,405, 105   sg13g2_IOPadOut16mA out 16 mA
   ``trst_n``      south 6   1,630, 105   sg13g2_IOPadIn      in
   ``scan_in[7]``  south 8   2,080, 105   sg13g2_IOPadIn      in
   ``scan_in[6]``  south 9   2,305, 105   sg13g2_IOPadIn      in
   ``scan_in[5]``  south 10  2,530, 105   sg13g2_IOPadIn      in
   ``scan_in[4]``  south 11  2,755, 105   sg13g2_IOPadIn      in
   ``scan_in[3]``  south 13  3,205, 105   sg13g2_IOPadIn      in
   ``scan_in[2]``  south 14  3,430, 105   sg13g2_IOPadIn      in
   ``scan_in[1]``  south 15  3,655, 105   sg13g2_IOPadIn      in
   ``scan_in[0]``  south 16  3,880, 105   sg13g2_IOPadIn      in
   ``scan_out[7]`` north 2   730, 2,245   sg13g2_IOPadOut16mA out 16 mA
   ``scan_out[6]`` north 3   955, 2,245   sg13g2_IOPadOut16mA out 16 mA
   ``scan_out[5]`` north 4   1,180, 2,245 sg13g2_IOPadOut16mA out 16 mA
   ``scan_out[4]`` north 6   1,630, 2,245 sg13g2_IOPadOut16mA out 16 mA
   ``scan_out[3]`` north 7   1,855, 2,245 sg13g2_IOPadOut16mA out 16 mA
   ``scan_out[2]`` north 9   2,305, 2,245 sg13g2_IOPadOut16mA out 16 mA
   ``scan_out[1]`` north 10  2,530, 2,245 sg13g2_IOPadOut16mA out 16 mA
   ``scan_out[0]`` north 12  2,980, 2,245 sg13g2_IOPadOut16mA out 16 mA
   ``scan_en``     north 13  3,205, 2,245 sg13g2_IOPadIn      in
   ``test_mode``   north 15  3,655, 2,245 sg13g2_IOPadIn      in
   =============== ===== === ============ =================== === =====

Supplies
--------

.. table:: Supply pads

   ===== ================================= ================= ===============================================
   net   voltage                           pad cell          pads
   ===== ================================= ================= ===============================================
   VDD   1.20 V, timed from 1.08 to 1.32 V sg13g2_IOPadVdd   west 7, east 4 and 8, south 4, north 1 and 14
   VSS   0 V                               sg13g2_IOPadVss   west 9, east 3 and 6, south 7, north 8 and 16
   IOVDD 3.3 V, timed from 3.0 to 3.6 V    sg13g2_IOPadIOVdd west 3 and 13, east 2 and 16, south 12, north 5
   IOVSS 0 V                               sg13g2_IOPadIOVss west 1, 8 and 16, east 1 and 5, north 11
   ===== ================================= ================= ===============================================

VDD and VSS feed the core alone, through the core ring and mesh that the
specification derives (Pinafore-ACQ specification, Power grid). IOVDD and
IOVSS feed the pad drivers. The macros' array supply is joined to VDD on the
chip. Every side has at least one VDD and VSS pair. The core ring is strapped
to the core supply rails of the I/O cells on the east and west sides only, so
the core pads of the north and south sides feed it through those rails. The
IR analysis takes all six pads of each core rail as sources, so every one of
them must be bonded. The chip has no regulator, power switch or power-on
reset.

At the typical corner sign-off measures 69.89 mW in the window in which both
transform paths run, 37.07 mW of it in the SRAM macros. The project's own
power check gives the standard cells 33.688 mW at full load and 2.958 mW with
capture alone between searches (8.8%), macros and pads not counted. The kit's
Liberty gives the macros 48 to 111 pJ an access at the typical corner.

Power-up and reset
------------------

#. Hold ``rst_n``, ``trst_n``, ``test_mode`` and ``scan_en`` low while VDD
   and IOVDD come up. The design itself sets no order between the two
   supplies, and the outputs are undefined until both are up and the resets
   have been applied.
#. Start ``clk_core``, which must run during the reset, since the core
   releases its reset through a synchronizer, and the gated clock branches
   run while the core is in reset so that every register behind them also
   sees a clock edge. ``smp_clk`` may start later, and the sample domain then
   stays in reset until it runs and uses the sample at its third rising edge
   after ``rst_n`` rises.
#. Release ``rst_n`` after at least 200 ns low with ``clk_core`` running. The
   core leaves reset two ``clk_core`` cycles later, and the first SPI frame
   may start in the next core cycle.
#. Hold ``trst_n`` low for at least 100 ns and release it while ``tms`` is
   high, so that the TAP stays in Test-Logic-Reset. Five ``tck`` cycles with
   ``tms`` high also reset the TAP.

.. table:: Resets

   =============== ======================== ============================ ===============================
   reset           clears                   minimum length               release
   =============== ======================== ============================ ===============================
   ``rst_n``       core and sample domains  200 ns, with ``clk_core``    through a synchronizer in each
                                            running                      domain, direct in test mode
   ``trst_n``      the TAP alone, ending a  100 ns                       asynchronous, with ``tms`` high
                   memory test
   front-end reset sample domain, both FIFO self-timed, at most eight    needs ``smp_clk`` running
                   sides, the front end's   sample and eight core clocks
                   position in the block
   =============== ======================== ============================ ===============================

The lengths are the specification's (Pinafore-ACQ specification, Resets).
From the end of the resets on, ``busy``, ``irq``, ``spi_miso``, ``tdo`` and
``scan_out`` are at known levels at every core clock, which the reset-state
simulation of the final netlist checks.

Clocks
------

.. table:: Clocks

   ============ ======= ======================= ============== =============================
   clock        pad     frequency               modes          relation
   ============ ======= ======================= ============== =============================
   ``clk_core`` east 7  102.3 MHz (9.775 ns)    func, mbist    clocks the core
   ``clk_core`` east 7  25 MHz (40 ns) at most  shift, capture also clocks the sample domain
   ``smp_clk``  west 2  20.46 MHz (48.875 ns)   func, mbist    asynchronous to ``clk_core``,
                                                               forwarded with the samples
   ``tck``      south 1 10 MHz (100 ns) at most all            asynchronous
   ``spi_sclk`` east 10 10 MHz at most, 40 ns   func           oversampled by ``clk_core``
                        high and 40 ns low
   ============ ======= ======================= ============== =============================

Every clock is timed with a 50% duty cycle, 0.3 ns of setup uncertainty and
50 ps of hold uncertainty, which must cover the jitter of its source. From the
pad to the register and macro clock pins the insertion delay is 2.72 to
3.05 ns for ``clk_core`` at the slow corner and 1.17 to 1.30 ns at the fast
corner, 2.27 to 2.42 ns and 0.94 to 1.00 ns for ``smp_clk``, and 1.49 to
1.51 ns and 0.66 ns for ``tck``. ``clk_core`` must run without a stop
while a search is in progress (see Known limits), and ``smp_clk`` must run for
the front-end reset to complete. The SPI frame and its timing are given in
the Pinafore-ACQ interface.

Ports and board
---------------

.. table:: Board and port timing (the constraints of each mode)

   =============================== ============== ======================================================
   ports                           modes          requirement
   =============================== ============== ======================================================
   every input                     all            driven as by an sg13g2_buf_4
   every output                    all            drives 10 pF
   ``smp_i``, ``smp_q``            func, mbist    valid from 22 ns after a rising ``smp_clk`` at its pad
                                                  to 2 ns after the next
   ``rst_n``, SPI inputs           func, mbist    asynchronous into two-stage synchronizers, with the
                                                  path to the first stage held to 9.775 ns
   ``spi_miso``, ``irq``, ``busy`` func, mbist    from registers on ``clk_core`` and read by level, with
                                                  the path to the pad held to 9.775 ns
   ``tms``, ``tdi``                all            valid from 40 ns after a rising ``tck`` to the next
                                                  rising edge
   ``tdo``                         all            changes after a falling ``tck``, valid within 55 ns
                                                  and until the next falling edge, where it is strobed
   ``trst_n``                      all            asynchronous, released while ``tms`` is high
   ``scan_in``, other inputs       shift, capture valid from 16 ns after a rising ``clk_core`` to the
                                                  next rising edge
   ``scan_out``, other outputs     shift, capture valid within 20 ns after a rising ``clk_core`` and
                                                  until the next rising edge
   =============================== ============== ======================================================

Inputs may change at their clock edge, since every minimum input delay but
that of the sample port is zero.

The output pads' delay tables reach 15 pF, so the 10 pF board load is timed
inside them, although it is five times the pads' own capacitance limit at
the slow corner (2.1 pF, 6.5 pF at the fast one). ``make output-pads`` times
the worst path into every output pad at that load, each mode and corner in a
session of its own. On the layout of run flow-17 it gave these
slacks, in ns:

.. table:: Worst path into each output pad at 10 pF

   =========================== ================= ============== ================== ===============
   pad                         func, mbist setup func, mbist    shift, capture     shift, capture
                               (slow)            hold (fast)    setup (slow)       hold (fast)
   =========================== ================= ============== ================== ===============
   ``busy``                    3.311             not timed      9.948              3.199
   ``irq``                     3.364             not timed      10.057             3.105
   ``spi_miso``                3.608             not timed      10.296             3.034
   ``tdo``                     47.776            2.194          47.776             2.194
   ``scan_out[7:0]``           held low          held low       6.657 to 10.473    3.039 to 4.043
   =========================== ================= ============== ================== ===============

At 10 pF a pad takes 4.48 to 4.67 ns with a 3.96 ns edge at the slow corner,
and 1.42 ns with a 1.71 ns edge at the fast one. Sign-off's worst setup
(+0.900 ns) lies on an SRAM read path inside the core, so it holds for every
path, and the table above gives the margin of the paths into the pads.

Modes
-----

.. table:: Modes

   ============ ============= =========== ========================== ================================
   mode         ``test_mode`` ``scan_en`` clocks                     entered by
   ============ ============= =========== ========================== ================================
   functional   0             0           ``clk_core`` 102.3 MHz,    the power-up sequence
                                          ``smp_clk`` 20.46 MHz,
                                          ``tck`` up to 10 MHz
   scan shift   1             1           ``clk_core`` up to 25 MHz, ``test_mode`` raised, then
                                          ``smp_clk`` unused         ``scan_en``, with ``rst_n`` high
   scan capture 1             0           ``clk_core`` pulses, up to ``scan_en`` lowered after the
                                          25 MHz                     last shift cycle
   memory BIST  0             0           as functional              TAP instruction MBIST (1000)
   ============ ============= =========== ========================== ================================

In test mode ``clk_core`` also clocks the sample domain through a mux, every
reset synchronizer is bypassed so that ``rst_n`` resets each register
directly, and ``scan_out`` shows the last flop of each chain. In function
``scan_out`` is held low. ``scan_en`` opens every clock gate. While
``test_mode`` is high the SRAM wrappers keep the macros idle, and each
wrapper's read register captures a compaction of its macro's inputs
(Pinafore-ACQ specification, Memories).

``scan_en`` may change from 0 to 16 ns after a rising edge of ``clk_core``,
both taken at the pads, the window of the scan inputs. The pattern file drives
it, as every other input, 5 ns after the rising edge, and its waveform table
states that window. The capture-mode constraints give ``scan_en`` this
window, so sign-off times its path to every load, the scan flops and the
clock gates' enable pins, for setup and hold at both corners. A change at
0 ns would reach the earliest loads before the clock does, so a chain of six
delay cells (sg13g2_dlygate4sd3_1) sits directly behind the ``scan_en`` pad,
ahead of its buffer tree (Pinafore-ACQ specification, Scan chains).

``test_mode`` is a constant in every mode. The clock mux and the reset
bypasses are plain mux cells, so ``test_mode`` changes only while ``clk_core``
and ``smp_clk`` are both low or stopped. It reaches its loads within 7.8 ns of
its pad at the slow corner (timing run on the flow-16 layout with sign-off's
slow parasitics).

The memory test runs March C- on all 11 macros at once at 102.3 MHz, once for
each request, and takes 10,255 core cycles (100.2 us) from the request to
done. The MBIST data
register holds 12 bits, done in bit 11 and one fail bit per macro in bits 10
to 0, in the order of the Pinafore-ACQ interface. Leaving the instruction
releases the engine. In release 2.0 the netlist simulation of the final layout ran
the test through the TAP, and with a stuck bit planted in ``u_spec_l`` that
macro's fail bit alone was set.

Hand-off views
--------------

``make handoff`` writes the views of the filled layout under
``build/flow/handoff`` and then checks them against each other. It fails on
any mismatch. Each corner's SPEF and Liberty are made in sessions of their
own. The slow corner is 1.08 V and 125 C, the typical 1.20 V and 25 C, and
the fast 1.32 V and -40 C (the macros -55 C), with IOVDD at 3.0, 3.3 and
3.6 V.

.. table:: Hand-off views

   ============ =============================== ========================================================== ===============
   view         file                            made from                                                  corners
   ============ =============================== ========================================================== ===============
   GDS          ``pinafore_chip.gds``           the filled DEF merged by KLayout with the kit's layouts of one
                                                the cells, pads and macros, the seal ring of the kit's
                                                generator and metal fill
   LEF abstract ``pinafore_chip.lef``           the 40 signal and 4 supply pins on the TopMetal2 bond-pad  one
                                                plates, with every layer blocked over the die
   Liberty      ``pinafore_chip_<corner>.lib``  timing model of the routed chip under ``func.sdc`` on the  slow, typ, fast
                                                corner's Liberty and SPEF, without the board's driving
                                                cell
   netlist      ``pinafore_chip.v``             the filled layout, flat, fill cells and bond pads          one
                                                included, with instance names that keep the hierarchy
                                                (``u_core/u_bank0_u/u_macro``)
   SDC          ``constraints/*.sdc``           one file per mode (``func``, ``shift``, ``capture``,       all
                                                ``mbist``) and the interface files that they source
   scan chains  ``chains/chain_<n>.txt``        the chain traced in the final database, see below          one
   SPEF         ``pinafore_chip_<corner>.spef`` extraction of the filled layout                            slow, typ, fast
   ============ =============================== ========================================================== ===============

The SPEF corners are sign-off's RC corners. One set of extraction rules is
used with its capacitances times 1.12 at slow, 1.00 at typ and 0.88 at fast,
and resistance is nominal at every corner, with the kit's via resistances.
Extraction runs before any Liberty is read, so that each pin counts as part
of its cell. A pad net then carries the TopMetal2 plate of its port, 23.5 fF
at typ. The SPEF divider is ``/``, which also appears in the flat net names.

The SDC files source the interface files by their path from the folder that
holds ``constraints/``, and are read from there.

A chain file is plain text with one record a line and fields separated by
spaces. Lines starting with ``#`` are comments. Instance names are those of
the flat netlist without the Verilog escape. In shift and capture every chain
is clocked by ``clk_core``.

.. table:: Chain file records

   ================================ ===========================================================================
   record                           fields
   ================================ ===========================================================================
   ``chain``                        chain number
   ``scan_in``, ``scan_out``        port
   ``length``                       flops, which is the number of shift cycles
   ``lockup_latches``               count
   ``cell``                         position from ``scan_in``, instance, clock in the functional mode, root
                                    branch, root pin, unit clock gate pin (or ``-``), active edge
   ``lockup``                       instance, clock, branch before, branch after, root pin, unit clock gate
                                    pin (or ``-``), phase in which it is open; it stands between the two cells
                                    that it separates
   ================================ ===========================================================================

.. table:: Cross-checks of the views

   ============ ====================================================================================
   check        passes when
   ============ ====================================================================================
   views        every view, chain file and sourced SDC is present and not empty
   netlist      the hand-off netlist is structurally identical to one written from the final DEF
   annotation   with each SPEF read onto the netlist, no driver without parasitics is on a net that
                has wires
   pins         the LEF, each Liberty and the netlist agree on pin names, directions and bus widths,
                and the LEF and Liberty agree on the supplies
   ============ ====================================================================================

``make handoff-refuses`` shows that the cross-check refuses a Liberty view
that lacks one pin, and that the chain generator refuses a chain list out of
order.

Revisions
---------

The chip is revision C. It keeps the outline, the ports, the pin shapes, the
pad ring and the floorplan of release 2.0 (revision A), so the pads,
supplies, clocks, resets, modes and port timing of this document hold for
both. Revisions B and C add the read-only register ``GRID_SUM`` at address
0x0A, which reads 0 in revision A. The host tells the revisions apart by
``ID`` (bits 7:0 give the revision), and a tester by the IDCODE (bits 31:28),
but revisions B and C carry the same values (Pinafore-ACQ interface,
Revisions). The chain files and scan patterns of revision C are its own, and
those of release 2.0 or revision B must not be applied to it. The grid sum
toggles only in a search's last block, on a branch that is stopped while the
chip is idle, so idle power is expected to stay at release 2.0's figure.

Six-bin derivative
------------------

The six-bin derivative, level ``pinafore6``, is revision C with six Doppler
bins and a third grid macro, ``u_grid2``, in the middle band west of
``u_replica``. It is laid out from its own netlist in an outline of its own
(Pinafore-ACQ specification, Six-bin derivative). A host tells it apart by
``ID`` and a tester by the part number of the IDCODE, whose values are given
in the Pinafore-ACQ interface, section Revisions.

Outline and pads
~~~~~~~~~~~~~~~~

The outline was derived by the floorplan script at 54% utilization and is
fixed with the derivative's RTL. The die is as wide as release 2.0's and
taller, by the derivation of the specification (Six-bin derivative,
Outline).

The die is 4,387 x 2,497 um (10,954,339 um2), with the core at (364.80,
366.66) to (4,021.44, 2,131.92) um, 3,656.64 x 1,765.26 um.

The pad ring is release 2.0's: the same 64 pads on the same sides in the same
order, with the same pad cells, numbers, supply pads and bond pads. The pads
are spread evenly along each side, so on the south and north sides they keep
the positions of the table of Pads, while the centres of the west and east
pads and the height of the north row follow the outline. The final DEF of
the derivative's layout gives them. Every supply pad feeds the same nets as
in Supplies, and all six pads of each core rail must be bonded.

Registers and memory test
~~~~~~~~~~~~~~~~~~~~~~~~~

The register map is revision C's. ``PEAK`` reports bins 0 to 5, ``MEM_ADDR``
selects grid macros 0 to 2 as memories 1 to 3, ``GRID_SUM`` can set bit 29,
and ``BLOCK_CYCLES`` reads about 90% of a block instead of 64%
(Pinafore-ACQ interface, Six-bin derivative). Host software that
reads the whole grid must read three grid macros. Software that checks
``ID`` must accept the derivative's value.

The memory test runs March C- on all 12 macros at once, in the same 10,255
core cycles. The MBIST data register holds 13 bits, done in bit 12 and one
fail bit per macro in bits 11 to 0, with ``u_grid2`` in bit 11. A tester
takes the register's length from the IDCODE (Test Procedures, Six-bin
derivative).

Views and figures
~~~~~~~~~~~~~~~~~

``make pinafore6-handoff`` writes the same set of views, in the same formats
and under the same file names, from the derivative's filled layout into
``build/pinafore6/flow/handoff``. Its chain files and scan patterns are its
own, and patterns of the four-bin chips must not be applied to it.

The timing, insertion delay, power and IR-drop figures of this document are
release 2.0's. The derivative's are measured on its own layout and kept in
its run records. Its paths run for 90% of a block instead of 64%, so its
sustained power and IR drop are expected to be higher than release 2.0's.

Estimates
---------

The macros are the kit's RM_IHPSG13 memories, seen through the kit's LEF
abstracts and Liberty. The Liberty exists at three corners only, 1.08 V and
125 C, 1.20 V and 25 C, and 1.32 V and -55 C, so the fast corner pairs the
macros at -55 C with the other cells at -40 C. These figures rest on those
views and are estimates:

- the macro timing, among it the worst setup path through a macro (a
  transform bank read, +0.907 ns at the slow corner) and the hold into every
  macro input, which is padded to the macros' hold tables;
- the macros' power, which the Liberty gives as one energy per access and
  condition, and with it the macro share of sign-off's power and IR drop;
- the macro arcs of the hand-off Liberty.

The project's own power figures (full load and idle) leave the macros out and
are made at the typical corner only. The netlist simulations use the kit's
functional SRAM models without timing, so the memory test is shown at speed
by static timing, and in function by simulation.

Known limits
------------

- Capture keeps ahead of the transform only while ``clk_core`` runs. A stop
  of more than about 300 ns as a block ends can let the next block's first
  writes reach capture word 0 before forward pass 1 has read it
  (Pinafore-ACQ specification, Schedule).
- ``test_mode`` is not timed by sign-off, and the tester keeps the conditions
  given under Modes.
- DRC with the kit's extra rules found no marker on the flow-17 layout. A
  release leaves those rules out, so a changed layout needs that run again.
- A memory test requested while ``test_mode`` is high reports every macro as
  failed, since the macros stay idle and the read registers carry the
  compaction. It is specified in Test procedures (Memory test) and simulated
  on the netlist, without timing.
- The resampler's loss meets 1 dB only as peak over correlator noise (Design
  review, Open points).
- The pads carry no boundary cells, so the TAP offers no EXTEST or SAMPLE.
