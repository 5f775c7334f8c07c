Revision C: tests of the four mends
===================================

Four chip-bench tests were written from the interface's rules, without the mended RTL, and each was
run on the sources before the mends (commit 4b16125 with the new bench) and on revision C. The bench
runs them in turn in one simulation, ``+test=start_vs_mbist,status_end,block_numbering,mbist_reset``,
since sign-off takes at most 12 bench runs; alone, each is ``+test=NAME``.

Before the mends, sign-off's bench check (``signoff run signoff/pinafore.toml --only bench``) failed on
that run alone, 16 of 17 items, and the same bench binary run with each test alone failed each::

  ERROR at 49.755 us: START 12 ns ahead of Update-IR of MBIST, 1.0 ns after a core edge: STATUS 0x200
    and busy never rose, neither refused nor a search ended with cause 4
  ERROR at 421.781 us: STATUS read with its eighth SCLK edge -27.731 ns from the fall of busy: cause,
    error, done and busy: got 0x8, expected 0x24
  ERROR at 2506.561 us: memory test while idle: BLOCK_COUNT went from 1 to 1 while 1 block periods ended
  ERROR at 126.617 us: test_mode high: memory test register 0x800 captured 2 ns after rst_n fell, after
    the report 0xfff

With ``+keep_going`` the START test lost 15 of 36 attempts, at Update-IR 12 to 26 ns after the frame's
last rising SCLK edge depending on the phase of ``clk_core``. The numbering test found the search after
the memory test on block period 5 with ``START_BLOCK`` 4, and after the overflow on period 10 with 8.

On revision C sign-off's bench check passes 17 of 17 items (``build/signoff/bench-c``), with
``bench_block_cycles`` 65,085 as before. The START test then ends 23 attempts refused and 13 with
cause 4.

The unit benches gained checks of each mend, which failed on the sources before the mends (register
file 6 errors: ``STATUS`` 0x020, 0x210 and 0x020 at a search's end, and no ``refused`` with the hold two
cycles after the write; memory-test controller 4 errors: a capture read 0x800) and pass on revision C
(``make unit``: register file, memory-test controller, front end 24 of 24 with memory-test holds over
block starts and ``clk_core`` stops of up to three blocks, FIFO six seeds, sequencer at 2, 4 and 6 bins
with lost blocks between accumulated ones). Planted faults in the numbering were each caught by the
front-end bench: capture without its hold (18 of 24 runs fail), without the start-flag wait (scenario
5 fails), and a front end that clears the number on a front-end reset (scenario 1 fails); residue
counters that step on complete blocks, the old rule, fail the sequencer bench.

Not done: the signal-level case, a 4-ms code segment that must be found again after the event,
is not simulated; the numbering test stands in for it by time. The functional-mode case of the MBIST
report across ``rst_n`` runs only in the bench with faulty macro models, which sign-off counts for
coverage and mutants but not in its bench check.
