Pinafore-ACQ interface
======================

This document specifies what is seen at the pins of ``pinafore_chip`` and in
its registers, for revision C and the six-bin derivative (level
``pinafore6``), and for the earlier revisions A (release 2.0) and B (releases
2.1 to 2.3). All have the same pins and timing, and differ only where the
section Revisions states. The processing itself is specified in the
Pinafore-ACQ specification.

Ports
-----

.. table:: Signal ports

   ============== ===== ===== ========== ===============================================================
   port           side  dir   clock      function
   ============== ===== ===== ========== ===============================================================
   ``smp_clk``    west  in    own        sample clock, 20.46 MHz, forwarded with the data
   ``smp_i[3:0]`` west  in    smp_clk    in-phase sample, two's complement, sampled on the rising edge
   ``smp_q[3:0]`` west  in    smp_clk    quadrature sample, as ``smp_i``
   ``clk_core``   east  in    own        core clock, 102.3 MHz
   ``rst_n``      east  in    async      chip reset, low active
   ``spi_sclk``   east  in    async      SPI clock, 10 MHz at most
   ``spi_csn``    east  in    async      SPI select, low active
   ``spi_mosi``   east  in    async      SPI data in
   ``spi_miso``   east  out   clk_core   SPI data out, low except during the 32 data bits of a read, and
                                         low from the third ``clk_core`` edge after ``spi_csn`` rises
   ``irq``        east  out   clk_core   interrupt, high active, level
   ``busy``       east  out   clk_core   high from an accepted search start to the search's end
   ``tck``        south in    own        test clock, 10 MHz
   ``tms``        south in    tck        test mode select
   ``tdi``        south in    tck        test data in
   ``tdo``        south out   tck        test data out, changes on the falling edge of ``tck``
   ``trst_n``     south in    async      test reset, low active
   ``scan_in``    south in    clk_core   scan chain inputs (test mode)
   ``scan_out``   north out   clk_core   scan chain outputs (test mode)
   ``scan_en``    north in    clk_core   scan enable, low in function
   ``test_mode``  north in    static     test mode, low in function
   ============== ===== ===== ========== ===============================================================

Every output is driven from a register through a 16 mA pad into up to 10 pF.
``busy``, ``irq`` and ``spi_miso`` are asynchronous to any clock of the host
and are read by level.

SPI
---

The SPI port is a mode 0 slave (clock idle low, data sampled by both sides on
the rising edge of ``spi_sclk``, most significant bit first). The core clock
oversamples ``spi_sclk``, ``spi_csn`` and ``spi_mosi`` through two-stage
synchronizers and acts on a rising edge of ``spi_sclk`` about three core
cycles after it. ``spi_miso`` changes after a detected rising edge, so the
host has sampled the previous bit by then. ``spi_sclk`` must stay high and low
for at least 40 ns each, and ``spi_csn`` must stay high for at least 100 ns
between frames. ``spi_csn`` falls at least 40 ns before the first rising edge
of ``spi_sclk`` and rises at least 40 ns after its last falling edge.

A frame starts with ``spi_csn`` falling and carries a command byte
{rw, address[6:0]}, rw = 1 for a write.

- Write: the command byte and 32 data bits. The register is written when the
  32nd data bit is received. A frame that ends earlier writes nothing.
- Read: the command byte, a turnaround byte during which ``spi_miso`` is low
  and the register is read, then 32 data bits on ``spi_miso``. ``spi_mosi`` is
  ignored after the command byte. A read takes effect, and the register value
  is taken, when its command byte is complete, so a read of ``MEM_RDATA_HI``
  moves the word address even if the frame ends there.

Bits after the 40th (write) or 48th (read) are ignored, and ``spi_miso`` is
low for them. A frame is ignored while ``rst_n`` is low and until the core
reset synchronizer has released (two core cycles), so the first frame may
start in the first core cycle after that.

Registers
---------

Registers are 32 bits wide. Unused bits read as 0 and ignore writes. An
address that is not listed reads as 0 and ignores writes.

