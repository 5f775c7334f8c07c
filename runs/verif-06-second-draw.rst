Survivors of the second mutant draw on revision B
=================================================

The sign-off command draws its mutants from the RTL, and ``--seed 2`` draws a
second set. On revision B (``signoff/pinafore_grid_sum.toml``, the patched
sources of ``make eco-src``) that draw missed the bar over all modules before
this record. The RTL is unchanged here; the answers are new tests and stated
reasons.

The draw before
---------------

``signoff run signoff/pinafore_grid_sum.toml --only mutants --seed 2 --out
build/signoff/mut-seed2`` on the bench of commit 1acd79b (496 s)::

  FAIL  mutants      1 of 2 items passed, 496 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

It caught 16 of 20 in control logic (bar 14). Nine mutants survived, five
over all modules and four in control logic:

.. table:: Survivors of the seed-2 draw

   ====== ======= ======================================= ========================================== ===================
   number group   place                                   change                                     answer
   ====== ======= ======================================= ========================================== ===================
   1      all     ``sequencer.sv:402``, ``block_cycles``  ``abort`` stuck at 0 in ``~abort``         ``stop_at_end`` run
   12     all     ``sram_2p_1024x32.sv:31``,              ``~test_mode`` stuck at 1                  reason
                  ``u_bank1_l.write_pin``
   16     all     ``macro_observe.sv:17``, ``g_grid1``    ``macro_inputs[64]`` inverted              ``mbist`` run
   22     all     ``scan_gate.sv:8``, ``u_scan_gate0``    pin B (``test_mode``) stuck at 1           reason
   25     all     ``mbist_ctrl.sv:241``, ``march_expect`` the register inverted where it holds       reason
   94     control ``mbist_ctrl.sv:124``,                  ``march_complete <= 1'b0`` loads 1         reason
                  ``march_complete``
   99     control ``spi_slave.sv:102``, ``reg_read``      reset lost                                 reason
   107    control ``cdc_fifo.sv:137``, ``overflow_idle``  ``overflow_ack_sync`` stuck at 0 in        FIFO unit bench
                                                          ``~overflow_ack_sync``
   109    control ``capture.sv:356``, ``block_count``     bit 23 stuck at 0 at the adder's input     reason
   ====== ======= ======================================= ========================================== ===================

Tests added
-----------

Mutant 16 inverts one input of grid macro 1's compaction, the mask bit 0.
Both grid wrappers take write data, mask and address from the combine unit,
so with ``test_mode`` high a host read of one word from each macro must give
the same compaction. The ``mbist`` run now reads word 5 of both after its
test-mode memory test. Unmutated the two words agree, and with the mutant
(run 16 of ``build/signoff/mut-seed2-new``)::

  ERROR at 3845.867 us: grid macro 1 compaction with test_mode high, against grid macro 0: got 0xffffffffefeffffa, expected 0xffffffffeffffffa

Mutant 1 lets ``BLOCK_CYCLES`` load in the cycle that ends a search's
processing even when an error ends the search in that cycle. The interface
now states the outcome (Requests that meet) and that ``BLOCK_CYCLES`` holds the
last block ended without an error. The new run ``stop_at_end`` places a STOP
frame on a chosen core cycle by repeating one search exactly: each attempt
starts a whole number of both clock periods (119.5 us) after the first,
resets the chip and runs a one-block search. The first attempt sends no STOP
and gives the time at which ``busy`` falls, and the others search over the
offset of the STOP frame from that time in whole core cycles. Unmutated, as
a working copy of the run that printed each attempt gave them:

.. table:: Attempts of ``stop_at_end`` (offset of the 40th SCLK edge from the end, in core cycles)

   ======= ========================= =========================== ======================
   offset  end                       ``busy`` falls after the    ``BLOCK_CYCLES``
                                     calibrated end
   ======= ========================= =========================== ======================
   none    normal                    0                           65,085
   -4      normal                    0                           65,085
   -8      error, cause 1            13 cycles                   0
   -6      error, cause 1            15 cycles                   0
   -5      error, cause 1            16 cycles                   0
   ======= ========================= =========================== ======================

