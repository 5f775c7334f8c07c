Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it: ordinary operation, limits and
mode changes, then budgets. A second round of cases came from a later reading
of the plan. Every finding that held was fixed in the specification. The table
gives the failing case, its severity, the fix, and the test or run that covers
it. Rows S1 to S5 are the second round.

.. table:: Findings

   ==== ======== ======================================================== ======================================================== ==================================================
   id   severity failing case                                             fix                                                      covered by
   ==== ======== ======================================================== ======================================================== ==================================================
   R1   serious  Pass 1 with reader priority held the capture RAMs for    The writer has priority and both paths take a one-cycle  ``workload`` run (grid against the model over
                 1,024 cycles while about 21 samples arrived at an        bubble together, at most 21 a block. Pass 1 starts on    consecutive blocks, overflow never set); the
                 8-entry FIFO, so samples were lost.                      the 2,048th write, and the writer never passes the       capture assertion that the writer never passes
                                                                          reader.                                                  the reader
   R2   serious  A 2,046-sample block zero-padded to 2,048 splits the     ``capture`` resamples 2,046 to 2,048 samples by linear   model sweep of every code phase; ``workload``
                 correlation peak (6.1 dB at code phase 1,023).           interpolation, so a block holds one code period.         case with a code phase above 1,023
   R3   serious  E1 and L1C codes do not repeat every millisecond, so     Block stride (1 to 16): a search takes every stride-th   ``stride4`` case; model check of the overlap
                 accumulating consecutive blocks loses 6 to 12 dB.        block. The overlap loss is stated.                       loss
   R4   serious  TRST_N in mid-test froze ``mbist_ctrl`` with BIST_EN     The request is synchronized into the core clock, the     ``review`` run: TRST_N in mid-test, then a search
                 high, since the TAP drove the gate directly.             gate opens on the request or a busy controller, and an   that passes
                                                                          abort clears MEN, then BIST_EN.
   R5   serious  BIST_EN changed next to macro accesses in scan shift     Wrappers hold MEN and BIST_MEN low and BIST_EN steady in Wrapper assertions in every run; scan shift
                 and at test start and end, which the datasheet forbids.  test mode; units go quiet before BIST_EN changes.        simulation with the macro models
   R6   serious  After a reset the first block-start flag closed a        A block is complete only after 2,048 writes since its    ``review`` run: front-end reset and ``rst_n``,
                 partial block, and a search could accumulate it.         flag; resets, overflow and the memory test clear the     each followed by a start in the first cycle
                                                                          count.                                                   after the reset
   R7   serious  A 4.1 x 2.3 mm die left 270 um a side where seal ring,   Die about 4.38 x 2.44 mm around a 3.65 x 1.71 mm core.   floorplan check script in CI
                 bond pad, pad cell and core ring need about 365 um.
   R8   minor    A host grid or replica access during a search cannot     Host access only while ``busy`` is low; otherwise it is  ``regs`` run: grid read and replica write while
                 be served.                                               refused, reads return zero and a status bit is set.      busy
   R9   minor    Phases arrive in pairs, so "replace if greater" reports  On an equal value the lower (bin, code phase) wins.      ``ties`` case against the model
                 1,024 before 1,022 on a saturated tie.
   R10  minor    At 6 bins the result register and the outline no longer  The result register and the grid follow DOPPLER_BINS     elaboration and synthesis at 2 and 6 bins
                 fit.                                                     (2 to 6); the frozen outline is drawn for 4.
   R11  minor    The macro rows fitted only with shared 40 um halos, and  60 um channels in a 3.65 mm core; ``tap_ctrl`` and       floorplan check script; layout picture
                 the south row left no room for the TAP near its pads.    ``mbist_ctrl`` sit opposite the south channel.
   R12  minor    A macro rotated to face west has horizontal Metal4       No macro is rotated; the rows are mirrored about the     floorplan check script; sign-off grid check
                 supply stripes that the Metal5 straps never cross.       horizontal axis only.
   R13  minor    SRAM input hold grows to 1.38 ns with a slow clock at    Clock slew at macro clock pins held to 0.2 ns; BIST      own clock-slew script on the final layout;
                 the macro, and padding threatens the hold-buffer budget. data and mask inputs are shared nets.                    hold-buffer area script
   S1   serious  With stride 4 the host could neither choose nor learn   ``SEARCH.phase`` selects the block number modulo the     ``stride4`` case (phase selects the segment);
                 which millisecond of the code a search used, so repeated stride, counted exactly for any stride since reset;     START_BLOCK checked in the ``review`` run
                 searches could test one alignment four times.            ``START_BLOCK`` reports the first block.
   S2   serious  ``busy`` defined per block fell between blocks of one   ``busy`` is high from the accepted start to the end of   ``regs`` run: access refused between the blocks
                 search, opening the replica and grid to the host in      the search. ``BLOCK_CYCLES`` gives the throughput.       of a two-block search
                 mid-search.
   S3   serious  A memory test request took the macros from a running    The test first ends the search with error cause 4,       ``review`` run: test request during a search
                 search, which finished on meaningless data, and a host   flushes the engine and waits for quiet units; host
                 replica write during the test was lost.                  accesses are refused until the test is released.
   S4   serious  An aborted search left valid operations behind closed   Every abort and every start flushes the paths and the    ``review`` run: a stop during the last block,
                 clock gates, which ran into the next search's grid.      combine for 16 cycles with the clocks running.           then a one-block search checked against the model
   S5   serious  The last resampled value needed the next block's first  Output 2,047 is input 2,045 (error under a quarter LSB),  model check of the resampler; ``workload`` case
                 sample, whose write then overwrote word 0 before pass 1  written with output 2,046.                              over consecutive blocks
                 read it.
   ==== ======== ======================================================== ======================================================== ==================================================
