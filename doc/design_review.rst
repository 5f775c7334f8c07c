Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it: ordinary operation, limits and
mode changes, then budgets. A second round of cases came from a later reading
of the plan. Every finding that held was fixed in the specification. The table
gives the failing case, its severity, the fix, and the test or run that covers
it. Rows S1 to S5 are the second round, rows V1 to V3 the review of the
revision for production test that release 2.0 carries, rows E1 to E4 the
review of revision B, the grid sum added by an ECO on release 2.0's routed
database, rows E5 to E7 the review of the same ECO redone with margin for
release 2.2, rows E8 to E13 the review of release 2.3, rows D1 to D5 the
review of the six-bin derivative, ``pinafore6``, and rows C1 to C6 the review
of revision C, which mends four faults of the logic that every level shares
and lays the four-bin chip out from its own synthesis. The ECO's checks of
rows E1 to E13 run at commit d284209, with the ECO. Where a covering check
has not yet run, its cell says so. Run names are those of the testbench (``+test=NAME``).

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 8 32 32 23

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Pass 1 with reader priority held the capture RAMs for 1,024 cycles
       while about 21 samples arrived at an 8-entry FIFO, so samples were lost.
     - The writer has priority and both paths take a one-cycle bubble
       together, at most 21 a block. Pass 1 starts on the 2,048th write, and
       the writer never passes the reader.
     - ``workload`` run (grid against the model over consecutive blocks,
       overflow never set); capture's assertions that the writer stays
       behind the reader
   * - R2
     - serious
     - A 2,046-sample block zero-padded to 2,048 splits the correlation peak
       (6.1 dB at code phase 1,023).
     - ``capture`` resamples 2,046 to 2,048 samples by linear interpolation,
       so a block holds one code period.
     - model sweep of every code phase; ``workload`` run at code phase 1,500
   * - R3
     - serious
     - E1 and L1C codes do not repeat every millisecond, so accumulating
       consecutive blocks loses 6 to 12 dB.
     - Block stride (1 to 16): a search takes every stride-th block. The
       overlap loss is stated.
     - ``stride4`` run; model check of the overlap loss
   * - R4
     - serious
     - TRST_N in mid-test froze ``mbist_ctrl`` with BIST_EN high, since the
       TAP drove the gate directly.
     - The request is synchronized into the core clock, the gate opens on the
       request or a busy controller, and an abort clears MEN, then BIST_EN.
     - ``bist`` run: TRST_N in mid-test, then a search that passes
   * - R5
     - serious
     - BIST_EN changed next to macro accesses in scan shift and at test start
       and end, which the datasheet forbids.
     - Wrappers hold MEN and BIST_MEN low and BIST_EN steady in test mode;
       units go quiet before BIST_EN changes.
     - wrapper assertions in every run; scan shift simulation with the macro
       models
   * - R6
     - serious
     - After a reset the first block-start flag closed a partial block, and a
       search could accumulate it.
     - A block is complete only after 2,048 writes since its flag; resets,
       overflow and the memory test drop the partial count.
     - ``frontend`` run: front-end reset mid-block and ``rst_n``, each
       followed by a start in the first SPI frame after the reset
   * - R7
     - serious
     - A 4.1 x 2.3 mm die left 270 um a side where seal ring, bond pad, pad
       cell and core ring need about 365 um.
     - Die about 4.38 x 2.44 mm around a 3.65 x 1.71 mm core, with the
       height set by 54% utilization of the measured design.
     - floorplan check script in CI
   * - R8
     - minor
     - A host grid or replica access during a search cannot be served.
     - Host access only while ``busy`` is low; otherwise it is refused, reads
       return zero and a status bit is set.
     - ``regs`` run: grid read and replica write while busy
   * - R9
     - minor
     - Phases arrive in pairs, so "replace if greater" reports 1,024 before
       1,022 on a saturated tie.
     - On an equal value the lower (bin, code phase) wins.
     - ``ties`` run against the model
   * - R10
     - minor
     - At 6 bins the result register and the outline no longer fit.
     - The result register and the grid follow DOPPLER_BINS (2 to 6); the
       frozen outline is drawn for 4.
     - synthesis at 2 and 6 bins (run record synth-bins)
   * - R11
     - minor
     - The macro rows fitted only with shared 40 um halos, and the south row
       left no room for the TAP near its pads.
     - 60 um channels in a 3.65 mm core; ``tap_ctrl`` and ``mbist_ctrl`` sit
       opposite the south channel.
     - floorplan check script; layout picture
   * - R12
     - minor
     - A macro rotated to face west has horizontal Metal4 supply stripes that
       the Metal5 straps never cross.
     - No macro is rotated; the south row is mirrored about the horizontal
       axis only.
     - floorplan check script; sign-off grid check
   * - R13
     - minor
     - SRAM input hold grows to 1.38 ns with a slow clock at the macro, and
       padding threatens the hold-buffer budget.
     - Clock slew at macro clock pins held to 0.2 ns; BIST data and mask
       inputs are shared nets.
     - own clock-slew script on the final layout; hold-buffer area script
   * - S1
     - serious
     - With stride 4 the host could neither choose nor learn which
       millisecond of the code a search used, so repeated searches could test
       one alignment four times.
     - ``SEARCH.phase`` selects the block number modulo the stride, counted
       exactly for any stride since reset; ``START_BLOCK`` reports the first
       block.
     - ``stride4`` run (phase 1 selects the segment, START_BLOCK checked)
   * - S2
     - serious
     - ``busy`` defined per block fell between blocks of one search, opening
       the replica and grid to the host in mid-search.
     - ``busy`` is high from the accepted start to the end of the search.
       ``BLOCK_CYCLES`` gives the throughput.
     - ``regs`` run: accesses refused while busy; ``workload`` run reads
       ``BLOCK_CYCLES``
   * - S3
     - serious
     - A memory test request took the macros from a running search, which
       finished on meaningless data, and a host replica write during the test
       was lost.
     - The test first ends the search with error cause 4, flushes the engine
       and waits for quiet units; host accesses are refused until the test is
       released.
     - ``bist`` run: test request during a search, refusals during the test
   * - S4
     - serious
     - An aborted search left valid operations behind closed clock gates,
       which ran into the next search's grid.
     - Every abort and every start flushes the paths and the combine for 16
       cycles with the clocks running.
     - ``frontend`` and ``resets`` runs: aborts followed by searches checked
       against the model; a stop in the last block followed by a bit-exact
       grid is checked only by the unit-level bench
   * - S5
     - serious
     - The last resampled value needed the next block's first sample, whose
       write then overwrote word 0 before pass 1 read it.
     - Output 2,047 is input 2,045 (error under a quarter LSB), written with
       output 2,046.
     - model check of the resampler; ``workload`` run over consecutive blocks
   * - V1
     - serious
     - Compaction inputs taken from the RTL net of a macro pin lie ahead of the
       hold padding that repair puts on the pin's branch alone, ahead of the
       BIST nets' buffer trees (``bist_data`` reaches 512 BIST_DIN pins) and
       beside about 1,400 tie cells on tied pins. Those 7,196 faults stay
       unobserved, and the best case is then about 96.4%, too close to 95%.
     - Each signal's pins and its compaction input share one net behind a
       head buffer, or a buffer chain ending at the compaction input; hold is
       padded ahead of the head in a stage of its own, and repair keeps off
       the nets behind it. One tie cell a value in each wrapper, read by the
       compaction.
     - ``flow/check_observe.py`` on every layout (flow-17: 2,935 pins behind a
       compaction input, 45 enable pins gated); coverage report of
       patterns-4, which counts the faults left in front of macro pins by
       cell kind
   * - V2
     - minor
     - The enables are ANDed with ``~test_mode``, so compaction inputs taken
       after the AND are constant in test mode and observe nothing.
     - The compaction reads the ungated MEN, WEN, REN and BIST enables; the
       AND outputs on the functional enables stay a scan escape, which the
       test procedures state (the memory test exercises the BIST ones).
     - coverage report of patterns-4, which names those faults; Test
       procedures
   * - V3
     - minor
     - Spare cells, with tied inputs and open outputs, serve no function and
       add about 1,500 untestable faults.
     - No spare cells.
     - ``flow/check_observe.py`` fails on any cell whose outputs drive no
       load; it found three in the release 1.1 layout (a clock leaf buffer
       and two inverters), and the tree step now removes leaf buffers left
       without a load
   * - E1
     - serious
     - The 695 ``ck_grid`` flops lie only in chain 1 (531) and at the end of
       chain 6 (164 of 530). Inserting the 30 new flops among them alone puts
       1,091 flops in those two chains, so the longer holds at least 546
       against 530, 3.0% where the limit is 2% (540).
     - The new flops join the stitch order within the ``ck_grid`` segment,
       and the seven cut points between the chains move along that order, so
       every chain holds 533 or 534 flops. Branch changes stay inside their
       chains, and the five lockup latches serve unchanged.
     - floorplan and scan check on the ECO's layout (chain lengths,
       lockups); scan shift simulation through every chain of the ECO's
       final netlist; patterns generated on that netlist
   * - E2
     - minor
     - Release 2.0's final database is filled to the last site, so about 300
       new cells fit only where filler cells are removed, and the cells that
       the patch leaves dead go too. The frozen placement check fails on any
       removed start cell that it does not except.
     - The ECO starts from the routed database ahead of filler insertion.
       The dead cells are named as exceptions with their reason, and the
       bound on removed cells is set before the run.
     - the ECO's sign-off: frozen check with its goals on cells moved,
       removed and added
   * - E3
     - minor
     - The sequencer raises the engine flush on an aborted search too, and
       the peak search clears ``PEAK`` on every flush. A sum cleared only by
       the flush that starts a search would keep a partial ``GRID_SUM`` after
       a STOP in the last block, while one cleared with the peak reads 0, so
       a bench written from one rule fails the other.
     - ``GRID_SUM`` is cleared at every engine flush, at the start and on an
       abort, so both registers read 0 after a search that ends with an
       error.
     - ``grid_sum`` run: STOP, front-end reset and memory test in a search's
       last block, each followed by reads of ``PEAK`` and ``GRID_SUM`` that
       must give 0
   * - E4
     - minor
     - The ``ck_grid`` leaves were built with eight sinks, the Liberty fanout
       limit, and the worst clock pin has 17 ps of slew margin. A ninth sink
       on a full leaf fails the fanout limit, and one more load on a weak
       leaf can cross the 20 ps margin.
     - New flops join only leaves with a free slot and slew margin, or one
       added leaf buffer on the ``ck_grid`` tree, which is the one exception
       to the frozen clock tree. In the database the leaves hold one to six
       sinks, so a flop joins a leaf of five or fewer within 200 um, and a
       leaf buffer, which loads a full branch net, is the last resort.
     - sign-off's electrical check (fanout, slew) and the project's clock
       check (skew, and slew with 20 ps of margin) on the ECO's layout

   * - E5
     - serious
     - ``reg_rdata`` loads on ``reg_read``, and synthesis keeps that load
       condition in its D logic, so the start's D net of bit i is
       ``reg_read ? read_value : reg_rdata[i]``, not 0, at address 0x0A. With
       ``reg_addr`` left at 0x0A after a read, ``reg_read`` low,
       ``reg_rdata[5]`` at 0 and ``grid_sum[5]`` at 1, a term
       ``(reg_addr == 0x0A) & grid_sum[5]`` ORed onto the start's D net gives
       1 where the patched RTL holds 0. The proof refuses the pin, and the
       derivation falls back to copying the whole read multiplexer. The ID
       bits have the same fault.
     - The select is ``reg_read & (reg_addr == 0x0A)``, and
       ``reg_read & (reg_addr == 0x00)`` for the ID bits, built from the start's
       strobe and address flops. With ``reg_read`` low the D net still holds
       the register, and with it high it gives the new read value. One AND-OR
       or OR gate a bit lies on the start's path.
     - the derivation's proof of every changed pin and its report (no start
       logic copied, no dead cell in ``u_regfile``); sign-off's equivalence
       against the patched RTL; bench reads of ``GRID_SUM`` and ``ID``
   * - E6
     - minor
     - The kit has no full-adder cell, the prefix adder has seven gate levels
       rather than five, and the estimate left out the flop's load and clear
       logic and its setup. The accumulator takes about 5.3 ns (5.6 ns with
       the derate), not 4.5 ns, about +3.9 ns of slack before skew.
     - Estimate corrected; the target of +2.0 ns stands.
     - sign-off timing of the ECO's layout; the run record's worst paths with
       the adder's depth
   * - E7
     - minor
     - The edit is about 330 to 370 cells (16 full adders of four cells, and
       the load and clear logic), not 250, so a bound taken from the plan's
       figure fails a correct edit.
     - The bounds on cells added and removed come from the derivation's own
       edit, with a stated allowance for repair, clock leaves and freed scan
       buffers, committed before the first layout stage runs.
     - the ECO's frozen check with its goals on cells added and removed
   * - E8
     - serious
     - ``reg_rdata[2]`` lost 0.386 ns against its 0.200 ns gate. At about 14 ps
       per fF the new-paths check's 5 ps tolerance is about 0.35 fF, some 2 um
       of Metal2 or Metal3. A victim rerouted with double spacing can at best
       equal its release 2.0 route, which was nearly all ground capacitance,
       and a detour or a Metal2 neighbour track costs more than that.
     - The victims' wires stay in place. Routing obstructions of one wire's
       width on the free neighbour tracks of their segments are set before
       the incremental route and removed after detailed routing.
     - the coupling report; ``make eco-new-paths`` on sign-off's parasitics of
       each attempt's filled layout
   * - E9
     - serious
     - Each read term is an AND-OR gate whose inputs are the select,
       ``grid_sum[i]`` and the start D net, and whose output drives the flop.
       About 91 new or changed nets are routed inside the read logic, not 31,
       and a blockage for new objects would act on exactly the nets that must
       enter. Part of the 19 fF came from a ``grid_sum`` output, which must
       enter anyway.
     - The keep-out is only a placement blockage for repair buffers. The
       second approach is the track reservation of E8, the third layer
       separation inside the read logic's area, each run alone first.
     - the run record's figures for each attempt; the new-paths check
   * - E10
     - serious
     - The shared configuration file held the scan inputs' ``[[inserted]]``
       table with ``test_mode = 0``, and both configurations included it.
       Included files cannot override each other, so a test-mode
       configuration that includes it holds ``test_mode`` twice. ``rtl`` also
       rests an undecided point on random runs with a note rather than
       failing it.
     - ``[[inserted]]`` moves into each configuration, and test-mode
       configurations hold ``test_mode`` high and ``scan_en`` low. ``equiv``
       fails an undecided point, and the points that ``rtl`` rests on random
       runs are listed in the run record as not proved.
     - the test-mode runs of both revisions in the release run
   * - E11
     - serious
     - A script of the project's own that checks the arrival window of
       ``scan_en`` would repeat timing that sign-off makes, and leave its
       4,255 loads outside setup and hold in every mode. The integration
       notes' window (20 to 30 ns after a rising edge) also disagrees with
       the pattern file, which drives every input 5 ns after the rising edge.
     - Revision B's constraints leave ``scan_en`` free in capture mode with the
       scan inputs' budget (0 to 16 ns), so sign-off times it. The layout then
       meets hold with a delay chain behind the pad cell, ahead of the tree.
       The notes and the pattern file state the same window.
     - sign-off timing of revision B in capture mode at both corners; the
       pattern simulation
   * - E12
     - minor
     - The flow's own extraction moves these paths by 4 to 18 ps against the
       check's 5 ps tolerance, so an attempt judged at detailed routing can be
       kept or dropped on extraction error.
     - Each attempt is judged on sign-off's parasitics of its filled layout.
     - the new-paths check on each attempt
   * - E13
     - minor
     - Both approaches in one run count as one attempt, so a miss would rest
       on two approaches, not three.
     - Each approach runs alone first, and a combination only after both are
       judged.
     - the run record's attempts
   * - D1
     - serious
     - ``pinafore_chip`` instantiates ``acq_core`` with four bins, the design
       file names the top without parameters, and a bench may not override
       them, so sign-off's RTL, coverage and equivalence checks would
       elaborate 11 macros against a netlist of 12. The chip testbench is
       written for four bins and 11 macros and accepts ``BLOCK_CYCLES`` of
       65,065 to 65,086 only, where six bins give about 91,930, so the
       workload run fails. The memory-test bench shifts 12 bits of a 13-bit
       register.
     - A patch set of the derivative's own, applied after revision B's, sets
       six bins on ``pinafore_chip`` and the identity, and makes both benches
       take the bins, the macros, the cycle window, the fault pattern and the
       register length from one localparam. The bench cases are made again
       from the model at six bins.
     - sign-off's ``design``, ``bench``, ``rtl`` and ``equiv`` checks on
       ``pinafore6``; the workload run's ``bench_block_cycles`` (at most
       102,300); the memory-test simulation of the final netlist with planted
       faults. Run: run records verif-07 and six-03 (bench 16 of 16,
       ``bench_block_cycles`` 91,929, planted faults in ``u_grid2``,
       ``u_cap_l``, ``u_bank0_u`` and ``u_spec_l`` each failing its own bit
       alone), and the derivative's clean-checkout run of commit 0918b33
       (six-04: SIGNOFF PASS with the release bars; open: the fault
       injection disagrees on 3 of 160 faults).
   * - D2
     - serious
     - The derivative's RTL is final before its first synthesis and its
       outline is fixed at RTL freeze, but its locked limits held no die-area
       goal, and the rows could still change to two rows of six (a die of
       about 11.3 mm2 against 11.0 mm2) after a routed pass. The outline
       could then move after the freeze with nothing to hold it.
     - The derivative's RTL freeze is declared at the end of its first full
       pass. Its outline is fixed then by the floorplan script's derivation
       at 54% and joins the locked limits as a die-area goal. Two rows of six
       are allowed only before the freeze, for a reason recorded in a run
       record.
     - the floorplan check in CI; sign-off's ``die_area_um2`` goal once it is
       in the locked limits. Run: the freeze is declared at the end of the
       first pass (run record six-03), the outline of 10,954,339 um2 is held
       by the floorplan settings, CI runs the floorplan check, and the
       locked limits hold the outline as the goal ``die_area_um2``, which
       sign-off checks.
   * - D3
     - minor
     - The plan gave 12 pass bits, 12 fail bits and done, 25 bits in all.
       ``tap_ctrl`` captures one fail bit per macro and done, 13 bits at six
       bins, so a tester that followed the plan would read 12 bits of its own
       TDI.
     - A 13-bit register with done in bit 12, given in the specification and
       the test procedures.
     - the memory-test simulation of the final netlist through the TAP. Run:
       run record six-03 (13 bits read, done in bit 12).
   * - D4
     - minor
     - The cell setting was raised from 62,000 to 64,000 for six bins.
       Sign-off's size check takes ``cells`` as the planned size and allows
       a margin above it, so raising it for a derivative whose logic grows by
       under 1,000 cells loosens a locked figure.
     - ``cells`` stays at 62,000, as for ``pinafore``.
     - sign-off's ``size`` check on ``pinafore6``. Run: passes with 35,022
       cells against the setting of 62,000 (run record six-03).
   * - D5
     - minor
     - CI had no ``signoff run --early`` and no equivalence proof of the
       placed netlist for the new level, as every other level has, so a fault
       there would show only in ``make signoff``.
     - CI runs both for ``pinafore6``, and the whole of CI is timed again
       against its 20 minutes.
     - CI's log: the steps ``six-bin bench`` (51 s) and ``six-bin flow``
       (74 s); CI passed in 847 s from a fresh clone of commit 0918b33 (run
       record six-04).
   * - C1
     - serious
     - A START written one to three core cycles before the memory-test
       request reached the sequencer as the hold rose. The sequencer dropped
       it and the register file did not refuse it, so neither ``busy`` nor
       ``refused`` was set and a host waiting for done or error waited for
       ever.
     - A start issued to the sequencer in a cycle of the hold sets
       ``refused``, as one still pending does. Every other request that the
       hold can meet (STOP, FE_RESET, memory and grid accesses, capture reads)
       was traced and is either not gated by the hold or refused in the
       register file.
     - ``start_vs_mbist`` run (Update-IR swept over the START frame's end);
       register-file and sequencer unit benches
   * - C2
     - serious
     - ``busy`` fell at the edge of the sequencer's one-cycle done or error
       pulse, one edge before the sticky bits loaded it, so a STATUS read in
       that cycle showed no search running and none ended (0x000, or 0x220
       after a memory-test request).
     - STATUS reads done, error and the cause from the pulse as well as from
       the sticky bits, and ``irq`` follows the same bits.
     - ``status_end`` run (reads swept over the fall of ``busy``, normal end
       and cause 4); register-file unit bench
   * - C3
     - serious
     - Block numbers counted complete blocks only, so a block period spent in
       an idle memory test or spoiled by a FIFO overflow got no number. Every
       later block number was a period behind the code, phase 0 then selected
       the next code segment, and ``START_BLOCK`` was 1 ms off (case S1
       again).
     - Every block period since ``rst_n`` is numbered, complete or not, for
       the phase rule and ``START_BLOCK`` (Search control).
     - ``block_numbering`` run (an idle memory test, and an overflow with
       ``clk_core`` stopped); sequencer and FIFO unit benches
   * - C4
     - serious
     - A Capture-DR of MBIST within two TCK edges of ``rst_n`` falling read
       done with every fail bit clear, a pass, because the core reset cleared
       the result while the TAP's synchronized done bit stayed set.
     - The core reset clears the TAP's done synchronizer too, through a
       reset synchronizer on ``tck``. The crossing's reason states it, and the
       tester constraints bound ``rst_n`` into the ``tck`` domain.
     - ``mbist_reset`` run; memory-test controller unit bench; sign-off's
       ``crossings`` on the final layout
   * - C5
     - major
     - The mends change a netlist whose layout was frozen, and revision B's
       layout was an ECO on release 2.0's routed database. A further ECO on
       that database for logic in five units would exceed the ECO's bounds
       and its frozen table.
     - The four-bin chip is laid out from its own synthesis at release 2.0's
       outline and layout settings, with the grid sum in its RTL, and the
       derivative again from its own. The ECO's scripts stay in the tree,
       outside make and CI.
     - ``make signoff`` on both levels from a clean checkout
   * - C6
     - minor
     - Revision C reads the same ``ID`` (0x5041_4302) and IDCODE as revision
       B, so a host or tester cannot tell the mended chip from revision B.
     - None: the mends add no register or code. A new ``ID`` is left to the
       next change of the register map.
     - nothing; listed in the README's open points

Noted and left to the ECO's repair: the new path from ``grid_sum`` into
``reg_rdata`` is one gate deep between two gated branches of ``clk_core``, so
its hold slack at the fast corner is reported in the run record.

Corrected in the review of the derivative: the plan expected the idle ratio
to fall at six bins, but the idle check's full-load window lies inside the
processing of a block, which draws the same power a cycle at four and six
bins. The ratio is expected to stay near release 2.0's 8.5%.

Open points
-----------

The resampler's loss (R2) meets 1 dB only as a loss of peak over correlator
noise: the interpolation also lowers the noise by about 0.8 dB. The raw peak
power varies by 1.39 dB with code phase in the model sweep, worst near code
phases 0 and 1,024, where chip edges fall inside the decimation windows.