At offset -5 the abort falls in the cycle that ends the processing, so the
16-cycle flush ends ``busy`` 16 cycles after a normal end would have. With
mutant 1 the same attempt reads (run 1 of ``build/signoff/mut-seed2-new``)::

  ERROR at 8350.417 us: BLOCK_CYCLES after STOP at offset -5 ended the search: got 0xfe3d, expected 0x0

Mutant 107 makes the sample side of the overflow handshake idle as soon as
its flag falls, without waiting for the acknowledge to fall. A drop in that
window raises the flag again at once and the flag falls in the next sample
cycle, while the core side still holds its acknowledge, so the report is lost.
The interface now says that a report is in flight until the sample side has
seen the acknowledge fall. In the chip bench the drops need ``clk_core``
stopped for about 4 us, the first report has set the sticky
``STATUS.overflow`` by then, and no frame can clear it between the restart and
the further report, so the chip bench can't tell one report from two. The
front end's FIFO bench
(``tests/unit/front/tb_fifo.sv``, patched by ``unit.patch``, run by ``make
eco-unit`` with seeds 1 to 6) gets a round that stops the read clock in the
sample cycle in which the flag falls, overflows the FIFO and then runs the
read clock again. The drop and the burst must give two reports in all. The
bench already reads the FIFO's full flag by name, and the new round finds the
falling overflow flag the same way. Unmutated all six seeds pass, in the
simulator and in Verilator (``tests/unit/front/run.sh`` of the patched copy, 18
of 18 runs); with the mutant applied to a copy of
``cdc_fifo.sv`` every seed fails all three rounds::

  ERROR: a drop and a burst during its acknowledge gave 1 reports, expected 2 (round 0)
  ERROR: 5 drops during an acknowledge without a later report (round 0)

The bench before this round passes all six seeds with the mutant. The
sign-off command takes no unit bench, so it still counts 107 as a survivor.

Survivors with a reason
-----------------------

Mutant 109 holds bit 23 of ``BLOCK_COUNT`` at the adder's input, which
changes the count only once it reaches 2^23 complete blocks, 2.3 hours of
samples. Only ``rst_n`` clears the count, and no other load exists, so no
bench of a reasonable length reaches it.

Mutant 22 holds pin B of the gate in front of ``scan_out[0]`` high. In the RTL
every chain input of the scan output gates is tied low, since the chains are
stitched after global placement, so ``scan_out[0]`` is 0 either way. The proof
cuts the gate cell out, which is why it found no answer.

Mutant 12 lets port B of ``u_bank1_l`` write while ``test_mode`` is high. The
wrapper's compaction takes the enable ahead of this gate, so ``rdata`` does not
change, and a word written in test mode is never read: a transform bank is
read only by passes after forward pass 1 has written all 2,048 elements, and
by the memory test after its first element has written every word.

Mutant 25 inverts ``march_expect`` where it holds its value, so it toggles
outside the enable gap and the march. The collars read the expected value
only with a compare, two cycles after a read, and every read is issued from a
march cycle that is followed by another, which loads ``march_expect`` again.
``bist_expect`` is not among the compacted inputs.

Mutant 94 sets ``march_complete`` when the march is enabled. It differs only
when the request drops before the march ends: the controller then passes
through its done state for one core cycle, holds the engine one cycle longer
and loads the partial fail bits into the result. The TAP shows the fail bits
only with done, through a two-flop synchronizer on TCK, and a new capture
belongs to a new request. The one-cycle pulse falls between TCK edges, and the
interface gives no cycle count for the release of the hold after an early
drop, so no test from the documents tells the two apart.

Mutant 99 takes the reset from ``reg_read``, a one-cycle strobe loaded every
cycle from a term that is 0 while the port is not armed, and arming is reset.
It differs only until the first core edge in reset, while the register file is
in reset too, and the address then read is ``ID``, whose read changes nothing.

Faults of the grid sum's own checks
-----------------------------------

