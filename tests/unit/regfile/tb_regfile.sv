`timescale 1ns / 1ps

module tb_regfile;

  localparam real CLOCK_PERIOD = 9.775;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic spi_sclk = 1'b0;
  logic spi_csn = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;

  always #(CLOCK_PERIOD / 2.0) clk = ~clk;

  // core reset, released two cycles after rst_n as by the reset synchronizer
  logic [1:0] release_stages;
  logic       core_rst_n;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_stages <= 2'b00;
    end else begin
      release_stages <= {release_stages[0], 1'b1};
    end
  end

  assign core_rst_n = release_stages[1];

  // serial port and registers
  logic        reg_write;
  logic        reg_read;
  logic [6:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        search_start;
  logic        search_stop;
  logic [7:0]  search_blocks;
  logic [3:0]  search_stride;
  logic [3:0]  search_phase;
  logic [10:0] doppler_base;
  logic [10:0] doppler_step;
  logic [5:0]  grid_scale;
  logic        busy = 1'b0;
  logic        search_done = 1'b0;
  logic        search_error = 1'b0;
  logic [2:0]  error_cause = '0;
  logic [31:0] start_block = 32'h0000_0abc;
  logic [16:0] block_cycles = 17'h1_2345;
  logic [31:0] block_count = 32'h0123_4567;
  logic [15:0] peak_value = 16'hbeef;
  logic [10:0] peak_phase = 11'h5a5;
  logic [2:0]  peak_bin = 3'd5;
  logic [29:0] grid_sum = 30'h2bad_1234;
  logic        fifo_overflow = 1'b0;
  logic        fe_reset_request;
  logic        fe_reset_active = 1'b0;
  logic        bist_hold = 1'b0;
  logic        quiet;
  logic        host_grid_clock;
  logic        host_mem_request;
  logic        host_mem_write;
  logic [2:0]  host_mem_select;
  logic [9:0]  host_mem_addr;
  logic [63:0] host_mem_wdata;
  logic [63:0] host_mem_rdata = '0;
  logic        host_mem_ack = 1'b0;
  logic        irq;

  spi_slave u_spi (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .spi_sclk  (spi_sclk),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .reg_write (reg_write),
    .reg_read  (reg_read),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  regfile #(
    .DOPPLER_BINS (4)
  ) u_regfile (
    .clk              (clk),
    .scan_en          (1'b0),
    .rst_n            (core_rst_n),
    .reg_write        (reg_write),
    .reg_read         (reg_read),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .search_start     (search_start),
    .search_stop      (search_stop),
    .search_blocks    (search_blocks),
    .search_stride    (search_stride),
    .search_phase     (search_phase),
    .doppler_base     (doppler_base),
    .doppler_step     (doppler_step),
    .grid_scale       (grid_scale),
    .busy             (busy),
    .search_done      (search_done),
    .search_error     (search_error),
    .error_cause      (error_cause),
    .start_block      (start_block),
    .block_cycles     (block_cycles),
    .block_count      (block_count),
    .peak_value       (peak_value),
    .peak_phase       (peak_phase),
    .peak_bin         (peak_bin),
    .grid_sum         (grid_sum),
    .fifo_overflow    (fifo_overflow),
    .fe_reset_request (fe_reset_request),
    .fe_reset_active  (fe_reset_active),
    .bist_hold        (bist_hold),
    .quiet            (quiet),
    .host_grid_clock  (host_grid_clock),
    .host_mem_request (host_mem_request),
    .host_mem_write   (host_mem_write),
    .host_mem_select  (host_mem_select),
    .host_mem_addr    (host_mem_addr),
    .host_mem_wdata   (host_mem_wdata),
    .host_mem_rdata   (host_mem_rdata),
    .host_mem_ack     (host_mem_ack),
    .irq              (irq)
  );

  int errors = 0;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted) begin
      $error("%s: read 0x%08h, expected 0x%08h", what, seen, wanted);
      errors++;
    end
  endtask

  // replica and grid stand-in behind the combine's host port
  logic [63:0] memory [0:3][0:1023];
  int ack_latency = 3;
  int requests = 0;
  int starts = 0;
  int starts_held = 0;
  int stops = 0;
  int fe_resets = 0;

  initial begin
    for (int m = 0; m < 4; m++) begin
      for (int w = 0; w < 1024; w++) begin
        memory[m][w] = {8'(m), 22'(w), 2'b01, 8'(m), 22'(w ^ 10'h3ff), 2'b10};
      end
    end
  end

  // the hold one and two cycles back
  logic grid_clock_last = 1'b0;
  logic hold_last = 1'b0;
  logic hold_before_last = 1'b0;

  always @(posedge clk) begin
    grid_clock_last <= host_grid_clock;
    hold_last <= bist_hold;
    hold_before_last <= hold_last;
  end

  always @(posedge clk) begin
    if (host_mem_request) begin
      automatic logic write = host_mem_write;
      automatic logic [2:0] select = host_mem_select;
      automatic logic [9:0] word = host_mem_addr;
      automatic logic [63:0] data = host_mem_wdata;
      requests++;
      if (!grid_clock_last) begin
        $error("request without the grid clock on in the cycle before");
        errors++;
      end
      if (busy | hold_before_last) begin
        $error("request for an access begun while busy or held");
        errors++;
      end
      if (select > 3'd2) begin
        $error("request to grid macro that does not exist");
        errors++;
      end
      fork
        begin
          repeat (ack_latency - 1) @(posedge clk);
          if (!host_grid_clock) begin
            $error("grid clock dropped before the ack");
            errors++;
          end
          if (write) begin
            memory[select][word] = data;
          end
          host_mem_rdata <= write ? 64'hx : memory[select][word];
          host_mem_ack <= 1'b1;
          @(posedge clk);
          host_mem_ack <= 1'b0;
          host_mem_rdata <= 64'hx;
        end
      join_none
    end
    if (search_start) begin
      starts++;
      if (bist_hold) begin
        starts_held++;
      end
      if (busy | hold_last | host_grid_clock) begin
        $error("start passed on while busy, held or during a memory access");
        errors++;
      end
    end
    if (search_stop) begin
      stops++;
    end
    if (fe_reset_request) begin
      fe_resets++;
    end
  end

  // GRID_SUM stepping in every core cycle, and its value in the cycle in which each read is taken
  bit          sum_stepping = 1'b0;
  logic [29:0] sum_taken;
  int          sum_reads = 0;

  always @(posedge clk) begin
    if (reg_read && reg_addr == 7'h0a) begin
      sum_taken = grid_sum;
      sum_reads++;
    end
    if (sum_stepping) begin
      grid_sum <= grid_sum + 30'h0123_4567;
    end
  end

  // a search end placed in the cycle in which a STATUS read is taken, as the sequencer gives it:
  // busy falls together with a one-cycle done or error pulse
  bit         end_on_read = 1'b0;
  bit         end_pulse = 1'b0;
  logic [2:0] end_cause = '0;
  logic       irq_after_end;

  always @(negedge clk) begin
    if (end_pulse) begin
      search_done = 1'b0;
      search_error = 1'b0;
      end_pulse = 1'b0;
      irq_after_end = irq;
    end else if (end_on_read && reg_read && reg_addr == 7'h02) begin
      busy = 1'b0;
      search_done = end_cause == 3'd0;
      search_error = end_cause != 3'd0;
      error_cause = end_cause;
      end_on_read = 1'b0;
      end_pulse = 1'b1;
    end
  end

  // SPI host, mode 0
  real half_period = 50.0;
  logic [31:0] miso_bits;
  int miso_errors_low = 0;

  task automatic spi_frame(input logic [7:0] command, input logic [31:0] data, input int bits, output logic [31:0] read_data);
    logic [47:0] out_bits;
    logic [47:0] in_bits;
    out_bits = command[7] ? {command, data, 8'd0} : {command, 8'd0, 32'd0};
    in_bits = '0;
    spi_csn = 1'b0;
    spi_mosi = out_bits[47];
    #(half_period);
    for (int i = 0; i < bits; i++) begin
      spi_sclk = 1'b1;
      in_bits[47 - i] = spi_miso;
      if (((i < 16) | (i >= 48)) && spi_miso !== 1'b0) begin
        miso_errors_low++;
      end
      #(half_period);
      spi_sclk = 1'b0;
      spi_mosi = (i + 1 < 48) ? out_bits[46 - i] : 1'b0;
      #(half_period);
    end
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    #(150.0);
    read_data = in_bits[31:0];
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [31:0] data);
    logic [31:0] unused;
    spi_frame({1'b1, address}, data, 40, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [31:0] data);
    spi_frame({1'b0, address}, 32'd0, 48, data);
  endtask

  task automatic expect_read(input string what, input logic [6:0] address, input logic [31:0] wanted);
    logic [31:0] data;
    spi_read(address, data);
    check(what, data, wanted);
  endtask

  initial begin
    #(10ms);
    $error("time out");
    $finish;
  end

  initial begin
    logic [31:0] data;
    int requests_before;
    int half_ns;

    if ($value$plusargs("half_ns=%d", half_ns)) begin
      half_period = real'(half_ns);
    end

    #(1.0);
    rst_n = 1'b0;
    // a frame that starts during reset is ignored to its end
    #(100.0);
    fork
      spi_write(7'h03, 32'h3);
      begin
        #(1000.0);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    repeat (4) @(posedge clk);
    expect_read("frame across reset", 7'h03, 32'h0);

    // first frame in the first cycle after the reset synchronizer releases
    rst_n = 1'b0;
    #(200.0);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #(0.5);
    spi_write(7'h03, 32'hffff_fffd);
    expect_read("first frame after reset", 7'h03, 32'h1);

    // identification and read-only registers
    expect_read("ID", 7'h00, 32'h5041_4302);
    expect_read("CTRL reads zero", 7'h01, 32'h0);
    expect_read("BLOCK_COUNT", 7'h06, 32'h0123_4567);
    expect_read("START_BLOCK", 7'h07, 32'h0000_0abc);
    expect_read("PEAK", 7'h08, {1'b0, 3'd5, 1'b0, 11'h5a5, 16'hbeef});
    expect_read("BLOCK_CYCLES", 7'h09, 32'h0001_2345);
    expect_read("GRID_SUM", 7'h0a, 32'h2bad_1234);
    grid_sum = 30'h3fff_ffff;
    expect_read("GRID_SUM, bits 31:30 zero", 7'h0a, 32'h3fff_ffff);
    spi_write(7'h0a, 32'hffff_ffff);
    grid_sum = 30'h1555_5555;
    expect_read("GRID_SUM ignores writes", 7'h0a, 32'h1555_5555);
    expect_read("unlisted address", 7'h0b, 32'h0);
    expect_read("unlisted address", 7'h7f, 32'h0);
    spi_write(7'h00, 32'h1234_5678);
    expect_read("ID ignores writes", 7'h00, 32'h5041_4302);

    // read-write registers keep their own bits
    spi_write(7'h04, 32'hffff_ffff);
    expect_read("SEARCH", 7'h04, 32'h003f_ffff);
    check("search_blocks", 32'(search_blocks), 32'hff);
    spi_write(7'h04, 32'h0025_3a07);
    expect_read("SEARCH", 7'h04, 32'h0025_3a07);
    check("search fields", {8'd0, 2'd0, grid_scale, search_phase, search_stride, search_blocks}, 32'h0025_3a07);
    spi_write(7'h05, 32'hffff_ffff);
    expect_read("DOPPLER", 7'h05, 32'h07ff_07ff);
    spi_write(7'h05, 32'h0123_0456);
    check("doppler fields", {5'd0, doppler_step, 5'd0, doppler_base}, 32'h0123_0456);
    spi_write(7'h11, 32'hdead_beef);
    spi_write(7'h12, 32'h0bad_cafe);
    expect_read("MEM_WDATA_LO", 7'h11, 32'hdead_beef);

    // a frame that ends early writes nothing
    spi_frame({1'b1, 7'h05}, 32'h0000_0001, 39, data);
    expect_read("short frame", 7'h05, 32'h0123_0456);
    // bits past the 40th are ignored and miso stays low
    spi_frame({1'b1, 7'h05}, 32'h0001_0002, 60, data);
    expect_read("long frame", 7'h05, 32'h0001_0002);
    spi_frame({1'b0, 7'h00}, 32'd0, 64, data);
    check("long read frame", data, 32'h5041_4302);

    // status, sticky bits and interrupt
    spi_write(7'h03, 32'h3);
    @(negedge clk);
    search_done = 1'b1;
    @(negedge clk);
    search_done = 1'b0;
    repeat (3) @(posedge clk);
    if (!irq) begin
      $error("irq not raised by done");
      errors++;
    end
    error_cause = 3'd4;
    @(negedge clk);
    search_error = 1'b1;
    @(negedge clk);
    search_error = 1'b0;
    error_cause = 3'd0;
    @(negedge clk);
    fifo_overflow = 1'b1;
    @(negedge clk);
    fifo_overflow = 1'b0;
    expect_read("STATUS sticky", 7'h02, 32'h0000_00a6);
    spi_write(7'h02, 32'h0000_0002);
    expect_read("STATUS done cleared", 7'h02, 32'h0000_00a4);
    if (!irq) begin
      $error("irq dropped while error is set and enabled");
      errors++;
    end
    spi_write(7'h03, 32'h1);
    repeat (3) @(posedge clk);
    if (irq) begin
      $error("irq with error disabled");
      errors++;
    end
    spi_write(7'h02, 32'hffff_ffff);
    expect_read("STATUS cleared, cause kept", 7'h02, 32'h0000_0020);
    fe_reset_active = 1'b1;
    bist_hold = 1'b1;
    busy = 1'b1;
    expect_read("STATUS levels", 7'h02, 32'h0000_0321);
    fe_reset_active = 1'b0;
    bist_hold = 1'b0;
    busy = 1'b0;

    // a read taken in the cycle in which busy falls shows the end and its cause
    spi_write(7'h03, 32'h3);
    busy = 1'b1;
    end_cause = 3'd2;
    end_on_read = 1'b1;
    expect_read("STATUS as a search ends with an error", 7'h02, 32'h0000_0014);
    check("irq in the cycle after the error", 32'(irq_after_end), 32'd1);
    expect_read("STATUS after the error", 7'h02, 32'h0000_0014);
    spi_write(7'h02, 32'hffff_ffff);
    busy = 1'b1;
    bist_hold = 1'b1;
    end_cause = 3'd4;
    end_on_read = 1'b1;
    expect_read("STATUS as the memory test ends a search", 7'h02, 32'h0000_0224);
    bist_hold = 1'b0;
    spi_write(7'h02, 32'hffff_ffff);
    busy = 1'b1;
    end_cause = 3'd0;
    end_on_read = 1'b1;
    expect_read("STATUS as a search ends normally", 7'h02, 32'h0000_0022);
    check("irq in the cycle after done", 32'(irq_after_end), 32'd1);
    expect_read("STATUS after done", 7'h02, 32'h0000_0022);
    spi_write(7'h02, 32'hffff_ffff);
    spi_write(7'h03, 32'h1);

    // control pulses
    spi_write(7'h01, 32'h1);
    repeat (4) @(posedge clk);
    check("start passed on", 32'(starts), 32'd1);
    busy = 1'b1;
    spi_write(7'h01, 32'h1);
    repeat (4) @(posedge clk);
    check("start while busy", 32'(starts), 32'd1);
    expect_read("refused by start while busy", 7'h02, 32'h0000_0061);
    spi_write(7'h02, 32'h40);
    spi_write(7'h01, 32'h2);
    busy = 1'b0;
    check("stop", 32'(stops), 32'd1);
    spi_write(7'h01, 32'h3);
    repeat (4) @(posedge clk);
    check("stop wins over start", 32'(starts), 32'd1);
    check("stop with start", 32'(stops), 32'd2);
    bist_hold = 1'b1;
    spi_write(7'h01, 32'h1);
    repeat (4) @(posedge clk);
    check("start during memory test", 32'(starts), 32'd1);
    expect_read("refused by start during memory test", 7'h02, 32'h0000_0260);
    bist_hold = 1'b0;
    spi_write(7'h02, 32'h40);
    spi_write(7'h01, 32'h4);
    check("front-end reset", 32'(fe_resets), 32'd1);

    // replica and grid access
    spi_write(7'h10, 32'h0000_0005);
    spi_read(7'h13, data);
    check("replica word 5 low", data, memory[0][5][31:0]);
    spi_read(7'h14, data);
    check("replica word 5 high", data, memory[0][5][63:32]);
    spi_read(7'h13, data);
    check("replica word 6 low after increment", data, memory[0][6][31:0]);
    spi_read(7'h10, data);
    check("MEM_ADDR after increment", data, 32'h0000_0006);
    spi_write(7'h10, 32'h0000_23ff);
    spi_write(7'h11, 32'h1111_2222);
    spi_write(7'h12, 32'h3333_4444);
    check("grid 1 word 1023 written", memory[2][1023][63:32], 32'h3333_4444);
    check("grid 1 word 1023 written", memory[2][1023][31:0], 32'h1111_2222);
    expect_read("MEM_ADDR wraps", 7'h10, 32'h0000_2000);
    spi_write(7'h11, 32'h5555_6666);
    spi_write(7'h12, 32'h7777_8888);
    check("grid 1 word 0 written", memory[2][0][31:0], 32'h5555_6666);
    spi_write(7'h10, 32'h0000_23ff);
    expect_read("read back low", 7'h13, 32'h1111_2222);
    expect_read("read back high", 7'h14, 32'h3333_4444);
    expect_read("next word after high", 7'h13, 32'h5555_6666);
    expect_read("MEM_ADDR written bits", 7'h10, 32'h0000_2000);

    // a grid macro that does not exist reads zero and is never requested
    requests_before = requests;
    spi_write(7'h10, 32'h0000_3004);
    expect_read("absent grid macro", 7'h13, 32'h0);
    spi_write(7'h12, 32'h0000_0001);
    check("absent macro requests", 32'(requests), 32'(requests_before));
    expect_read("absent access not refused", 7'h02, 32'h0000_0020);

    // access while busy or held is refused and reads zero
    spi_write(7'h10, 32'h0000_0007);
    busy = 1'b1;
    requests_before = requests;
    spi_write(7'h10, 32'h0000_0008);
    expect_read("refused read", 7'h13, 32'h0);
    spi_write(7'h12, 32'h0000_0009);
    check("refused write", memory[0][8][63:32], {8'd0, 22'd8, 2'b01});
    expect_read("refused bit", 7'h02, 32'h0000_0061);
    expect_read("address moved on after refused write", 7'h10, 32'h0000_0009);
    busy = 1'b0;
    spi_write(7'h10, 32'h0000_0009);
    expect_read("accepted read", 7'h13, memory[0][9][31:0]);
    busy = 1'b1;
    spi_write(7'h12, 32'h0000_000a);
    expect_read("refused write clears the read data", 7'h13, 32'h0);
    busy = 1'b0;
    spi_write(7'h02, 32'h40);
    requests_before = requests;
    bist_hold = 1'b1;
    spi_read(7'h14, data);
    expect_read("refused while held", 7'h02, 32'h0000_0260);
    check("no request while refused", 32'(requests), 32'(requests_before));
    bist_hold = 1'b0;
    spi_write(7'h02, 32'h40);

    // a start written while an access is in flight waits for its ack
    ack_latency = int'(100.0 * half_period / 9.775) + 100;
    spi_write(7'h10, 32'h0000_0001);
    spi_write(7'h01, 32'h1);
    if (!host_grid_clock) begin
      $error("access expected still in flight");
      errors++;
    end
    check("start held behind the access", 32'(starts), 32'd1);
    if (quiet) begin
      $error("quiet during an access");
      errors++;
    end
    wait (host_mem_ack);
    repeat (4) @(posedge clk);
    @(negedge clk);
    check("start after the access", 32'(starts), 32'd2);
    ack_latency = 3;
    expect_read("read completed before the start", 7'h13, memory[0][1][31:0]);

    // a memory test hold that rises 0 to 3 cycles after a START write: the start is passed on
    // ahead of the hold or refused, and never lost
    for (int rise = 0; rise <= 3; rise++) begin
      int starts_before;
      int held_before;
      int passed;
      spi_write(7'h02, 32'h40);
      starts_before = starts;
      held_before = starts_held;
      fork
        spi_write(7'h01, 32'h1);
        begin
          @(posedge reg_write);
          repeat (rise) @(posedge clk);
          #(1.0);
          bist_hold = 1'b1;
        end
      join
      repeat (4) @(posedge clk);
      spi_read(7'h02, data);
      passed = (starts - starts_held) - (starts_before - held_before);
      check($sformatf("start with the hold %0d cycles after the write: passed on", rise), 32'(passed), 32'(rise == 3));
      check($sformatf("start with the hold %0d cycles after the write: refused", rise), 32'(data[6]), 32'(rise != 3));
      bist_hold = 1'b0;
    end

    // the same for a replica read: served ahead of the hold, with quiet low until its ack, or refused
    for (int rise = 0; rise <= 2; rise++) begin
      logic quiet_at_hold;
      spi_write(7'h02, 32'h40);
      requests_before = requests;
      spi_write(7'h10, 32'h0000_0000);
      fork
        spi_write(7'h10, 32'h0000_0100);
        begin
          @(posedge reg_write);
          repeat (rise) @(posedge clk);
          #(1.0);
          bist_hold = 1'b1;
          @(negedge clk);
          quiet_at_hold = quiet;
        end
      join
      spi_read(7'h13, data);
      if (rise == 0) begin
        check("read with the hold in its write cycle: requests", 32'(requests - requests_before), 32'd1);
        check("read with the hold in its write cycle: data", data, 32'h0);
      end else begin
        check($sformatf("read with the hold %0d cycles after its write: requests", rise), 32'(requests - requests_before), 32'd2);
        check($sformatf("read with the hold %0d cycles after its write: data", rise), data, memory[0][256][31:0]);
        check($sformatf("read with the hold %0d cycles after its write: quiet", rise), 32'(quiet_at_hold), 32'd0);
      end
      spi_read(7'h02, data);
      check($sformatf("read with the hold %0d cycles after its write: refused", rise), 32'(data[6]), 32'(rise == 0));
      bist_hold = 1'b0;
    end
    spi_write(7'h02, 32'h40);

    // a GRID_SUM read returns the sum of the cycle in which it is taken, not of the cycle before or after
    sum_stepping = 1'b1;
    for (int delay = 0; delay < 4; delay++) begin
      #(real'(delay) * 3.1);
      spi_read(7'h0a, data);
      check($sformatf("GRID_SUM read %0d while it steps", delay), data, {2'b00, sum_taken});
    end
    sum_stepping = 1'b0;
    check("GRID_SUM reads taken", 32'(sum_reads), 32'd7);

    #(1000.0);
    if (errors == 0 && miso_errors_low == 0) begin
      $display("regfile: 1 passed, 0 failed");
    end else begin
      $error("regfile: %0d errors, %0d miso faults", errors, miso_errors_low);
    end
    $finish;
  end

endmodule
