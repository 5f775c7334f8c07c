Pinafore-ACQ specification
==========================

Pinafore-ACQ is the acquisition companion chip of a Galileo/GPS receiver. It
takes 4-bit complex samples of the E1/L1 band from an external RF front end,
splits them into the upper and lower sidebands of the BOC signal at
+1.023 MHz and -1.023 MHz, and correlates each sideband with a host-loaded
code replica by fast transforms. The squared magnitudes of both sidebands are
summed per code phase, which removes the BOC side peaks, and accumulated
noncoherently over a grid of code phases and Doppler bins. The host then reads
the peak and, where it wants, the whole grid.

The chip is one flat level, ``pinafore``, in IHP SG13G2: the top module
``pinafore_chip`` holds the 64-pad ring and the logic top ``acq_core``. The
core runs at 102.3 MHz, five times the 20.46 MHz sample rate. The ports and
registers are specified in the interface document (Pinafore-ACQ interface).

The design is revision C, which has the function of revision B with four
corrections, each given in its own section. Revision B added to release 2.0
(revision A) the register ``GRID_SUM``, the sum of the grid's final cells
(Combine). Revision C is synthesized from its own RTL and laid out to its GDS
in release 2.0's outline, with the same floorplan, pad ring and layout
settings (``flow/levels/pinafore.tcl``). Release 2.0 is rebuilt from its own
commit, f46961f. Revision B was made as an ECO on release 2.0's routed
database, whose patches, scripts and sign-off configurations stay in the tree
outside make and CI and run from commit d284209 (run records eco-1 to eco-5).
The figures of runs and layouts are those of release 2.0's layout, or of the
run that they name.

The six-bin derivative, level ``pinafore6``, is revision C with six Doppler
bins and a third grid macro, laid out in an outline of its own (section
Six-bin derivative). Where that section states nothing else, the derivative
follows revision C. ``make signoff`` builds and signs off both levels side by
side, the four-bin chip in ``build/flow`` and the derivative in
``build/pinafore6/flow``.

Data flow
---------

.. table:: Units

   ==================== ========== ===================================================================
   unit                 clock      function
   ==================== ========== ===================================================================
   ``fe_sideband``      sample     mixers for both sidebands, decimate-by-10 filters, block number
   ``cdc_fifo``         both       8-entry asynchronous FIFO with Gray pointers, front-end reset
   ``capture``          core       2,046 to 2,048 resampler, capture RAM writer, core's block number
   ``xform_path`` (x2)  core       butterfly, block floating point, address generation, bank mapping
   ``twiddle_rom``      core       quarter-wave twiddle table, shared by both paths
   ``combine``          core       exponent alignment, power sum, grid read-modify-write, peak search,
                                   grid sum
   ``sequencer``        core       block, bin and pass schedule, stride, busy and errors
   ``spi_slave``        core       SPI mode 0, oversampled by the core clock
   ``regfile``          core       registers, host access to the replica and the grid, interrupt
   ``mbist_ctrl``       core       March C- on all macros at once
   ``tap_ctrl``         TCK        IEEE 1149.1 controller with IDCODE, BYPASS and MBIST
   ==================== ========== ===================================================================

The front end delivers one sample pair (upper and lower sideband) every ten
sample clocks, 2,046 pairs a millisecond. A block is one millisecond, 2,046
decimated samples or 1,023 chips at two samples a chip. The resampler in
``capture`` turns them into the 2,048 samples that the transform needs, so
that a block holds exactly one 1-ms code period at the transform length.

Each sideband has its own transform path. Both paths run in lockstep from one
schedule: a forward transform of the block, then for each Doppler bin a fused
product pass, nine middle passes and a fused combine pass. ``combine`` adds
both sidebands' power for each code phase and bin into the grid.

Memories
--------

.. table:: Macros

   ==================================== ================================ ===================================================
   instance                             macro                            contents
   ==================================== ================================ ===================================================
   ``u_cap_u``, ``u_cap_l``             RM_IHPSG13_1P_1024x32_c2_bm_bist word n: samples n (bits 15:0) and n+1024 (31:16)
   ``u_bank0_*``, ``u_bank1_*``         RM_IHPSG13_2P_1024x32_c2_bm_bist transform elements, one complex value a word
   ``u_spec_u``, ``u_spec_l``           RM_IHPSG13_1P_1024x64_c2_bm_bist word k: bins k (31:0) and k+1024 (63:32)
   ``u_replica``                        RM_IHPSG13_1P_1024x64_c2_bm_bist word k: replica bins k (23:0) and k+1024 (55:32)
   ``u_grid0``, ``u_grid1``             RM_IHPSG13_1P_1024x64_c2_bm_bist word k: code phases k and k+1024 of two bins
   ==================================== ================================ ===================================================

The number of grid macros is ceil(DOPPLER_BINS/2). Every macro input comes
from a register and every macro output is registered in its wrapper in the
cycle after a read, with no logic in between but the test-mode select. A read
issued from a register in cycle t is sampled by the macro at the end of cycle
t and is available from the wrapper's register in cycle t+2.

While ``test_mode`` is high, the wrapper's read register ``rdata`` loads on
every clock from an XOR compaction of the macro's inputs (``u_observe``)
instead of the macro's output, so that scan observes the logic in front of
each macro. The inputs are concatenated in the order of the table, first
input first, and input i folds into ``rdata`` bit i mod the word width, at
most three inputs a bit. The enables are taken ahead of the AND with
``~test_mode`` that keeps the array idle in test mode. Tied macro pins are
driven from one tie cell a value in each wrapper (``tie_cell``), which the
compaction reads too. With ``test_mode`` low the wrapper behaves exactly as
without the compaction.

.. table:: Compacted inputs, first input first

   ============================= =====================================================================
   wrapper                       inputs
   ============================= =====================================================================
   single-port 1024x32 and x64   write data, mask, address, MEN, WEN, REN, BIST enable, BIST MEN,
                                 BIST WEN, BIST REN, BIST address, BIST data, tie high (93 and 157)
   two-port 1024x32              read address, write address, write data, REN, WEN, BIST enable,
                                 BIST MEN, BIST WEN, BIST REN, BIST address, BIST data, tie high,
                                 tie low (71)
   ============================= =====================================================================

The layout keeps every cell in front of a macro pin ahead of the compaction
input that observes the pin. Each input signal's pins and its compaction
input share one net behind a head buffer, or a chain of buffers that ends at
the compaction input where a signal drives more than seven pins (the BIST data
and the tie nets). Hold padding into the macros goes ahead of the head buffer,
and repair leaves the nets behind it alone. The AND gates on the enables are
not observed in scan; the memory test exercises those on the BIST enables.

Numerics
--------

Every figure below is bit-exact. The reference model implements the same
rules and the testbench compares the grid and the peak word for word.

A complex value of n+n bits is packed with the real part in the low half and
the imaginary part in the high half. All arithmetic is two's complement.
``>>>`` is an arithmetic right shift (it rounds towards minus infinity), and
``sat16`` clips to [-32768, 32767].