.. table:: Register map

   ====== ================ ===== ===================================================================
   addr   name             type  contents
   ====== ================ ===== ===================================================================
   0x00   ``ID``           R     31:8 0x504143, 7:0 revision (see Revisions)
   0x01   ``CTRL``         W     bit 0 START, bit 1 STOP, bit 2 FE_RESET (each a one-cycle pulse); reads 0
   0x02   ``STATUS``       R/W1C see below
   0x03   ``IRQ_EN``       RW    bit 0 done, bit 1 error
   0x04   ``SEARCH``       RW    7:0 blocks, 11:8 stride-1, 15:12 phase, 21:16 grid_scale
   0x05   ``DOPPLER``      RW    10:0 doppler_base, 26:16 doppler_step (bins, mod 2048)
   0x06   ``BLOCK_COUNT``  R     number of the block that the front end is in, as the core counts it
   0x07   ``START_BLOCK``  R     block number of the first block of the last search that took one
   0x08   ``PEAK``         R     15:0 value, 26:16 code phase, 30:28 bin
   0x09   ``BLOCK_CYCLES`` R     16:0 processing cycles of the last block ended without an error
   0x0A   ``GRID_SUM``     R     29:0 sum of the final grid cells of the last search (not in revision A)
   0x10   ``MEM_ADDR``     RW    9:0 word, 14:12 memory (0 replica, 1 to 3 grid macro 0 to 2)
   0x11   ``MEM_WDATA_LO`` RW    write data bits 31:0
   0x12   ``MEM_WDATA_HI`` RW    write data bits 63:32; a write commits {HI, LO} to the word
   0x13   ``MEM_RDATA_LO`` R     read data bits 31:0
   0x14   ``MEM_RDATA_HI`` R     read data bits 63:32
   ====== ================ ===== ===================================================================

``SEARCH.blocks`` of 0 counts as 1. After ``rst_n`` every register but ``ID``
reads 0, and ``STATUS.mbist`` then follows the TAP.

Every block period of the front end since ``rst_n`` has a number, complete or
not (Pinafore-ACQ specification, Search control). ``BLOCK_COUNT`` follows a
block boundary of the front end within 30 core cycles while ``clk_core`` runs
without a stop. ``BLOCK_COUNT`` and ``START_BLOCK`` are 32 bits and wrap to 0
after 2^32 blocks (49.7 days).

.. table:: STATUS

   ===== ================ ======================================================================
   bit   name             meaning
   ===== ================ ======================================================================
   0     busy             same as the pin
   1     done             sticky, set when a search ends normally; write 1 to clear
   2     error            sticky, set when a search ends with an error; write 1 to clear
   5:3   cause            cause of the last error: 1 stop, 2 front-end reset, 3 FIFO overflow,
                          4 memory test, 5 overrun (a block completed during processing)
   6     refused          sticky: a start while busy, or a memory access while busy or during
                          a memory test; write 1 to clear
   7     overflow         sticky: the FIFO dropped a sample; write 1 to clear
   8     fe_reset         front-end reset in progress
   9     mbist            memory test holds the engine
   ===== ================ ======================================================================

A set in the same cycle as a write-1 clear wins.

Drops reach the core domain through a request and acknowledge, and one or more
drops while a report is in flight give exactly one further report, even across
a front-end reset. A report is in flight from its first drop until the sample
side has seen the acknowledge fall again.

``irq`` is (done and IRQ_EN bit 0) or (error and IRQ_EN bit 1).

Grid sum
~~~~~~~~

``GRID_SUM`` holds the sum of both cells of every grid write that the peak
search takes, which are the writes of the search's last block. After a search
it is the sum of the 2,048 x ``DOPPLER_BINS`` final cells of the grid (8,192
at four bins, 12,288 at six). Bits 29:0 hold the sum and bits 31:30 read 0.
The largest sum fits in 30 bits at every accepted bin count (Pinafore-ACQ
specification, Combine), so the register never wraps.

``GRID_SUM`` is cleared and updated in the same cycles as ``PEAK``:

- It is cleared by ``rst_n`` and by every engine flush. A flush begins every
  accepted search and ends every search that ends with an error, whatever its
  cause.
- Each grid write of the last block adds its two cells at the clock edge that
  ends the cycle in which the write is presented to the grid macro.

A read during a search returns the running sum, as ``PEAK`` returns its
running value, so both read 0 until the last block begins. After a search
that ends normally both keep their values until the next flush or ``rst_n``,
and after a search that ends with an error both read 0. Host accesses to the
replica and the grid change neither, nor does a memory test or front-end
reset while no search runs. Once the host has written grid words,
``GRID_SUM`` therefore no longer matches the grid's contents.

The host forms the peak-to-mean ratio of the grid as ``PEAK.value`` times the
number of cells, over ``GRID_SUM``. ``GRID_SUM`` reads 0 after a normal search
only when every final cell is 0, and the ratio is then not formed.

