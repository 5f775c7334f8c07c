--- a/tb/pinafore_tb.sv
+++ b/tb/pinafore_tb.sv
@@ -13,14 +13,15 @@
   localparam logic [6:0] START_BLOCK  = 7'h07;
   localparam logic [6:0] PEAK         = 7'h08;
   localparam logic [6:0] BLOCK_CYCLES = 7'h09;
+  localparam logic [6:0] GRID_SUM     = 7'h0A;
   localparam logic [6:0] MEM_ADDR     = 7'h10;
   localparam logic [6:0] MEM_WDATA_LO = 7'h11;
   localparam logic [6:0] MEM_WDATA_HI = 7'h12;
   localparam logic [6:0] MEM_RDATA_LO = 7'h13;
   localparam logic [6:0] MEM_RDATA_HI = 7'h14;
 
-  localparam logic [31:0] CHIP_ID = 32'h5041_4301;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1AC0_0001;
+  localparam logic [31:0] CHIP_ID = 32'h5041_4302;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2AC0_0001;
 
   localparam logic [31:0] START = 32'h1;
   localparam logic [31:0] STOP = 32'h2;
@@ -50,6 +51,8 @@
   // memories behind MEM_ADDR
   localparam int REPLICA = 0;
   localparam int GRID_MACROS = 2;
+  localparam int BINS = 4;
+  localparam int CELLS = 2 * 1024 * BINS;
 
   localparam realtime BLOCK_TIME = 20460 * 48.9;
 
@@ -196,16 +199,22 @@
   end
 
   int replica_probe [4] = '{0, 1, 511, 1023};
-  logic [6:0] reserved [8] = '{7'h0A, 7'h0B, 7'h0F, 7'h15, 7'h1F, 7'h40, 7'h7E, 7'h7F};
+  logic [6:0] reserved [8] = '{7'h0B, 7'h0C, 7'h0F, 7'h15, 7'h1F, 7'h40, 7'h7E, 7'h7F};
+
+  // case files, from the patched copy of the sources, which adds the grid sums
+  localparam string CASES = "build/eco/grid_sum/src/tests/cases/";
 
-  // case files
   logic [63:0] replica [0:1023];
   logic [31:0] params [0:63];
   logic [63:0] grid [0:63];
+  logic [31:0] grid_sums [0:BINS-1];
+
+  // the case lists GRID_SUM after each bin in bin order, and each bin's own part is the difference
+  logic [31:0] bin_totals [BINS];
 
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name};
+    folder = {CASES, name};
     for (int index = 0; index < 65536; index++) begin
       samples[index] = 9'h100;
     end
@@ -213,8 +222,12 @@
     $readmemh({folder, "/replica.hex"}, replica);
     $readmemh({folder, "/params.hex"}, params);
     $readmemh({folder, "/grid.hex"}, grid);