Front end
~~~~~~~~~

The input sample x = i + jq has 4-bit two's complement parts ``smp_i`` and
``smp_q``, registered on the rising edge of ``smp_clk``. A phase counter p runs
from 0 to 19, one step a sample, and a 7-bit table holds

    C[p] = round(63 cos(2 pi p / 20)),  S[p] = round(63 sin(2 pi p / 20))

with round(v) = floor(v + 0.5). Each sideband is shifted to baseband:

    upper: u = (iC + qS) + j(qC - iS)
    lower: l = (iC - qS) + j(qC + iS)

Each filter sums ten consecutive mixed samples (integrate and dump, a
first-order CIC) and scales the sum A to 8 bits:

    y = clip8((A + 32) >>> 6),  clip8 to [-128, 127]

The phase counter, the decimation count and the output index in the block
start at zero when the sample domain leaves reset. After ``rst_n`` the first
sample used is the one present at ``smp_i`` and ``smp_q`` at the third rising
edge of ``smp_clk`` after ``rst_n`` rises, since the reset synchronizer
releases the domain at the second. Output m of a block covers input samples
10m to 10m+9. Output 0 of every block carries the block-start flag, and a
block is 2,046 outputs (20,460 sample clocks).

Resampler
~~~~~~~~~

Within a block the decimated samples are x[0] to x[2045]. Output m, for m
from 0 to 2046, lies at input position m x 1023/1024:

    i = floor(1023 m / 1024),  f = (1023 m) mod 1024
    z[m] = x[i] + ((f (x[i+1] - x[i]) + 512) >>> 10)

separately for the real and the imaginary part. The last output is
z[2047] = x[2045]. Its exact position, 2045 + 1/1024, would need the next
block's first sample, and the difference is below a quarter of an LSB.
Outputs are written as soon as their inputs are present: z[m] when x[i+1]
arrives, or when x[i] arrives if f = 0. So x[1023] and x[2045] each produce
two outputs, every other sample one. z[m] goes to the low half of capture word
m for m < 1024, and to the high half of word m-1024 otherwise, with the bit
mask.

A block is complete at its 2,048th write, when all 2,048 writes followed its
start flag with no reset, FIFO overflow or memory test in between, and the
core's block number equalled the front end's when the start flag was read
(Search control). Writes of an incomplete block are made, but no search takes
the block.

Transform
~~~~~~~~~

The transform is a 2,048-point radix-2 decimation in time with 11 passes.
Element e (11 bits) of the working array lives in bank parity(e), the XOR of
its bits, at word e[10:1]. The two operands of a butterfly differ in one bit,
so they always sit in different banks and one butterfly a cycle reads one word
from each bank on port A and writes one to each on port B.

Pass s (1 to 11) pairs elements a and b = a + 2^(s-1), where bit s-1 of a is
zero, with twiddle index t = (a mod 2^(s-1)) x 2^(11-s). Pass 1 reads capture
word n as the pair (x[n], x[n+1024]) with t = 0, for n from 0 to 1023 in
order, and writes elements rev(n) and rev(n)+1, where rev reverses 11 bits.
Each input sample enters as 64 x its 8-bit value. The last pass pairs elements
k and k+1024 with t = k and produces bins X[k] and X[k+1024] in natural order.

The twiddle table holds T[n] = round(32767 cos(2 pi n / 2048)) for n from 0 to
512. For t from 0 to 1023, cos = T[t] for t <= 512 and -T[1024-t] above, and
sin = T[\|512-t\|]. The forward twiddle is W = cos - j sin and the inverse
W = cos + j sin.

A butterfly with operands a and b in pass s:

1. Scale: if the pass scales, a = a >>> 1 and b = b >>> 1 per part.
2. Product: p = b if t = 0. Otherwise, with W = (wr, wi),
   p = ((wr br - wi bi + 2^14) >>> 15) + j((wr bi + wi br + 2^14) >>> 15).
3. Outputs: A = sat16(a + p) and B = sat16(a - p) per part.

Block floating point: a pass is "over" when any part of any of its outputs
has bits 15 to 13 not all equal (beyond a quarter of full scale). Pass s+1
scales when pass s was over. Forward pass 1 never scales, because its inputs
are at most a quarter of full scale. Each path counts its scaled passes.

The forward last pass writes spectrum word k = {X[k+1024], X[k]}.

Inverse product pass
~~~~~~~~~~~~~~~~~~~~

The first inverse pass is fused with the spectrum product. For bin b the
Doppler offset is d = (``doppler_base`` + b x ``doppler_step``) mod 2048. For
k from 0 to 1023, with q = (k + d) mod 2048 and R the host's replica:

    Y[k]      = X[q] x conj(R[k])
    Y[k+1024] = X[(q + 1024) mod 2048] x conj(R[k+1024])

X[q] is the low half of spectrum word q mod 1024 when q < 1024 and the high
half otherwise. R has 12-bit parts and is read from replica word k. Each
product is formed on the path's multiplier with R shifted left by four bits:

    Y = sat16((Xr Rr + Xi Ri + 2^10) >>> 11) + j sat16((Xi Rr - Xr Ri + 2^10) >>> 11)

The pass then forms the pass-1 butterfly of Y[k] and Y[k+1024] (t = 0), and
always scales, so it counts one shift. It runs at half rate, two cycles a
butterfly. Inverse passes 2 to 11 follow the forward rules with the inverse
twiddle.

Combine
~~~~~~~

The inverse last pass delivers, for each k, y[k] and y[k+1024] of both paths
together with each path's exponent e (forward plus inverse shifts). It runs at
half rate, so the grid read-modify-write keeps up. For each code phase n and
each path, with G = ``grid_scale``:

    P = yr^2 + yi^2                      (unsigned, 32 bits)
    h = G - 2e
    v = P >>> h  if h >= 0  (0 when h >= 32),  else P << -h
    v = min(v, 65535)

The left shift loses no bits, so any nonzero P gives 65535 when -h is 16 or
more.

The sum s = vU + vL is added to the grid cell: the first block of a search
writes min(s, 65535) without reading, later blocks write
min(old + s, 65535). Grid macro g holds bins 2g and 2g+1. Word k holds bin
2g at phase k in bits 15:0 and phase k+1024 in 31:16, and bin 2g+1 in 47:32
and 63:48.

Peak search runs on the writes of the last block. It starts at value 0, bin 0,
phase 0, and a cell replaces the peak when its value is higher, or equal with
a lower bin, or the same bin and a lower phase. The result is therefore
independent of the order in which phases arrive. The flush that begins or ends
a search clears the peak, so ``PEAK`` reads zero after a search that ends with
an error.

