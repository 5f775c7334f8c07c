`timescale 1ps / 1ps

module tb_front;

  // the sample clock drifts slowly against the core clock
  localparam int CORE_HALF = 4888;
  localparam int SAMPLE_HALF = 24437;
  localparam int BLOCK_SAMPLES = 20460;

  int log_file;

  logic clk_core = 1'b0;
  logic smp_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [3:0] smp_i = '0;
  logic [3:0] smp_q = '0;
  bit   core_running = 1'b1;

  // clk_core stops low
  always #(CORE_HALF) begin
    if (core_running | clk_core) begin
      clk_core = ~clk_core;
    end
  end
  always #(SAMPLE_HALF) smp_clk = ~smp_clk;

  logic rst_core_n;
  logic rst_smp_n;

  reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_out_n (rst_core_n)
  );

  reset_sync u_rst_smp (
    .clk       (smp_clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .rst_out_n (rst_smp_n)
  );

  logic        fe_soft_reset;
  logic        fe_valid;
  logic        fe_block_start;
  logic [15:0] fe_upper;
  logic [15:0] fe_lower;
  logic [31:0] fe_block_gray;
  logic        fifo_valid;
  logic [32:0] fifo_data;
  logic        fifo_pop;
  logic        fifo_overflow;
  logic        fe_reset_request = 1'b0;
  logic        fe_reset_active;
  logic        bist_hold = 1'b0;
  logic        quiet;
  logic        read_request = 1'b0;
  logic [9:0]  read_address = '0;
  logic        read_taken;
  logic        block_ready;
  logic [31:0] block_count;
  logic        block_step;
  logic        ram_men;
  logic        ram_wen;
  logic        ram_ren;
  logic [9:0]  ram_addr;
  logic [31:0] ram_wdata_u;
  logic [31:0] ram_wdata_l;
  logic [31:0] ram_wmask;

  fe_sideband u_fe (
    .clk             (smp_clk),
    .rst_n           (rst_smp_n),
    .soft_reset      (fe_soft_reset),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .out_valid       (fe_valid),
    .out_block_start (fe_block_start),
    .out_upper       (fe_upper),
    .out_lower       (fe_lower),
    .block_gray      (fe_block_gray)
  );

  cdc_fifo u_fifo (
    .wr_clk           (smp_clk),
    .wr_rst_n         (rst_smp_n),
    .wr_valid         (fe_valid),
    .wr_data          ({fe_block_start, fe_lower, fe_upper}),
    .wr_soft_reset    (fe_soft_reset),
    .rd_clk           (clk_core),
    .rd_rst_n         (rst_core_n),
    .scan_en          (1'b0),
    .rd_valid         (fifo_valid),
    .rd_data          (fifo_data),
    .rd_pop           (fifo_pop),
    .rd_overflow      (fifo_overflow),
    .fe_reset_request (fe_reset_request),
    .fe_reset_active  (fe_reset_active)
  );

  capture u_capture (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .scan_en         (1'b0),
    .fifo_valid      (fifo_valid),
    .fifo_data       (fifo_data),
    .fifo_pop        (fifo_pop),
    .fifo_overflow   (fifo_overflow),
    .fe_reset_active (fe_reset_active),
    .bist_hold       (bist_hold),
    .quiet           (quiet),
    .read_request    (read_request),
    .read_address    (read_address),
    .read_taken      (read_taken),
    .block_gray      (fe_block_gray),
    .block_ready     (block_ready),
    .block_count     (block_count),
    .block_step      (block_step),
    .ram_men         (ram_men),
    .ram_wen         (ram_wen),
    .ram_ren         (ram_ren),
    .ram_addr        (ram_addr),
    .ram_wdata_u     (ram_wdata_u),
    .ram_wdata_l     (ram_wdata_l),
    .ram_wmask       (ram_wmask)
  );

  // capture RAMs with the wrapper's read timing
  logic [31:0] ram_u [1024];
  logic [31:0] ram_l [1024];
  logic [31:0] dout_u;
  logic [31:0] dout_l;
  logic [31:0] rdata_u;
  logic [31:0] rdata_l;
  logic        read_last = 1'b0;

  always @(posedge clk_core) begin
    if (ram_men & ram_wen) begin
      ram_u[ram_addr] <= (ram_u[ram_addr] & ~ram_wmask) | (ram_wdata_u & ram_wmask);
      ram_l[ram_addr] <= (ram_l[ram_addr] & ~ram_wmask) | (ram_wdata_l & ram_wmask);
    end
    if (ram_men & ram_ren) begin
      dout_u <= ram_u[ram_addr];
      dout_l <= ram_l[ram_addr];
    end
    read_last <= ram_men & ram_ren;
    if (read_last) begin
      rdata_u <= dout_u;
      rdata_l <= dout_l;
    end
  end

  // pass 1 reader, started in the second cycle after a complete block
  logic       reading = 1'b0;
  logic       reader_delay = 1'b0;
  logic [2:0] taken_pipe = '0;
  logic [9:0] taken_address [3];

  always @(posedge clk_core) begin
    if (taken_pipe[2]) begin
      $fwrite(log_file, "R %0d %08x %08x\n", taken_address[2], rdata_u, rdata_l);
    end
    taken_pipe <= {taken_pipe[1:0], read_taken};
    taken_address[2] <= taken_address[1];
    taken_address[1] <= taken_address[0];
    taken_address[0] <= read_address;

    reader_delay <= block_ready;
    if (bist_hold | ~rst_core_n) begin
      reading <= 1'b0;
      read_request <= 1'b0;
    end else if (reader_delay & ~reading) begin
      reading <= 1'b1;
      read_request <= 1'b1;
      read_address <= '0;
    end else if (reading & read_taken) begin
      if (read_address == 10'd1023) begin
        reading <= 1'b0;
        read_request <= 1'b0;
      end else begin
        read_address <= read_address + 10'd1;
      end
    end
  end

  // event log for the model check
  int overflow_count = 0;
  int hold_access = 0;
  int quiet_cycles = 0;
  int active_cycles = 0;
  int max_active = 0;

  always @(posedge smp_clk) begin
    $fwrite(log_file, "S %0d %0d %0d %0d\n", smp_i, smp_q, rst_smp_n & ~fe_soft_reset, rst_smp_n);
    if (fe_valid & rst_smp_n) begin
      $fwrite(log_file, "F %09x\n", {fe_block_start, fe_lower, fe_upper});
    end
  end

  int core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    if (~rst_core_n) begin
      $fwrite(log_file, "X %0d\n", core_cycle);
    end
    if (rst_core_n & (fe_reset_active | fifo_overflow | bist_hold)) begin
      $fwrite(log_file, "C %0d %0d\n", core_cycle, bist_hold);
    end
    if (rst_core_n & fifo_pop) begin
      $fwrite(log_file, "P %0d %09x\n", core_cycle, fifo_data);
    end
    if (rst_core_n & ram_men & ram_wen) begin
      $fwrite(log_file, "W %0d %0d %08x %08x %08x\n", core_cycle, ram_addr, ram_wmask, ram_wdata_u, ram_wdata_l);
    end
    if (rst_core_n & block_ready) begin
      $fwrite(log_file, "B %0d %0d\n", core_cycle, block_count);
    end
    if (fifo_overflow & rst_core_n) begin
      overflow_count++;
    end
    if (bist_hold & quiet) begin
      quiet_cycles++;
      if (ram_men) begin
        hold_access++;
      end
    end
    if (fe_reset_active) begin
      active_cycles++;
      if (active_cycles > max_active) begin
        max_active = active_cycles;
      end
    end else begin
      active_cycles = 0;
    end
  end

  // core cycles by which the block number trails the front end's
  logic [31:0] front_number;
  int          number_lag = 0;
  int          max_number_lag = 0;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      front_number[b] = ^(fe_block_gray >> b);
    end
  end

  always @(posedge clk_core) begin
    if (rst_core_n & rst_smp_n & (front_number != block_count)) begin
      number_lag++;
      if (number_lag > max_number_lag) begin
        max_number_lag = number_lag;
      end
    end else begin
      number_lag = 0;
    end
  end

  // new samples change on the falling edge
  always @(negedge smp_clk) begin
    smp_i <= 4'($urandom);
    smp_q <= 4'($urandom);
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_samples(input int cycles);
    repeat (cycles) @(posedge smp_clk);
  endtask

  task automatic front_end_reset();
    @(posedge clk_core);
    fe_reset_request <= 1'b1;
    @(posedge clk_core);
    fe_reset_request <= 1'b0;
    @(posedge clk_core);
    while (fe_reset_active) @(posedge clk_core);
  endtask

  int scenario;
  int seed;
  int errors = 0;
  string log_name;

  initial begin
    if (!$value$plusargs("scenario=%d", scenario)) scenario = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("log=%s", log_name)) log_name = "front.log";
    void'($urandom(seed));
    log_file = $fopen(log_name, "w");

    #(200_000 + 1000 * (seed % 50));
    rst_n = 1'b1;

    case (scenario)
      // three blocks
      0: begin
        wait_samples(3 * BLOCK_SAMPLES + 500);
      end
      // front-end reset mid-block, again right after it ends, and once more with a block behind it
      1: begin
        wait_samples(BLOCK_SAMPLES + 7000 + seed * 37);
        front_end_reset();
        wait_samples(900);
        front_end_reset();
        front_end_reset();
        wait_samples(2 * BLOCK_SAMPLES + 500);
      end
      // memory test hold mid-block
      2: begin
        wait_samples(BLOCK_SAMPLES + 5000 + seed * 37);
        @(posedge clk_core);
        bist_hold <= 1'b1;
        wait_core(3000);
        if (quiet !== 1'b1) begin
          $display("ERROR: capture not quiet under hold");
          errors++;
        end
        @(posedge clk_core);
        bist_hold <= 1'b0;
        wait_samples(2 * BLOCK_SAMPLES + 500);
      end
      // chip reset mid-block for the minimum 200 ns
      3: begin
        wait_samples(BLOCK_SAMPLES + 9000 + seed * 37);
        #(seed * 3001 % 48000);
        rst_n = 1'b0;
        #200_000;
        rst_n = 1'b1;
        wait_samples(2 * BLOCK_SAMPLES + 500);
      end
      // memory test hold over two block starts, then a short one over the next start
      4: begin
        wait_samples(BLOCK_SAMPLES + 5000 + seed * 37);
        @(posedge clk_core);
        bist_hold <= 1'b1;
        wait_samples(2 * BLOCK_SAMPLES);
        @(posedge clk_core);
        bist_hold <= 1'b0;
        wait_samples(BLOCK_SAMPLES - 5000 - seed * 37 - 20);
        @(posedge clk_core);
        bist_hold <= 1'b1;
        wait_samples(40);
        @(posedge clk_core);
        bist_hold <= 1'b0;
        wait_samples(2 * BLOCK_SAMPLES + 500);
      end
      // clk_core stopped for six samples across a block end, which leaves the start flag queued
      // behind the block's last sample, then for seed blocks and more, so that the FIFO drops them
      5: begin
        wait_samples(2 * BLOCK_SAMPLES - 40 + seed);
        core_running = 1'b0;
        wait_samples(60);
        core_running = 1'b1;
        wait_samples(BLOCK_SAMPLES + BLOCK_SAMPLES / 2);
        core_running = 1'b0;
        wait_samples(seed * BLOCK_SAMPLES + seed * 997);
        core_running = 1'b1;
        wait_samples(2 * BLOCK_SAMPLES + 500);
      end
      default: begin
        $display("ERROR: unknown scenario");
        errors++;
      end
    endcase

    if (overflow_count != 0 && scenario != 5) begin
      $display("ERROR: %0d FIFO overflows", overflow_count);
      errors++;
    end
    if (overflow_count == 0 && scenario == 5) begin
      $display("ERROR: no FIFO overflow with clk_core stopped");
      errors++;
    end
    if (hold_access != 0) begin
      $display("ERROR: %0d RAM accesses while quiet", hold_access);
      errors++;
    end
    if (scenario == 2 && quiet_cycles < 2000) begin
      $display("ERROR: quiet for only %0d cycles", quiet_cycles);
      errors++;
    end
    if (max_number_lag > 30 && scenario != 5) begin
      $display("ERROR: block number %0d core cycles behind the front end", max_number_lag);
      errors++;
    end
    if (max_active > 40) begin
      $display("ERROR: front-end reset took %0d core cycles", max_active);
      errors++;
    end
    $display("block number %0d, at most %0d core cycles behind, front-end reset %0d cycles, quiet %0d cycles",
             block_count, max_number_lag, max_active, quiet_cycles);
    $fwrite(log_file, "N %0d\n", block_count);
    $fclose(log_file);
    if (errors != 0) begin
      $fatal(1, "FAIL scenario %0d", scenario);
    end
    $display("PASS scenario %0d", scenario);
    $finish;
  end

endmodule
