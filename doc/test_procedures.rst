Test Procedures
===============

Production test of ``pinafore_chip`` has two parts. Scan test reaches the
standard-cell logic through eight chains of scan flip-flops, shifted by
``clk_core`` at 25 MHz with ``test_mode`` high. The memory test runs March C-
on all 11 SRAM macros at once at the 102.3 MHz core clock in the functional
mode, and is started and read through the TAP at 10 MHz. The six-bin
derivative has 12 macros, and its section gives what differs.

.. table:: Test modes

   ========= ============= =========== ===================================================
   mode      ``test_mode`` ``scan_en`` clocks
   ========= ============= =========== ===================================================
   shift     1             1           ``clk_core`` 40 ns, which also clocks the sample
                                       domain
   capture   1             0           as shift
   mbist     0             0           ``clk_core`` 9.775 ns, ``tck`` 100 ns
   ========= ============= =========== ===================================================

Scan
----

Test mode
~~~~~~~~~

``test_mode`` is a static input. With ``test_mode`` high:

- ``clock_mux`` clocks the sample domain from ``clk_core``, so every flop on
  the chains runs on ``clk_core`` and ``smp_clk`` is not used.
- The reset synchronizers of the core and sample domains are bypassed, and
  ``rst_n`` drives the flop resets directly. It must be high while the chains
  shift.
- Every SRAM wrapper holds MEN, BIST_MEN and BIST_EN low, so neither shift nor
  capture accesses a macro.
- The AND gate at the end of each chain passes the chain to its ``scan_out``
  pad. With ``test_mode`` low the pads are held low.

``scan_en`` high selects the scan input of every chained flop. Through their
test enable it also opens the four clock gates at the root (``ck_path_u``,
``ck_path_l``, ``ck_grid`` and ``ck_bist``) and the ten unit clock gates in
``capture``, ``cdc_fifo``, ``regfile`` and ``sequencer``. With ``scan_en`` low every gate follows its functional
enable, so in capture a gated branch is clocked only where the loaded state
enables it.

Sign-off proves each level's final netlist equal to its synthesized
netlist and to its RTL twice, once with ``test_mode`` and ``scan_en`` low and
once with ``test_mode`` high and ``scan_en`` low (``make signoff-test-mode``),
so the clock mux, the reset bypasses and the read registers' compaction are
proved in capture as well. Against the RTL, the registers after the
multipliers, squares and the mixer's adders rest on random runs in both modes
(``runs/test-mode.rst``). Neither proof compares ``scan_out`` or covers
shifting, which the scan shift simulation and the pattern set test.

The TAP is not on the chains. ``trst_n`` and ``tck`` are held low during scan
test, which keeps the TAP in reset and the memory test request low.

.. table:: Tester timing in shift and capture

   ================================= ===========================================================
   pin                               timing
   ================================= ===========================================================
   ``clk_core``                      40 ns period (25 MHz)
   ``scan_in[7:0]``, ``rst_n``,      change after a rising edge of ``clk_core`` and settle
   ``smp_i``, ``smp_q``, SPI inputs  within 16 ns
   ``scan_out[7:0]``, ``spi_miso``,  valid 20 ns after a rising edge, strobed before the next
   ``irq``, ``busy``                 rising edge
   ``scan_en``                       changed only while ``clk_core`` is stopped low, at least
                                     40 ns before the next rising edge
   ``test_mode``                     high throughout
   ``trst_n``, ``tck``, ``smp_clk``  low
   ================================= ===========================================================

``scan_en`` is held constant in shift and timed in capture, where it may
change 0 to 16 ns after a rising edge of ``clk_core``, the window of the scan
inputs (Pinafore-ACQ integration notes, Modes). The procedures below change it
with the clock stopped, inside that window.
``rst_n`` is timed against ``clk_core`` in test mode, so a pattern may use it
as an input in capture.

Shift and capture
~~~~~~~~~~~~~~~~~

.. table:: Scan procedure

   ==== ==========================================================================================
   step action
   ==== ==========================================================================================
   S1   Set ``test_mode`` high, ``scan_en`` high and ``rst_n`` high. Hold ``trst_n``, ``tck`` and
        ``smp_clk`` low.
   S2   Shift as many cycles of ``clk_core`` at 25 MHz as the longest chain has flops, which the
        chain files give. All eight chains shift together, and each loads the next
        pattern while its previous response leaves at ``scan_out``. A shorter chain takes one
        padding bit first.
   S3   Capture. Stop ``clk_core`` low, set ``scan_en`` low and wait 40 ns. Apply the primary
        inputs of the pattern, strobe the outputs, and give one ``clk_core`` pulse of the 40 ns
        period. Stop ``clk_core`` low, set ``scan_en`` high and wait 40 ns.
   S4   Repeat S2 and S3 for every pattern, and unload the last response with a final S2.
   ==== ==========================================================================================

