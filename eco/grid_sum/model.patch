--- a/model/README.rst
+++ b/model/README.rst
@@ -5,8 +5,11 @@
 engine, written from the Numerics section of the Pinafore-ACQ specification.
 It takes the 4-bit samples from the first sample after reset, the replica words
 and the ``SEARCH`` and ``DOPPLER`` register values, and returns the grid, the
-peak and the first block of the search. Banks and the schedule are not
-modelled, only the arithmetic of every pass. It needs Python 3 and NumPy.
+peak, the grid sum and the first block of the search. The grid sum is formed
+from the last block's grid writes in their order, bin by bin, so the model
+also gives the value that ``GRID_SUM`` holds once each bin is written. Banks
+and the schedule are not modelled, only the arithmetic of every pass. It needs
+Python 3 and NumPy.
 
 ``make_cases.py`` generates the testbench cases in ``tests/cases`` (see the
 README there). ``test_model.py`` holds the model checks. Without pytest they
@@ -54,8 +57,11 @@
                                    1,036 phases from 1,012 up
    replica segment overlap (R3)    -12.2, -6.0 and -2.5 dB at 25, 50 and 75% overlap
                                    (20 log10 a: -12.0, -6.0, -2.5)
-   committed cases                 the model reproduces every expected peak, start block
-                                   and grid word
+   grid sum                        both cells of every write summed in write order; equal to
+                                   the sum of the final cells; 6 x 2,048 x 65,535 saturated
+                                   cells at six bins stay below 2^30
+   committed cases                 the model reproduces every expected peak, start block,
+                                   grid word and grid sum
    =============================== ===========================================================
 
 The code phase sweep uses a noiseless BOC(1,1) upper sideband, integrated over
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -105,6 +105,8 @@
         out.writelines(f"{memory_address(macro, address):04x}\n" for macro, address in chosen)
     with open(os.path.join(directory, "grid.hex"), "w") as out:
         out.writelines(f"{words[macro][address]:016x}\n" for macro, address in chosen)
+    with open(os.path.join(directory, "grid_sum.hex"), "w") as out:
+        out.writelines(f"{value:08x}\n" for value in result.bin_grid_sums)
 
 
 def write_lines(path, values, digits):
--- a/model/pinafore_model.py
+++ b/model/pinafore_model.py
@@ -11,6 +11,7 @@
 PASSES = 11
 BINS = 4
 GRID_MAX = 65535
+GRID_SUM_BITS = 30
 
 # a deliberate fault for checking the checks, never set in normal runs
 FAULT = os.environ.get("PINAFORE_MODEL_FAULT", "")
@@ -243,6 +244,24 @@
     return words
 
 
+def grid_writes(grid):
+    """Write data of one block's grid writes in their order: bin by bin, phases k and k + 1,024."""
+    grid = np.asarray(grid, dtype=np.int64)
+    return (grid[:, :HALF] | (grid[:, HALF:] << 16)).reshape(-1)
+
+
+def running_grid_sum(grid):
+    """GRID_SUM after each write of the last block, from both cells of every write."""
+    writes = grid_writes(grid)
+    return np.cumsum((writes & 0xFFFF) + (writes >> 16))
+
+
+def bin_grid_sums(grid):
+    """GRID_SUM once the last block has written each bin; the last entry is the final value."""
+    running = running_grid_sum(grid)
+    return [int(running[(bin_index + 1) * HALF - 1]) for bin_index in range(grid.shape[0])]
+
+
 def peak_search(grid):
     """Highest value; on a tie the lower bin, then the lower code phase."""
     if FAULT == "first_arrival":
@@ -349,6 +368,8 @@
         self.trace = trace
         self.peak = peak_search(grid)
         self.peak_register = peak_register(*self.peak)
+        self.bin_grid_sums = bin_grid_sums(grid)
+        self.grid_sum = self.bin_grid_sums[-1]
 
 
 def run_search(smp_i, smp_q, replica_words, search, doppler, bins=BINS, first_complete=0):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -352,6 +352,34 @@
     assert words[1][9] == 0x5555000000000000
 
 
+def test_grid_sum_of_writes():
+    rng = np.random.default_rng(7)
+    grid = rng.integers(0, 65536, (4, 2048))
+    writes = model.grid_writes(grid)
+    assert len(writes) == 4 * 1024
+    assert writes[0] == grid[0, 0] | grid[0, 1024] << 16
+    assert writes[1024 + 5] == grid[1, 5] | grid[1, 1029] << 16
+    running = model.running_grid_sum(grid)
+    assert np.all(np.diff(running) >= 0)
+    assert running[0] == grid[0, 0] + grid[0, 1024]
+    sums = model.bin_grid_sums(grid)
+    assert sums == [int(grid[:bin_index + 1].sum()) for bin_index in range(4)]
+    assert sums[-1] == int(grid.sum()) == int(running[-1])
+
+
+def test_grid_sum_never_wraps():
+    # every cell saturated at the most bins accepted, and the 8,192 cells of the planned four
+    assert 6 * 2048 * 65535 < 2 ** model.GRID_SUM_BITS
+    for bins in (2, 4, 6):
+        grid = np.full((bins, 2048), model.GRID_MAX, dtype=np.int64)
+        total = model.bin_grid_sums(grid)[-1]
+        assert total == bins * 2048 * 65535
+        assert total >> model.GRID_SUM_BITS == 0
+    full = np.full((4, 2048), model.GRID_MAX, dtype=np.int64)
+    assert model.bin_grid_sums(full) == [0x07FF_F800, 0x0FFF_F000, 0x17FF_E800, 0x1FFF_E000]
+    assert model.bin_grid_sums(np.zeros((4, 2048), dtype=np.int64)) == [0, 0, 0, 0]
+
+
 def test_search_block_selection():
     fields = model.search_fields(model.search_register(3, 4, 6, 20))
     assert fields == {"blocks": 3, "stride": 4, "phase": 6, "grid_scale": 20}