The peak alone does not show the grid's noise level, which depends on the
signal, the block count and ``grid_scale``, and reading the whole grid over
SPI takes 2,048 word reads of 96 bits, about 20 ms at 10 MHz. The grid sum
therefore runs beside the peak search, on the same writes and with the same
clear, so that the host can judge the peak against the grid's mean. Each
write of the last block adds its two cells (phases k and k+1024 of one bin)
to a 30-bit sum, which the host reads as ``GRID_SUM``. The two cells and the
running sum meet in one row of full adders, and a 30-bit Sklansky prefix
adder resolves the carries. The last block writes every cell of the grid
exactly once, so after the search the sum covers the 2,048 x ``DOPPLER_BINS``
final cells. The largest sum, 6 x 2,048 x 65,535 = 805,294,080 at six bins,
is below 2^30 = 1,073,741,824, so the sum needs neither saturation nor a wrap
rule at any accepted bin count. The register's clear and update, as the host
sees them, are specified in the Pinafore-ACQ interface (Grid sum).

The grid sum takes 30 scan flops on ``ck_grid`` with the full-adder row, the
prefix adder and the load and clear logic in ``combine``, and the read select
of address 0x0A in ``regfile``. The plan estimated 330 to 370 cells, and
revision B's edit added 356 (run record eco-3). The sum toggles only during
the last block of a search, and ``ck_grid`` is stopped when the chip is idle,
so idle power does not change.

Schedule
--------

A pass of 1,024 butterflies ends when its last write is done. The butterfly
latency from the bank read at the macro to the bank write at the macro is
exactly 9 cycles, and each pass waits for the previous pass's last write,
since the next pass's scale depends on it. A full-rate pass takes 1,033
cycles and a half-rate pass 2,057. Counted from ``pass_start``, ``pass_done``
comes in the cycle that presents the last write to the macro, or after the
inverse last pass in the cycle after its last output.

Forward pass 1 starts in the cycle after the block's 2,048th capture write.
The next block's writes refill word n about 50(n+1) cycles later, so the
reader stays ahead. The writer has priority on the single-port capture RAMs.
Whenever it writes, both paths take a one-cycle bubble together, at most 21 a
block. This holds while ``clk_core`` runs without a stop. A stop of more than
about 300 ns as a block ends queues samples in the FIFO, and the next block's
first writes can then reach word 0 before pass 1 has read it; capture's
assertion reports this in simulation. Forward pass 1 requests its first capture word in the cycle of
``pass_start``, so each bubble adds one cycle to its 1,033.

.. table:: Cycles per block

   ======== ===================== ============= ===================================
   bins     forward               inverse       most, with 21 bubbles (of 102,300)
   ======== ===================== ============= ===================================
   2        11 x 1,034            2 x 13,422    38,245 (37%)
   4        11 x 1,034            4 x 13,422    65,086 (64%)
   6        11 x 1,034            6 x 13,422    91,930 (90%)
   ======== ===================== ============= ===================================

A full-rate pass takes 1,033 cycles to its ``pass_done`` and the next pass
starts in the cycle after, so each pass costs 1,034 cycles in the schedule and
a half-rate pass 2,058. An inverse transform is 2 x 2,058 + 9 x 1,034 = 13,422
cycles. The figure ``block_cycles`` counts from the first cycle of forward
pass 1 to the last grid write of the block, which comes three cycles after
the last ``pass_done``, and adds one cycle for each capture bubble. At 4 bins
it reads between 65,065 and 65,086.

Search control
--------------

Every block period of the front end has a number, counted from 0 after
``rst_n``, whether capture completes the block or not, so a period spent in a
memory test or spoiled by a FIFO overflow is counted too. A front-end reset
restarts the block that the front end is in, and the block that the reset
begins keeps that block's number. A search accumulates ``blocks`` blocks,
taking every complete block whose number n satisfies n mod stride = ``phase``
mod stride, from the first that completes after the start. The block number
is 32 bits wide and wraps to 0 after 2^32 blocks (49.7 days), while the phase
rule counts n without a wrap. A code longer than 1 ms (E1 4 ms, L1C
10 ms) uses its period in milliseconds as the stride, so every accumulated
block holds the same code segment, and the phase selects which segment that is.
The host loads the replica of segment r and runs the searches it needs, for
example phase 0 with r = 0, 1, 2 and 3 for E1, which tests all four
alignments. ``START_BLOCK`` reports the block number of the first block, so a
peak's code phase is known modulo the full code.

The front end steps its block number with the last output of each block, and
the core follows it in Gray code through two-stage synchronizers. The core's
count, which ``BLOCK_COUNT`` reads and the phase rule uses, steps by one in
each core cycle in which it differs from the front end's number. It therefore
also counts the blocks that pass while ``clk_core`` is stopped, at one a cycle
once the clock runs again, and is exact for any stop shorter than 2^32 blocks.
It does not step past a block whose start flag capture has read at that count
until the block is complete or spoiled, so a complete block always carries
its own number.

A 1-ms replica segment against a block that holds another segment of the same
code correlates like two independent codes, so a wrong alignment gives no
peak. Where the signal's code boundary falls inside the block, the replica
overlaps its segment for the fraction a of the block, and the peak power falls
by 20 log10(a) dB (6 dB at half overlap).

``busy`` is high from the accepted start until the search ends, including the
waits for blocks. The paths and the grid are clocked only while a block is
processed, and stay gated between accumulated blocks.

A search ends with an error, after a flush of the paths and the combine, on a
host stop, a front-end reset, a FIFO overflow, a memory test request, or a
block that completes while the previous one is still being processed. The
flush keeps the gated clocks running for 16 cycles while every valid bit and
memory enable in the paths and the combine is cleared, and only then closes
the gates and drops ``busy``. A search start also begins with this flush, so
no operation left behind a closed gate can reach the grid.

The search takes ``SEARCH`` and ``DOPPLER`` as they are at the accepted start.
A block that completes during the start flush is taken, and its forward pass 1
starts when the flush ends. An overrun is a block that the search would take
and that completes no later than the cycle after the previous block's last
grid write. A front-end reset ends a search only if it begins during the search.
When several causes meet in one cycle, the lowest cause number is reported.
A cause that comes during the flush of a search already ending is not reported.

Resets
------

.. table:: Resets

   =============== ====================================== ========================================= ==================
   reset           clears                                 release                                   minimum length
   =============== ====================================== ========================================= ==================
   ``rst_n``       core and sample domains                synchronized in each domain               200 ns
   ``trst_n``      the TAP alone (ends a memory test)     asynchronous                              100 ns
   front-end reset sample domain, both FIFO sides, the     request and acknowledge through the FIFO  (self-timed)
                   front end's position in the block
   =============== ====================================== ========================================= ==================

``rst_n`` asserts asynchronously and is released through ``reset_sync`` in
each domain, two clocks later. 200 ns covers four sample clocks, so every
synchronizer and handshake of the sample domain sees the reset even when
``smp_clk`` and ``clk_core`` are at their slowest phase relation. In test mode
the synchronizers are bypassed and ``rst_n`` drives the resets directly.

Memory test
-----------

The TAP instruction MBIST requests the test. The request is synchronized into
``clk_core``. ``mbist_ctrl`` first asks every unit to stop: a running search
ends with an error and is flushed, the capture writer stops and drops the
writes of the partial block, and host accesses to the replica and the grid
are refused. When
all are quiet, it waits a cycle, sets BIST_EN on all macros, waits a cycle and
runs March C- on all 11 macros at once at the core clock:

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