Chains
~~~~~~

The chains are stitched in placement order after global placement. The flops
of each clock branch are taken in a snake over stripes 60 um high, the
branches follow each other from west to east, and the sequence is cut into
eight pieces of equal length. A chain is shifted in as many cycles as it has
flops, since the lockup latches add no cycle. The chain list of run flow-17,
the layout of release 2.0, gives 4,241 flops in eight chains, the longest
0.19% over the shortest.

.. table:: Chains of run flow-17

   ===== ================ ================= ===== ======= =================================
   chain scan input       scan output       flops lockup  clock branches, scan input first
   ===== ================ ================= ===== ======= =================================
   0     ``scan_in[0]``   ``scan_out[0]``   530   0       ``ck_aon``
   1     ``scan_in[1]``   ``scan_out[1]``   531   0       ``ck_grid``
   2     ``scan_in[2]``   ``scan_out[2]``   530   1       ``ck_path_l``, ``ck_aon``
   3     ``scan_in[3]``   ``scan_out[3]``   530   0       ``ck_path_u``
   4     ``scan_in[4]``   ``scan_out[4]``   530   1       ``ck_path_u``, ``ck_path_l``
   5     ``scan_in[5]``   ``scan_out[5]``   530   0       ``ck_path_l``
   6     ``scan_in[6]``   ``scan_out[6]``   530   1       ``ck_aon``, ``ck_grid``
   7     ``scan_in[7]``   ``scan_out[7]``   530   2       ``ck_smp``, ``ck_bist``, ``ck_path_u``
   ===== ================ ================= ===== ======= =================================

Off the chains are the 48 flops of the TCK domain (``tap_ctrl`` with its
``done`` synchronizer) and the first stage of each of the other 18 two-stage
synchronizers.

A lockup latch (sg13g2_dllrq_1) sits wherever a chain passes from one clock
branch to another. Its enable is the clock of the flop before it, and it is
closed while that clock is high, so a bit launched at a rising edge passes on
only at the falling edge. The next flop, on a branch whose insertion delay
behind its clock gate differs, then has half a period of hold margin.

.. table:: Lockup latches of run flow-17

   ========================= ===== ================ ================
   latch                     chain from             to
   ========================= ===== ================ ================
   ``u_core/scan_lockup_0``  7     ``ck_smp``       ``ck_bist``
   ``u_core/scan_lockup_1``  7     ``ck_bist``      ``ck_path_u``
   ``u_core/scan_lockup_2``  6     ``ck_aon``       ``ck_grid``
   ``u_core/scan_lockup_3``  4     ``ck_path_u``    ``ck_path_l``
   ``u_core/scan_lockup_4``  2     ``ck_path_l``    ``ck_aon``
   ========================= ===== ================ ================

The chain definitions are in the hand-off views, one file a chain
(``chains/chain_<n>.txt``). Each gives the chain's ``scan_in`` and
``scan_out`` ports, its length in shift cycles, and every flop and lockup
latch in shift order with its functional clock, root branch and active edge.
Pinafore-ACQ integration notes, Hand-off views, gives the format.

The stitch step of the flow writes the chain list of each layout with its
results (``scan_chains.txt``), one line a flop from scan input to scan output
with its clock branch, and one line for each lockup latch.

Shift test
~~~~~~~~~~

The shift test simulates steps S1 and S2 on a netlist with the kit's cell
models and no timing, and prints the step labels as it runs. It takes the
chain lengths from the chain list, and shifts all eight chains together for
twice the longest chain plus 408 cycles (1,470 for run flow-17). The first
longest-plus-8 cycles shift zeros through every flop, and random bits follow.
Every bit must leave its ``scan_out`` as many cycles after it entered as the
chain has flops. The testbench changes ``scan_in`` and strobes ``scan_out``
at each falling edge of ``clk_core``.

``make check-scan`` runs the test on the stitched placement netlist and
``make check-scan-final`` on the final one. ``make check-scan-refuses`` runs
it on a copy in which one flop of chain 3 takes the scan input of the flop
before it, and passes only if chain 3 alone fails.

Scan patterns
~~~~~~~~~~~~~