Two checks of revision B had not been seen to fail: the chip bench's check
that no ``GRID_SUM`` read of a search is lower than the one before, and the
combine bench's bins in a random order against the model's case. Each now has
a ``[[fault]]`` entry in ``signoff/pinafore_grid_sum.toml``, planted as one
more patch of the copy (``tests/faults/*.patch``):

- ``grid_sum_falls``: the sum counts down on the writes of bin 2 of the last
  block. It must fail the bench's ``test=workload`` run.
- ``grid_sum_bin_order``: the sum skips the writes of a bin lower than one it
  has already summed, which bins in their natural order never show. ``make
  eco-combine`` must fail and print ``FAIL model case: GRID_SUM``.

``signoff run signoff/pinafore_grid_sum.toml -j 3 --only faults --out
build/signoff/faults2`` (213 s)::

  PASS  faults       2 of 2 items passed, 213 s
  grid_sum_bin_order: the command exited with 2 and printed 'FAIL model case: GRID_SUM'
  grid_sum_falls: caught by bench:run/test=workload: BENCH FAIL: test workload, 1 errors, after:
    ERROR at 9427.445 us: workload: GRID_SUM during inverse transform 2 of the last block: 0x0002ca85,
    below the earlier read 0x00035e5b

In the workload run the check of the floor is the first to fail, since the
read during the third inverse transform still lies in the range of two whole
bins and part of another. The other case runs fail first on that range, and
the ``mbist`` and ``grid_sum`` runs on their own sums. With the bin-order
fault the combine bench passes its first two searches, whose bins come in
their natural order, and fails from the first search with bins in a random
order on: it prints the first ten mismatches of its comparison in every
cycle, then the sum after each of the nine searches from there, the model's
case among them (``GRID_SUM 0x06b810bd, the model gives 0x1b6a3059``). The
chip bench, whose sequencer writes the bins in their natural order, passed
all eleven of its runs with that fault in a working build of the faulty copy.

The first run of the check (``build/signoff/faults``) failed the entry
``grid_sum_falls`` although the workload run failed as intended: the entry
named the item ``test=workload``, and the command names the bench's items
``run/test=workload``.

Figures
-------

.. table:: Mutant draws of revision B (``--only mutants``)

   ================= ============================== ================== ================== =======
   draw              run folder                     all (bar 26)       control (bar 14)   time
   ================= ============================== ================== ================== =======
   seed 2, before    ``build/signoff/mut-seed2``    25 of 30 (83.3%)   16 of 20 (80%)     496 s
   seed 2, after     ``build/signoff/mut-seed2-new`` 27 of 30 (90.0%)  16 of 20 (80%)     619 s
   default, after    ``build/signoff/mut-default``  27 of 30 (90.0%)   20 of 20 (100%)    697 s
   ================= ============================== ================== ================== =======

The seed-2 draw had one mutant proved equivalent in each group and the
default draw three in control logic, which the command replaced. The seed-2 run
after lists the seven survivors above; the default draw's three survivors
(15, 16 and 17 of that draw) are those of ``runs/verif-04-mutant-survivors.rst``
and ``runs/verif-05-observing-wrappers.rst``. The two runs after went side by
side with three and two cores, hence their longer times.

The bench with the new run, ``signoff run ... --only design,bench --out
build/signoff/bench-new2``, passed 16 of 16 items; its eleven runs took
32.8 s together, ``stop_at_end`` 3.8 s of it. A first form of the run searched
over 32 offsets, one attempt more, and the runs then took 41 s together
(``build/signoff/bench-new``, over the 40 s that the command asks for); the
other runs' times also vary by a few seconds with the machine's load. ``make unit eco-unit
eco-combine`` passed.

Not done
--------

- Mutants 12, 22, 25, 94 and 99 are argued above, not proved; 109 needs
  2^23 blocks. Sign-off still counts 107, which only the FIFO bench catches.
- The new ``stop_at_end`` run was not run on the synthesized or final
  netlists (the command's gatesim check), since this working build holds no
  revision B synthesis or layout. Coverage, ``--release`` and a whole sign-off
  run were not run.
- The bench's runs now take about 33 s of the 40 s that the command allows.