Replica and grid access
~~~~~~~~~~~~~~~~~~~~~~~

The host reaches the replica and the grid only while ``busy`` is low and no
memory test holds the engine. Writing ``MEM_ADDR`` starts a read of the
selected word into ``MEM_RDATA_LO`` and ``MEM_RDATA_HI``, which completes
within 8 core cycles, well inside one SPI frame. Writing ``MEM_WDATA_HI``
writes {``MEM_WDATA_HI``, ``MEM_WDATA_LO``} to the selected word and then
increments the word address. Reading ``MEM_RDATA_HI`` increments the word
address and starts a read of the next word. A refused access sets
``STATUS.refused``, writes nothing and loads zero into the read data. The
word address is incremented after a refused access just as after one that is
served.

The replica word k holds R[k] in bits 23:0 and R[k+1024] in bits 55:32, each
with the real part in the low 12 bits. Bits 31:24 and 63:56 are stored and
read back but not used. The word address wraps from 1023 to 0 and never
changes the memory select. ``MEM_ADDR`` itself is written even when the read
that the write starts is refused. Grid word layout is given in the
specification. A grid macro that does not exist (select above the number of
grid macros) reads as zero and ignores writes.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. table:: Outcome where requests meet on one resource

   ======================================== =========================================================
   case                                     outcome
   ======================================== =========================================================
   START while busy                         ignored; ``refused`` set
   START in the cycle a host memory access  the access completes first; the search starts after it
   is in progress
   START during a memory test               ignored; ``refused`` set
   STOP while idle                          no effect
   STOP and START in one write              STOP wins; nothing starts and ``refused`` is not set
   STOP in the cycle that ends a search's   search ends with error cause 1 after the flush, and
   processing, the cycle after the last     ``BLOCK_CYCLES`` keeps its value; a STOP one cycle later
   grid write of its last block             finds the search ended normally and has no effect
   replica or grid access while busy        refused; reads return 0; ``refused`` set
   FE_RESET during a search                 search ends with error cause 2 after the flush
   START and FE_RESET in one write          the front-end reset begins first; the search starts and
                                            takes blocks after the reset
   block completes at the start write       the block is not used; the search waits for the next
                                            block that meets its phase
   memory test request during a search      search ends with error cause 4; the test starts once
                                            the engine is flushed and the capture writer is idle
   ``rst_n`` during a memory test           test ends at once; the TAP keeps its instruction, so
                                            the test runs again after the reset
   ``trst_n`` during a memory test          request drops; ``mbist_ctrl`` clears MEN, then BIST_EN,
                                            and goes idle; the result reads as not done
   ``GRID_SUM`` read taken in the cycle in  the read returns the sum without that write's two cells,
   which a last-block write is presented    which a read taken one cycle later includes; ``PEAK``
   to the grid                              behaves in the same way
   ``GRID_SUM`` read taken during an engine the sum clears at the end of the flush's first cycle,
   flush                                    also where a last-block write falls in that cycle; a
                                            read taken in that first cycle returns the value before
                                            the flush, and a later one returns 0
   replica or grid access while idle        served; ``GRID_SUM`` and ``PEAK`` do not change
   ======================================== =========================================================

TAP
---

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register, which
captures 0b0001. ``trst_n`` or five TCK cycles with TMS high reset it to
Test-Logic-Reset with IDCODE selected. ``trst_n`` must be released while
``tms`` is high, so that the controller stays in Test-Logic-Reset. TDO changes on the falling edge of
``tck`` and is driven low outside Shift-IR and Shift-DR. The pads carry no
boundary cells, so there is no boundary-scan register, EXTEST or SAMPLE.

.. table:: Instructions

   ====== ========== ==================================================================
   code   name       data register
   ====== ========== ==================================================================
   0001   IDCODE     32 bits: version (31:28), part (27:12), no manufacturer code
   1000   MBIST      MACROS+1 bits: bit MACROS done, bits MACROS-1:0 fail per macro
   1111   BYPASS     1 bit
   others BYPASS     1 bit
   ====== ========== ==================================================================

While MBIST is the current instruction, the memory test is requested. It runs
once per request. Capture-DR loads the done bit, synchronized into TCK, and
the fail bits, which read as zero until done is set. A fail bit of 1 means the
macro failed. The fail bits are in macro order from bit 0: ``u_cap_u``, ``u_cap_l``,
``u_bank0_u``, ``u_bank1_u``, ``u_bank0_l``, ``u_bank1_l``, ``u_spec_u``,
``u_spec_l``, ``u_replica``, then the grid macros. The test takes 10,255 core
cycles from the request to done (100.2 us). Leaving the instruction ends the
request and releases the engine. The steps, the wait before the result is read
and its margin are given in the Test Procedures, section Memory test.