The stuck-at patterns are made by the project's own generator (``atpg/``)
from the final netlist and the chain definitions, and are written in STIL
(IEEE 1450) into the hand-off views as ``patterns/patterns.stil``. The fault
list holds stuck-at 0 and 1 on every pin of every logic cell, the pad cells'
core-side pins included. The generator models the capture as the netlist
does it: the test-mode clock mux, the root and unit clock gates with their
latched enables, the asynchronous resets with ``rst_n`` as a pattern input,
the lockup latches, and every macro output unknown. Faults that disturb
shifting are simulated through the load, capture and unload vectors
themselves. Pattern 1 is a chain test, a flush of 0011 through every chain,
and the capture patterns follow it. Random patterns come first, then
SAT-based patterns for the faults that they miss, and patterns that detect
nothing new are dropped. The seed is fixed, so a run repeats exactly.

.. table:: Pattern timing (WaveformTable ``scan``, 40 ns)

   ================================= ===========================================
   signal                            waveform
   ================================= ===========================================
   ``clk_core``                      low, or a pulse that rises at 0 ns and falls
                                     at 20 ns
   other inputs                      change at 5 ns
   outputs                           strobed at 35 ns
   ================================= ===========================================

The load and unload procedure sets ``scan_en`` high in a vector with the clock
stopped and then gives as many clock pulses as the longest chain has flops.
Scan-in bit k is shifted in by pulse k, and scan-out bit k is strobed before
it, so bit 1 of each unload is the captured value of the last flop of its
chain. A chain one flop shorter takes a 0 as its first scan-in bit and leaves
its last scan-out bit unstrobed. The capture procedure has four vectors:
``scan_en`` low with the clock stopped, the pattern's primary inputs
(``rst_n``, ``smp_i``, ``smp_q`` and the SPI inputs) with every output
strobed, the capture pulse, and ``scan_en`` high with the clock stopped.
Outputs are masked only where the fault-free simulation gives an unknown. The
chain test has no capture procedure. Its load shifts in 0011, repeated, first
bit first, and the load of pattern 2 unloads it, so it expects the bits that
it loaded.

.. table:: Pattern set of the release 2.0 netlist (``make patterns``, run patterns-4)

   ===================================== ==========================================
   figure                                value
   ===================================== ==========================================
   faults, uncollapsed and collapsed     284,370 and 196,560
   test coverage, uncollapsed/collapsed  98.56% and 98.75%
   fault coverage                        94.09% and 94.00%
   detected by the chain test            13,403 (uncollapsed)
   patterns, the chain test included     1,625
   vectors                               871,530
   test time at 25 MHz                   34.9 ms
   ===================================== ==========================================

Test coverage counts detected faults over all faults but the structurally
untestable ones (constant in test mode, unused outputs, redundant by a SAT
proof). The production target is 95%, which this set meets. The wrappers
hold the SRAM macros idle in test mode, so their outputs are unknown, and the
read registers capture a compaction of their inputs instead (Pinafore-ACQ
specification, Memories). Faults on clock buffers, clock gates and flop clock pins can stop flops from
shifting, and a stopped flop keeps its unknown power-up value. The chain test
detects such a fault when every value of the stopped flops gives a known
wrong strobe, by the rule and argument of the specification (Chain test).
These faults are counted as detected by the chain test. Other faults that act
while shifting are simulated from the unknown state through the first 128
patterns, and those left there count as aborted. The run record
``runs/patterns-4.rst`` lists the faults left by cause and unit.

.. table:: Parts of ``coverage.rpt``

   ============================ ====================================================
   part                         contents
   ============================ ====================================================
   Totals                       faults by class and cause, uncollapsed and
                                collapsed, with the detections of the chain test
                                in a line of their own, and test and fault coverage
   Patterns                     pattern counts, SAT calls, vectors, test time
   Shift model                  faults that act while shifting, the faults that stop
                                a shift, and those of them that the chain test
                                detects
   Units                        the same classes for each unit
   Macro class by cell kind     the undetected faults of the macro class on cells in
                                front of a macro input (whose output reaches one
                                through logic alone), by cell kind, and the rest
   AND outputs on macro enables every fault on the output of an AND gate (an and2,
                                or a nor2b and the like) that drives a macro's MEN,
                                WEN or REN through buffers and inverters alone, with
                                its class and the macro pins
   ============================ ====================================================

The wrappers AND the macro enables with ``~test_mode``, so in test mode
those AND outputs are constant and escape scan test. The ones on the BIST
enables are exercised by the memory test.