Writes on the two-port banks use port B and reads port A, as in function. Each
macro's collar compares the read data against the expected background and
keeps a sticky fail bit. At the end, or when the request drops early,
``mbist_ctrl`` clears MEN, waits a cycle, clears BIST_EN, waits a cycle and
holds the result. ``rst_n`` during a test ends it at once, and the contents of
every macro are then undefined. Units resume when the request drops. The macros allow no
access in the cycle before and after a change of BIST_EN, and every SRAM
wrapper asserts this rule in simulation.

Floorplan and clocking
----------------------

Data flows from west to east. The two transform paths are mirror images
about the horizontal centre line of the core.

- North row, west to east, pins facing south: ``u_cap_u``, ``u_bank0_u``,
  ``u_bank1_u``, ``u_spec_u``, ``u_grid0``. South row, mirrored about the
  horizontal axis with pins facing north: ``u_cap_l``, ``u_bank0_l``,
  ``u_bank1_l``, ``u_spec_l``, ``u_grid1``. Both rows are flush with the core
  edge with 60 um channels between macros. No macro is rotated, so the Metal5
  straps cross every macro's vertical Metal4 supply pins.
- The middle band holds the front end and the FIFO at the west, path U's
  logic under its row and path L's over its row, ``twiddle_rom`` and the clock
  trunk on the centre line, and ``combine``, ``sequencer``, ``spi_slave`` and
  ``regfile`` at the east. ``u_replica`` sits in the band at the east centre.
- ``tap_ctrl`` and ``mbist_ctrl`` sit in the band opposite the south channel
  nearest the TAP pads.

``clk_core`` has five root branches: ``ck_aon`` (free running), and
``ck_path_u``, ``ck_path_l``, ``ck_grid`` and ``ck_bist``, each behind a
``clock_gate`` (sg13g2_slgcp_1) whose test enable is ``scan_en``. The gates
are placed at the trunk end in the middle of the core before the tree is
built, and end near their branches (see Clock tree). In test mode
``clock_mux`` clocks the sample domain from ``clk_core``.

Power grid
----------

The core takes its supply from a ring and a mesh on TopMetal1 and TopMetal2,
fed from the six VDD and six VSS core supply pads alone. IOVDD and IOVSS
supply the pad ring only.

.. table:: Power grid

   ============ ===================== ======= ========== ==================================================
   element      layer                 width   pitch      connection
   ============ ===================== ======= ========== ==================================================
   core ring    TopMetal2 north and   10 um   5 um apart to the core supply rails of the I/O cells, by a
                south, TopMetal1 east                    TopMetal2 strap at every I/O cell of the east and
                and west                                 west sides
   straps       TopMetal1, vertical   6 um    75.6 um    end on the ring
   straps       TopMetal2, horizontal 6 um    75.6 um    end on the ring, via array at every crossing with
                                                         TopMetal1
   cell rails   Metal1 follow-pins    0.44 um 3.78 um    via stack four cuts wide to every TopMetal1 strap
                                                         crossed
   macro straps Metal5, horizontal    3 um    24 um      across each macro, via arrays down to its vertical
                                                         Metal4 VDD, VDDARRAY and VSS pins and up to every
                                                         TopMetal1 strap crossed
   ============ ===================== ======= ========== ==================================================

Pitches are per net, and the VDD and VSS straps of a layer alternate every
37.8 um. The stacks from the cell rails are four cuts wide, because a stack
across the whole strap closed every Metal2 and Metal4 track under the strap at
each rail, and global routing overflowed there. The ring lies in the 45 um
between the pad cells and the core, VSS inside, 5 um from the core edge, and
VDD outside, 5 um from VSS. The I/O cells abut, so their core supply rails
close round the die. The ring is strapped to those rails on the east and west
sides, and the supply pads of the north and south sides reach it through the
rails. The macros' VDDARRAY pins are joined to VDD, and every macro keeps a
10 um halo free of cell rows.

All current therefore enters the core ring on its east and west sides. The
north and south ring segments and the TopMetal2 straps carry it towards the
middle, and the TopMetal1 straps spread it north and south. For current drawn
evenly over the core, W = 3,656.64 um wide and H = 1,617.84 um high, a strap
of width w that is fed at both ends and serves a strip as wide as the pitch p
drops at its middle

    dV2 = I p R2 W / (8 H w)     (TopMetal2, east to west)

    dV1 = I p R1 H / (8 W w)     (TopMetal1, north to south)

with R2 = 0.0145 and R1 = 0.021 ohm per square, the sheet resistances of the
kit's technology LEF. The static drop must stay within 2% per rail at 1.25
times the power P of the sustained workload, in which both transform paths
run. A quarter of that budget is given to the straps.

.. table:: Strap width and pitch

   ======================================= ===========================================================
   figure                                  value
   ======================================= ===========================================================
   core supply V                           1.20 V
   sustained power P                       69.89 mW in sign-off's window in which both transform
                                           paths run, 37.07 mW of it in the SRAM macros, typical
                                           corner, flow-16 layout
   current I = 1.25 P / V                  72.8 mA per rail
   budget, 2% of V                         24 mV per rail
   share of the straps                     6 mV
   bound w / p >= I R2 W / (8 H x 6 mV)    0.050, so a 6 um strap at most every 120 um
   built on both layers                    6 um every 75.6 um, w / p = 0.079
   drop of the built straps                dV2 = 3.8 mV, dV1 = 1.1 mV
   ======================================= ===========================================================

