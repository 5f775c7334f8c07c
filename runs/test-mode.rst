Equivalence in test mode
========================

Sign-off's equivalence holds ``test_mode`` and ``scan_en`` low, so it does not
reach the test-mode clock mux, the reset bypasses or the compaction that each
SRAM wrapper's read register captures. Two more configurations,
``signoff/pinafore_test.toml`` for release 2.0 and
``signoff/pinafore_grid_sum_test.toml`` for revision B, include the locked
limits, the shared file and the revision's sources, and hold ``test_mode`` at 1
and ``scan_en`` at 0, with ``scan_in`` and ``scan_out`` excepted as in the
ordinary configurations. Only their ``equiv`` and ``rtl`` checks are run. The
RTL instantiates the same mux cells and holds the same compaction, so both
sides of each comparison go through them. Revision B's sources and layout
paths moved into ``signoff/pinafore_grid_sum.sources.toml`` so that both of its
configurations read the same netlists.

Runs
----

Both configurations ran on the final netlists of the clean release 2.2 build
of commit 1e68895, copied into the working build unchanged (release 2.0's
final DEF md5 1eaa0b5a204560daa9b47f997a418960, revision B's
c791ee463f2f4befdbd22560a4ce32cc, with the same synthesis netlists and patched
sources as that build's sign-off runs). Each ran twice with the same results.
The first runs were plain commands, side by side::

  signoff run signoff/pinafore_test.toml --only equiv,rtl -j 2 --out build/signoff/test-r20
  signoff run signoff/pinafore_grid_sum_test.toml --only equiv,rtl -j 1 --out build/signoff/test-revb

The second went through the new make targets, with the copied layouts taken
as they were (``make -o build/flow/final.gds -o eco-layout -o eco-src -j2
signoff-test-mode-release eco-signoff-test-mode TEST_MODE_JOBS=1``, 223 s,
exit 0). Both ended ``SIGNOFF PARTIAL`` with 2 passed. ``--only lock,design``
passed on both configurations (14 of 14 design items).

.. table:: Items in test mode, against function in the release 2.2 run

   ============================ ================ ================ ================ ================
   item                         release 2.0,     release 2.0,     revision B,      revision B,
                                test mode        function         test mode        function
   ============================ ================ ================ ================ ================
   equiv outputs                4 of 4           4 of 4           4 of 4           4 of 4
   equiv registers              4310 of 4310     4310 of 4310     4340 of 4340     4340 of 4340
   equiv clocks, resets         4307, 4307       4307, 4307       4337, 4337       4337, 4337
   equiv macro inputs           3010 of 3010     3010 of 3010     3010 of 3010     3010 of 3010
   rtl outputs                  4 of 4           4 of 4           4 of 4           4 of 4
   rtl registers                3859 of 4295     3874 of 4310     3889 of 4325     3905 of 4340
   rtl clocks, resets           4292, 4292       4307, 4307       4322, 4322       4337, 4337
   rtl macro inputs             3010 of 3010     3010 of 3010     3010 of 3010     3010 of 3010
   rtl random runs              0 differences    0 differences    0 differences    0 differences
   points on random runs        436 of 15893     436 of 15938     436 of 15983     435 of 16028
   equiv time (first, make)     18 s, 21 s       298 s            19 s, 23 s       323 s
   rtl time (first, make)       205 s, 213 s     1379 s           206 s, 219 s     1449 s
   ============================ ================ ================ ================ ================

The function times come from the release 2.2 run, in which every check
shared 4 cores, so they are not comparable. From the make run's log, revision
B::

  PASS  equiv        6 of 6 items passed, 23 s
          note: compared only with scan_en = 0, test_mode = 1
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
  PASS  rtl          7 of 7 items passed, 219 s
          note: compared only with scan_en = 0, test_mode = 1
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
          note: not a full proof: 436 of 15983 compare points rest on 20000 random cycles (u_core.u_capture.step[0],
            u_core.u_capture.step[1], u_core.u_capture.step[2] and 433 more)

Release 2.0 gave the same notes with 436 of 15893 points. ``equiv`` left no
point undecided in either revision (its ``points.txt`` is empty).

Points not proved
-----------------

``rtl`` rests 436 register bits of each revision on 64 random runs of 20,000
cycles, which found no difference. These are not proved. All lie after the
mixer's adders, the capture resampler's multiplier, the transform paths'
butterfly multipliers and the combiner's squares, the same kind of logic as
in function, where 436 and 435 points were left.

.. table:: Register bits that rest on random runs (``rtl/points.txt``)

   ====================================== =========== ==========
   register                               release 2.0 revision B
   ====================================== =========== ==========
   ``u_core.u_capture.step``              [7:0]       [7:0]
   ``u_core.u_combine.lower_squares[0]``  [16:4]      [16:5]
   ``u_core.u_combine.lower_squares[1]``  [16:4]      [16:4]
   ``u_core.u_combine.mixed_products[0]`` [16:2]      [16:2]
   ``u_core.u_combine.mixed_products[1]`` [16:2]      [16:2]
   ``u_core.u_combine.upper_squares[0]``  [15:4]      [15:5]
   ``u_core.u_combine.upper_squares[1]``  [15:4]      [15:4]
   ``u_core.u_combine.write_data``        [17:16]     [18:16]
   ``u_core.u_fe.mixed_lower_im``         [10:5]      [10:5]
   ``u_core.u_fe.mixed_lower_re``         [10:5]      [10:4]
   ``u_core.u_fe.mixed_upper_im``         [10:5]      [10:5]
   ``u_core.u_fe.mixed_upper_re``         [10:5]      [10:4]
   ``u_core.u_path_l.imag_high``          [23]        none
   ``u_core.u_path_l.imag_imag_high``     [23:4]      [23:4]
   ``u_core.u_path_l.imag_imag_low``      [23:4]      [23:4]
   ``u_core.u_path_l.imag_low``           none        [23]
   ``u_core.u_path_l.imag_real_high``     [23:4]      [23:4]
   ``u_core.u_path_l.imag_real_low``      [23:4]      [23:4]
   ``u_core.u_path_l.real_imag_high``     [23:4]      [23:4]
   ``u_core.u_path_l.real_imag_low``      [23:4]      [23:4]
   ``u_core.u_path_l.real_real_high``     [23:4]      [23:4]
   ``u_core.u_path_l.real_real_low``      [23:4]      [23:4]
   ``u_core.u_path_u.imag_imag_high``     [23:4]      [23:4]
   ``u_core.u_path_u.imag_imag_low``      [23:4]      [23:4]
   ``u_core.u_path_u.imag_low``           [23]        none
   ``u_core.u_path_u.imag_real_high``     [23:4]      [23:4]
   ``u_core.u_path_u.imag_real_low``      [23:4]      [23:4]
   ``u_core.u_path_u.real_imag_high``     [23:4]      [23:4]
   ``u_core.u_path_u.real_imag_low``      [23:4]      [23:4]
   ``u_core.u_path_u.real_real_high``     [23:4]      [23:4]
   ``u_core.u_path_u.real_real_low``      [23:4]      [23:4]
   ====================================== =========== ==========

Registers that rtl does not compare
-----------------------------------

In test mode ``rtl`` compares 15 fewer RTL registers than in function (4295
against 4310 in release 2.0), and 45 fewer points, with no note. From the RTL
these are expected to be the ``read_last`` flop of each of the 11 SRAM
wrappers, whose input is 0 while the macro enables are held off, and the two
stages of ``u_rst_core`` and ``u_rst_smp``, which the bypass leaves unread. The
check lists no compared registers, so this is inferred from the RTL and was
not read from its output. None of them reaches an output or another register
while ``test_mode`` is high, and ``equiv`` compares all of them in the
netlists (4310 and 4340 registers).

Make targets
------------

``make signoff-test-mode`` runs both configurations, each with its own
output folder, and fails where the command's verdict is a failure. No pending
row names either configuration.

Release run
-----------

In release 2.3's clean-checkout run (commit af358ae) ``make
signoff-test-mode`` ran both configurations on that run's final netlists,
revision B's now with the ``scan_en`` chain and the isolation buffers. Both
checks passed on both revisions, with the same notes. ``rtl`` rested 436 of
15,893 compare points on random runs for release 2.0, as above, and 433 of
15,983 for revision B, three fewer than on release 2.2's netlist. Those
points are not proved (``runs/release-2.3.rst``).

Not run
-------

Neither configuration compares ``scan_out`` or the shift mode (``scan_en``
high), which are left to the scan shift simulation and the pattern set. No
other check of the test-mode configurations was run. The command served this case without
error, so no own proof stands in for it.
