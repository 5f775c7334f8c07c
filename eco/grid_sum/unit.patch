--- a/tests/unit/regfile/tb_regfile.sv
+++ b/tests/unit/regfile/tb_regfile.sv
@@ -51,6 +51,7 @@
   logic [15:0] peak_value = 16'hbeef;
   logic [10:0] peak_phase = 11'h5a5;
   logic [2:0]  peak_bin = 3'd5;
+  logic [29:0] grid_sum = 30'h2bad_1234;
   logic        fifo_overflow = 1'b0;
   logic        fe_reset_request;
   logic        fe_reset_active = 1'b0;
@@ -109,6 +110,7 @@
     .peak_value       (peak_value),
     .peak_phase       (peak_phase),
     .peak_bin         (peak_bin),
+    .grid_sum         (grid_sum),
     .fifo_overflow    (fifo_overflow),
     .fe_reset_request (fe_reset_request),
     .fe_reset_active  (fe_reset_active),
@@ -208,6 +210,21 @@
     end
   end
 
+  // GRID_SUM stepping in every core cycle, and its value in the cycle in which each read is taken
+  bit          sum_stepping = 1'b0;
+  logic [29:0] sum_taken;
+  int          sum_reads = 0;
+
+  always @(posedge clk) begin
+    if (reg_read && reg_addr == 7'h0a) begin
+      sum_taken = grid_sum;
+      sum_reads++;
+    end
+    if (sum_stepping) begin
+      grid_sum <= grid_sum + 30'h0123_4567;
+    end
+  end
+
   // SPI host, mode 0
   real half_period = 50.0;
   logic [31:0] miso_bits;
@@ -294,16 +311,22 @@
     expect_read("first frame after reset", 7'h03, 32'h1);
 
     // identification and read-only registers
-    expect_read("ID", 7'h00, 32'h5041_4301);
+    expect_read("ID", 7'h00, 32'h5041_4302);
     expect_read("CTRL reads zero", 7'h01, 32'h0);
     expect_read("BLOCK_COUNT", 7'h06, 32'h0123_4567);
     expect_read("START_BLOCK", 7'h07, 32'h0000_0abc);
     expect_read("PEAK", 7'h08, {1'b0, 3'd5, 1'b0, 11'h5a5, 16'hbeef});
     expect_read("BLOCK_CYCLES", 7'h09, 32'h0001_2345);
-    expect_read("unlisted address", 7'h0a, 32'h0);
+    expect_read("GRID_SUM", 7'h0a, 32'h2bad_1234);
+    grid_sum = 30'h3fff_ffff;
+    expect_read("GRID_SUM, bits 31:30 zero", 7'h0a, 32'h3fff_ffff);
+    spi_write(7'h0a, 32'hffff_ffff);
+    grid_sum = 30'h1555_5555;
+    expect_read("GRID_SUM ignores writes", 7'h0a, 32'h1555_5555);
+    expect_read("unlisted address", 7'h0b, 32'h0);
     expect_read("unlisted address", 7'h7f, 32'h0);
     spi_write(7'h00, 32'h1234_5678);
-    expect_read("ID ignores writes", 7'h00, 32'h5041_4301);
+    expect_read("ID ignores writes", 7'h00, 32'h5041_4302);
 
     // read-write registers keep their own bits
     spi_write(7'h04, 32'hffff_ffff);
