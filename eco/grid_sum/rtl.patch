diff -ru a/rtl/acq_core.sv b/rtl/acq_core.sv
--- a/rtl/acq_core.sv
+++ b/rtl/acq_core.sv
@@ -589,6 +589,7 @@
   logic [15:0]               peak_value;
   logic [10:0]               peak_phase;
   logic [2:0]                peak_bin;
+  logic [29:0]               grid_sum;
 
   combine #(
     .DOPPLER_BINS (DOPPLER_BINS)
@@ -634,7 +635,8 @@
     .grid_rdata       (grid_rdata),
     .peak_value       (peak_value),
     .peak_phase       (peak_phase),
-    .peak_bin         (peak_bin)
+    .peak_bin         (peak_bin),
+    .grid_sum         (grid_sum)
   );
 
   sram_1p_1024x64 u_replica (
@@ -839,6 +841,7 @@
     .peak_value       (peak_value),
     .peak_phase       (peak_phase),
     .peak_bin         (peak_bin),
+    .grid_sum         (grid_sum),
     .fifo_overflow    (fifo_overflow),
     .fe_reset_request (fe_reset_request),
     .fe_reset_active  (fe_reset_active),
diff -ru a/rtl/combine.sv b/rtl/combine.sv
--- a/rtl/combine.sv
+++ b/rtl/combine.sv
@@ -43,7 +43,8 @@
   input  logic [64*GRID_MACROS-1:0] grid_rdata,
   output logic [15:0]               peak_value,
   output logic [10:0]               peak_phase,
-  output logic [2:0]                peak_bin
+  output logic [2:0]                peak_bin,
+  output logic [29:0]               grid_sum
 );
 
   // grid scale, taken during the flush that starts a search
@@ -372,6 +373,55 @@
     end
   end
 
+  // sum of both cells of the writes that the peak search takes; six bins of 2,048 full cells stay below
+  // 2^30. Both cells and the running sum meet in one row of full adders and a Sklansky prefix adder, so
+  // the path is about twelve gates deep where a 30-bit ripple would take the cycle.
+  logic [29:0] save_sum;
+  logic [29:0] save_carry;
+  logic [29:0] prefix_generate [6];
+  logic [29:0] prefix_propagate [6];
+  logic [29:0] carry_in;
+  logic [29:0] next_grid_sum;
+
+  // carry-save row
+  always_comb begin
+    save_sum = grid_sum;
+    save_carry = '0;
+    for (int i = 0; i < 16; i++) begin
+      save_sum[i] = candidate_high[i] ^ candidate_low[i] ^ grid_sum[i];
+      save_carry[i + 1] = (candidate_high[i] & candidate_low[i]) | (grid_sum[i] & (candidate_high[i] ^ candidate_low[i]));
+    end
+  end
+
+  // prefix tree, level k joins each bit to the last bit of the group below it
+  always_comb begin
+    prefix_generate[0] = save_sum & save_carry;
+    prefix_propagate[0] = save_sum ^ save_carry;
+    for (int level = 1; level < 6; level++) begin
+      prefix_generate[level] = prefix_generate[level - 1];
+      prefix_propagate[level] = prefix_propagate[level - 1];
+      for (int i = 0; i < 30; i++) begin
+        if ((i >> (level - 1)) % 2 == 1) begin
+          prefix_generate[level][i] = prefix_generate[level - 1][i] | (prefix_propagate[level - 1][i] & prefix_generate[level - 1][((i >> (level - 1)) << (level - 1)) - 1]);
+          prefix_propagate[level][i] = prefix_propagate[level - 1][i] & prefix_propagate[level - 1][((i >> (level - 1)) << (level - 1)) - 1];
+        end
+      end
+    end
+  end
+
+  assign carry_in = {prefix_generate[5][28:0], 1'b0};
+  assign next_grid_sum = prefix_propagate[0] ^ carry_in;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      grid_sum <= 30'd0;
+    end else if (flush) begin
+      grid_sum <= 30'd0;
+    end else if (write_held & last_block) begin
+      grid_sum <= next_grid_sum;
+    end
+  end
+
   assign idle = ~(u_valid | (valid != '0) | pending | write_held);
 
 endmodule
diff -ru a/rtl/regfile.sv b/rtl/regfile.sv
--- a/rtl/regfile.sv
+++ b/rtl/regfile.sv
@@ -27,6 +27,7 @@
   input  logic [15:0] peak_value,
   input  logic [10:0] peak_phase,
   input  logic [2:0]  peak_bin,
+  input  logic [29:0] grid_sum,
   input  logic        fifo_overflow,
   output logic        fe_reset_request,
   input  logic        fe_reset_active,
@@ -53,13 +54,14 @@
   localparam logic [6:0] ADDR_START_BLOCK  = 7'h07;
   localparam logic [6:0] ADDR_PEAK         = 7'h08;
   localparam logic [6:0] ADDR_BLOCK_CYCLES = 7'h09;
+  localparam logic [6:0] ADDR_GRID_SUM     = 7'h0A;
   localparam logic [6:0] ADDR_MEM_ADDR     = 7'h10;
   localparam logic [6:0] ADDR_MEM_WDATA_LO = 7'h11;
   localparam logic [6:0] ADDR_MEM_WDATA_HI = 7'h12;
   localparam logic [6:0] ADDR_MEM_RDATA_LO = 7'h13;
   localparam logic [6:0] ADDR_MEM_RDATA_HI = 7'h14;
 
-  localparam logic [31:0] ID_VALUE = 32'h5041_4301;
+  localparam logic [31:0] ID_VALUE = 32'h5041_4302;
 
   // register strobes
   logic write_ctrl;
@@ -383,6 +385,7 @@
       ADDR_START_BLOCK:  read_value = start_block;
       ADDR_PEAK:         read_value = {1'b0, peak_bin, 1'b0, peak_phase, peak_value};
       ADDR_BLOCK_CYCLES: read_value = {15'd0, block_cycles};
+      ADDR_GRID_SUM:     read_value = {2'd0, grid_sum};
       ADDR_MEM_ADDR:     read_value = {17'd0, mem_select, 2'd0, mem_word};
       ADDR_MEM_WDATA_LO: read_value = wdata_lo;
       ADDR_MEM_WDATA_HI: read_value = wdata_hi;
diff -ru a/rtl/tap_ctrl.sv b/rtl/tap_ctrl.sv
--- a/rtl/tap_ctrl.sv
+++ b/rtl/tap_ctrl.sv
@@ -32,7 +32,7 @@
 
   localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
   localparam logic [3:0] INSTRUCTION_MBIST = 4'b1000;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1AC0_0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2AC0_0001;
 
   // controller
   tap_state_t state;