``make patterns`` also simulates the delivered STIL file on the final netlist
with the kit's cell and SRAM models and no timing. A reader expands the file
into vectors and counts its strobes, and the testbench applies every vector
with the table's timing and compares every strobe. A strobe that sees X or Z
is a miss, as on the tester. It refuses a copy of the file with one expected
bit flipped and a netlist with one chain broken. Fault injection then checks
the coverage figure. 100 faults that the generator calls detected and 30
that it calls undetected, drawn with a fixed seed over the units and both
polarities, are each put into a copy of the netlist. A detected fault must
give a known wrong value at the pattern that the fault list names; an
undetected one must give no known wrong value in any pattern (an X or Z
that it causes is reported but proves no difference). 30 faults that the
chain test detects are drawn the same way with a seed of their own. Each is
simulated through the chain test three times, with the chained flops whose
clock pin its net reaches started at all zeros, at all ones and at a random
state from the seed, and every one of those runs must give a known wrong
value in pattern 1. A fourth run from the unknown state is reported. A
started flop is a wrapper of its kit cell that loads the start value through
its scan input with a clock edge of its own at 0.2 ns. It hands the clock
pin back to its net at 0.4 ns, while its own clock is still high, so that no
rising edge follows, and the other pins at 10 ns, after set-up has applied
``rst_n`` and ``scan_en``. In the release 2.0
run all 1,625 patterns passed the simulation, and all 160 injected faults
agreed with the fault list, the 30 chain-test faults from each of their three
starts (``runs/release-2.0.rst``).

The rule is also checked by the generator's known-answer case
``clock_stop`` (``tests/cases/atpg``), which holds clock-pin, clock-buffer and
clock-gate faults in two chains. Its exhaustive reference starts the faulty
circuit from every power-up state of its flops, and the generator must agree
with it fault by fault, in CI as well.

Test access port
----------------

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register and
no boundary-scan register. Its instructions and reset are specified in the
Pinafore-ACQ interface, section TAP. The memory test uses these registers:

.. table:: TAP registers

   ============ ====== ====== ========================================================
   register     code   bits   content
   ============ ====== ====== ========================================================
   instruction         4      captures 0001
   IDCODE       0001   32     0x1AC00001 in revision A, 0x2AC00001 in revisions B and C,
                              0x1AC06001 in the six-bin derivative, selected after
                              ``trst_n`` or Test-Logic-Reset
   MBIST        1000   12     done (bit 11) and the fail bits (bits 10:0); 13 bits in
                              the six-bin derivative (Six-bin derivative)
   BYPASS       others 1      captures 0
   ============ ====== ====== ========================================================

Every register shifts from TDI towards TDO, bit 0 first. TMS and TDI are
sampled on the rising edge of TCK. TDO changes on the falling edge and is low
outside Shift-IR and Shift-DR. Every scan below starts and ends in
Run-Test/Idle:

- An IR scan is TMS 1, 1, 0, 0, then four cycles in which TDI carries the
  code from bit 0 and TMS is high on the last, then TMS 1, 0. It takes 10 TCK
  cycles.
- A DR scan of n bits is TMS 1, 0, 0, then n cycles with TMS high on the last,
  then TMS 1, 0. It takes n + 5 TCK cycles.

The MBIST instruction requests the memory test for as long as it is the
current instruction.

Memory test
-----------

Procedure
~~~~~~~~~

.. table:: Memory test procedure

   ==== ================================================================ ===== ====================================
   step action                                                           TCK   check
   ==== ================================================================ ===== ====================================
   M1   ``test_mode`` and ``scan_en`` low, ``spi_csn`` high, TMS high,
        ``trst_n`` and ``rst_n`` low. ``clk_core`` runs at 102.3 MHz
        and ``tck`` at 10 MHz. ``smp_clk`` runs at 20.46 MHz or is
        stopped.
   M2   Release ``trst_n`` after 100 ns and ``rst_n`` after 200 ns,
        with TMS high.
   M3   TMS 0 to Run-Test/Idle, then a DR scan of 32 bits with TDI       38    TDO gives the revision's IDCODE
        low.
   M4   IR scan of 1000 (MBIST). The request rises at Update-IR.         10    TDO gives 1, 0, 0, 0 (the captured
                                                                               0001)
   M5   Stay in Run-Test/Idle with TMS low.                              1,300
   M6   DR scan of 12 bits with TDI low.                                 17    done (bit 11) is 1 and every fail
                                                                               bit is 0
   M7   IR scan of 0001 (IDCODE), which ends the request, then a DR      47    TDO gives 1, 0, 0, 0, then the
        scan of 32 bits.                                                       revision's IDCODE
   ==== ================================================================ ===== ====================================

A fail bit of 1 marks its macro as failed. Done of 0 at M6 fails the whole
test, because the result was not ready within the wait. The fail bits read as
zero until done is set.