@@ -327,7 +350,7 @@
     spi_frame({1'b1, 7'h05}, 32'h0001_0002, 60, data);
     expect_read("long frame", 7'h05, 32'h0001_0002);
     spi_frame({1'b0, 7'h00}, 32'd0, 64, data);
-    check("long read frame", data, 32'h5041_4301);
+    check("long read frame", data, 32'h5041_4302);
 
     // status, sticky bits and interrupt
     spi_write(7'h03, 32'h3);
@@ -479,6 +502,16 @@
     ack_latency = 3;
     expect_read("read completed before the start", 7'h13, memory[0][1][31:0]);
 
+    // a GRID_SUM read returns the sum of the cycle in which it is taken, not of the cycle before or after
+    sum_stepping = 1'b1;
+    for (int delay = 0; delay < 4; delay++) begin
+      #(real'(delay) * 3.1);
+      spi_read(7'h0a, data);
+      check($sformatf("GRID_SUM read %0d while it steps", delay), data, {2'b00, sum_taken});
+    end
+    sum_stepping = 1'b0;
+    check("GRID_SUM reads taken", 32'(sum_reads), 32'd7);
+
     #(1000.0);
     if (errors == 0 && miso_errors_low == 0) begin
       $display("regfile: 1 passed, 0 failed");
--- a/tests/unit/mbist_ctrl/tb_mbist.sv
+++ b/tests/unit/mbist_ctrl/tb_mbist.sv
@@ -368,20 +368,20 @@
     // identification, bypass and the instruction capture
     tap_reset();
     tap_data(32, 64'd0, data_out);
-    check("IDCODE after reset", data_out, 64'h1AC0_0001);
+    check("IDCODE after reset", data_out, 64'h2AC0_0001);
     tap_instruction(4'b1111, captured);
     check("instruction capture", 64'(captured), 64'h1);
     tap_data(8, 64'hA5, data_out);
     check("bypass", data_out, 64'h4A);
     tap_instruction(4'b0001, captured);
     tap_data(32, 64'd0, data_out);
-    check("IDCODE selected", data_out, 64'h1AC0_0001);
+    check("IDCODE selected", data_out, 64'h2AC0_0001);
     tap_instruction(4'b0110, captured);
     tap_data(4, 64'hF, data_out);
     check("other code is bypass", data_out, 64'hE);
     tap_reset();
     tap_data(32, 64'd0, data_out);
-    check("IDCODE after TMS reset", data_out, 64'h1AC0_0001);
+    check("IDCODE after TMS reset", data_out, 64'h2AC0_0001);
 
     // fault-free macros pass
     march_cycles = 0;
@@ -410,7 +410,7 @@
     end
     tap_reset();
     tap_data(32, 64'd0, data_out);
-    check("IDCODE after test reset", data_out, 64'h1AC0_0001);
+    check("IDCODE after test reset", data_out, 64'h2AC0_0001);
 
     // the next request reruns from the start
     march_cycles = 0;
--- a/tests/unit/combine/tb_combine.sv
+++ b/tests/unit/combine/tb_combine.sv
@@ -66,6 +66,7 @@
   logic [15:0]               peak_value;
   logic [10:0]               peak_phase;
   logic [2:0]                peak_bin;
+  logic [29:0]               grid_sum;
 
   combine #(
     .DOPPLER_BINS (DOPPLER_BINS)
@@ -111,7 +112,8 @@
     .grid_rdata      (grid_rdata),
     .peak_value      (peak_value),
     .peak_phase      (peak_phase),
-    .peak_bin        (peak_bin)
+    .peak_bin        (peak_bin),
+    .grid_sum        (grid_sum)
   );
 
   sram_1p_1024x64 u_replica (
@@ -267,8 +269,89 @@
     end
   end
 
+  // a case of the reference model: per block and bin the outputs of both paths for phases k and k+1024
+  // and their exponents, then the final grid words, the bin count, blocks, grid_scale, PEAK and GRID_SUM
+  logic [31:0] case_stream [2*6*1024*4];
+  logic [7:0]  case_exponents [2*6*2];
+  logic [63:0] case_grid [3*1024];
+  logic [31:0] case_results [5];
+  bit          case_running = 1'b0;
+  int          case_block = 0;
+
+  function automatic int case_word(input int block, input int bin_number, input int k);
+    return ((block * DOPPLER_BINS + bin_number) * 1024 + k) * 4;
+  endfunction
+
+  // GRID_SUM from the ports alone: cleared by rst_n and at the end of every flush cycle, the first
+  // included, and otherwise raised at the end of the cycle in which an engine write of the last block is
+  // presented to the grid, by both cells of that write
+  logic [29:0] sum_model = '0;
+  bit          flush_before = 1'b0;
+  int          sum_writes = 0;
+  int          flush_write_meetings = 0;
+  int          sum_mismatches = 0;
+  bit          sum_checking = 1'b0;
+
+  function automatic logic [29:0] presented_cells();
+    logic [29:0] cells;
+    cells = '0;
+    for (int m = 0; m < GRID_MACROS; m++) begin
+      if (grid_men[m] && grid_wen[m]) begin
+        for (int half = 0; half < 2; half++) begin
+          if (grid_wmask[32*half +: 32] == '1) begin
+            cells += 30'(grid_wdata[32*half +: 16]) + 30'(grid_wdata[32*half+16 +: 16]);
+          end
+        end
+      end
+    end
+    return cells;
+  endfunction
+
+  function automatic bit last_block_write();
+    return engine_owns && last_block && (grid_men & grid_wen) != '0;
+  endfunction
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      sum_model = '0;
+      flush_before = 1'b0;
+    end else begin
+      if (sum_checking && grid_sum !== sum_model) begin
+        if (sum_mismatches < 10) begin
+          fail($sformatf("GRID_SUM 0x%08h, expected 0x%08h", grid_sum, sum_model));
+        end
+        sum_mismatches++;
+        sum_model = grid_sum;
+      end
+      if (gate_latch) begin
+        if (flush) begin
+          if (!flush_before && last_block_write()) begin
+            flush_write_meetings++;
+          end
+          sum_model = '0;
+        end else if (last_block_write()) begin
+          sum_model += presented_cells();
+          sum_writes++;
+        end
+        flush_before = flush;
+      end
+    end
+  end
+
+  function automatic logic [29:0] grid_model_total();
+    logic [29:0] total;
+    total = '0;
+    for (int b = 0; b < DOPPLER_BINS; b++) begin
+      for (int phase = 0; phase < 2048; phase++) begin
+        total += 30'(grid_model[b][phase]);
+      end
+    end
+    return total;
+  endfunction
+
   // engine streams of one bin
   int gap_mode = 0;
+  bit shuffle_bins = 1'b0;
 
   task automatic stream_bin(input int bin_number, input int exponent_u, input int exponent_l, input bit first, input bit last, input int scale, input int abort_after);
     int order [1024];
@@ -296,10 +379,17 @@
       if (abort_after >= 0 && sent == abort_after) begin
         return;
       end
-      low_u = random_value();
-      high_u = random_value();
-      low_l = random_value();
-      high_l = random_value();
+      if (case_running) begin
+        low_u = case_stream[case_word(case_block, bin_number, k)];
+        high_u = case_stream[case_word(case_block, bin_number, k) + 1];
+        low_l = case_stream[case_word(case_block, bin_number, k) + 2];
+        high_l = case_stream[case_word(case_block, bin_number, k) + 3];
+      end else begin
+        low_u = random_value();
+        high_u = random_value();
+        low_l = random_value();
+        high_l = random_value();
+      end
       u_valid = 1'b1;
       u_index = 10'(k);
       u_low = low_u;
@@ -349,6 +439,8 @@
     repeat (16) @(negedge clk);
     flush = 1'b0;
     grid_scale = 6'($urandom);
+    // the combine's first clock comes with the first flush, since rst_n is low from the start
+    sum_checking = 1'b1;
   endtask
 
   task automatic wait_idle();
@@ -368,6 +460,7 @@
   task automatic run_search(input int blocks, input int scale, input bit use_exponents);
     int exponent_u;
     int exponent_l;
+    int order [$];
     peak_model_value = 0;
     peak_model_bin = 0;
     peak_model_phase = 0;
@@ -376,9 +469,24 @@
       fail("peak not cleared by the flush");
     end
     for (int block = 0; block < blocks; block++) begin
+      // the bins of a block come in any order
+      order.delete();
       for (int b = 0; b < DOPPLER_BINS; b++) begin
+        order.push_back(b);
+      end
+      if (shuffle_bins) begin
+        order.shuffle();
+      end
+      foreach (order[i]) begin
+        int b;
+        b = order[i];
         exponent_u = use_exponents ? $urandom_range(0, 22) : 0;
         exponent_l = use_exponents ? $urandom_range(0, 22) : 0;
+        if (case_running) begin
+          case_block = block;
+          exponent_u = int'(case_exponents[2 * (block * DOPPLER_BINS + b)]);
+          exponent_l = int'(case_exponents[2 * (block * DOPPLER_BINS + b) + 1]);
+        end
         stream_bin(b, exponent_u, exponent_l, block == 0, block == blocks - 1, scale, -1);
         // the next bin's product pass follows at once
         repeat ($urandom_range(1, 30)) @(negedge clk);
@@ -397,6 +505,92 @@
       fail($sformatf("peak %0d bin %0d phase %0d, expected %0d %0d %0d", peak_value, peak_bin, peak_phase,
                      peak_model_value, peak_model_bin, peak_model_phase));
     end
+    if (grid_sum !== grid_model_total()) begin
+      fail($sformatf("GRID_SUM 0x%08h after the search, expected the sum of all cells 0x%08h", grid_sum, grid_model_total()));
+    end
+  endtask
+
+  // a flush that begins in the cycle in which an engine write of the last block is presented. With reads
+  // set, a first block comes before it, so that the writes of the last block wait for reads
+  task automatic flush_at_write(input bit reads, input int elements);
+    logic [29:0] sum_before;
+    int waited;
+    run_flush(20);
+    if (reads) begin
+      stream_bin(2, 3, 4, 1'b1, 1'b0, 20, -1);
+    end
+    stream_bin(2, 3, 4, !reads, 1'b1, 20, elements);
+    @(negedge clk);
+    u_valid = 1'b0;
+    waited = 0;
+    while (!last_block_write() && waited < 12) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (!last_block_write()) begin
+      fail("no last-block write presented after the stream stopped");
+    end
+    sum_before = sum_model;
+    if (grid_sum !== sum_before) begin
+      fail($sformatf("GRID_SUM 0x%08h in the write's cycle, expected 0x%08h without its cells", grid_sum, sum_before));
+    end
+    flush = 1'b1;
+    @(negedge clk);
+    if (grid_sum !== 30'd0) begin
+      fail($sformatf("GRID_SUM 0x%08h one cycle after a flush met a last-block write, expected 0", grid_sum));
+    end
+    repeat (15) @(negedge clk);
+    flush = 1'b0;
+    repeat (10) @(negedge clk);
+    if (grid_sum !== 30'd0 || sum_before == 30'd0) begin
+      fail($sformatf("GRID_SUM 0x%08h after the flush, from 0x%08h before it", grid_sum, sum_before));
+    end
+    engine_clock = 1'b0;
+    engine_owns = 1'b0;
+  endtask
+
+  // the model's case, with the bins of each block in a random order
+  task automatic run_model_case(input string folder);
+    logic [63:0] word;
+    int mismatches;
+    $readmemh({folder, "/stream.hex"}, case_stream);
+    $readmemh({folder, "/exponents.hex"}, case_exponents);
+    $readmemh({folder, "/grid.hex"}, case_grid);
+    $readmemh({folder, "/results.hex"}, case_results);
+    if (case_results[0] !== 32'(DOPPLER_BINS) || !(case_results[1] inside {32'd1, 32'd2})) begin
+      fail($sformatf("case %s has %0d bins and %0d blocks, for a bench of %0d bins", folder, case_results[0],
+                     case_results[1], DOPPLER_BINS));
+      return;
+    end
+    shuffle_bins = 1'b1;
+    case_running = 1'b1;
+    run_search(int'(case_results[1]), int'(case_results[2]), 1'b0);
+    case_running = 1'b0;
+    check_grid("model case, against the bench's own model");
+    mismatches = 0;
+    for (int m = 0; m < GRID_MACROS; m++) begin
+      for (int k = 0; k < 1024; k++) begin
+        host_access(1'b0, m + 1, k, 64'd0, word);
+        if (word !== case_grid[1024 * m + k]) begin
+          if (mismatches < 10) begin
+            fail($sformatf("model case: grid macro %0d word %0d reads %h, the model gives %h", m, k, word,
+                           case_grid[1024 * m + k]));
+          end
+          mismatches++;
+        end
+      end
+    end
+    if ({1'b0, peak_bin, 1'b0, peak_phase, peak_value} !== case_results[3]) begin
+      fail($sformatf("model case: PEAK 0x%08h, the model gives 0x%08h", {1'b0, peak_bin, 1'b0, peak_phase, peak_value},
+                     case_results[3]));
+    end
+    if ({2'b00, grid_sum} !== case_results[4]) begin
+      fail($sformatf("model case: GRID_SUM 0x%08h, the model gives 0x%08h", grid_sum, case_results[4]));
+    end
+    if (DOPPLER_BINS > 4 && grid_sum[29] !== 1'b1) begin
+      fail($sformatf("model case: GRID_SUM 0x%08h at %0d bins leaves bit 29 clear", grid_sum, DOPPLER_BINS));
+    end
+    $display("model case %s: GRID_SUM 0x%08h, PEAK 0x%08h", folder, grid_sum, {1'b0, peak_bin, 1'b0, peak_phase, peak_value});
   endtask
 
   // host access as the register file makes it
@@ -467,6 +661,7 @@
 
   int seed;
   int reset_at = -1;
+  string case_folder;
 
   always @(negedge clk) begin
     if (cycle == reset_at) begin
@@ -565,7 +760,8 @@
     run_search(1, 30, 1'b1);
     check_grid("one block");
 
-    // irregular gaps, with writes that meet reads
+    // irregular gaps, with writes that meet reads, and from here on bins in any order
+    shuffle_bins = 1'b1;
     gap_mode = 1;
     run_search(2, 35, 1'b1);
     check_grid("irregular stream");
@@ -641,9 +837,24 @@
     run_search(1, 41, 1'b1);
     check_grid("after reset");
 
+    // flushes that begin in the cycle of a last-block write, with and without the reads of a later block
+    for (int elements = 100; elements < 104; elements++) begin
+      flush_at_write(1'b0, elements);
+      flush_at_write(1'b1, elements);
+    end
+
+    if ($value$plusargs("grid_case=%s", case_folder)) begin
+      run_model_case(case_folder);
+    end
+
     if (delayed_writes == 0) begin
       fail("no write met a read");
     end
+    $display("grid sum: %0d last-block writes summed, %0d flushes began in the cycle of one", sum_writes,
+             flush_write_meetings);
+    if (flush_write_meetings < 8 || sum_writes == 0) begin
+      fail($sformatf("%0d flushes met a last-block write and %0d such writes were summed", flush_write_meetings, sum_writes));
+    end
     if (errors == 0) begin
       $display("PASS tb_combine bins %0d seed %0d", DOPPLER_BINS, seed);
     end else begin
--- a/tests/unit/combine/grid_sum_case.py
+++ b/tests/unit/combine/grid_sum_case.py
@@ -0,0 +1,81 @@
+#!/usr/bin/env python3
+import argparse
+import os
+import sys
+
+import numpy as np
+
+sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))
+import pinafore_model as model
+
+GRID_SCALE = 20
+
+
+def path_output(rng):
+    """y of one path and bin: a fifth of the parts large enough to saturate a cell, the rest small or zero."""
+    kind = rng.random((2, model.POINTS))
+    large = rng.integers(1024, 32768, (2, model.POINTS))
+    small = rng.integers(0, 48, (2, model.POINTS))
+    magnitude = np.where(kind < 0.2, large, np.where(kind < 0.75, small, 0))
+    sign = rng.choice([-1, 1], (2, model.POINTS))
+    value = np.clip(sign * magnitude, -32768, 32767)
+    return value[0], value[1]
+
+
+def pack(yr, yi, n):
+    return (int(yi[n]) & 0xFFFF) << 16 | (int(yr[n]) & 0xFFFF)
+
+
+def main():
+    parser = argparse.ArgumentParser()
+    parser.add_argument("out")
+    parser.add_argument("--bins", type=int, default=6)
+    parser.add_argument("--blocks", type=int, default=2)
+    parser.add_argument("--seed", type=int, default=1)
+    args = parser.parse_args()
+    rng = np.random.default_rng(args.seed)
+
+    # exponents from 8 to 12 give shifts h = G - 2e from +4 to -4
+    correlations = []
+    for _ in range(args.blocks):
+        bins = []
+        for _ in range(args.bins):
+            paths = []
+            for _ in range(2):
+                yr, yi = path_output(rng)
+                paths.append((yr, yi, int(rng.integers(8, 13))))
+            bins.append(paths)
+        correlations.append(bins)
+
+    grid = model.accumulate(correlations, GRID_SCALE, bins=args.bins)
+    grid_sum = model.bin_grid_sums(grid)[-1]
+    peak = model.peak_register(*model.peak_search(grid))
+    saturated = np.count_nonzero(grid == model.GRID_MAX) / grid.size
+    assert grid_sum == int(grid.sum()) < 1 << model.GRID_SUM_BITS
+    if args.bins > 4:
+        assert grid_sum >> 29 & 1, "the case must set GRID_SUM bit 29"
+    assert 0.5 < saturated < 0.99 and np.count_nonzero((grid > 0) & (grid < model.GRID_MAX)) > 100
+
+    os.makedirs(args.out, exist_ok=True)
+    with open(os.path.join(args.out, "stream.hex"), "w") as out:
+        for bins in correlations:
+            for paths in bins:
+                (ur, ui, _), (lr, li, _) = paths
+                for k in range(model.HALF):
+                    for yr, yi, n in ((ur, ui, k), (ur, ui, k + model.HALF), (lr, li, k), (lr, li, k + model.HALF)):
+                        out.write(f"{pack(yr, yi, n):08x}\n")
+    with open(os.path.join(args.out, "exponents.hex"), "w") as out:
+        for bins in correlations:
+            for paths in bins:
+                out.writelines(f"{shifts:02x}\n" for _, _, shifts in paths)
+    with open(os.path.join(args.out, "grid.hex"), "w") as out:
+        for words in model.grid_words(grid):
+            out.writelines(f"{word:016x}\n" for word in words)
+    with open(os.path.join(args.out, "results.hex"), "w") as out:
+        out.writelines(f"{value:08x}\n" for value in (args.bins, args.blocks, GRID_SCALE, peak, grid_sum))
+    print(f"case {args.out}: {args.bins} bins, {args.blocks} blocks, GRID_SUM 0x{grid_sum:08x}, "
+          f"PEAK 0x{peak:08x}, {100 * saturated:.1f}% of cells saturated")
+
+
+if __name__ == "__main__":
+    main()
--- a/tests/unit/front/tb_fifo.sv
+++ b/tests/unit/front/tb_fifo.sv
@@ -283,9 +283,55 @@
         end
       end
     end
-    free_writer = 1'b1;
     $display("bursts: %0d with one report, %0d with two", single_reports, double_reports);
 
+    // drops while a report's acknowledge is still high at the sample side: the read clock stops in the
+    // sample cycle in which the flag of one drop falls, so the acknowledge stays high while the writer
+    // overflows the FIFO. The drop and the burst give two reports in all, the second once the read clock
+    // runs again
+    for (int round = 0; round < 3; round++) begin
+      repeat (30) @(posedge wr_clk);
+      @(negedge rd_clk);
+      read_run = 1'b0;
+      overflow_before = overflows;
+      repeat (3) @(posedge wr_clk);
+      @(negedge wr_clk);
+      write_budget = 9;
+      wait (write_budget == 0);
+      repeat (4) @(posedge wr_clk);
+      read_run = 1'b1;
+      @(negedge u_fifo.overflow_flag);
+      read_run = 1'b0;
+      drops_before = drops;
+      @(negedge wr_clk);
+      write_budget = 12;
+      wait (write_budget == 0);
+      repeat (4) @(posedge wr_clk);
+      if (drops == drops_before) begin
+        $display("ERROR: no drop while the acknowledge was high (round %0d)", round);
+        errors++;
+      end
+      #(round * 7_000);
+      read_run = 1'b1;
+      repeat (40) @(posedge wr_clk);
+      burst_reports = overflows - overflow_before;
+      if (burst_reports != 2) begin
+        $display("ERROR: a drop and a burst during its acknowledge gave %0d reports, expected 2 (round %0d)",
+                 burst_reports, round);
+        errors++;
+      end
+      if (unreported.size() != 0) begin
+        $display("ERROR: %0d drops during an acknowledge without a later report (round %0d)", unreported.size(),
+                 round);
+        errors++;
+        unreported.delete();
+      end
+      @(negedge wr_clk);
+      write_budget = 1;
+      repeat (30) @(posedge wr_clk);
+    end
+    free_writer = 1'b1;
+
     // front-end resets at random points, some requested twice
     overflow_before = overflows;
     resets = 0;
