`timescale 1ns / 1ps

module tb_combine;

  parameter int DOPPLER_BINS = 4;
  parameter int SEED = 1;

  localparam int GRID_MACROS = (DOPPLER_BINS + 1) / 2;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // gated grid clock, as the clock gate builds it
  logic engine_clock = 1'b0;
  logic host_clock = 1'b0;
  logic gate_latch;
  logic ck_grid;

  always_latch begin
    if (!clk) begin
      gate_latch = engine_clock | host_clock;
    end
  end

  assign ck_grid = clk & gate_latch;

  logic                      flush = 1'b0;
  logic [2:0]                bin = 3'd0;
  logic                      first_block = 1'b0;
  logic                      last_block = 1'b0;
  logic [5:0]                grid_scale = 6'd0;
  logic                      engine_owns = 1'b0;
  logic                      idle;
  logic                      u_valid = 1'b0;
  logic [9:0]                u_index = 10'd0;
  logic [31:0]               u_low = 32'd0;
  logic [31:0]               u_high = 32'd0;
  logic [5:0]                u_exponent = 6'd0;
  logic [31:0]               l_low = 32'd0;
  logic [31:0]               l_high = 32'd0;
  logic [5:0]                l_exponent = 6'd0;
  logic                      engine_rep_ren = 1'b0;
  logic [9:0]                engine_rep_addr = 10'd0;
  logic                      host_request = 1'b0;
  logic                      host_write = 1'b0;
  logic [2:0]                host_select = 3'd0;
  logic [9:0]                host_addr = 10'd0;
  logic [63:0]               host_wdata = 64'd0;
  logic [63:0]               host_rdata;
  logic                      host_ack;
  logic                      rep_men;
  logic                      rep_wen;
  logic                      rep_ren;
  logic [9:0]                rep_addr;
  logic [63:0]               rep_wdata;
  logic [63:0]               rep_rdata;
  logic [GRID_MACROS-1:0]    grid_men;
  logic [GRID_MACROS-1:0]    grid_wen;
  logic [GRID_MACROS-1:0]    grid_ren;
  logic [9:0]                grid_addr;
  logic [63:0]               grid_wdata;
  logic [63:0]               grid_wmask;
  logic [64*GRID_MACROS-1:0] grid_rdata;
  logic [15:0]               peak_value;
  logic [10:0]               peak_phase;
  logic [2:0]                peak_bin;
  logic [29:0]               grid_sum;

  combine #(
    .DOPPLER_BINS (DOPPLER_BINS)
  ) dut (
    .clk             (ck_grid),
    .rst_n           (rst_n),
    .flush           (flush),
    .bin             (bin),
    .first_block     (first_block),
    .last_block      (last_block),
    .grid_scale      (grid_scale),
    .engine_owns     (engine_owns),
    .idle            (idle),
    .u_valid         (u_valid),
    .u_index         (u_index),
    .u_low           (u_low),
    .u_high          (u_high),
    .u_exponent      (u_exponent),
    .l_low           (l_low),
    .l_high          (l_high),
    .l_exponent      (l_exponent),
    .engine_rep_ren  (engine_rep_ren),
    .engine_rep_addr (engine_rep_addr),
    .host_request    (host_request),
    .host_write      (host_write),
    .host_select     (host_select),
    .host_addr       (host_addr),
    .host_wdata      (host_wdata),
    .host_rdata      (host_rdata),
    .host_ack        (host_ack),
    .rep_men         (rep_men),
    .rep_wen         (rep_wen),
    .rep_ren         (rep_ren),
    .rep_addr        (rep_addr),
    .rep_wdata       (rep_wdata),
    .rep_rdata       (rep_rdata),
    .grid_men        (grid_men),
    .grid_wen        (grid_wen),
    .grid_ren        (grid_ren),
    .grid_addr       (grid_addr),
    .grid_wdata      (grid_wdata),
    .grid_wmask      (grid_wmask),
    .grid_rdata      (grid_rdata),
    .peak_value      (peak_value),
    .peak_phase      (peak_phase),
    .peak_bin        (peak_bin),
    .grid_sum        (grid_sum)
  );

  sram_1p_1024x64 u_replica (
    .clk          (ck_grid),
    .test_mode    (1'b0),
    .men          (rep_men),
    .wen          (rep_wen),
    .ren          (rep_ren),
    .addr         (rep_addr),
    .wdata        (rep_wdata),
    .wmask        ({64{1'b1}}),
    .rdata        (rep_rdata),
    .bist_en      (1'b0),
    .bist_men     (1'b0),
    .bist_wen     (1'b0),
    .bist_ren     (1'b0),
    .bist_addr    (10'd0),
    .bist_data    (1'b0),
    .bist_compare (1'b0),
    .bist_expect  (1'b0),
    .bist_clear   (1'b0),
    .bist_fail    ()
  );

  for (genvar m = 0; m < GRID_MACROS; m++) begin : g_grid
    sram_1p_1024x64 u_grid (
      .clk          (ck_grid),
      .test_mode    (1'b0),
      .men          (grid_men[m]),
      .wen          (grid_wen[m]),
      .ren          (grid_ren[m]),
      .addr         (grid_addr),
      .wdata        (grid_wdata),
      .wmask        (grid_wmask),
      .rdata        (grid_rdata[64*m +: 64]),
      .bist_en      (1'b0),
      .bist_men     (1'b0),
      .bist_wen     (1'b0),
      .bist_ren     (1'b0),
      .bist_addr    (10'd0),
      .bist_data    (1'b0),
      .bist_compare (1'b0),
      .bist_expect  (1'b0),
      .bist_clear   (1'b0),
      .bist_fail    ()
    );
  end

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    $display("%0d: FAIL %s", cycle, message);
    errors++;
  endtask

  // reference grid and peak
  int unsigned grid_model [6][2048];
  int unsigned peak_model_value;
  int          peak_model_bin;
  int          peak_model_phase;

  function automatic int unsigned level(input logic [31:0] value, input int exponent, input int scale);
    longint power;
    longint re;
    longint im;
    longint result;
    int     h;
    re = longint'($signed(value[15:0]));
    im = longint'($signed(value[31:16]));
    power = re * re + im * im;
    h = scale - 2 * exponent;
    if (h >= 0) begin
      result = (h >= 32) ? 0 : (power >>> h);
    end else if (-h > 16) begin
      result = (power != 0) ? 65535 : 0;
    end else begin
      result = power <<< (-h);
    end
    return (result > 65535) ? 65535 : int'(result);
  endfunction

  function automatic void model_cell(input int bin_number, input int phase_number, input int unsigned sum, input bit first, input bit last);
    int unsigned value;
    value = first ? sum : grid_model[bin_number][phase_number] + sum;
    if (value > 65535) begin
      value = 65535;
    end
    grid_model[bin_number][phase_number] = value;
    if (last) begin
      if (value > peak_model_value
          || (value == peak_model_value && bin_number < peak_model_bin)
          || (value == peak_model_value && bin_number == peak_model_bin && phase_number < peak_model_phase)) begin
        peak_model_value = value;
        peak_model_bin = bin_number;
        peak_model_phase = phase_number;
      end
    end
  endfunction

  // stimulus classes
  int data_mode = 0;

  function automatic logic [15:0] random_part();
    int pick;
    case (data_mode)
      1: return 16'($urandom_range(0, 3));
      2: return $urandom_range(0, 1) ? 16'h8000 : 16'h7fff;
      default: begin
        pick = $urandom_range(0, 9);
        if (pick < 3) begin
          return 16'($signed(16'($urandom_range(0, 63))) - 16'sd32);
        end else if (pick < 6) begin
          return 16'($signed(16'($urandom_range(0, 4095))) - 16'sd2048);
        end else if (pick < 8) begin
          return 16'($urandom);
        end else if (pick < 9) begin
          return $urandom_range(0, 1) ? 16'h8000 : 16'h7fff;
        end else begin
          return 16'd0;
        end
      end
    endcase
  endfunction

  function automatic logic [31:0] random_value();
    return {random_part(), random_part()};
  endfunction

  // grid writes are counted to check that idle means no more writes
  int  grid_writes = 0;
  bit  idle_seen = 1'b0;

  always @(posedge ck_grid) begin
    if (grid_men != '0 && grid_wen != '0) begin
      grid_writes++;
      if (idle && engine_owns) begin
        fail("grid write while idle");
      end
    end
  end

  // writes that had to wait for a read
  int delayed_writes = 0;

  always @(posedge ck_grid) begin
    if (dut.pending && !dut.read_now) begin
      delayed_writes++;
    end
  end

  // a case of the reference model: per block and bin the outputs of both paths for phases k and k+1024
  // and their exponents, then the final grid words, the bin count, blocks, grid_scale, PEAK and GRID_SUM
  logic [31:0] case_stream [2*6*1024*4];
  logic [7:0]  case_exponents [2*6*2];
  logic [63:0] case_grid [3*1024];
  logic [31:0] case_results [5];
  bit          case_running = 1'b0;
  int          case_block = 0;

  function automatic int case_word(input int block, input int bin_number, input int k);
    return ((block * DOPPLER_BINS + bin_number) * 1024 + k) * 4;
  endfunction

  // GRID_SUM from the ports alone: cleared by rst_n and at the end of every flush cycle, the first
  // included, and otherwise raised at the end of the cycle in which an engine write of the last block is
  // presented to the grid, by both cells of that write
  logic [29:0] sum_model = '0;
  bit          flush_before = 1'b0;
  int          sum_writes = 0;
  int          flush_write_meetings = 0;
  int          sum_mismatches = 0;
  bit          sum_checking = 1'b0;

  function automatic logic [29:0] presented_cells();
    logic [29:0] cells;
    cells = '0;
    for (int m = 0; m < GRID_MACROS; m++) begin
      if (grid_men[m] && grid_wen[m]) begin
        for (int half = 0; half < 2; half++) begin
          if (grid_wmask[32*half +: 32] == '1) begin
            cells += 30'(grid_wdata[32*half +: 16]) + 30'(grid_wdata[32*half+16 +: 16]);
          end
        end
      end
    end
    return cells;
  endfunction

  function automatic bit last_block_write();
    return engine_owns && last_block && (grid_men & grid_wen) != '0;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_model = '0;
      flush_before = 1'b0;
    end else begin
      if (sum_checking && grid_sum !== sum_model) begin
        if (sum_mismatches < 10) begin
          fail($sformatf("GRID_SUM 0x%08h, expected 0x%08h", grid_sum, sum_model));
        end
        sum_mismatches++;
        sum_model = grid_sum;
      end
      if (gate_latch) begin
        if (flush) begin
          if (!flush_before && last_block_write()) begin
            flush_write_meetings++;
          end
          sum_model = '0;
        end else if (last_block_write()) begin
          sum_model += presented_cells();
          sum_writes++;
        end
        flush_before = flush;
      end
    end
  end

  function automatic logic [29:0] grid_model_total();
    logic [29:0] total;
    total = '0;
    for (int b = 0; b < DOPPLER_BINS; b++) begin
      for (int phase = 0; phase < 2048; phase++) begin
        total += 30'(grid_model[b][phase]);
      end
    end
    return total;
  endfunction

  // engine streams of one bin
  int gap_mode = 0;
  bit shuffle_bins = 1'b0;

  task automatic stream_bin(input int bin_number, input int exponent_u, input int exponent_l, input bit first, input bit last, input int scale, input int abort_after);
    int order [1024];
    int sent;
    int gap;
    logic [31:0] low_u;
    logic [31:0] high_u;
    logic [31:0] low_l;
    logic [31:0] high_l;
    for (int k = 0; k < 1024; k++) begin
      order[k] = k;
    end
    if (gap_mode == 2) begin
      order.shuffle();
    end
    // the sequencer changes the bin only at the next combine pass
    wait_idle();
    bin = 3'(bin_number);
    first_block = first;
    last_block = last;
    sent = 0;
    foreach (order[i]) begin
      int k;
      k = order[i];
      if (abort_after >= 0 && sent == abort_after) begin
        return;
      end
      if (case_running) begin
        low_u = case_stream[case_word(case_block, bin_number, k)];
        high_u = case_stream[case_word(case_block, bin_number, k) + 1];
        low_l = case_stream[case_word(case_block, bin_number, k) + 2];
        high_l = case_stream[case_word(case_block, bin_number, k) + 3];
      end else begin
        low_u = random_value();
        high_u = random_value();
        low_l = random_value();
        high_l = random_value();
      end
      u_valid = 1'b1;
      u_index = 10'(k);
      u_low = low_u;
      u_high = high_u;
      l_low = low_l;
      l_high = high_l;
      u_exponent = 6'(exponent_u);
      l_exponent = 6'(exponent_l);
      model_cell(bin_number, k, level(low_u, exponent_u, scale) + level(low_l, exponent_l, scale), first, last);
      model_cell(bin_number, k + 1024, level(high_u, exponent_u, scale) + level(high_l, exponent_l, scale), first, last);
      sent++;
      @(negedge clk);
      // the path's output registers change every cycle
      u_valid = 1'b0;
      u_low = random_value();
      u_high = random_value();
      l_low = random_value();
      l_high = random_value();
      u_index = 10'($urandom);
      u_exponent = 6'($urandom);
      l_exponent = 6'($urandom);
      // idle cycles before the next element, one at the regular half rate
      gap = 1;
      if (gap_mode != 0) begin
        case ($urandom_range(0, 5))
          0: gap = 2;
          1: gap = 3;
          2: gap = $urandom_range(4, 9);
          default: gap = 1;
        endcase
      end
      repeat (gap - 1) begin
        @(negedge clk);
        u_low = random_value();
        u_high = random_value();
      end
      @(negedge clk);
    end
  endtask

  task automatic run_flush(input int scale);
    @(negedge clk);
    engine_clock = 1'b1;
    engine_owns = 1'b1;
    flush = 1'b1;
    grid_scale = 6'(scale);
    repeat (16) @(negedge clk);
    flush = 1'b0;
    grid_scale = 6'($urandom);
    // the combine's first clock comes with the first flush, since rst_n is low from the start
    sum_checking = 1'b1;
  endtask

  task automatic wait_idle();
    int count;
    count = 0;
    @(negedge clk);
    while (!idle) begin
      @(negedge clk);
      count++;
      if (count > 20) begin
        fail("combine did not become idle");
        break;
      end
    end
  endtask

  task automatic run_search(input int blocks, input int scale, input bit use_exponents);
    int exponent_u;
    int exponent_l;
    int order [$];
    peak_model_value = 0;
    peak_model_bin = 0;
    peak_model_phase = 0;
    run_flush(scale);
    if (peak_value != 16'd0 || peak_phase != 11'd0 || peak_bin != 3'd0) begin
      fail("peak not cleared by the flush");
    end
    for (int block = 0; block < blocks; block++) begin
      // the bins of a block come in any order
      order.delete();
      for (int b = 0; b < DOPPLER_BINS; b++) begin
        order.push_back(b);
      end
      if (shuffle_bins) begin
        order.shuffle();
      end
      foreach (order[i]) begin
        int b;
        b = order[i];
        exponent_u = use_exponents ? $urandom_range(0, 22) : 0;
        exponent_l = use_exponents ? $urandom_range(0, 22) : 0;
        if (case_running) begin
          case_block = block;
          exponent_u = int'(case_exponents[2 * (block * DOPPLER_BINS + b)]);
          exponent_l = int'(case_exponents[2 * (block * DOPPLER_BINS + b) + 1]);
        end
        stream_bin(b, exponent_u, exponent_l, block == 0, block == blocks - 1, scale, -1);
        // the next bin's product pass follows at once
        repeat ($urandom_range(1, 30)) @(negedge clk);
      end
      wait_idle();
      // the gate is closed between blocks
      engine_clock = 1'b0;
      repeat (20) @(negedge clk);
      engine_clock = 1'b1;
    end
    wait_idle();
    engine_clock = 1'b0;
    engine_owns = 1'b0;
    repeat (3) @(negedge clk);
    if (peak_value != 16'(peak_model_value) || peak_bin != 3'(peak_model_bin) || peak_phase != 11'(peak_model_phase)) begin
      fail($sformatf("peak %0d bin %0d phase %0d, expected %0d %0d %0d", peak_value, peak_bin, peak_phase,
                     peak_model_value, peak_model_bin, peak_model_phase));
    end
    if (grid_sum !== grid_model_total()) begin
      fail($sformatf("GRID_SUM 0x%08h after the search, expected the sum of all cells 0x%08h", grid_sum, grid_model_total()));
    end
  endtask

  // a flush that begins in the cycle in which an engine write of the last block is presented. With reads
  // set, a first block comes before it, so that the writes of the last block wait for reads
  task automatic flush_at_write(input bit reads, input int elements);
    logic [29:0] sum_before;
    int waited;
    run_flush(20);
    if (reads) begin
      stream_bin(2, 3, 4, 1'b1, 1'b0, 20, -1);
    end
    stream_bin(2, 3, 4, !reads, 1'b1, 20, elements);
    @(negedge clk);
    u_valid = 1'b0;
    waited = 0;
    while (!last_block_write() && waited < 12) begin
      @(negedge clk);
      waited++;
    end
    if (!last_block_write()) begin
      fail("no last-block write presented after the stream stopped");
    end
    sum_before = sum_model;
    if (grid_sum !== sum_before) begin
      fail($sformatf("GRID_SUM 0x%08h in the write's cycle, expected 0x%08h without its cells", grid_sum, sum_before));
    end
    flush = 1'b1;
    @(negedge clk);
    if (grid_sum !== 30'd0) begin
      fail($sformatf("GRID_SUM 0x%08h one cycle after a flush met a last-block write, expected 0", grid_sum));
    end
    repeat (15) @(negedge clk);
    flush = 1'b0;
    repeat (10) @(negedge clk);
    if (grid_sum !== 30'd0 || sum_before == 30'd0) begin
      fail($sformatf("GRID_SUM 0x%08h after the flush, from 0x%08h before it", grid_sum, sum_before));
    end
    engine_clock = 1'b0;
    engine_owns = 1'b0;
  endtask

  // the model's case, with the bins of each block in a random order
  task automatic run_model_case(input string folder);
    logic [63:0] word;
    int mismatches;
    $readmemh({folder, "/stream.hex"}, case_stream);
    $readmemh({folder, "/exponents.hex"}, case_exponents);
    $readmemh({folder, "/grid.hex"}, case_grid);
    $readmemh({folder, "/results.hex"}, case_results);
    if (case_results[0] !== 32'(DOPPLER_BINS) || !(case_results[1] inside {32'd1, 32'd2})) begin
      fail($sformatf("case %s has %0d bins and %0d blocks, for a bench of %0d bins", folder, case_results[0],
                     case_results[1], DOPPLER_BINS));
      return;
    end
    shuffle_bins = 1'b1;
    case_running = 1'b1;
    run_search(int'(case_results[1]), int'(case_results[2]), 1'b0);
    case_running = 1'b0;
    check_grid("model case, against the bench's own model");
    mismatches = 0;
    for (int m = 0; m < GRID_MACROS; m++) begin
      for (int k = 0; k < 1024; k++) begin
        host_access(1'b0, m + 1, k, 64'd0, word);
        if (word !== case_grid[1024 * m + k]) begin
          if (mismatches < 10) begin
            fail($sformatf("model case: grid macro %0d word %0d reads %h, the model gives %h", m, k, word,
                           case_grid[1024 * m + k]));
          end
          mismatches++;
        end
      end
    end
    if ({1'b0, peak_bin, 1'b0, peak_phase, peak_value} !== case_results[3]) begin
      fail($sformatf("model case: PEAK 0x%08h, the model gives 0x%08h", {1'b0, peak_bin, 1'b0, peak_phase, peak_value},
                     case_results[3]));
    end
    if ({2'b00, grid_sum} !== case_results[4]) begin
      fail($sformatf("model case: GRID_SUM 0x%08h, the model gives 0x%08h", grid_sum, case_results[4]));
    end
    if (DOPPLER_BINS > 4 && grid_sum[29] !== 1'b1) begin
      fail($sformatf("model case: GRID_SUM 0x%08h at %0d bins leaves bit 29 clear", grid_sum, DOPPLER_BINS));
    end
    $display("model case %s: GRID_SUM 0x%08h, PEAK 0x%08h", folder, grid_sum, {1'b0, peak_bin, 1'b0, peak_phase, peak_value});
  endtask

  // host access as the register file makes it
  task automatic host_access(input bit write, input int select, input int address, input logic [63:0] data, output logic [63:0] result);
    int wait_count;
    @(negedge clk);
    host_clock = 1'b1;
    @(negedge clk);
    host_request = 1'b1;
    host_write = write;
    host_select = 3'(select);
    host_addr = 10'(address);
    host_wdata = data;
    @(negedge clk);
    host_request = 1'b0;
    host_write = 1'($urandom);
    host_select = 3'($urandom);
    host_addr = 10'($urandom);
    host_wdata = {$urandom, $urandom};
    wait_count = 1;
    while (!host_ack) begin
      @(negedge clk);
      wait_count++;
      if (wait_count > 8) begin
        fail("no host ack within 8 cycles");
        break;
      end
    end
    result = host_rdata;
    @(negedge clk);
    host_clock = 1'b0;
    if (host_ack) begin
      fail("host ack longer than a cycle");
    end
  endtask

  task automatic check_grid(input string name);
    logic [63:0] word;
    int mismatches;
    mismatches = 0;
    for (int m = 0; m < GRID_MACROS; m++) begin
      for (int k = 0; k < 1024; k++) begin
        host_access(1'b0, m + 1, k, 64'd0, word);
        for (int half = 0; half < 2; half++) begin
          int b;
          b = 2 * m + half;
          if (b < DOPPLER_BINS) begin
            if (word[32*half +: 16] != 16'(grid_model[b][k]) || word[32*half+16 +: 16] != 16'(grid_model[b][k+1024])) begin
              if (mismatches < 10) begin
                fail($sformatf("%s: bin %0d word %0d reads %h %h, expected %h %h", name, b, k,
                               word[32*half+16 +: 16], word[32*half +: 16], grid_model[b][k+1024], grid_model[b][k]));
              end
              mismatches++;
            end
          end
        end
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("%s: %0d grid mismatches", name, mismatches));
    end
  endtask

  logic [63:0] replica_model [1024];
  logic [63:0] word;
  logic [63:0] saved [3];
  int          saturated;

  int seed;
  int reset_at = -1;
  string case_folder;

  always @(negedge clk) begin
    if (cycle == reset_at) begin
      rst_n = 1'b0;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = SEED;
    end
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // host writes and reads of the replica and the grid
    for (int k = 0; k < 1024; k++) begin
      replica_model[k] = {$urandom, $urandom};
      host_access(1'b1, 0, k, replica_model[k], word);
    end
    for (int i = 0; i < 200; i++) begin
      int k;
      k = $urandom_range(0, 1023);
      host_access(1'b0, 0, k, 64'd0, word);
      if (word != replica_model[k]) begin
        fail($sformatf("replica word %0d reads %h, expected %h", k, word, replica_model[k]));
      end
    end
    for (int m = 0; m < GRID_MACROS; m++) begin
      host_access(1'b1, m + 1, 77, {32'h1234_5678 + 32'(m), 32'h9abc_def0}, word);
    end
    for (int m = 0; m < GRID_MACROS; m++) begin
      host_access(1'b0, m + 1, 77, 64'd0, word);
      saved[m] = word;
      if (word != {32'h1234_5678 + 32'(m), 32'h9abc_def0}) begin
        fail($sformatf("grid macro %0d reads %h", m, word));
      end
    end

    // a select beyond the grid macros reads zero and writes nothing
    for (int select = GRID_MACROS + 1; select < 8; select++) begin
      host_access(1'b1, select, 77, 64'hdead_beef_dead_beef, word);
      host_access(1'b0, select, 77, 64'd0, word);
      if (word != 64'd0) begin
        fail($sformatf("select %0d reads %h", select, word));
      end
    end
    for (int m = 0; m < GRID_MACROS; m++) begin
      host_access(1'b0, m + 1, 77, 64'd0, word);
      if (word != saved[m]) begin
        fail($sformatf("grid macro %0d changed by a select beyond the macros", m));
      end
    end
    host_access(1'b0, 0, 77, 64'd0, word);
    if (word != replica_model[77]) begin
      fail("replica changed by a select beyond the macros");
    end

    // engine replica reads arrive three cycles after the path's read register
    run_flush(0);
    for (int i = 0; i < 300; i++) begin
      int k;
      k = $urandom_range(0, 1023);
      @(negedge clk);
      engine_rep_ren = 1'b1;
      engine_rep_addr = 10'(k);
      @(negedge clk);
      engine_rep_ren = 1'b0;
      engine_rep_addr = 10'($urandom);
      @(negedge clk);
      @(negedge clk);
      if (rep_rdata != replica_model[k]) begin
        fail($sformatf("engine replica read %0d gives %h, expected %h", k, rep_rdata, replica_model[k]));
      end
    end
    // back-to-back engine reads
    for (int k = 0; k < 64; k++) begin
      @(negedge clk);
      engine_rep_ren = 1'b1;
      engine_rep_addr = 10'(k);
      if (k >= 3 && rep_rdata != replica_model[k-3]) begin
        fail($sformatf("engine replica stream word %0d", k - 3));
      end
    end
    @(negedge clk);
    engine_rep_ren = 1'b0;
    engine_clock = 1'b0;
    engine_owns = 1'b0;

    // searches with the regular half-rate stream
    gap_mode = 0;
    data_mode = 0;
    run_search(3, 40, 1'b1);
    check_grid("three blocks");
    run_search(1, 30, 1'b1);
    check_grid("one block");

    // irregular gaps, with writes that meet reads, and from here on bins in any order
    shuffle_bins = 1'b1;
    gap_mode = 1;
    run_search(2, 35, 1'b1);
    check_grid("irregular stream");

    // phases out of order
    gap_mode = 2;
    run_search(2, 44, 1'b1);
    check_grid("shuffled phases");

    // left shifts and saturation of every cell, ties go to bin 0 phase 0
    gap_mode = 0;
    data_mode = 2;
    run_search(1, 2, 1'b0);
    check_grid("saturated");
    if (peak_value != 16'hffff || peak_bin != 3'd0 || peak_phase != 11'd0) begin
      fail("saturated grid: peak not at bin 0 phase 0");
    end

    // small values with ties between cells
    data_mode = 1;
    run_search(2, 0, 1'b0);
    check_grid("small values");

    // left shifts past the word
    data_mode = 0;
    run_search(1, 5, 1'b1);
    check_grid("large exponents");

    // right shifts past the word
    run_search(1, 62, 1'b1);
    check_grid("large scale");

    // an abort in mid-stream leaves no write behind the flush
    data_mode = 0;
    run_flush(40);
    stream_bin(0, 3, 4, 1'b1, 1'b1, 40, 300);
    @(negedge clk);
    u_valid = 1'b0;
    flush = 1'b1;
    grid_writes = 0;
    repeat (16) @(negedge clk);
    flush = 1'b0;
    if (!idle) begin
      fail("not idle after the abort flush");
    end
    if (peak_value != 16'd0) begin
      fail("peak not cleared by the abort flush");
    end
    saturated = grid_writes;
    repeat (10) @(negedge clk);
    if (grid_writes > 1) begin
      fail($sformatf("%0d grid writes after the flush began", grid_writes));
    end
    engine_clock = 1'b0;
    engine_owns = 1'b0;

    // a full search after the abort
    run_search(2, 38, 1'b1);
    check_grid("after abort");

    // reset in mid-stream
    run_flush(40);
    reset_at = cycle + 150;
    stream_bin(1, 3, 4, 1'b1, 1'b1, 40, 200);
    @(negedge clk);
    u_valid = 1'b0;
    if (rst_n || !idle || grid_men != '0 || rep_men || host_ack || peak_value != 16'd0) begin
      fail("reset left the combine active");
    end
    rst_n = 1'b1;
    engine_clock = 1'b0;
    engine_owns = 1'b0;
    run_search(1, 41, 1'b1);
    check_grid("after reset");

    // flushes that begin in the cycle of a last-block write, with and without the reads of a later block
    for (int elements = 100; elements < 104; elements++) begin
      flush_at_write(1'b0, elements);
      flush_at_write(1'b1, elements);
    end

    if ($value$plusargs("grid_case=%s", case_folder)) begin
      run_model_case(case_folder);
    end

    if (delayed_writes == 0) begin
      fail("no write met a read");
    end
    $display("grid sum: %0d last-block writes summed, %0d flushes began in the cycle of one", sum_writes,
             flush_write_meetings);
    if (flush_write_meetings < 8 || sum_writes == 0) begin
      fail($sformatf("%0d flushes met a last-block write and %0d such writes were summed", flush_write_meetings, sum_writes));
    end
    if (errors == 0) begin
      $display("PASS tb_combine bins %0d seed %0d", DOPPLER_BINS, seed);
    end else begin
      $error("FAIL tb_combine: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100ms;
    $error("timeout");
    $finish;
  end

endmodule