.. table:: MBIST register bits

   ===== ================= ==================================
   bit   instance          macro
   ===== ================= ==================================
   0     ``u_cap_u``       RM_IHPSG13_1P_1024x32_c2_bm_bist
   1     ``u_cap_l``       RM_IHPSG13_1P_1024x32_c2_bm_bist
   2     ``u_bank0_u``     RM_IHPSG13_2P_1024x32_c2_bm_bist
   3     ``u_bank1_u``     RM_IHPSG13_2P_1024x32_c2_bm_bist
   4     ``u_bank0_l``     RM_IHPSG13_2P_1024x32_c2_bm_bist
   5     ``u_bank1_l``     RM_IHPSG13_2P_1024x32_c2_bm_bist
   6     ``u_spec_u``      RM_IHPSG13_1P_1024x64_c2_bm_bist
   7     ``u_spec_l``      RM_IHPSG13_1P_1024x64_c2_bm_bist
   8     ``u_replica``     RM_IHPSG13_1P_1024x64_c2_bm_bist
   9     ``u_grid0``       RM_IHPSG13_1P_1024x64_c2_bm_bist
   10    ``u_grid1``       RM_IHPSG13_1P_1024x64_c2_bm_bist
   11    done
   ===== ================= ==================================

Wait
~~~~

The request reaches ``clk_core`` through a two-stage synchronizer. March C-
(Pinafore-ACQ specification, section Memory test) makes ten accesses to each
of the 1,024 words, one access a core cycle, and the controller adds a few
cycles before and after the march. Its ``done`` reaches TCK through a second
two-stage synchronizer and is loaded at the next Capture-DR.

.. table:: Memory test length

   ==================================================================== ================
   part                                                                 cycles
   ==================================================================== ================
   request synchronizer and the opening of ``ck_bist``                  3 core
   hold until the other units are quiet, with no search running         5 core
   clear the fail bits, set BIST_EN, and a gap after each               4 core
   March C-, 10 x 1,024                                                 10,240 core
   clear MEN, clear BIST_EN, gap, then done                             3 core
   total from the request to done                                       10,255 core
   at 9.775 ns, plus one core cycle for the synchronizer's phase        1,003 TCK
   ``done`` into TCK and the next Capture-DR                            3 TCK
   needed from Update-IR to Capture-DR                                  1,006 TCK
   ==================================================================== ================

The hold is longer while a search is running, since the search is first
ended and flushed, so the procedure starts the test straight after reset.
From Update-IR to the Capture-DR of M6 the procedure spends the 1,300 TCK
cycles of M5 and 3 more (entering Run-Test/Idle, Select-DR-Scan and
Capture-DR). These 1,303 TCK cycles leave a margin of 297 cycles, or 30%, over
the 1,006 needed. The result is therefore ready for any TCK up to 10 MHz and
for a core clock down to 79 MHz.

Ending early
~~~~~~~~~~~~

The request drops when the instruction changes at Update-IR, when the TAP
enters Test-Logic-Reset, or when ``trst_n`` is asserted, which also selects
IDCODE. Once BIST_EN is set, ``mbist_ctrl`` clears MEN, waits a cycle, clears
BIST_EN, waits a cycle and goes idle. Before that it goes idle at once. The
other units then resume. From the drop on, done is 0 and the fail bits read
as zero until a test runs to its end. The next MBIST instruction starts the
test again from its beginning, with the fail bits cleared. An IR scan that
loads MBIST again while it is current keeps the request high and does not
restart the test.

``rst_n`` during the test ends it at once and leaves the macro contents
undefined. The TAP keeps MBIST, so the test starts again when the reset is
released, and the full wait of M5 applies from that release.

Request in test mode
~~~~~~~~~~~~~~~~~~~~

The memory test can also be requested while ``test_mode`` is high and
``scan_en`` low, for example by a tester that leaves ``test_mode`` high after
scan test. The TAP and ``mbist_ctrl`` then run as in the procedure,
but no macro is tested. Every wrapper holds MEN, BIST_MEN and BIST_EN low, so
the macros are not accessed, and its output register ``rdata`` loads on every
clock an XOR compaction of the macro's inputs instead of the word read from
the macro. The collars compare that word with the expected data.

.. table:: Memory test report by ``test_mode``

   ================================== ========================== ==========================
   seen by the tester                 ``test_mode`` low          ``test_mode`` high
   ================================== ========================== ==========================
   M3, M4 and M7                      as in the procedure        as in the procedure
   request to done                    10,255 core cycles         10,255 core cycles
   M6 done (bit 11)                   1                          1
   M6 fail bits (bits 10:0)           1 for each failed macro    1 for every macro
   M6 register of a good part         0x800                      0xFFF
   macro contents afterwards          written by the march       unchanged
   ================================== ========================== ==========================