@@ -374,6 +402,7 @@
         replica = read_hex(os.path.join(directory, "replica.hex"))
         params = read_hex(os.path.join(directory, "params.hex"))
         grid = read_hex(os.path.join(directory, "grid.hex"))
+        grid_sums = read_hex(os.path.join(directory, "grid_sum.hex"))
         search, doppler, peak, count, start = params[:5]
         addresses = params[5:]
         assert count == len(addresses) == len(grid) >= 16
@@ -389,6 +418,8 @@
                                   replica, search, doppler)
         assert result.peak_register == peak, case.name
         assert result.start_block == start
+        assert result.bin_grid_sums == grid_sums, case.name
+        assert result.grid_sum == int(result.grid.sum())
         words = model.grid_words(result.grid)
         for address, expected in zip(addresses, grid):
             assert address >> 12 in (1, 2) and (address >> 10) & 3 == 0
@@ -422,6 +453,11 @@
     case, result = results["noise"]
     assert 0 < result.peak[0] < 65535
 
+    # every bin adds to the grid sum, so a read between two bins tells them apart
+    for case, result in results.values():
+        sums = [0] + result.bin_grid_sums
+        assert all(low < high for low, high in zip(sums, sums[1:])), case.name
+
 
 def main():
     tests = [(name, function) for name, function in sorted(globals().items())
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -18,14 +18,15 @@
 
 .. table:: Case files
 
-   =============== ============ ==========================================================
-   file            lines        line contents
-   =============== ============ ==========================================================
-   ``samples.hex`` 2 + 20,460 n two digits {``smp_q[3:0]``, ``smp_i[3:0]``}
-   ``replica.hex`` 1,024        16 digits, replica word 0 to 1,023 as written to memory 0
-   ``params.hex``  5 + G        see below
-   ``grid.hex``    G            16 digits, expected grid word for each address in params
-   =============== ============ ==========================================================
+   ================ ============ ==========================================================
+   file             lines        line contents
+   ================ ============ ==========================================================
+   ``samples.hex``  2 + 20,460 n two digits {``smp_q[3:0]``, ``smp_i[3:0]``}
+   ``replica.hex``  1,024        16 digits, replica word 0 to 1,023 as written to memory 0
+   ``params.hex``   5 + G        see below
+   ``grid.hex``     G            16 digits, expected grid word for each address in params
+   ``grid_sum.hex`` 4            8 digits, expected ``GRID_SUM`` once bin 0 to 3 is written
+   ================ ============ ==========================================================
 
 .. table:: params.hex
 
@@ -45,6 +46,10 @@
 words at the peak's address and up to two addresses either side in both
 macros, then random words, 24 words in all.
 
+Line b of ``grid_sum.hex`` is the sum of every cell of bins 0 to b after the
+last block, which is what ``GRID_SUM`` holds once the last block has written
+bin b. Its last line is therefore the final ``GRID_SUM``.
+
 Sample alignment
 ----------------
 
@@ -75,14 +80,14 @@
 
 .. table:: Expected results
 
-   ============ ========== ====== === ===== ===========
-   case         code phase value  bin phase START_BLOCK
-   ============ ========== ====== === ===== ===========
-   ``workload`` 1,500      37,435 1   1,500 0
-   ``stride4``  300        40,232 2   300   1
-   ``ties``     1,024      65,535 0   1,023 0
-   ``noise``               16,851 2   1,674 0
-   ============ ========== ====== === ===== ===========
+   ============ ========== ====== === ===== =========== ==========
+   case         code phase value  bin phase START_BLOCK GRID_SUM
+   ============ ========== ====== === ===== =========== ==========
+   ``workload`` 1,500      37,435 1   1,500 0           380,558
+   ``stride4``  300        40,232 2   300   1           604,244
+   ``ties``     1,024      65,535 0   1,023 0           21,738,163
+   ``noise``               16,851 2   1,674 0           25,501,267
+   ============ ========== ====== === ===== =========== ==========
 
 The signal's code phase is its code delay at the front-end output in transform
 samples (1/2,048 ms). Before quantization the signal has an amplitude of
--- a/tests/cases/noise/grid_sum.hex
+++ b/tests/cases/noise/grid_sum.hex
@@ -0,0 +1,4 @@
+0061470d
+00c65685
+0125aef3
+01851e53
--- a/tests/cases/stride4/grid_sum.hex
+++ b/tests/cases/stride4/grid_sum.hex
@@ -0,0 +1,4 @@
+0001e441
+0003e7ff
+000735f6
+00093854
--- a/tests/cases/ties/grid_sum.hex
+++ b/tests/cases/ties/grid_sum.hex
@@ -0,0 +1,4 @@
+0050c059
+00a55f81
+00faf5f2
+014bb2b3
--- a/tests/cases/workload/grid_sum.hex
+++ b/tests/cases/workload/grid_sum.hex
@@ -0,0 +1,4 @@
+00013c6c
+00035e5b
+00049d38
+0005ce8e