-    $display("case %s: SEARCH 0x%08h DOPPLER 0x%08h PEAK 0x%08h START_BLOCK %0d, %0d grid words",
-             name, params[0], params[1], params[2], params[4], params[3]);
+    $readmemh({folder, "/grid_sum.hex"}, grid_sums);
+    for (int bin = 0; bin < BINS; bin++) begin
+      bin_totals[bin] = grid_sums[bin] - ((bin == 0) ? 32'h0 : grid_sums[bin - 1]);
+    end
+    $display("case %s: SEARCH 0x%08h DOPPLER 0x%08h PEAK 0x%08h GRID_SUM 0x%08h START_BLOCK %0d, %0d grid words",
+             name, params[0], params[1], params[2], grid_sums[BINS-1], params[4], params[3]);
   endtask
 
   // register access
@@ -261,12 +274,16 @@
     data = {high, low};
   endtask
 
+  // the 2,048 frames go at the shortest SCLK phases that the port allows, which saves a fifth of their
+  // simulation time in every run that loads a case
   task automatic load_replica();
     logic [63:0] data;
     mem_select(REPLICA, 0);
+    spi.half_period = 40.0;
     for (int word = 0; word < 1024; word++) begin
       mem_write(replica[word]);
     end
+    spi.half_period = 50.0;
     foreach (replica_probe[index]) begin
       mem_select(REPLICA, replica_probe[index]);
       mem_read(data);
@@ -352,10 +369,145 @@
     check_bit("busy after an accepted START", busy, 1'b1);
   endtask
 
+  // block schedule in core cycles from forward pass 1: 11 forward passes of 1,034, then an inverse
+  // transform of 13,422 for each bin, which ends with its combine pass of 2,058. The bins may take the
+  // inverse transforms in any order, so a time in the schedule names a transform and not a bin
+  localparam int FORWARD_CYCLES = 11 * 1034;
+  localparam int TRANSFORM_CYCLES = 13422;
+  localparam int COMBINE_CYCLES = 2058;
+
+  // the sample edge that completes block n, counted from rst_n
+  function automatic int block_last_edge(input int block);
+    return 20462 + 20460 * block;
+  endfunction
+
+  function automatic realtime block_end_time(input int block);
+    return $realtime + (block_last_edge(block) - edges) * smp_period;
+  endfunction
+
+  // middle of the combine pass of inverse transform t, and middle of the gap between it and the next one
+  function automatic realtime combine_middle(input int transform);
+    return (FORWARD_CYCLES + TRANSFORM_CYCLES * (transform + 1) - COMBINE_CYCLES / 2) * core_period;
+  endfunction
+
+  function automatic realtime after_transform(input int transform);
+    return (FORWARD_CYCLES + TRANSFORM_CYCLES * (transform + 1) + (TRANSFORM_CYCLES - COMBINE_CYCLES) / 2) * core_period;
+  endfunction
+
+  task automatic wait_until(input realtime moment);
+    if (moment > $realtime) begin
+      #(moment - $realtime);
+    end
+  endtask
+
+  // a read frame takes its register at the eighth rising SCLK edge
+  task automatic read_at(input realtime moment, input logic [6:0] address, output logic [31:0] data);
+    wait_until(moment - 15 * spi.half_period);
+    reg_read(address, data);
+  endtask
+
+  // sum of the final cells of the bins in mask
+  function automatic logic [31:0] bins_total(input int mask);
+    logic [31:0] total;
+    total = 32'h0;
+    for (int bin = 0; bin < BINS; bin++) begin
+      if (mask[bin]) begin
+        total += bin_totals[bin];
+      end
+    end
+    return total;
+  endfunction
+
+  // whether a running sum is that of `done` whole bins, or while `writing`, of those and part of one other bin
+  function automatic bit sum_reachable(input logic [31:0] value, input int done, input bit writing);
+    for (int mask = 0; mask < (1 << BINS); mask++) begin
+      if ($countones(mask) == done) begin
+        if (!writing && value == bins_total(mask)) begin
+          return 1'b1;
+        end
+        for (int bin = 0; bin < BINS; bin++) begin
+          if (writing && !mask[bin] && value >= bins_total(mask) && value <= bins_total(mask) + bin_totals[bin]) begin
+            return 1'b1;
+          end
+        end
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // GRID_SUM read at set times of a search: zero before the last block, then a sum of whole bins and
+  // part of one more, never below an earlier read of the same search
+  realtime probe_at [$];
+  int probe_done [$];
+  bit probe_writing [$];
+  string probe_what [$];
+  logic [31:0] probe_floor = 32'h0;
+
+  task automatic add_probe(input realtime moment, input int done, input bit writing, input string what);
+    probe_at.push_back(moment);
+    probe_done.push_back(done);
+    probe_writing.push_back(writing);
+    probe_what.push_back(what);
+  endtask
+
+  task automatic take_probe();
+    logic [31:0] data;
+    realtime moment;
+    int done;
+    bit writing;
+    string what;
+    moment = probe_at.pop_front();
+    done = probe_done.pop_front();
+    writing = probe_writing.pop_front();
+    what = probe_what.pop_front();
+    read_at(moment, GRID_SUM, data);
+    check_bit({what, ": busy"}, busy, 1'b1);
+    if (done < 0) begin
+      check(what, data, 32'h0);
+    end else if (!sum_reachable(data, done, writing)) begin
+      fail($sformatf("%s: 0x%08h is not the sum of %0d whole bins of the case%s", what, data, done,
+                     writing ? " and part of one more" : ""));
+    end
+    if (data < probe_floor) begin
+      fail($sformatf("%s: 0x%08h, below the earlier read 0x%08h", what, data, probe_floor));
+    end
+    probe_floor = data;
+  endtask
+
+  // earlier blocks leave GRID_SUM at zero, and each inverse transform of the last block adds one whole bin
+  task automatic add_case_probes(input string name);
+    int blocks;
+    int stride;
+    int block;
+    realtime forward_start;
+    blocks = (params[0][7:0] == 0) ? 1 : int'(params[0][7:0]);
+    stride = int'(params[0][11:8]) + 1;
+    probe_floor = 32'h0;
+    for (int index = 0; index < blocks; index++) begin
+      block = int'(params[4]) + index * stride;
+      forward_start = block_end_time(block);
+      for (int transform = 0; transform < BINS; transform++) begin
+        if (index < blocks - 1) begin
+          add_probe(forward_start + combine_middle(transform), -1, 1'b1,
+                    $sformatf("%s: GRID_SUM during inverse transform %0d of block %0d, before the last block", name,
+                              transform, block));
+        end else begin
+          add_probe(forward_start + combine_middle(transform), transform, 1'b1,
+                    $sformatf("%s: GRID_SUM during inverse transform %0d of the last block", name, transform));
+          if (transform < BINS - 1) begin
+            add_probe(forward_start + after_transform(transform), transform + 1, 1'b0,
+                      $sformatf("%s: GRID_SUM after inverse transform %0d of the last block", name, transform));
+          end
+        end
+      end
+    end
+  endtask
+
   realtime first_block_seen = 0.0;
 
   task automatic wait_search_end(input realtime timeout, output logic [31:0] status);
     realtime limit;
+    realtime step_end;
     logic [31:0] blocks;
     limit = $realtime + timeout;
     while (busy !== 1'b0 && $realtime < limit) begin
@@ -366,11 +518,22 @@
           first_block_seen = $realtime;
         end
       end
-      #20000.0;
+      step_end = $realtime + 20000.0;
+      while (probe_at.size() != 0 && probe_at[0] < step_end) begin
+        take_probe();
+      end
+      wait_until(step_end);
     end
     if (busy !== 1'b0) begin
       fail($sformatf("search did not end within %0.0f us", timeout / 1000.0));
     end
+    if (probe_at.size() != 0) begin
+      fail($sformatf("search ended before the probe \"%s\"", probe_what[0]));
+      probe_at.delete();
+      probe_done.delete();
+      probe_writing.delete();
+      probe_what.delete();
+    end
     read_status(status);
   endtask
 
@@ -387,6 +550,23 @@
     check({what, ": STATUS.cause"}, status[5:3], cause);
   endtask
 
+  // a search that ended with an error leaves both results cleared
+  task automatic expect_cleared(input string what);
+    expect_reg(PEAK, 32'h0, {what, ": PEAK"});
+    expect_reg(GRID_SUM, 32'h0, {what, ": GRID_SUM"});
+  endtask
+
+  // where the model has no figure: the peak cell is one of the cells summed, and no cell exceeds it
+  task automatic expect_sum_within_peak(input string what);
+    logic [31:0] peak;
+    logic [31:0] sum;
+    reg_read(PEAK, peak);
+    reg_read(GRID_SUM, sum);
+    if (sum < 32'(peak[15:0]) || sum > CELLS * 32'(peak[15:0])) begin
+      fail($sformatf("%s: GRID_SUM 0x%08h outside PEAK.value 0x%04h to %0d times that", what, sum, peak[15:0], CELLS));
+    end
+  endtask
+
   function automatic realtime search_time(input logic [31:0] search);
     int blocks;
     int stride;
@@ -450,6 +630,7 @@
       smp_running = 1'b1;
     end
     first_block_seen = 0.0;
+    add_case_probes(name);
     if (pause_in_capture) begin
       // clk_core stops for 2.5 us in block 0, so the capture finds five samples waiting when it runs again
       #300000.0;
@@ -462,6 +643,7 @@
     expect_normal_end(status, name);
     check_bit("irq at done", irq, 1'b1);
     expect_reg(PEAK, params[2], {name, ": PEAK"});
+    expect_reg(GRID_SUM, grid_sums[BINS-1], {name, ": GRID_SUM"});
     expect_reg(START_BLOCK, params[4], {name, ": START_BLOCK"});
     check_grid_words();
     reg_read(BLOCK_COUNT, data);
@@ -514,6 +696,7 @@
     expect_reg(STATUS, 32'h0, "STATUS after reset");
     expect_reg(START_BLOCK, 32'h0, "START_BLOCK after reset");
     expect_reg(PEAK, 32'h0, "PEAK after reset");
+    expect_reg(GRID_SUM, 32'h0, "GRID_SUM after reset");
 
     // read-write registers keep exactly their fields
     // MEM_ADDR goes last, since a write to MEM_WDATA_HI increments it
@@ -548,10 +731,12 @@
     reg_write(START_BLOCK, 32'hFFFF_FFFF);
     reg_write(PEAK, 32'hFFFF_FFFF);
     reg_write(BLOCK_CYCLES, 32'hFFFF_FFFF);
+    reg_write(GRID_SUM, 32'hFFFF_FFFF);
     expect_reg(ID, CHIP_ID, "ID after a write");
     expect_reg(START_BLOCK, 32'h0, "START_BLOCK after a write");
     expect_reg(PEAK, 32'h0, "PEAK after a write");
     expect_reg(BLOCK_CYCLES, 32'h0, "BLOCK_CYCLES after a write");
+    expect_reg(GRID_SUM, 32'h0, "GRID_SUM after a write");
 
     // reserved addresses read as zero and ignore writes
     foreach (reserved[index]) begin
@@ -650,6 +835,7 @@
     reg_write(CTRL, STOP);
     wait_search_end(200_000.0, status);
     expect_error_end(status, CAUSE_STOP, "search stop");
+    expect_cleared("search stop");
     check_bit("irq after an error with IRQ_EN.error", irq, 1'b1);
     reg_write(IRQ_EN, 32'h1);
     #20.0;
@@ -694,6 +880,19 @@
     reg_write(IRQ_EN, 32'h3);
     chip_reset();
     expect_reg(IRQ_EN, 32'h0, "IRQ_EN after rst_n");
+
+    // a frame that begins after rst_n rises but ahead of the next core edge, before the synchronizer has
+    // released, is ignored
+    rst_n = 1'b0;
+    #200.0;
+    @(negedge clk_core);
+    #1.0;
+    rst_n = 1'b1;
+    edges = 0;
+    drive_sample();
+    #0.5;
+    reg_write(IRQ_EN, 32'h3);
+    expect_reg(IRQ_EN, 32'h0, "IRQ_EN by a frame begun before the core reset was released");
     tap_reset();
   endtask
 
@@ -856,9 +1055,11 @@
     reg_write(SEARCH, params[0]);
     reg_write(DOPPLER, params[1]);
     start_search();
+    add_case_probes("search after the resets");
     wait_search_end(search_time(params[0]), status);
     expect_normal_end(status, "search after the resets");
     expect_reg(PEAK, params[2], "PEAK after the resets");
+    expect_reg(GRID_SUM, grid_sums[BINS-1], "GRID_SUM after the resets");
     expect_reg(START_BLOCK, params[4], "START_BLOCK after the resets");
     check_grid_words();
   endtask
@@ -909,6 +1110,7 @@
     if (phase < int'(params[2][26:16]) - 1 || phase > int'(params[2][26:16]) + 1 || 4 * int'(peak[15:0]) < 3 * int'(params[2][15:0])) begin
       fail($sformatf("PEAK 0x%08h after a front-end reset, expected near 0x%08h", peak, params[2]));
     end
+    expect_sum_within_peak("search after a front-end reset");
     clear_status();
 
     // front-end reset during a search
@@ -917,6 +1119,7 @@
     reg_write(CTRL, FE_RESET);
     wait_search_end(200_000.0, status);
     expect_error_end(status, CAUSE_FE_RESET, "front-end reset during a search");
+    expect_cleared("front-end reset during a search");
     clear_status();
 
     // FIFO overflow: clk_core stops for long enough to fill the FIFO
@@ -929,6 +1132,7 @@
     overflow_allowed = 1'b1;
     wait_search_end(200_000.0, status);
     expect_error_end(status, CAUSE_OVERFLOW, "FIFO overflow during a search");
+    expect_cleared("FIFO overflow during a search");
     check_bit("STATUS.overflow after the FIFO dropped samples", status[OVERFLOW], 1'b1);
     reg_write(STATUS, 32'h0000_0080);
     overflow_allowed = 1'b0;
@@ -949,6 +1153,7 @@
     check_bit("busy after an overrun", busy, 1'b0);
     read_status(status);
     expect_error_end(status, CAUSE_OVERRUN, "block completed during processing");
+    expect_cleared("block completed during processing");
     clear_status();
 
     // rst_n mid-block, then START in the first frame after it; every cell of grid_scale 0 saturates
@@ -963,6 +1168,7 @@
     expect_normal_end(status, "search in the first frame after rst_n");
     expect_reg(START_BLOCK, 32'h0, "START_BLOCK after rst_n");
     expect_reg(PEAK, 32'h0000_FFFF, "PEAK with grid_scale 0");
+    expect_sum_within_peak("search with grid_scale 0");
 
     // stride 12 and phase 12: block 0 is the first whose number is 0 mod 12
     chip_reset();
@@ -971,6 +1177,7 @@
     wait_search_end(search_time(32'h0), status);
     expect_normal_end(status, "search with stride 12");
     expect_reg(START_BLOCK, 32'h0, "START_BLOCK with stride 12 and phase 12");
+    expect_sum_within_peak("search with stride 12");
   endtask
 
   // test: bist
@@ -1017,6 +1224,7 @@
     #1000.0;
     wait_search_end(200_000.0, status);
     expect_error_end(status, CAUSE_MEMORY_TEST, "memory test request during a search");
+    expect_cleared("memory test request during a search");
     check_bit("irq after the memory test error", irq, 1'b1);
     clear_status();
 
@@ -1082,6 +1290,7 @@
     start_search();
     wait_search_end(search_time(32'h0), status);
     expect_normal_end(status, "search after trst_n in a memory test");
+    expect_sum_within_peak("search after trst_n in a memory test");
     reg_read(START_BLOCK, status);
     if (status < data || status > data + 1) begin
       fail($sformatf("START_BLOCK %0d, expected %0d", status, data));
@@ -1105,6 +1314,8 @@
     logic [31:0] status;
     logic [63:0] captured;
     logic [63:0] word;
+    logic [63:0] compacted;
+    logic [63:0] grid_compacted [2];
     logic [3:0] instruction;
     realtime started;
     case_samples = 1'b0;
@@ -1145,7 +1356,11 @@
     tap.shift_dr(32, 64'h0, captured);
     check("IDCODE after a data scan without Shift-DR", captured[31:0], IDCODE_VALUE);
 
-    // memory test, passing
+    // memory test, passing, over replica words that are not zero
+    mem_select(REPLICA, 0);
+    mem_write(pattern(15));
+    mem_select(REPLICA, 777);
+    mem_write(pattern(16));
     tap.shift_ir(IR_MBIST, instruction);
     started = $realtime;
     #1000.0;
@@ -1187,6 +1402,7 @@
     wait_search_end(search_time(32'h1), status);
     expect_normal_end(status, "search after the memory test");
     expect_reg(PEAK, 32'h0, "PEAK with a cleared replica");
+    expect_reg(GRID_SUM, 32'h0, "GRID_SUM with a cleared replica");
     mem_select(2, 512);
     mem_read(word);
     check("grid word with a cleared replica", word, 64'h0);
@@ -1198,9 +1414,39 @@
     wait_search_end(search_time(32'h1), status);
     expect_normal_end(status, "search with one replica bin");
     expect_reg(PEAK, 32'h0000_FFFF, "PEAK with one replica bin");
+    expect_reg(GRID_SUM, CELLS * 32'd65535, "GRID_SUM with every cell saturated");
     mem_select(1, 700);
     mem_read(word);
     check("grid word with one replica bin", word, 64'hFFFF_FFFF_FFFF_FFFF);
+
+    // with test_mode high every wrapper compares the compaction of its inputs in place of the macro's
+    // word, so the memory test fails every macro
+    test_mode = 1'b1;
+    chip_reset();
+    mem_select(REPLICA, 5);
+    mem_read(word);
+    tap.shift_ir(IR_MBIST, instruction);
+    wait_mbist_done(captured);
+    check("memory test result with test_mode high", captured[MACROS:0], {1'b1, {MACROS{1'b1}}});
+    tap.shift_ir(IR_IDCODE, instruction);
+
+    // bits 13 and 14 of the replica's compaction fold BIST enable and BIST MEN with write data and mask
+    // bits that the test leaves alone, and the test ends with both enables low, as before it
+    #1000.0;
+    mem_select(REPLICA, 5);
+    mem_read(compacted);
+    check("replica compaction bits 14:13 with test_mode high, after the memory test as before it",
+          compacted[14:13], word[14:13]);
+
+    // both grid macros take write data, mask and address from the combine unit, so a read of one word
+    // from each gives the same compaction
+    mem_select(1, 5);
+    mem_read(grid_compacted[0]);
+    mem_select(2, 5);
+    mem_read(grid_compacted[1]);
+    check("grid macro 1 compaction with test_mode high, against grid macro 0", grid_compacted[1], grid_compacted[0]);
+    test_mode = 1'b0;
+    chip_reset();
   endtask
 
   // test: mbist_fault, with the faulty macro models of the fault bench
@@ -1222,6 +1468,318 @@
     end
   endtask
 
+  // a running sum with every cell at one value: a whole number of pair writes past the bins written
+  task automatic check_pair_sum(input string what, input logic [31:0] data, input logic [31:0] value, input int done);
+    logic [31:0] written;
+    written = 32'(2 * 1024 * done) * value;
+    if (data <= written || data >= written + 32'd2048 * value || (data - written) % (2 * value) != 0) begin
+      fail($sformatf("%s: 0x%08h is not %0d plus a number of writes of two cells of %0d, short of the bin", what, data,
+                     written, value));
+    end
+  endtask
+
+  // The request rises at the falling TCK edge that ends Update-IR, 900 ns into the instruction shift, and
+  // ends the search a few core cycles later. A read that begins 225 ns into the shift takes STATUS near the
+  // middle of the 16-cycle flush that follows, before the error is reported. Reads begun 150 to 300 ns in
+  // all fall inside it
+  task automatic request_with_status_read(output logic [31:0] status);
+    logic [3:0] instruction;
+    @(negedge tck);
+    fork
+      tap.shift_ir(IR_MBIST, instruction);
+      begin
+        #225.0;
+        read_status(status);
+      end
+    join
+  endtask
+
+  // test: grid_sum
+  localparam logic [31:0] TONE_SEARCH = 32'h001F_0001;
+  localparam logic [31:0] SATURATED = 32'd65535;
+
+  task automatic test_grid_sum();
+    logic [31:0] status;
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [31:0] peak;
+    logic [31:0] during [BINS];
+    logic [31:0] after [BINS-1];
+    logic [63:0] word;
+    logic [63:0] captured;
+    logic [3:0] instruction;
+    realtime forward_start;
+    realtime fe_reset_sent;
+    case_samples = 1'b0;
+    tone_samples = 1'b1;
+    power_on(1'b1, 1'b0);
+
+    // the memory test leaves zeros in every macro, so that one replica word gives a replica of one bin
+    tap.shift_ir(IR_MBIST, instruction);
+    wait_mbist_done(captured);
+    check("memory test result", captured[MACROS:0], {1'b1, {MACROS{1'b0}}});
+    tap.shift_ir(IR_IDCODE, instruction);
+    mem_select(REPLICA, 0);
+    mem_write(64'h0000_0000_0000_07FF);
+    reg_write(SEARCH, TONE_SEARCH);
+
+    // with the tone at DC and all four bins at offset 0, every cell of the grid holds one value. SEARCH is
+    // rewritten once the search has started, with a grid_scale that would saturate every cell
+    start_search();
+    reg_write(SEARCH, 32'h0000_0003);
+    smp_running = 1'b1;
+    forward_start = block_end_time(0);
+    for (int transform = 0; transform < BINS; transform++) begin
+      read_at(forward_start + combine_middle(transform), GRID_SUM, during[transform]);
+      check_bit($sformatf("busy during inverse transform %0d", transform), busy, 1'b1);
+      if (transform < BINS - 1) begin
+        read_at(forward_start + after_transform(transform), GRID_SUM, after[transform]);
+        check_bit($sformatf("busy after inverse transform %0d", transform), busy, 1'b1);
+      end
+    end
+    wait_search_end(search_time(TONE_SEARCH), status);
+    expect_normal_end(status, "search of the tone");
+    mem_select(1, 0);
+    mem_read(word);
+    value = 32'(word[15:0]);
+    check("grid macro 0 word 0, all four cells alike", word, {4{word[15:0]}});
+    mem_select(2, 700);
+    mem_read(word);
+    check("grid macro 1 word 700, as macro 0", word, {4{value[15:0]}});
+    $display("search of the tone: every cell %0d", value);
+    if (value == 0 || value == SATURATED) begin
+      fail($sformatf("search of the tone: cells of %0d, where the run needs a value between 0 and 65,535", value));
+    end
+
+    // the running sum during each inverse transform and between them, then the sum of all cells
+    for (int transform = 0; transform < BINS; transform++) begin
+      check_pair_sum($sformatf("GRID_SUM during inverse transform %0d", transform), during[transform], value, transform);
+      if (transform < BINS - 1) begin
+        check($sformatf("GRID_SUM after inverse transform %0d", transform), after[transform],
+              32'(2 * 1024 * (transform + 1)) * value);
+      end
+    end
+    expect_reg(GRID_SUM, CELLS * value, "GRID_SUM after the search of the tone");
+    expect_reg(PEAK, value, "PEAK after the search of the tone");
+
+    // writes to it, STOP and host writes to the grid leave it alone while no search runs
+    reg_write(GRID_SUM, 32'hFFFF_FFFF);
+    reg_write(GRID_SUM, 32'h0);
+    reg_write(CTRL, STOP);
+    mem_select(1, 5);
+    mem_write(pattern(3));
+    expect_reg(GRID_SUM, CELLS * value, "GRID_SUM after writes to it, STOP and a grid write while idle");
+    clear_status();
+
+    // so do a memory test, which clears the grid, and a front-end reset. The front-end reset restarts
+    // the blocks, so the next ones end a whole number of blocks after it
+    tap.shift_ir(IR_MBIST, instruction);
+    wait_mbist_done(captured);
+    check("memory test result while idle", captured[MACROS:0], {1'b1, {MACROS{1'b0}}});
+    tap.shift_ir(IR_IDCODE, instruction);
+    #1000.0;
+    expect_reg(GRID_SUM, CELLS * value, "GRID_SUM after a memory test while idle");
+    expect_reg(PEAK, value, "PEAK after a memory test while idle");
+    reg_write(CTRL, FE_RESET);
+    fe_reset_sent = $realtime;
+    expect_reg(GRID_SUM, CELLS * value, "GRID_SUM after a front-end reset while idle");
+    expect_reg(PEAK, value, "PEAK after a front-end reset while idle");
+    mem_select(REPLICA, 0);
+    mem_write(64'h0000_0000_0000_07FF);
+
+    // the flush that starts a search clears it. The tone now meets the mixers at another phase, so from here
+    // on the cells are known only where they saturate
+    reg_write(SEARCH, 32'h0000_0001);
+    start_search();
+    expect_reg(GRID_SUM, 32'h0, "GRID_SUM once the next search has started");
+    expect_reg(PEAK, 32'h0, "PEAK once the next search has started");
+
+    // STOP in the middle of the writes of the last block's third inverse transform, with grid_scale 0, which
+    // saturates every cell
+    forward_start = fe_reset_sent + 20460 * smp_period;
+    read_at(forward_start + after_transform(1), GRID_SUM, data);
+    check("GRID_SUM with saturated cells after inverse transform 1", data, 32'(2 * 1024 * 2) * SATURATED);
+    // the peak is at phase 0 of the lower of the two bins written, whichever they are
+    reg_read(PEAK, peak);
+    check("PEAK value and phase with saturated cells after inverse transform 1", {peak[26:16], peak[15:0]},
+          {11'd0, SATURATED[15:0]});
+    read_at(forward_start + combine_middle(2) - 5000.0, GRID_SUM, data);
+    check_pair_sum("GRID_SUM with saturated cells during inverse transform 2", data, SATURATED, 2);
+    reg_write(CTRL, STOP);
+    wait_search_end(200_000.0, status);
+    expect_error_end(status, CAUSE_STOP, "STOP in the last block");
+    expect_cleared("STOP in the last block");
+    clear_status();
+
+    // front-end reset in the middle of the writes of the fourth inverse transform
+    start_search();
+    forward_start = fe_reset_sent + 2 * 20460 * smp_period;
+    read_at(forward_start + combine_middle(3) - 5000.0, GRID_SUM, data);
+    check_pair_sum("GRID_SUM with saturated cells during inverse transform 3", data, SATURATED, 3);
+    reg_write(CTRL, FE_RESET);
+    fe_reset_sent = $realtime;
+    wait_search_end(200_000.0, status);
+    expect_error_end(status, CAUSE_FE_RESET, "front-end reset in the last block");
+    expect_cleared("front-end reset in the last block");
+    clear_status();
+
+    // memory test in the middle of the writes of the first inverse transform
+    start_search();
+    forward_start = fe_reset_sent + 20460 * smp_period;
+    read_at(forward_start + combine_middle(0) - 5000.0, GRID_SUM, data);
+    check_pair_sum("GRID_SUM with saturated cells during inverse transform 0", data, SATURATED, 0);
+    request_with_status_read(status);
+    check("STATUS in the flush of a memory test request, busy, mbist and the cause of the last error",
+          {status[MBIST_HOLD], status[5:3], status[BUSY]}, {1'b1, CAUSE_FE_RESET, 1'b1});
+    wait_search_end(200_000.0, status);
+    expect_error_end(status, CAUSE_MEMORY_TEST, "memory test in the last block");
+    check_bit("STATUS.mbist after a memory test request in the last block", status[MBIST_HOLD], 1'b1);
+    expect_cleared("memory test in the last block, during the test");
+    wait_mbist_done(captured);
+    check("memory test result after a search was ended", captured[MACROS:0], {1'b1, {MACROS{1'b0}}});
+    tap.shift_ir(IR_IDCODE, instruction);
+    #1000.0;
+    expect_cleared("memory test in the last block, after the test");
+    clear_status();
+    read_status(status);
+    check("STATUS after the memory test", {status[9:6], status[2:0]}, 7'h00);
+  endtask
+
+  // test: stop_at_end
+  // Every attempt resets the chip at the same phase of clk_core against smp_clk, so its block and the
+  // processing repeat to the picosecond, and a STOP frame then lands in a chosen core cycle near the end
+  longint core_ps;
+  longint repeat_ps;
+  longint attempt_origin;
+  longint end_ps;
+  logic [31:0] calibrated_cycles;
+
+  function automatic longint to_ps(input realtime moment);
+    return longint'(moment * 1000.0);
+  endfunction
+
+  task automatic wait_ps(input longint moment);
+    longint now;
+    now = to_ps($realtime);
+    if (moment > now) begin
+      #(real'(moment - now) / 1000.0);
+    end
+  endtask
+
+  function automatic longint common_period(input longint first, input longint second);
+    longint a;
+    longint b;
+    longint rest;
+    a = first;
+    b = second;
+    while (b != 0) begin
+      rest = a % b;
+      a = b;
+      b = rest;
+    end
+    return first / a * second;
+  endfunction
+
+  // STOP, when sent, has its 40th SCLK edge half a core cycle after the calibrated end plus offset cycles
+  task automatic stop_attempt(input bit send_stop, input int offset, output bit stopped);
+    longint start;
+    logic [31:0] earlier_cycles;
+    logic [31:0] status;
+    logic [31:0] cycles;
+    longint fell;
+    start = to_ps($realtime);
+    start = attempt_origin + (start - attempt_origin + repeat_ps - 1) / repeat_ps * repeat_ps;
+    wait_ps(start);
+    #2.0;
+    pulse_rst_n(300.0);
+    #2000.0;
+    reg_read(BLOCK_CYCLES, earlier_cycles);
+    start_search();
+    fork
+      if (send_stop) begin
+        wait_ps(start + end_ps + longint'(offset) * core_ps + core_ps / 2 - to_ps(79 * spi.half_period));
+        reg_write(CTRL, STOP);
+      end
+      begin
+        wait (busy !== 1'b1);
+        fell = to_ps($realtime) - start;
+      end
+    join
+    read_status(status);
+    reg_read(BLOCK_CYCLES, cycles);
+    stopped = status[ERROR];
+    if (!send_stop) begin
+      end_ps = fell;
+      calibrated_cycles = cycles;
+      expect_normal_end(status, "search without STOP");
+      if (cycles == earlier_cycles) begin
+        fail($sformatf("BLOCK_CYCLES %0d after the search, as before it", cycles));
+      end
+    end else if (stopped) begin
+      expect_error_end(status, CAUSE_STOP, $sformatf("STOP at offset %0d", offset));
+      check($sformatf("BLOCK_CYCLES after STOP at offset %0d ended the search", offset), cycles, earlier_cycles);
+    end else begin
+      expect_normal_end(status, $sformatf("STOP at offset %0d", offset));
+      check($sformatf("BLOCK_CYCLES of a search that ended before STOP at offset %0d", offset), cycles,
+            calibrated_cycles);
+      if (fell != end_ps) begin
+        fail($sformatf("busy fell %0d ps after the attempt began, and %0d ps in the first", fell, end_ps));
+      end
+    end
+  endtask
+
+  // The last core cycle in which STOP still ends the search with an error is the one that ends its
+  // processing, after the last grid write; one cycle later the search has ended normally. A search for
+  // that boundary over single core cycles therefore tries STOP in exactly that cycle
+  task automatic test_stop_at_end();
+    realtime moment;
+    int early;
+    int late;
+    int middle;
+    bit stopped;
+    bit early_tried;
+    bit late_tried;
+    tone_samples = 1'b1;
+    power_on(1'b0, 1'b0);
+    @(posedge clk_core);
+    moment = $realtime;
+    @(posedge clk_core);
+    core_ps = to_ps($realtime - moment);
+    @(posedge smp_clk);
+    moment = $realtime;
+    @(posedge smp_clk);
+    repeat_ps = common_period(core_ps, to_ps($realtime - moment));
+    @(posedge clk_core);
+    attempt_origin = to_ps($realtime);
+
+    stop_attempt(1'b0, 0, stopped);
+    early = -12;
+    late = 4;
+    early_tried = 1'b0;
+    late_tried = 1'b0;
+    while (late - early > 1) begin
+      middle = (early + late) / 2;
+      stop_attempt(1'b1, middle, stopped);
+      if (stopped) begin
+        early = middle;
+        early_tried = 1'b1;
+      end else begin
+        late = middle;
+        late_tried = 1'b1;
+      end
+    end
+    if (!early_tried) begin
+      stop_attempt(1'b1, early, stopped);
+      check_bit($sformatf("STOP at offset %0d ends the search with an error", early), stopped, 1'b1);
+    end
+    if (!late_tried) begin
+      stop_attempt(1'b1, late, stopped);
+      check_bit($sformatf("STOP at offset %0d finds the search ended", late), stopped, 1'b0);
+    end
+    $display("stop at end: STOP at offset %0d is the last to end the search with an error, block cycles %0d",
+             early, calibrated_cycles[16:0]);
+  endtask
+
   // run
   realtime watchdog = 40_000_000.0;
 
@@ -1255,6 +1813,8 @@
       "bist": test_bist();
       "mbist": test_mbist();
       "mbist_fault": test_mbist_fault();
+      "grid_sum": test_grid_sum();
+      "stop_at_end": test_stop_at_end();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish();