The compacted word carries the BIST address in ten of its bits (bits 17 to 26
in the single-port wrappers, bits 26 to 31 and 0 to 3 in the two-port ones),
beside the BIST enables, the tie nets and the functional inputs. A fail bit
could stay 0 only if every one of the 5,120 compares of the march saw a word
of equal bits, which would need the other inputs to cancel the address in
those ten bits at every compare. Every fail bit is therefore set. Some
functional inputs are registers that no reset defines (the grid and replica
write data, mask and address), and the transform paths keep changing their
write data while their clocks are open for the test. These values decide
which compares fail, but the report is the same from any state that
``rst_n`` leaves.

A report of 0xFFF therefore says nothing about the macros. The test must be
repeated with ``test_mode`` low, as M1 requires, before a part is rejected.
Note that the constraints time ``test_mode`` high only in the scan modes at
40 ns, and that ``rst_n`` then bypasses the reset synchronizers, so this case
is not timed at the procedure's 102.3 MHz. The report above is shown by
simulation without timing.

Simulation
~~~~~~~~~~

The memory test simulation of the final netlist follows this procedure step
by step. Its testbench performs M1 to M7 in order with the values and the wait
of the table, prints each step label as it runs, and checks every bit of the
MBIST register against the bit table above. It changes TMS and TDI at the
falling edge of TCK and strobes TDO 1 ns before the next falling edge, and it
runs with the kit's cell and SRAM models and no timing.

``make check-mbist-final`` (in ``mk/verify.mk``) runs it twice on the final
netlist. The first run must pass on every macro. The second plants a stuck bit
(bit 3 of word 5 held at 1) in the model of ``u_spec_l``, and must read a 1 in
bit 7 alone. ``make check-mbist`` and ``make check-mbist-fault`` run the same
on the stitched placement netlist. ``check-mbist-fault`` also gives the
testbench a wrong IDCODE and, with the stuck bit, a reversed bit table, and
passes only if the testbench refuses each of them.

``make check-mbist-test-mode`` runs the procedure on the stitched placement
netlist with ``test_mode`` high and must read done and all 11 fail bits as 1.
From an unknown start, the four-state simulation leaves the fail bits of
``u_replica``, ``u_grid0`` and ``u_grid1`` unknown, because the registers
that no reset defines reach every bit of their compaction. The testbench
therefore first sets ``rst_n`` and ``scan_en`` high and shifts 1,024 cycles of
random bits into every chain, then sets ``scan_en`` low and ``rst_n`` low
again and continues with M2. It runs from three seeds of those bits. A fourth
run expects the report of a good part in the functional mode, and passes only
if the testbench refuses all 11 fail bits. ``make check-mbist-test-mode-final``
runs the three seeds on the final netlist.

Functional checks
-----------------

Scan test covers the grid-sum logic as it covers the rest of the core. The
register itself can be checked in the functional mode by register reads over
SPI: ``ID`` after ``rst_n``, and ``PEAK`` and ``GRID_SUM`` after a search on
known samples with a known replica, against the reference model's values.
Such a check is a functional test. It needs the sample port driven for the
search and is not part of the procedures above.

Benches
~~~~~~~

Beside the chip bench, the unit benches below check their units at the
ports. ``make unit`` runs the register file, memory-test and FIFO benches, and
``make combine`` the combine bench at four and six bins. Each runs in a few
seconds and is part of CI.

.. table:: Unit benches

   =============== ================================ ==================================================
   make target     bench                            checks
   =============== ================================ ==================================================
   ``unit``        register file and SPI slave      ``ID`` 0x5041_4302; ``GRID_SUM`` at 0x0A, bits 31:30
                                                    zero, writes ignored; a read returns the value of
                                                    the core cycle in which it is taken
   ``unit``        memory-test controller and TAP   IDCODE 0x2AC0_0001
   ``unit``        clock-crossing FIFO, six seeds   drops while a report's acknowledge is still high at
                                                    the sample side give exactly one further report
   ``combine``     combine at 4 and 6 bins          ``GRID_SUM`` in every cycle; flushes in the cycle of
                                                    a last-block write; the model's case
   =============== ================================ ==================================================