Both top layers use the same width and pitch, with a via array at every
crossing of two straps of one net. The Metal1 rails add about 9 uV between two
TopMetal1 straps at the current density of the middle band (34.2 mA, the
standard cells' share of I, over 3.26 mm2). A transform bank that reads and
writes in every cycle draws about 11 mW at the typical corner (48 and 59 pJ an
access in the kit's Liberty), or 9.1 mA over its 16 Metal5 straps a net, which
drop about 20 uV between two TopMetal1 feeds. The remaining 19 mV of the
budget is left to the supply pads, the rails of the I/O cells and the core
ring.

The sign-off IR analysis of the flow-16 layout solves each rail with its six
bond pads as the only sources, at the power P. It found 8.64 mV (0.720%) on
VDD and 6.32 mV (0.527%) on VSS. The worst VDD node lies by the pin edge of
``u_bank1_u`` at (1,948, 1,580) um (rebuffer2893), the worst VSS node by that
of ``u_bank1_l`` at (1,997, 768) um (rebuffer2540), and the core edges are
already 1.3 to 7.2 mV down on VDD, so the pads and the rings take most of the
drop. Static drop follows the current, so at 1.25 P the drop is
1.25 x 8.64 = 10.8 mV (0.90%) on VDD and 7.9 mV (0.66%) on VSS. The budget
holds up to a sustained power of about 155 mW.

Clock tree
----------

``clk_core`` enters at the east clock pad and runs on a trunk to the middle
of the core, where the flow places the four root gates in a square of
12 x 8 um before the tree is built. One tree is then built from each clock
port to the register and macro clock pins, with these settings:

- sg13g2_buf_16 at the root and sg13g2_buf_2 to sg13g2_buf_16 in the tree,
  with at most eight sinks a driver, the fanout limit of the Liberty.
- Sinks clustered within 60 um, and trunk buffers up to 800 um apart. Against
  200 um spacing this took the latency from 5.7 to 2.9 ns (run flow-06), and
  with it the hold padding of the tester's inputs in the scan modes.
- A skew bound of 0.25 ns for the tree builder, which otherwise trades skew
  for slack (0.52 ns at placement, run flow-06).
- A clock-path slew target of 0.14 ns on ``clk_core``, because routed wires
  add up to 27 ps to the tree builder's estimate and the routed tree must
  keep 20 ps under the 0.2 ns of the constraints.

The clock pad's core-side output is on the clock path too, and the
constraints' 0.2 ns holds there. The pad's timing tables give its output a
fall transition of 0.208 ns at the slow corner at their smallest load,
24 fF, so the pad drives less: a stage on the routed database
(``flow/clock_pad.tcl``) puts one sg13g2_buf_2 in the core row nearest the
pad's pin as its only load, and the buffer drives the tree's root buffer.
The replica's macro fills the core's edge beside the pin, so the buffer sits
below it, and the wire to it is 65 to 90 um long. The pad's slew then lies
under the table's range, where the timer extrapolates the table (a weakness
listed in the README). The stage runs ahead of the timing ECO rounds, which
repair the hold that the later clock costs the tester's inputs in shift.

The tree builder and the repairs after it move each root gate towards its
branch. In flow-16 the builder made 1,140 buffers on ``clk_core`` in 16
levels for 4,295 sinks, 17 on ``tck`` and one on ``smp_clk``.

.. table:: Root clock gates, places in the final layout of flow-16

   ============= ================= ========================================= ================ ==============
   branch        gate              enabled by                                place (um)       clock in, slow
   ============= ================= ========================================= ================ ==============
   ``ck_path_u`` ``u_cg_path_u``   block processing and flushes, memory      2,277, 1,418     1.65 ns
                                   test, core reset
   ``ck_path_l`` ``u_cg_path_l``   as ``ck_path_u``                          2,050, 888       1.77 ns
   ``ck_grid``   ``u_cg_grid``     as the paths until the combine drains,    3,113, 1,074     1.68 ns
                                   host access to replica or grid
   ``ck_bist``   ``u_cg_bist``     test request or controller not idle,      1,869, 1,100     2.16 ns
                                   core reset
   ============= ================= ========================================= ================ ==============

The core centre is at (2,193, 1,176) um, so the path gates sit 0.26 and
0.32 mm from it, the grid gate 0.93 mm east towards the combine and the
replica, and the memory test gate 0.33 mm west. Ten gates of the same cell
sit on ``ck_aon`` inside units, in front of registers that are rarely loaded:
three in ``regfile``, two in ``sequencer``, four in ``capture`` and one on the
read side of ``cdc_fifo``. Every gate takes ``scan_en`` as its test enable.

The six registers of the TAP on the falling edge of ``tck`` hang behind one
inverter at a leaf. The tree's fall edge reaches them later than its rise
edge reaches the other ``tck`` registers, so the flow moves the inverter's
input up to the tree level whose fall arrival makes up the difference
(0.70 ns late in flow-16). In test
mode ``clock_mux`` clocks the sample domain from ``clk_core``, so the tree
below the mux is built as part of ``clk_core`` and balanced with it. In
function ``smp_clk`` reaches the mux from its west pad through one buffer.

The figures below come from the final layout of flow-16 with sign-off's
extracted parasitics. The insertion delay counts from the clock port,
including the input pad (0.43 ns at the slow corner for ``clk_core``). The
capture mode gives the figures of shift, and the memory test mode those of
function.

.. table:: Insertion delay and skew at the register and macro clock pins

   ============ ======= ====== ====== ============== ======== ==================
   clock        mode    corner sinks  insertion ns   skew ns  worst slew ns
   ============ ======= ====== ====== ============== ======== ==================
   ``clk_core`` func    slow   3,831  2.750 - 3.046  0.296    0.197
   ``clk_core`` shift   slow   4,294  2.717 - 3.046  0.329    0.197
   ``clk_core`` func    fast   3,831  1.167 - 1.297  0.130    0.082
   ``clk_core`` shift   fast   4,294  1.167 - 1.297  0.130    0.082
   ``smp_clk``  func    slow   463    2.268 - 2.424  0.156    0.304
   ``smp_clk``  func    fast   463    0.937 - 0.996  0.059    0.104
   ``tck``      all     slow   48     1.485 - 1.506  0.021    0.207
   ``tck``      all     fast   48     0.657 - 0.661  0.005    0.158
   ============ ======= ====== ====== ============== ======== ==================

.. table:: Branches of clk_core at the slow corner, the sample domain as clocked in shift

   ============= ============= ========== ============== ========
   branch        register pins macro pins insertion ns   skew ns
   ============= ============= ========== ============== ========
   ``ck_aon``    932           4          2.750 - 3.001  0.251
   ``ck_path_u`` 1,080         10         2.804 - 2.973  0.169
   ``ck_path_l`` 1,046         10         2.811 - 3.044  0.233
   ``ck_grid``   695           6          2.861 - 3.046  0.185
   ``ck_bist``   48            0          2.847 - 2.905  0.058
   sample domain 463           0          2.717 - 2.872  0.156
   ============= ============= ========== ============== ========

Skew stays within the 0.6 ns of every domain with 0.27 ns to spare. The
worst slew on the ``clk_core`` tree is 0.197 ns, in every mode at the input of
the leaf buffer ``clkbuf_leaf_5_u_core__1430_`` on ``ck_path_l``, and
0.100 ns at a macro clock pin (``u_bank0_l`` B_CLK).

The slew limit of 0.2 ns on ``clk_core`` comes from the macros. Their input
hold in the kit's Liberty grows with the transition at their clock pin, and
every macro input comes straight from a register on the same tree, so the
hold is padded with buffers at every data, mask and address pin.

.. table:: Input hold of RM_IHPSG13_1P_1024x64_c2_bm_bist at the slow corner, worst over its inputs

   ============== ======= ======= ======= ======= ======= =======
   clock slew ns  0.008   0.062   0.107   0.192   0.350   0.595
   hold ns        1.051   1.068   1.081   1.106   1.157   1.380
   ============== ======= ======= ======= ======= ======= =======

The clock pins accept up to 0.5952 ns at the slow corner (0.476 ns typical,
0.38 ns fast), and their minimum pulse width of 0.4 ns is far from any limit
here. At 0.2 ns the hold stays within 1.11 ns, 0.27 ns less than at the pins'
own limit, and the hold buffers came to 1,183 cells, 1.44% of the cell area,
in flow-16. The limit is set on the whole ``clk_core`` tree
(set_max_transition -clock_path). The flow's own check reads the slew at
every buffer, gate, mux, register and macro clock pin of each clock in every
mode at the slow and fast corners of the final layout, and fails above the
limit.

Scan chains
-----------

After the floorplan, every flip-flop but the 48 of the TCK domain and the 18
first stages of the synchronizers is replaced by its scan twin
(sg13g2_sdfrbpq), 4,241 of 4,307 in flow-16. After global placement the flops
are grouped by the root branch of their clock, with the sample domain as a
branch of its own. The branches follow each other from west to east by their
mean place, and each is walked in a snake over stripes 60 um high. The
sequence is cut into eight pieces of equal length, which are matched from west
to east to the scan input pads, and each piece ends on the gate of its scan
output.

.. table:: Chains of flow-17 (release 2.0), from scan input to scan output

   ===== ===== ============================================= ==============
   chain flops branches in order (flops)                     lockup latches
   ===== ===== ============================================= ==============
   0     530   ``ck_aon``                                    0
   1     531   ``ck_grid``                                   0
   2     530   ``ck_path_l`` (506), ``ck_aon`` (24)          1
   3     530   ``ck_path_u``                                 0
   4     530   ``ck_path_u`` (521), ``ck_path_l`` (9)        1
   5     530   ``ck_path_l``                                 0
   6     530   ``ck_aon`` (366), ``ck_grid`` (164)           1
   7     530   sample domain (455), ``ck_bist`` (47),        2
               ``ck_path_u`` (28)
   ===== ===== ============================================= ==============

The longest chain is 0.19% over the shortest, against the 2% limit. A lockup
latch (sg13g2_dllrq_1, its reset tied inactive) sits wherever a chain passes
from one branch to another. Its enable is the clock of the flop before it,
active low, so it passes that flop's new value only after the falling edge
and holds it over the next rising edge. The flop after it receives the bit
half a shift period (20 ns) after the edge that launched it, which covers any
skew between the branches. Each latch is placed on the flop before it.

.. table:: Cells that test mode uses

   ============== ============================ ========================================================
   wrapper        cell                         in test mode
   ============== ============================ ========================================================
   ``clock_mux``  sg13g2_mux2_2                ``test_mode`` selects ``clk_core`` for the sample domain
   ``reset_sync`` sg13g2_mux2_1 (``u_bypass``) ``test_mode`` selects ``rst_n`` in place of the
                                               synchronizer, in both domains
   ``clock_gate`` sg13g2_slgcp_1               ``scan_en`` opens the gate (test enable), 14 gates
   ``scan_gate``  sg13g2_and2_1                the last flop of a chain reaches ``scan_out`` only
                                               while ``test_mode`` is high
   ============== ============================ ========================================================

Each bypass is one mux cell, so that synthesis adds no path from ``rst_n``
around the synchronizer in function. In shift ``scan_en`` opens every clock
gate and all eight chains shift on ``clk_core``. In capture the gates follow
their enables, which scan flops drive, so the pattern decides which branches
capture. In test mode ``rst_n`` drives the reset of every register directly
and is timed against ``clk_core`` as a tester input (recovery and removal),
so it must stay high while patterns shift. The SRAM wrappers hold MEN and
BIST_MEN low and BIST_EN steady while ``test_mode`` is high, so no macro is
accessed in shift or capture. Their output registers are on the chains and
capture the compaction of the macro's inputs (Memories).

``scan_en`` drives every scan flop and the 14 clock gates. Its tree is built
by the repair under the fanout limit of eight, and came to 764 cells (475
buffers and 289 inverters) in up to 22 levels in flow-16. The function, shift
and memory test modes hold ``scan_en`` constant. The capture mode gives it
the window of the scan inputs, 0 to 16 ns after a rising edge of
``clk_core`` (``constraints/capture.sdc``), so sign-off times its path to
every load for setup and hold. ``test_mode`` stays a case constant, since it
changes only with the clocks stopped.

A change at 0 ns would reach the loads nearest the pad before the clock
does. After the clock tree is built, the flow stage ``7_scan_enable``
(``flow/scan_enable.tcl``) therefore places a chain of six
sg13g2_dlygate4sd3_1 directly behind the ``scan_en`` pad cell, ahead of its
buffer tree, on the core row nearest the pad pin. The stage then times
``scan_en`` in capture at both corners on the built tree, ahead of any other
hold repair, and stops where hold is under 0.1 ns. ``make signoff``
times it again on the final layout with the sign-off run's parasitics. In
revision B's layout, without the chain, hold missed by 2.54 ns at the slow
corner and 1.17 ns at the fast one at the ``u_grid0`` read registers beside
the pad. The chain added 3.5 to 4.1 ns at the slow corner and 1.5 to 1.7 ns
at the fast one, so hold kept at least 0.3 ns at both corners and setup more
than 13 ns of the 40 ns period (run record eco-5). The tester's window is
given in the Pinafore-ACQ integration notes (Modes).

Shift and capture run at 25 MHz, with +8.333 ns of setup slack at the slow
corner and +0.107 ns of hold slack at the fast corner in flow-16. In the same
run the netlist simulation of the final layout shifted zeros and then 400
random bits through all eight chains, and every bit appeared at its
``scan_out`` exactly a chain length later.

Chain test
~~~~~~~~~~

The first pattern of the stuck-at set is a chain test. It shifts 0011,
repeated, into every chain, first bit first, and is unloaded with no capture
in between while the second pattern is loaded. Every strobe of that unload
has a known expected value, and every chain of three flops or more expects
both values.

A stuck-at fault on a flop's clock pin, a clock buffer or a clock gate can
stop flops from shifting. A fault stops a shift when, from test set-up to the
last strobe of the chain test's unload, the clock of every chained flop either
rises at every shift pulse, as it does without the fault, or holds one known
value, and the clock of at least one flop holds. A stopped flop keeps its
power-up value, which is unknown. A fault that clocks a flop in some shift
cycles and not in others, or leaves its clock unknown, does not stop a shift.

A fault that stops a shift is detected by the chain test when, for every
value that the stopped flops can hold, some strobe of the chain test whose
fault-free value is known gives the other known value. The generator takes,
in each chain that holds stopped flops, the stopped flop nearest the scan
output, and simulates the chain test twice in three values, with that flop at
0 and at 1 and every other flop unknown. The fault is detected when both runs
of one chain give a known wrong strobe. A fault that the simulation from the
unknown state already shows in the chain test is an ordinary detection of
pattern 1.

These two runs a chain are enough. While shifting, every chained flop loads
its scan input and every lockup latch passes its input, so a strobe carries
the value of one flop. Let m be the stopped flop of a chain nearest its scan
output. The flops between m and the scan output still shift, and at the end
of the load they all hold the value v of m, which m keeps, so every strobe of
that chain's unload shows v, inverted where the chain inverts. Stopped flops
farther from the scan output are never seen. The unload expects both values,
so either value of v gives a known wrong strobe. An unknown flop in a run
stands for both of its values, so a strobe that a run gives as known is known
for every value of the other flops, and the two runs together cover every
value of the stopped flops. Conversely, if no stopped flop had both of its
values shown, giving each stopped flop the value that shows nothing would
leave every strobe right, because each strobe depends on one flop. The runs
therefore find every fault of this kind that the chain test detects from
every power-up state of the flops.

The lockup latches and the latch of each clock gate are taken as unknown at
power-up, not as stopped. The root clock stuck high closes the latch of
every clock gate on its power-up value, so the gated flops see an unknown
clock and that fault gets no credit, although a stopped flop of the root
branch may show it. A lockup latch that a clock stuck high keeps closed makes
the strobes behind it unknown.

The coverage report counts these faults as detected by the chain test, in a
line and a column of their own, and the fault list gives them the cause
``chain-test`` and pattern 1. How the rule is checked is given in the test
procedures (Scan patterns).

Sizes and margins
-----------------

.. table:: Derived figures

   ============================= ======================================================================
   figure                        derivation
   ============================= ======================================================================
   macro area                    2 x 140,186 + 4 x 264,167 + 5 x 263,946 um2 = 2.657 mm2
   macro row width               416.64 + 2 x 685.49 + 2 x 784.48 + 4 x 60 um = 3,596.6 um
   core                          (2.657 mm2 + cell area) / 0.54, at the row width plus margins
   die                           core + 2 x 365 um: 70 um seal ring, 70 um bond pad, 180 um pad cell,
                                 45 um core power ring and spacing
   SRAM read path                9.775 - 0.3 (uncertainty) - 1.05 x 7.48 (macro clock to output, slow)
                                 - 0.15 (register setup) = 1.47 ns of slack before clock skew, less
                                 about 0.2 ns for the test-mode select, which synthesis folds into the
                                 read register's load gate (1.02 to 1.21 ns placed in flow-17)
   butterfly                     9 cycles from bank read to bank write at the macros
   output pad                    4.24 ns into 10 pF at the slow corner (sg13g2_IOPadOut16mA)
   TDO                           launched on the falling edge of ``tck``; 100 - 45 = 55 ns for the
                                 clock pad, tree, register and output pad, of which about 7 ns is used
   TAP inputs                    100 - 40 = 60 ns for pad and logic to the rising edge
   sample inputs                 48.875 - 22 = 26.9 ns setup budget; hold needs the 2 ns minimum delay
                                 plus the input pad to exceed the ``smp_clk`` insertion delay
   scan ports                    40 - 16 = 24 ns in and 40 - 20 = 20 ns out, at 25 MHz
   IR drop                       2% at 1.25 times the sustained workload's power is 1.6% at its own
                                 power, since static drop scales with current
   ============================= ======================================================================

The planned size is about 31,000 standard cells. The first full synthesis
with every unit gave the counts in the table below, which stand as the
planned size of record, and ``DOPPLER_BINS`` stays at 4.

.. table:: Cells by unit, core only, pads and macros not counted

   ======================= ================ ========= ============== ========= =============
   unit                    first full                 frozen                   release 2.0
                           synthesis, cells registers netlist, cells registers netlist, cells
   ======================= ================ ========= ============== ========= =============
   ``u_path_u``            7,537            945       7,551          945       7,538
   ``u_path_l``            7,453            911       7,455          911       7,459
   ``u_combine``           5,314            433       5,489          433       5,492
   ``u_twiddle``           1,885            64        1,883          64        1,888
   ``u_fe``                1,547            173       1,545          173       1,538
   ``u_capture``           1,537            304       1,543          306       1,537
   ``u_fifo``              1,355            342       1,374          345       1,365
   ``u_regfile``           1,134            235       1,140          235       1,134
   ``u_sequencer``         1,054            201       1,039          201       1,040
   1024x64 wrappers (5)    1,622            330       1,609          330       2,462
   1024x32 2P wrappers (4) 774              136       777            136       981
   1024x32 1P wrappers (2) 331              68        331            68        571
   ``u_mbist``             266              47        268            47        264
   ``u_spi``               236              61        237            59        237
   ``u_tap``               222              48        224            48        221
   glue and small units    223              6         219            6         284
   total                   32,490           4,304     32,684         4,307     34,011
   ======================= ================ ========= ============== ========= =============

The first full synthesis is the netlist that run flow-03 placed, counted by
unit in the record of run flow-01. The frozen netlist is that of run flow-16,
the same file that run flow-14 synthesized from commit c4eb2db with the RTL
frozen at commit a07188f, and is counted by ``flow/unit_cells.py``. The small
units are the reset and memory test request synchronizers, the clock gates and
mux of ``acq_core`` and, in the frozen netlist, the scan output gates.
Sign-off counts 32,724 cells for the frozen netlist, since it adds the 40
signal pads. The release 2.0 netlist adds the compaction and the tie cells of
the SRAM wrappers (Memories), 1,327 cells, and has the same 4,307 registers;
the layout then adds the head and chain buffers of the macro inputs (flow-17:
853 and 293).

Six-bin derivative
------------------

The derivative searches six Doppler bins per grid set instead of four, so
that one search covers half as much again of the frequency uncertainty in the
same time. It is revision C with ``DOPPLER_BINS`` at 6, the top of the
accepted range, and a second level, ``pinafore6``, synthesized, placed and
routed from its own netlist.

Sources and flow
~~~~~~~~~~~~~~~~

``make pinafore6-src`` copies the sources to ``build/pinafore6/src``, applies
the derivative's patches (``derivative/pinafore6/``) to the copy, and stops
where a patch no longer applies exactly. The derivative's patch sets
``DOPPLER_BINS`` to 6 on the instance of ``acq_core`` in ``pinafore_chip``,
because sign-off takes the top without parameters, and sets the identity
(Identity below). Below ``acq_core`` the grid select, the read-modify-write,
the register file's memory select, the sequencer's bin loop and the TAP's
result register already follow the parameter. The chip testbench and the
memory-test bench must take the bin count, the macro count, the window of
``BLOCK_CYCLES``, the expected fault pattern and the result register's length
from one localparam, and the bench cases are made again from the reference
model at six bins.

``make pinafore6-TARGET`` runs a target of the flow on the derivative in its
own folder, ``build/pinafore6/flow`` (for example ``make pinafore6-gds``), and
``signoff run signoff/pinafore6.toml`` signs it off. Its locked limits
(``signoff/pinafore6.limits.toml``) are those of ``pinafore``: the same
corners, clocks, modes, port budgets, IR-drop limit, cell setting of 62,000
and throughput goal, and they hold the derivative's own outline as a goal,
``die_area_um2`` of 10,954,339 um2 (4,387 x 2,497 um), fixed at its RTL
freeze.

Grid and floorplan
~~~~~~~~~~~~~~~~~~

The grid has three macros, so the chip holds 12. Each keeps the word layout
of Combine.

.. table:: Grid macros of the derivative

   ============ ====== ===================================================
   instance     bins   place
   ============ ====== ===================================================
   ``u_grid0``  0, 1   north row, east end, as in release 2.0
   ``u_grid1``  2, 3   south row, east end, as in release 2.0
   ``u_grid2``  4, 5   middle band, 60 um west of ``u_replica``
   ============ ====== ===================================================

The macro rows of release 2.0 stay as they are (Floorplan and clocking) and
set the core width. ``u_replica`` stays at the east end of the middle band,
centred on it and flush with the east core edge. ``u_grid2`` is placed west
of it with a 60 um channel between them, at the same height, and neither is
rotated. ``combine`` then has all three grid macros within about 1 mm of the
band's east end. The floorplan script takes the rows and the band's macros
from the level's settings (``flow/levels/pinafore6.tcl``). It stops on a
macro overlap, on a channel under 60 um, and on a corridor under 250 um
between a band macro and a row macro above or below it.

Schedule and throughput
~~~~~~~~~~~~~~~~~~~~~~~

A block takes the forward transform and six inverse transforms. By the plan's
pass lengths that is 11,363 + 21 bubbles + 6 x 13,411 = 91,850 cycles. With
the pass costs of the schedule (Schedule) it is 11 x 1,034 + 6 x 13,422 cycles
and three more to the last grid write, plus one cycle a capture bubble, so
``BLOCK_CYCLES`` reads between 91,909 and 91,930. That is 90% of the
102,300-cycle block and leaves 10,370 cycles, so a search at stride 1 ends
without an overrun and takes as long as at four bins. ``BLOCK_CYCLES`` is 17
bits wide and holds up to 131,071. The chip testbench's workload run
measures it at six bins (``bench_block_cycles``, at most 102,300).

Identity
~~~~~~~~

.. table:: Identity of the derivative

   ================== ============= ======================================
   register           value         fields
   ================== ============= ======================================
   ``ID`` (0x00)      0x5041_4306   revision 0x06 in bits 7:0
   IDCODE (TAP 0001)  0x1AC0_6001   version 1, part 0xAC06, bit 0 set
   ================== ============= ======================================

A tester tells the derivative from the four-bin revisions by the part
number, and a host by the revision field (Pinafore-ACQ interface,
Revisions).

Memory test and result register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

March C- runs on all 12 macros at once, as in Memory test. The test takes the
same 10,255 core cycles, because the macros are tested together. The TAP's
result register has 13 bits. Bit i is the fail bit of macro i, driven by
``bist_fail[i]`` in ``acq_core``, so ``u_grid2`` is bit 11, and done is bit
12. Test Procedures, section Six-bin derivative, gives the layout and the
tester's sequence. The test must be shown by simulation of the final netlist
through the TAP, with a stuck bit planted in ``u_grid2`` and in one macro of
each other kind.

Outline
~~~~~~~

The outline is derived by the floorplan script as for release 2.0 (Sizes and
margins), from the derivative's netlist at 54% utilization.

.. table:: Outline derivation of the derivative

   ================= =======================================================================
   figure            derivation
   ================= =======================================================================
   macro area        2 x 140,186 + 4 x 264,167 + 6 x 263,946 um2 = 2.921 mm2
   cell area         the synthesized netlist, with every flop that is replaced in the scan
                     stage counted as its scan twin (sg13g2_sdfrbpq)
   core width        416.64 + 2 x 685.49 + 2 x 784.48 um of macros and five 60 um
                     channels, rounded up to the 0.48 um site: 3,656.64 um
   core height       (2.921 mm2 + cell area) / 0.54 / 3,656.64 um, rounded to a whole
                     row of 3.78 um
   die               core + 365 um on each side (Sizes and margins), with the core's
                     corner at (364.80, 366.66) um on the site and row grids and the die
                     rounded up to a whole um
   ================= =======================================================================

The die is as wide as release 2.0's, since the rows are the same. The first
synthesis gives 567,405 um2 of cells with their scan twins, so the core is
1,765.26 um high (467 rows) and the die 4,387 x 2,497 um. The middle band grows
from 847 to 995 um, the corridors beside the band's macros are 377.92 um high,
and each west and east side keeps room for its 16 pads.

.. table:: Outline of the derivative, fixed at its RTL freeze

   ================ ====================================================
   figure           value
   ================ ====================================================
   die              4,387 x 2,497 um, 10,954,339 um2
   core             (364.80, 366.66) to (4,021.44, 2,131.92) um,
                    3,656.64 x 1,765.26 um
   utilization      54.40% at global placement, 55.07% routed
   ================ ====================================================

Cells
~~~~~

.. table:: Cells after synthesis, as sign-off counts them

   ==================================== ========
   level                                cells
   ==================================== ========
   release 2.0                          34,051
   revision B (``pinafore_grid_sum``)   34,428
   derivative (``pinafore6``)           35,022
   ==================================== ========

The first two are those of the release 2.3 run, the derivative's that of its
first full pass (synthesis of commit 625a2c9). Six bins add 594 cells to
revision B's synthesis, 504 of them in ``u_grid2``'s wrapper, far below the
cell setting of 62,000.

RTL freeze
~~~~~~~~~~

The derivative's RTL is frozen at the end of its first full pass, from
synthesis to sign-off, at commit 625a2c9. The first pass needed no change to
its sources, and its bench passed at six bins unchanged. The outline is
fixed with the freeze, in the level's layout settings
(``flow/levels/pinafore6.tcl``), a die of 10,954,339 um2, which the
derivative's locked limits hold as the goal ``die_area_um2``. From then on the
floorplan stops when the height that a netlist needs moves more than 2% from
the frozen one. The band floorplan of the plan was judged at placement and
global route and kept, so the two rows of six macros were not taken. A later
change to the derivative's RTL needs a reason from a report, a review or a
failing test. Revision C's four mends reach it through the shared sources,
each with its failing test, and keep its outline.

Clocks, power and test
~~~~~~~~~~~~~~~~~~~~~~

The five root branches and their gates stay. ``ck_grid`` now clocks four
macros at the east end (the three grid macros and ``u_replica``), and its
tree is built to the same clock slew of 0.2 ns and skew of 0.6 ns. The power
grid is that of Power grid, with Metal5 straps across both band macros. The
paths run for 90% of a block instead of 64%, so the sustained power and the
IR drop rise, by an estimated quarter to a third. Release 2.0's drop of
0.88% at 1.25 times its power (record of release 2.0) leaves room under the
2% limit. The idle check's full-load window lies inside the processing of a
block, which draws the same power a cycle at four and six bins, so the idle
ratio is expected to stay near release 2.0's 8.5%.

Eight chains are stitched in placement order as in Scan chains, and the
stuck-at patterns, their coverage of at least 95% and their fault injection
are made from the derivative's final netlist. A test-mode configuration of the
level runs the equivalence and RTL checks with ``test_mode`` high.

What stays
~~~~~~~~~~

The pins and their timing, the numerics, the schedule's rules, search
control, the resets, ``GRID_SUM`` with its clear and update, the register
map and the memory test procedure are those of revision C. A register whose
range follows the bin count (``PEAK``, ``MEM_ADDR``, ``GRID_SUM``,
``BLOCK_CYCLES``) reads the values of six bins, as the Pinafore-ACQ
interface gives them (Revisions).