Front-end reset
---------------

Writing CTRL.FE_RESET resets the sample domain and both sides of the FIFO by a
request and acknowledge through two-stage synchronizers. ``STATUS.fe_reset``
is high until the handshake completes, at most eight sample clocks and eight
core clocks after the write. A write of FE_RESET while ``STATUS.fe_reset`` is
high has no further effect. The next block starts with the first sample after
the reset, the sample at one of the rising ``smp_clk`` edges 6 to 8 after the
write's last rising ``spi_sclk`` edge, and keeps the number of the block that
the reset cut short, so ``BLOCK_COUNT`` keeps its value. The handshake needs
``smp_clk`` running.

Revisions
---------

Revision B is revision A with the grid sum added. Revision C has revision
B's registers and identity, and corrects four of its behaviours, each given
in its own section: a START that meets the memory-test hold, ``STATUS.busy``
against done and error, the block numbers of ``BLOCK_COUNT`` and
``START_BLOCK``, and the MBIST done bit after ``rst_n``. The six-bin
derivative is revision C with ``DOPPLER_BINS`` at 6 and a third grid macro.
Bits 7:0 of ``ID`` give the revision, and bits 31:8 hold the letters PAC in
ASCII. Bits 31:28 of the IDCODE give its version and bits 27:12 its part
number. Either register tells revision A, revisions B and C, and the
derivative apart, but not revision B from revision C.

.. table:: Differences between the revisions

   ===================== ======================= ======================= ======================= =======================
   item                  revision A (release     revision B (releases    revision C              six-bin derivative
                         2.0)                    2.1 to 2.3)
   ===================== ======================= ======================= ======================= =======================
   ``ID`` (0x00)         0x5041_4301             0x5041_4302             0x5041_4302             0x5041_4306
   IDCODE (TAP 0001)     0x1AC0_0001             0x2AC0_0001             0x2AC0_0001             0x1AC0_6001 (version
                                                                                                 1, part 0xAC06)
   address 0x0A          not listed: reads 0,    ``GRID_SUM``,           ``GRID_SUM``,           ``GRID_SUM``,
                         ignores writes          read-only               read-only               read-only, bit 29 in
                                                                                                 use
   Doppler bins          4                       4                       4                       6
   bin-dependent ranges  four bins               four bins               four bins               six bins (below)
   MBIST data register   12 bits                 12 bits                 12 bits                 13 bits
   scan chains           Test procedures,        release 2.0's, cut      its own                 its own (Test
                         Chains                  again (run record                               procedures, Six-bin
                                                 eco-3)                                          derivative)
   ===================== ======================= ======================= ======================= =======================

The pins and their timing are the same in all four, and so are every other
register, ``busy`` and ``irq``, but for the behaviours that revision C
corrects. A host that reads neither ``ID`` nor address 0x0A, and a tester
that captures no IDCODE and shifts no scan chain, see no difference between
revisions A and B.

Six-bin derivative
~~~~~~~~~~~~~~~~~~

The derivative accumulates six Doppler bins, b = 0 to 5, whose offsets
``DOPPLER`` sets as at four bins. Its registers differ from revision C's only
in the identity and in the ranges that follow the bin count:

.. table:: Registers of the derivative

   ================ ===========================================================================
   register         at six bins
   ================ ===========================================================================
   ``PEAK``         bin (30:28) 0 to 5
   ``BLOCK_CYCLES`` 16:0, between 91,909 and 91,930 after a block processed without an error
                    (Pinafore-ACQ specification, Six-bin derivative)
   ``GRID_SUM``     29:0, at most 805,294,080 (6 x 2,048 x 65,535), so bit 29 can be set;
                    bits 31:30 read 0
   ``MEM_ADDR``     memory (14:12) 0 for the replica and 1 to 3 for grid macros 0 to 2 (bins 0
                    and 1, 2 and 3, 4 and 5); 4 to 7 read as zero and ignore writes
   ================ ===========================================================================

At four bins the largest grid sum is 0x1FFF_E000, below 2^29, and memory 3
reads as zero. The MBIST data register's 13 bits hold done in bit 12 and the
fail bits in 11:0, in the order of TAP, which puts ``u_grid2`` in bit 11
(Test Procedures, section Six-bin derivative).