The combine bench forms the expected ``GRID_SUM`` from the unit's ports alone.
``rst_n`` and every flush cycle clear it, and each engine write of the last
block adds both of its cells at the end of the cycle in which it is presented
to the grid. The bench compares the sum with this value in every core cycle,
and with the sum of all cells of its own grid model after every search. It
begins eight flushes in the cycle of a last-block write, four of them after a
block whose reads delay the writes, and checks that the sum in that cycle
leaves out the write's cells and that it is 0 one cycle later (Pinafore-ACQ
interface, Requests that meet). From the third search on, the bins of each
block are streamed in a random order.

Each run of the combine bench also streams a case that the reference model
makes: two blocks at the bench's bin count with ``grid_scale`` 20, in which
about 84% of the final cells saturate. The bench compares every grid word,
``PEAK`` and ``GRID_SUM`` with the model. At six bins the case gives
``GRID_SUM`` 0x29AE_5E2B, so bit 29 is set and checked. No search at four bins
can set it, since the largest sum is 0x1FFF_E000.

A read through the SPI port can't be placed on a given core cycle, because
SCLK is oversampled through a synchronizer, so the chip bench checks the sum
at times of the block schedule instead. It does not assume the order in which
the bins are written. A read between two inverse transforms of the last block
must equal the sum of as many whole bins of the case as transforms have ended,
a read during one may hold part of one more bin, and no read of a search may
be lower than the one before it. The cycle-exact outcomes of the grid sum
are therefore checked by the unit benches only.

The chip bench also checks these cases, in the runs named.

.. table:: Chip bench checks

   =================== ==========================================================================
   run                 check
   =================== ==========================================================================
   ``regs``            a write frame whose ``spi_csn`` falls after ``rst_n`` rises but before the
                       next rising edge of ``clk_core`` writes nothing
   ``mbist``           the memory test leaves zero in replica words 0 and 777, written nonzero
                       before it; with ``test_mode`` high it ends with done and all 11 fail bits
                       set, as in Simulation above, and bits 14:13 of a host read of the
                       replica's compaction (BIST MEN and BIST enable, each with one write data
                       and one mask bit) read the same after the test as before it; host reads
                       of word 5 of both grid macros give the same compaction, since both take
                       write data, mask and address from the combine unit
   ``grid_sum``        ``SEARCH`` rewritten with ``grid_scale`` 0 once the search of the tone has
                       started leaves that search's cells and sums unchanged; a ``STATUS`` read
                       taken in the flush that a memory test request starts shows busy, mbist
                       and the cause of the previous error (2), since the new error is reported
                       only when the flush ends
   ``stop_at_end``     a STOP taken in the cycle that ends the processing of a search's last
                       block ends the search with error cause 1 and leaves ``BLOCK_CYCLES`` as
                       it was; a STOP one cycle later finds the search ended normally
   ``start_vs_mbist``  a START followed by the MBIST instruction scan whose Update-IR comes 10 to
                       32 ns after the frame's last rising SCLK edge, at three phases of
                       ``clk_core``, either sets ``refused`` with no search or runs a search that
                       ends with cause 4, never neither
   ``status_end``      ``STATUS`` reads placed a third of a core cycle apart around the fall of
                       ``busy`` never show busy clear without done, or without error and cause 4
                       after a memory test request
   ``block_numbering`` ``BLOCK_COUNT`` advances by the block periods that ended across an idle
                       memory test and across a 6 us stop of ``clk_core`` that sets
                       ``STATUS.overflow``, and a stride-4, phase-0 search after each takes the
                       first block numbered 0 mod 4 by time since ``rst_n`` and reports it in
                       ``START_BLOCK``
   ``mbist_reset``     with ``test_mode`` high, a Capture-DR of MBIST 2 to 198 ns after ``rst_n``
                       falls reads the last report or 0, never done with a set fail bit clear;
                       the bench with faulty macros repeats it in the functional mode
   =================== ==========================================================================

The last four run in turn in one simulation
(``+test=start_vs_mbist,status_end,block_numbering,mbist_reset``), since
sign-off takes at most 12 bench runs.

The ``STATUS`` read begins 225 ns after the instruction scan of MBIST
begins, so that the register is taken near the middle of the 16-cycle flush.
In the bench, reads begun from 150 to 300 ns after the start of the scan all
fall inside it, and those begun at 140 and 310 ns do not.

The ``stop_at_end`` run places a STOP frame on a given core cycle, which a
single frame can't do, by repeating one search exactly. Each attempt waits for
a time that is a whole number of both clock periods after the first (119.5 us
at 9.776 ns and 48.9 ns, the periods as simulated), resets the chip with
``rst_n`` and starts a one-block search, so that block 0, the capture's writes
and the processing repeat to the picosecond. The first attempt sends no STOP
and gives the time at which ``busy`` falls and ``BLOCK_CYCLES``, and every
attempt that ends normally must repeat both exactly. Later attempts place the
40th SCLK edge of a STOP frame half a core cycle after that time plus a whole
number of core cycles, and a search over that number finds the last cycle in
which STOP still ends the search with an error, next to one in which it does
not. That is the cycle after the last grid write. The search covers offsets
from -12 to 4 and takes four attempts after the first, 8.4 ms of simulation
in all.

Six-bin derivative
------------------

The six-bin derivative (Pinafore-ACQ specification, Six-bin derivative) is
tested by the procedures above with its own chains, patterns and IDCODE, and
with a memory-test register of 13 bits for its 12 macros.

Scan test
~~~~~~~~~

The derivative is laid out from its own netlist, so its eight chains are
stitched in placement order from its own layout, the longest within 2% of the
shortest, with a lockup latch wherever a chain passes between clock domains or
root branches. Its chain files give the flops and latches of each chain, and
steps S2 and the load and unload procedure shift as many cycles as its longest
chain has flops. The stuck-at patterns are generated from the derivative's
final netlist and chain definitions by the same generator and in the same STIL
procedures, at 95% test coverage at least, and are checked by simulation and
fault injection as above. Patterns of the four-bin chips do not fit its chains
and must not be applied to it.

Memory test and result register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The procedure is M1 to M7 with these changes:

- M3 and M7 expect the IDCODE 0x1AC06001.
- M6 is a DR scan of 13 bits with TDI low, 18 TCK cycles. Done (bit 12) must
  be 1 and every fail bit (bits 11:0) 0.

The 12 macros are tested at once, so the test still takes 10,255 core cycles
from the request to done, and the wait of M5 and its margin of 297 TCK cycles
stay as given in Wait.

.. table:: MBIST register bits of the six-bin derivative

   ===== ================= ==================================
   bit   instance          macro
   ===== ================= ==================================
   0     ``u_cap_u``       RM_IHPSG13_1P_1024x32_c2_bm_bist
   1     ``u_cap_l``       RM_IHPSG13_1P_1024x32_c2_bm_bist
   2     ``u_bank0_u``     RM_IHPSG13_2P_1024x32_c2_bm_bist
   3     ``u_bank1_u``     RM_IHPSG13_2P_1024x32_c2_bm_bist
   4     ``u_bank0_l``     RM_IHPSG13_2P_1024x32_c2_bm_bist
   5     ``u_bank1_l``     RM_IHPSG13_2P_1024x32_c2_bm_bist
   6     ``u_spec_u``      RM_IHPSG13_1P_1024x64_c2_bm_bist
   7     ``u_spec_l``      RM_IHPSG13_1P_1024x64_c2_bm_bist
   8     ``u_replica``     RM_IHPSG13_1P_1024x64_c2_bm_bist
   9     ``u_grid0``       RM_IHPSG13_1P_1024x64_c2_bm_bist
   10    ``u_grid1``       RM_IHPSG13_1P_1024x64_c2_bm_bist
   11    ``u_grid2``       RM_IHPSG13_1P_1024x64_c2_bm_bist
   12    done
   ===== ================= ==================================

Bit i is ``bist_fail[i]`` of ``acq_core``. Bits 0 to 10 hold the same macros
as in the four-bin chips, ``u_grid2`` takes bit 11, and done moves to bit 12.

.. table:: Memory test report of the six-bin derivative by ``test_mode``

   ================================== ========================== ==========================
   seen by the tester                 ``test_mode`` low          ``test_mode`` high
   ================================== ========================== ==========================
   M6 done (bit 12)                   1                          1
   M6 fail bits (bits 11:0)           1 for each failed macro    1 for every macro
   M6 register of a good part         0x1000                     0x1FFF
   ================================== ========================== ==========================

Apart from the IDCODE, only the register's length, and with it the cycles
of M6 and the words of the table above, differ from the four-bin chips. A
12-bit scan of M6 on the derivative reads the fail bit of
``u_grid2`` where it expects done, so a good part reads as not done and is
rejected. A 13-bit scan on a four-bin chip reads the first TDI bit, 0, as bit
12. The tester therefore takes the register's length from the part number of
the IDCODE read in M3: 12 bits for 0xAC00 and 13 bits for 0xAC06.

The memory test simulation of the derivative's final netlist follows the
procedure with these values, from a bench that takes the macro count and the
register's length from the derivative's bin count. It plants a stuck bit in
``u_grid2`` and in one macro of each other kind, one at a time, and each run
must read a 1 in that macro's bit alone. With ``test_mode`` high it must read
done and all 12 fail bits as 1. These runs have not yet been made on the
derivative.
