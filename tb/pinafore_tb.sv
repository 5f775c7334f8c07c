`timescale 1ns/1ps

module pinafore_tb;

  // register map
  localparam logic [6:0] ID           = 7'h00;
  localparam logic [6:0] CTRL         = 7'h01;
  localparam logic [6:0] STATUS       = 7'h02;
  localparam logic [6:0] IRQ_EN       = 7'h03;
  localparam logic [6:0] SEARCH       = 7'h04;
  localparam logic [6:0] DOPPLER      = 7'h05;
  localparam logic [6:0] BLOCK_COUNT  = 7'h06;
  localparam logic [6:0] START_BLOCK  = 7'h07;
  localparam logic [6:0] PEAK         = 7'h08;
  localparam logic [6:0] BLOCK_CYCLES = 7'h09;
  localparam logic [6:0] GRID_SUM     = 7'h0A;
  localparam logic [6:0] MEM_ADDR     = 7'h10;
  localparam logic [6:0] MEM_WDATA_LO = 7'h11;
  localparam logic [6:0] MEM_WDATA_HI = 7'h12;
  localparam logic [6:0] MEM_RDATA_LO = 7'h13;
  localparam logic [6:0] MEM_RDATA_HI = 7'h14;

  localparam logic [31:0] CHIP_ID = 32'h5041_4302;
  localparam logic [31:0] IDCODE_VALUE = 32'h2AC0_0001;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] STOP = 32'h2;
  localparam logic [31:0] FE_RESET = 32'h4;

  // STATUS bits
  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int ERROR = 2;
  localparam int REFUSED = 6;
  localparam int OVERFLOW = 7;
  localparam int FE_RESETTING = 8;
  localparam int MBIST_HOLD = 9;

  localparam logic [2:0] CAUSE_STOP = 3'd1;
  localparam logic [2:0] CAUSE_FE_RESET = 3'd2;
  localparam logic [2:0] CAUSE_OVERFLOW = 3'd3;
  localparam logic [2:0] CAUSE_MEMORY_TEST = 3'd4;
  localparam logic [2:0] CAUSE_OVERRUN = 3'd5;

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam int MACROS = 11;

  // memories behind MEM_ADDR
  localparam int REPLICA = 0;
  localparam int GRID_MACROS = 2;
  localparam int BINS = 4;
  localparam int CELLS = 2 * 1024 * BINS;

  localparam realtime BLOCK_TIME = 20460 * 48.9;

  // clocks
  realtime core_period = 9.775;
  realtime smp_period = 48.9;
  bit core_running = 1'b1;
  bit smp_running = 1'b1;

  logic clk_core = 1'b0;
  logic smp_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core & core_running;
    end
  end

  // the sample clock runs 0.05% slow, so its phase against clk_core drifts through every relation
  initial begin
    #3.1;
    forever begin
      #(smp_period / 2.0);
      smp_clk = ~smp_clk & smp_running;
    end
  end

  initial begin
    #17.0;
    forever begin
      #50.0;
      tck = ~tck;
    end
  end

  // design
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic [3:0] smp_i = 4'd0;
  logic [3:0] smp_q = 4'd0;
  wire spi_miso;
  wire irq;
  wire busy;
  wire tdo;
  wire [7:0] scan_out;

  spi_host spi ();
  tap_host tap (.tck(tck));

  pinafore_chip dut (
    .smp_clk   (smp_clk),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .spi_sclk  (spi.sclk),
    .spi_csn   (spi.csn),
    .spi_mosi  (spi.mosi),
    .spi_miso  (spi_miso),
    .irq       (irq),
    .busy      (busy),
    .tck       (tck),
    .tms       (tap.tms),
    .tdi       (tap.tdi),
    .tdo       (tdo),
    .trst_n    (tap.trst_n),
    .scan_in   (8'h00),
    .scan_out  (scan_out),
    .scan_en   (1'b0),
    .test_mode (test_mode)
  );

  assign spi.miso = spi_miso;
  assign tap.tdo = tdo;

  // checking
  int errors = 0;
  string test_name = "workload";
  bit overflow_allowed = 1'b0;
  bit outputs_known = 1'b0;
  bit keep_going = 1'b0;

  // a run ends at its first mismatch unless +keep_going asks for all of them
  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f us: %s", $realtime / 1000.0, message);
    if (!keep_going) begin
      finish();
    end
  endtask

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      fail($sformatf("%s: got 0x%0h, expected 0x%0h", what, got, want));
    end
  endtask

  task automatic check_bit(input string what, input logic got, input logic want);
    if (got !== want) begin
      fail($sformatf("%s: got %b, expected %b", what, got, want));
    end
  endtask

  // outputs are never unknown once both resets have acted
  always @(posedge clk_core) begin
    if (outputs_known && $isunknown({busy, irq, spi_miso, tdo})) begin
      fail($sformatf("unknown output: busy %b irq %b spi_miso %b tdo %b", busy, irq, spi_miso, tdo));
    end
  end

  // samples
  logic [8:0] samples [0:65535];
  bit case_samples = 1'b0;
  bit tone_samples = 1'b0;
  int edges = 0;

  // round(7 cos(2 pi n / 20)) on smp_i, a 1.023 MHz tone that both mixers take to DC
  logic [3:0] tone [20] = '{4'd7, 4'd7, 4'd6, 4'd4, 4'd2, 4'd0, 4'hE, 4'hC, 4'hA, 4'h9,
                            4'h9, 4'h9, 4'hA, 4'hC, 4'hE, 4'd0, 4'd2, 4'd4, 4'd6, 4'd7};

  task automatic drive_sample();
    logic [8:0] line;
    line = (case_samples && edges >= 0 && edges < 65536) ? samples[edges] : 9'h100;
    if (tone_samples) begin
      line = {5'd0, tone[edges % 20]};
    end
    if (line[8]) begin
      line = 9'($urandom % 256);
    end
    smp_q = line[7:4];
    smp_i = line[3:0];
  endtask

  // line j is present at the (j+1)-th rising edge of smp_clk after rst_n rises
  always @(posedge smp_clk) begin
    edges++;
  end

  always @(negedge smp_clk) begin
    drive_sample();
  end

  int replica_probe [4] = '{0, 1, 511, 1023};
  logic [6:0] reserved [8] = '{7'h0B, 7'h0C, 7'h0F, 7'h15, 7'h1F, 7'h40, 7'h7E, 7'h7F};

  // case files, from the patched copy of the sources, which adds the grid sums
  localparam string CASES = "tests/cases/";

  logic [63:0] replica [0:1023];
  logic [31:0] params [0:63];
  logic [63:0] grid [0:63];
  logic [31:0] grid_sums [0:BINS-1];

  // the case lists GRID_SUM after each bin in bin order, and each bin's own part is the difference
  logic [31:0] bin_totals [BINS];

  task automatic load_case(input string name);
    string folder;
    folder = {CASES, name};
    for (int index = 0; index < 65536; index++) begin
      samples[index] = 9'h100;
    end
    $readmemh({folder, "/samples.hex"}, samples);
    $readmemh({folder, "/replica.hex"}, replica);
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/grid.hex"}, grid);
    $readmemh({folder, "/grid_sum.hex"}, grid_sums);
    for (int bin = 0; bin < BINS; bin++) begin
      bin_totals[bin] = grid_sums[bin] - ((bin == 0) ? 32'h0 : grid_sums[bin - 1]);
    end
    $display("case %s: SEARCH 0x%08h DOPPLER 0x%08h PEAK 0x%08h GRID_SUM 0x%08h START_BLOCK %0d, %0d grid words",
             name, params[0], params[1], params[2], grid_sums[BINS-1], params[4], params[3]);
  endtask

  // register access
  task automatic reg_write(input logic [6:0] address, input logic [31:0] data);
    spi.write(address, data);
  endtask

  task automatic reg_read(input logic [6:0] address, output logic [31:0] data);
    spi.read(address, data);
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [31:0] want, input string what);
    logic [31:0] data;
    reg_read(address, data);
    check($sformatf("%s (register 0x%02h)", what, address), data, want);
  endtask

  task automatic read_status(output logic [31:0] status);
    reg_read(STATUS, status);
    if (!overflow_allowed && status[OVERFLOW] !== 1'b0) begin
      fail($sformatf("STATUS.overflow set: the FIFO dropped a sample (STATUS 0x%03h)", status));
    end
  endtask

  task automatic clear_status();
    reg_write(STATUS, 32'h0000_00C6);
  endtask

  // replica and grid
  task automatic mem_select(input int memory, input int word);
    reg_write(MEM_ADDR, (32'(memory) << 12) | 32'(word));
  endtask

  task automatic mem_write(input logic [63:0] data);
    reg_write(MEM_WDATA_LO, data[31:0]);
    reg_write(MEM_WDATA_HI, data[63:32]);
  endtask

  task automatic mem_read(output logic [63:0] data);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(MEM_RDATA_LO, low);
    reg_read(MEM_RDATA_HI, high);
    data = {high, low};
  endtask

  // the 2,048 frames go at the shortest SCLK phases that the port allows, which saves a fifth of their
  // simulation time in every run that loads a case
  task automatic load_replica();
    logic [63:0] data;
    mem_select(REPLICA, 0);
    spi.half_period = 40.0;
    for (int word = 0; word < 1024; word++) begin
      mem_write(replica[word]);
    end
    spi.half_period = 50.0;
    foreach (replica_probe[index]) begin
      mem_select(REPLICA, replica_probe[index]);
      mem_read(data);
      check($sformatf("replica word %0d read back", replica_probe[index]), data & 64'h00FF_FFFF_00FF_FFFF,
            replica[replica_probe[index]] & 64'h00FF_FFFF_00FF_FFFF);
    end
  endtask

  // resets
  task automatic first_access_after_reset();
    logic [31:0] data;
    repeat (2) @(posedge clk_core);
    #0.5;
    reg_read(ID, data);
    check("ID in the first frame after rst_n", data, CHIP_ID);
  endtask

  task automatic pulse_rst_n(input realtime length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
    edges = 0;
    drive_sample();
  endtask

  task automatic chip_reset();
    @(negedge clk_core);
    #1.0;
    pulse_rst_n(200.0);
    first_access_after_reset();
  endtask

  task automatic tap_first_access();
    logic [63:0] captured;
    tap.step(1'b0);
    tap.shift_dr(32, 64'h0, captured);
    check("IDCODE in the first TCK cycles after trst_n", captured[31:0], IDCODE_VALUE);
  endtask

  task automatic tap_reset();
    @(negedge tck);
    #10.0;
    tap.trst_n = 1'b0;
    #100.0;
    tap.trst_n = 1'b1;
    tap_first_access();
  endtask

  // only the runs that test the resets access the chip in the first cycle after them
  task automatic power_on(input bit hold_samples, input bit first_cycle);
    rst_n = 1'b0;
    tap.trst_n = 1'b0;
    #300.0;
    if (hold_samples) begin
      smp_running = 1'b0;
      wait (smp_clk === 1'b0);
      #1.0;
    end
    @(negedge clk_core);
    #1.0;
    rst_n = 1'b1;
    edges = 0;
    drive_sample();
    if (first_cycle) begin
      first_access_after_reset();
    end else begin
      #1000.0;
      expect_reg(ID, CHIP_ID, "ID after rst_n");
    end
    @(negedge tck);
    #10.0;
    tap.trst_n = 1'b1;
    tap.check_idle = 1'b1;
    tap_first_access();
    outputs_known = 1'b1;
    spi.check_idle = 1'b1;
  endtask

  // search
  task automatic start_search();
    reg_write(CTRL, START);
    #50.0;
    check_bit("busy after an accepted START", busy, 1'b1);
  endtask

  // block schedule in core cycles from forward pass 1: 11 forward passes of 1,034, then an inverse
  // transform of 13,422 for each bin, which ends with its combine pass of 2,058. The bins may take the
  // inverse transforms in any order, so a time in the schedule names a transform and not a bin
  localparam int FORWARD_CYCLES = 11 * 1034;
  localparam int TRANSFORM_CYCLES = 13422;
  localparam int COMBINE_CYCLES = 2058;

  // the sample edge that completes block n, counted from rst_n
  function automatic int block_last_edge(input int block);
    return 20462 + 20460 * block;
  endfunction

  function automatic realtime block_end_time(input int block);
    return $realtime + (block_last_edge(block) - edges) * smp_period;
  endfunction

  // middle of the combine pass of inverse transform t, and middle of the gap between it and the next one
  function automatic realtime combine_middle(input int transform);
    return (FORWARD_CYCLES + TRANSFORM_CYCLES * (transform + 1) - COMBINE_CYCLES / 2) * core_period;
  endfunction

  function automatic realtime after_transform(input int transform);
    return (FORWARD_CYCLES + TRANSFORM_CYCLES * (transform + 1) + (TRANSFORM_CYCLES - COMBINE_CYCLES) / 2) * core_period;
  endfunction

  task automatic wait_until(input realtime moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  // a read frame takes its register at the eighth rising SCLK edge
  task automatic read_at(input realtime moment, input logic [6:0] address, output logic [31:0] data);
    wait_until(moment - 15 * spi.half_period);
    reg_read(address, data);
  endtask

  // sum of the final cells of the bins in mask
  function automatic logic [31:0] bins_total(input int mask);
    logic [31:0] total;
    total = 32'h0;
    for (int bin = 0; bin < BINS; bin++) begin
      if (mask[bin]) begin
        total += bin_totals[bin];
      end
    end
    return total;
  endfunction

  // whether a running sum is that of `done` whole bins, or while `writing`, of those and part of one other bin
  function automatic bit sum_reachable(input logic [31:0] value, input int done, input bit writing);
    for (int mask = 0; mask < (1 << BINS); mask++) begin
      if ($countones(mask) == done) begin
        if (!writing && value == bins_total(mask)) begin
          return 1'b1;
        end
        for (int bin = 0; bin < BINS; bin++) begin
          if (writing && !mask[bin] && value >= bins_total(mask) && value <= bins_total(mask) + bin_totals[bin]) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  // GRID_SUM read at set times of a search: zero before the last block, then a sum of whole bins and
  // part of one more, never below an earlier read of the same search
  realtime probe_at [$];
  int probe_done [$];
  bit probe_writing [$];
  string probe_what [$];
  logic [31:0] probe_floor = 32'h0;

  task automatic add_probe(input realtime moment, input int done, input bit writing, input string what);
    probe_at.push_back(moment);
    probe_done.push_back(done);
    probe_writing.push_back(writing);
    probe_what.push_back(what);
  endtask

  task automatic take_probe();
    logic [31:0] data;
    realtime moment;
    int done;
    bit writing;
    string what;
    moment = probe_at.pop_front();
    done = probe_done.pop_front();
    writing = probe_writing.pop_front();
    what = probe_what.pop_front();
    read_at(moment, GRID_SUM, data);
    check_bit({what, ": busy"}, busy, 1'b1);
    if (done < 0) begin
      check(what, data, 32'h0);
    end else if (!sum_reachable(data, done, writing)) begin
      fail($sformatf("%s: 0x%08h is not the sum of %0d whole bins of the case%s", what, data, done,
                     writing ? " and part of one more" : ""));
    end
    if (data < probe_floor) begin
      fail($sformatf("%s: 0x%08h, below the earlier read 0x%08h", what, data, probe_floor));
    end
    probe_floor = data;
  endtask

  // earlier blocks leave GRID_SUM at zero, and each inverse transform of the last block adds one whole bin
  task automatic add_case_probes(input string name);
    int blocks;
    int stride;
    int block;
    realtime forward_start;
    blocks = (params[0][7:0] == 0) ? 1 : int'(params[0][7:0]);
    stride = int'(params[0][11:8]) + 1;
    probe_floor = 32'h0;
    for (int index = 0; index < blocks; index++) begin
      block = int'(params[4]) + index * stride;
      forward_start = block_end_time(block);
      for (int transform = 0; transform < BINS; transform++) begin
        if (index < blocks - 1) begin
          add_probe(forward_start + combine_middle(transform), -1, 1'b1,
                    $sformatf("%s: GRID_SUM during inverse transform %0d of block %0d, before the last block", name,
                              transform, block));
        end else begin
          add_probe(forward_start + combine_middle(transform), transform, 1'b1,
                    $sformatf("%s: GRID_SUM during inverse transform %0d of the last block", name, transform));
          if (transform < BINS - 1) begin
            add_probe(forward_start + after_transform(transform), transform + 1, 1'b0,
                      $sformatf("%s: GRID_SUM after inverse transform %0d of the last block", name, transform));
          end
        end
      end
    end
  endtask

  realtime first_block_seen = 0.0;

  task automatic wait_search_end(input realtime timeout, output logic [31:0] status);
    realtime limit;
    realtime step_end;
    logic [31:0] blocks;
    limit = $realtime + timeout;
    while (busy !== 1'b0 && $realtime < limit) begin
      read_status(status);
      if (first_block_seen == 0.0) begin
        reg_read(BLOCK_COUNT, blocks);
        if (blocks != 0) begin
          first_block_seen = $realtime;
        end
      end
      step_end = $realtime + 20000.0;
      while (probe_at.size() != 0 && probe_at[0] < step_end) begin
        take_probe();
      end
      wait_until(step_end);
    end
    if (busy !== 1'b0) begin
      fail($sformatf("search did not end within %0.0f us", timeout / 1000.0));
    end
    if (probe_at.size() != 0) begin
      fail($sformatf("search ended before the probe \"%s\"", probe_what[0]));
      probe_at.delete();
      probe_done.delete();
      probe_writing.delete();
      probe_what.delete();
    end
    read_status(status);
  endtask

  task automatic expect_normal_end(input logic [31:0] status, input string what);
    check_bit({what, ": STATUS.done"}, status[DONE], 1'b1);
    check_bit({what, ": STATUS.error"}, status[ERROR], 1'b0);
    check_bit({what, ": STATUS.busy"}, status[BUSY], 1'b0);
  endtask

  task automatic expect_error_end(input logic [31:0] status, input logic [2:0] cause, input string what);
    check_bit({what, ": STATUS.error"}, status[ERROR], 1'b1);
    check_bit({what, ": STATUS.done"}, status[DONE], 1'b0);
    check_bit({what, ": STATUS.busy"}, status[BUSY], 1'b0);
    check({what, ": STATUS.cause"}, status[5:3], cause);
  endtask

  // a search that ended with an error leaves both results cleared
  task automatic expect_cleared(input string what);
    expect_reg(PEAK, 32'h0, {what, ": PEAK"});
    expect_reg(GRID_SUM, 32'h0, {what, ": GRID_SUM"});
  endtask

  // where the model has no figure: the peak cell is one of the cells summed, and no cell exceeds it
  task automatic expect_sum_within_peak(input string what);
    logic [31:0] peak;
    logic [31:0] sum;
    reg_read(PEAK, peak);
    reg_read(GRID_SUM, sum);
    if (sum < 32'(peak[15:0]) || sum > CELLS * 32'(peak[15:0])) begin
      fail($sformatf("%s: GRID_SUM 0x%08h outside PEAK.value 0x%04h to %0d times that", what, sum, peak[15:0], CELLS));
    end
  endtask

  function automatic realtime search_time(input logic [31:0] search);
    int blocks;
    int stride;
    blocks = (search[7:0] == 0) ? 1 : int'(search[7:0]);
    stride = int'(search[11:8]) + 1;
    return (blocks * stride + 1) * BLOCK_TIME + 2_000_000.0;
  endfunction

  task automatic check_grid_words();
    logic [63:0] data;
    for (int index = 0; index < int'(params[3]); index++) begin
      reg_write(MEM_ADDR, params[5 + index]);
      mem_read(data);
      check($sformatf("grid word %0d (MEM_ADDR 0x%04h)", index, params[5 + index]), data, grid[index]);
    end
  endtask

  // clk_core stops as the last sample of block 0 enters, at edge 20462, and runs again 300 ns later, once
  // the front end has passed that sample on. The START frame runs at 2.5 MHz, and its 40th SCLK edge, 79
  // half periods after it begins, comes 80 ns into the stop. The search then starts as block 0 completes,
  // within the flush that begins the search, and must still take block 0
  task automatic start_as_block_completes();
    wait (edges == 20140);
    #(322 * smp_period + 80.0 - 79 * 200.0);
    spi.half_period = 200.0;
    spi.last_high = 1000.0;
    fork
      reg_write(CTRL, START);
      begin
        wait (edges == 20462);
        #1.0;
        core_running = 1'b0;
        #300.0;
        core_running = 1'b1;
      end
    join
    spi.half_period = 50.0;
    spi.last_high = 0.0;
    check_bit("busy after a START as block 0 completes", busy, 1'b1);
  endtask

  // a whole case from its files, from power-on to the grid check
  bit start_at_block_end = 1'b0;
  bit pause_in_capture = 1'b0;

  task automatic run_case(input string name, output logic [31:0] status);
    logic [31:0] data;
    load_case(name);
    case_samples = 1'b1;
    power_on(1'b1, 1'b0);
    load_replica();
    reg_write(SEARCH, params[0]);
    reg_write(DOPPLER, params[1]);
    reg_write(IRQ_EN, 32'h3);
    check_bit("irq before the search", irq, 1'b0);
    if (start_at_block_end) begin
      smp_running = 1'b1;
      start_as_block_completes();
    end else begin
      start_search();
      smp_running = 1'b1;
    end
    first_block_seen = 0.0;
    add_case_probes(name);
    if (pause_in_capture) begin
      // clk_core stops for 2.5 us in block 0, so the capture finds five samples waiting when it runs again
      #300000.0;
      @(negedge clk_core);
      core_running = 1'b0;
      #2500.0;
      core_running = 1'b1;
    end
    wait_search_end(search_time(params[0]), status);
    expect_normal_end(status, name);
    check_bit("irq at done", irq, 1'b1);
    expect_reg(PEAK, params[2], {name, ": PEAK"});
    expect_reg(GRID_SUM, grid_sums[BINS-1], {name, ": GRID_SUM"});
    expect_reg(START_BLOCK, params[4], {name, ": START_BLOCK"});
    check_grid_words();
    reg_read(BLOCK_COUNT, data);
    if (data < params[4] + 1) begin
      fail($sformatf("%s: BLOCK_COUNT %0d after a search that used block %0d", name, data, params[4]));
    end
    clear_status();
    read_status(data);
    check("STATUS after clearing done", data[7:0], 8'h00);
    #20.0;
    check_bit("irq after clearing done", irq, 1'b0);
  endtask

  // test: workload
  task automatic test_workload();
    logic [31:0] status;
    logic [31:0] cycles;
    run_case("workload", status);
    reg_read(BLOCK_CYCLES, cycles);
    $display("FIGURE block_cycles %0d", cycles[16:0]);
    // 11 forward passes of 1,034, four inverse transforms of 13,422, three
    // cycles to the last grid write, and up to 21 capture bubbles
    if (cycles[16:0] < 65065 || cycles[16:0] > 65086) begin
      fail($sformatf("BLOCK_CYCLES %0d outside 65,065 to 65,086 for four bins", cycles[16:0]));
    end

    // windows for power: both paths on the first block, then capture alone after the search
    $display("FIGURE load_from_ns %0.0f", first_block_seen);
    $display("FIGURE load_to_ns %0.0f", first_block_seen + 550000.0);
    $display("FIGURE idle_from_ns %0.0f", $realtime);
    #200000.0;
    $display("FIGURE idle_to_ns %0.0f", $realtime);
  endtask

  // test: regs
  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] status;
    logic [63:0] word;
    case_samples = 1'b0;
    power_on(1'b0, 1'b1);

    // reset values
    expect_reg(IRQ_EN, 32'h0, "IRQ_EN after reset");
    expect_reg(SEARCH, 32'h0, "SEARCH after reset");
    expect_reg(DOPPLER, 32'h0, "DOPPLER after reset");
    expect_reg(MEM_ADDR, 32'h0, "MEM_ADDR after reset");
    expect_reg(MEM_WDATA_LO, 32'h0, "MEM_WDATA_LO after reset");
    expect_reg(MEM_WDATA_HI, 32'h0, "MEM_WDATA_HI after reset");
    expect_reg(STATUS, 32'h0, "STATUS after reset");
    expect_reg(START_BLOCK, 32'h0, "START_BLOCK after reset");
    expect_reg(PEAK, 32'h0, "PEAK after reset");
    expect_reg(GRID_SUM, 32'h0, "GRID_SUM after reset");

    // read-write registers keep exactly their fields
    // MEM_ADDR goes last, since a write to MEM_WDATA_HI increments it
    reg_write(IRQ_EN, 32'hFFFF_FFFF);
    reg_write(SEARCH, 32'hFFFF_FFFF);
    reg_write(DOPPLER, 32'hFFFF_FFFF);
    reg_write(MEM_WDATA_LO, 32'hFFFF_FFFF);
    reg_write(MEM_WDATA_HI, 32'hFFFF_FFFF);
    reg_write(MEM_ADDR, 32'hFFFF_FFFF);
    expect_reg(IRQ_EN, 32'h0000_0003, "IRQ_EN ones");
    expect_reg(SEARCH, 32'h003F_FFFF, "SEARCH ones");
    expect_reg(DOPPLER, 32'h07FF_07FF, "DOPPLER ones");
    expect_reg(MEM_ADDR, 32'h0000_73FF, "MEM_ADDR ones");
    expect_reg(MEM_WDATA_LO, 32'hFFFF_FFFF, "MEM_WDATA_LO ones");
    expect_reg(MEM_WDATA_HI, 32'hFFFF_FFFF, "MEM_WDATA_HI ones");
    reg_write(IRQ_EN, 32'h5555_5555);
    reg_write(SEARCH, 32'h5A5A_5A5A);
    reg_write(DOPPLER, 32'hA5A5_A5A5);
    reg_write(MEM_WDATA_LO, 32'h1234_5678);
    reg_write(MEM_WDATA_HI, 32'h9ABC_DEF0);
    reg_write(MEM_ADDR, 32'h0000_3155);
    expect_reg(IRQ_EN, 32'h0000_0001, "IRQ_EN pattern");
    expect_reg(SEARCH, 32'h001A_5A5A, "SEARCH pattern");
    expect_reg(DOPPLER, 32'h05A5_05A5, "DOPPLER pattern");
    expect_reg(MEM_ADDR, 32'h0000_3155, "MEM_ADDR pattern");
    expect_reg(MEM_WDATA_LO, 32'h1234_5678, "MEM_WDATA_LO pattern");
    expect_reg(MEM_WDATA_HI, 32'h9ABC_DEF0, "MEM_WDATA_HI pattern");

    // read-only registers ignore writes
    reg_write(ID, 32'h0);
    reg_write(BLOCK_COUNT, 32'hFFFF_FFFF);
    reg_write(START_BLOCK, 32'hFFFF_FFFF);
    reg_write(PEAK, 32'hFFFF_FFFF);
    reg_write(BLOCK_CYCLES, 32'hFFFF_FFFF);
    reg_write(GRID_SUM, 32'hFFFF_FFFF);
    expect_reg(ID, CHIP_ID, "ID after a write");
    expect_reg(START_BLOCK, 32'h0, "START_BLOCK after a write");
    expect_reg(PEAK, 32'h0, "PEAK after a write");
    expect_reg(BLOCK_CYCLES, 32'h0, "BLOCK_CYCLES after a write");
    expect_reg(GRID_SUM, 32'h0, "GRID_SUM after a write");

    // reserved addresses read as zero and ignore writes
    foreach (reserved[index]) begin
      reg_write(reserved[index], 32'hFFFF_FFFF);
      expect_reg(reserved[index], 32'h0, "reserved address");
    end
    expect_reg(SEARCH, 32'h001A_5A5A, "SEARCH after writes to reserved addresses");

    // SCLK high and low for 40 ns each, the shortest that the port allows
    spi.half_period = 40.0;
    reg_write(SEARCH, 32'h0012_3456);
    expect_reg(SEARCH, 32'h0012_3456, "SEARCH with 40 ns SCLK phases");
    expect_reg(ID, CHIP_ID, "ID with 40 ns SCLK phases");
    spi.half_period = 50.0;
    reg_write(SEARCH, 32'h001A_5A5A);

    // a frame cut short writes nothing, and bits past the 48th of a read are low
    spi.write_short(SEARCH, 32'h0000_0001, 39);
    expect_reg(SEARCH, 32'h001A_5A5A, "SEARCH after a frame of 39 bits");
    spi.read_long(SEARCH, 8, data);
    check("SEARCH by a frame of 56 bits", data, 32'h001A_5A5A);
    spi.write_long(DOPPLER, 32'h0246_0135, 8'hFF);
    expect_reg(DOPPLER, 32'h0246_0135, "DOPPLER by a write frame of 48 bits");
    reg_write(SEARCH, 32'h0);
    reg_write(DOPPLER, 32'h0);
    reg_write(IRQ_EN, 32'h0);

    // replica with auto-increment, and both grid macros
    mem_select(REPLICA, 100);
    for (int index = 0; index < 4; index++) begin
      mem_write(pattern(index));
    end
    expect_reg(MEM_ADDR, 32'd104, "MEM_ADDR after four writes");
    mem_select(REPLICA, 100);
    for (int index = 0; index < 4; index++) begin
      mem_read(word);
      check($sformatf("replica word %0d", 100 + index), word & 64'h00FF_FFFF_00FF_FFFF,
            pattern(index) & 64'h00FF_FFFF_00FF_FFFF);
    end
    expect_reg(MEM_ADDR, 32'd104, "MEM_ADDR after four reads");
    for (int macro = 0; macro < GRID_MACROS; macro++) begin
      mem_select(1 + macro, 1000);
      mem_write(pattern(4 + macro));
      mem_write(pattern(6 + macro));
    end
    for (int macro = 0; macro < GRID_MACROS; macro++) begin
      mem_select(1 + macro, 1000);
      mem_read(word);
      check($sformatf("grid macro %0d word 1000", macro), word, pattern(4 + macro));
      mem_read(word);
      check($sformatf("grid macro %0d word 1001", macro), word, pattern(6 + macro));
    end

    // a grid macro beyond the last reads as zero and ignores writes
    mem_select(1 + GRID_MACROS, 7);
    mem_write(pattern(8));
    mem_select(1 + GRID_MACROS, 7);
    mem_read(word);
    check("grid macro that does not exist", word, 64'h0);
    read_status(status);
    check_bit("STATUS.refused after accesses while idle", status[REFUSED], 1'b0);

    // refused while busy, as the search waits for its first block
    mem_select(REPLICA, 200);
    mem_write(pattern(9));
    mem_select(1, 300);
    mem_write(pattern(10));
    start_search();
    mem_select(1, 300);
    mem_read(word);
    check("grid read while busy", word, 64'h0);
    mem_select(REPLICA, 200);
    mem_write(pattern(11));
    mem_select(REPLICA, 200);
    mem_read(word);
    check("replica read while busy", word, 64'h0);
    mem_select(1, 300);
    mem_write(pattern(14));
    read_status(status);
    check_bit("STATUS.refused after accesses while busy", status[REFUSED], 1'b1);
    check_bit("STATUS.busy during a search", status[BUSY], 1'b1);

    // sticky bits clear only with a one
    reg_write(STATUS, 32'hFFFF_FFBF);
    read_status(status);
    check_bit("STATUS.refused after writing zero to it", status[REFUSED], 1'b1);
    reg_write(STATUS, 32'h0000_0040);
    read_status(status);
    check_bit("STATUS.refused after writing one to it", status[REFUSED], 1'b0);
    reg_write(CTRL, START);
    read_status(status);
    check_bit("STATUS.refused after START while busy", status[REFUSED], 1'b1);
    reg_write(IRQ_EN, 32'h2);

    // stop ends the search with an error
    reg_write(CTRL, STOP);
    wait_search_end(200_000.0, status);
    expect_error_end(status, CAUSE_STOP, "search stop");
    expect_cleared("search stop");
    check_bit("irq after an error with IRQ_EN.error", irq, 1'b1);
    reg_write(IRQ_EN, 32'h1);
    #20.0;
    check_bit("irq after an error with IRQ_EN.done alone", irq, 1'b0);
    reg_write(IRQ_EN, 32'h2);
    reg_write(STATUS, 32'h0000_0004);
    read_status(status);
    check_bit("STATUS.error after writing one to it", status[ERROR], 1'b0);
    check_bit("STATUS.refused kept while error clears", status[REFUSED], 1'b1);
    #20.0;
    check_bit("irq after clearing error", irq, 1'b0);
    clear_status();

    // the refused accesses changed nothing
    mem_select(REPLICA, 200);
    mem_read(word);
    check("replica word after a refused write", word & 64'h00FF_FFFF_00FF_FFFF, pattern(9) & 64'h00FF_FFFF_00FF_FFFF);
    mem_select(1, 300);
    mem_read(word);
    check("grid word after a search was stopped", word, pattern(10));

    // STOP while idle has no effect, and STOP with START starts nothing
    reg_write(CTRL, STOP);
    reg_write(CTRL, START | STOP);
    #100.0;
    check_bit("busy after STOP with START", busy, 1'b0);
    read_status(status);
    check("STATUS after STOP while idle", {status[7:6], status[2:0]}, 5'h00);

    // the front-end reset is visible while smp_clk is held
    smp_running = 1'b0;
    reg_write(CTRL, FE_RESET);
    read_status(status);
    check_bit("STATUS.fe_reset with smp_clk held", status[FE_RESETTING], 1'b1);
    smp_running = 1'b1;
    #1000.0;
    read_status(status);
    check_bit("STATUS.fe_reset once smp_clk runs", status[FE_RESETTING], 1'b0);
    expect_reg(ID, CHIP_ID, "ID after the front-end reset");

    // first accesses after rst_n and trst_n, and the register values that rst_n clears
    reg_write(IRQ_EN, 32'h3);
    chip_reset();
    expect_reg(IRQ_EN, 32'h0, "IRQ_EN after rst_n");

    // a frame that begins after rst_n rises but ahead of the next core edge, before the synchronizer has
    // released, is ignored
    rst_n = 1'b0;
    #200.0;
    @(negedge clk_core);
    #1.0;
    rst_n = 1'b1;
    edges = 0;
    drive_sample();
    #0.5;
    reg_write(IRQ_EN, 32'h3);
    expect_reg(IRQ_EN, 32'h0, "IRQ_EN by a frame begun before the core reset was released");
    tap_reset();
  endtask

  function automatic logic [63:0] pattern(input int index);
    return {32'(index) * 32'h0101_0101 ^ 32'hC3A5_96F0, 32'(index) * 32'h1357_9BDF ^ 32'h5A0F_F0A5};
  endfunction

  // test: resets
  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] status;
    logic [63:0] captured;
    logic [3:0] instruction;
    int seed;
    int first_edge;
    case_samples = 1'b0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // both resets together at their minimum lengths, from the random start state
    rst_n = 1'b0;
    tap.trst_n = 1'b0;
    #100.0;
    tap.trst_n = 1'b1;
    #100.0;
    rst_n = 1'b1;
    edges = 0;
    drive_sample();
    first_access_after_reset();
    @(negedge tck);
    tap.check_idle = 1'b1;
    tap_first_access();
    outputs_known = 1'b1;
    spi.check_idle = 1'b1;
    read_status(status);
    check("STATUS after both resets", status, 32'h0);

    // trst_n alone, in the middle of a BYPASS shift and of an SPI write
    tap.shift_ir(IR_BYPASS, instruction);
    check("IR capture", instruction, 4'b0001);
    reg_write(SEARCH, 32'h0000_0101);
    fork
      reg_write(DOPPLER, 32'h0123_0456);
      begin
        tap.step(1'b1);
        tap.step(1'b0);
        tap.step(1'b0);
        for (int index = 0; index < 12; index++) begin
          tap.cycle(1'b0, 1'b1, 1'b1, captured[index]);
        end
        #10.0;
        tap.trst_n = 1'b0;
        #100.0;
        tap.trst_n = 1'b1;
        tap_first_access();
      end
    join
    expect_reg(DOPPLER, 32'h0123_0456, "DOPPLER written across trst_n");
    expect_reg(SEARCH, 32'h0000_0101, "SEARCH kept across trst_n");

    // rst_n alone, in the middle of an SPI write and of a BYPASS shift, which it leaves alone
    tap.shift_ir(IR_BYPASS, instruction);
    fork
      spi.write(IRQ_EN, 32'h3);
      begin
        #2000.0;
        pulse_rst_n(200.0);
      end
      begin
        tap.shift_dr(24, 64'h00A5_C30F, captured);
        check("BYPASS shift across rst_n", captured[23:0], 24'h4B_861E);
      end
    join
    expect_reg(IRQ_EN, 32'h0, "IRQ_EN after a write cut by rst_n");
    expect_reg(SEARCH, 32'h0, "SEARCH after rst_n");
    expect_reg(DOPPLER, 32'h0, "DOPPLER after rst_n");
    tap.shift_dr(8, 64'h81, captured);
    check("TAP keeps BYPASS across rst_n", captured[7:0], 8'h02);
    chip_reset();

    // front-end reset alone, between samples and SPI traffic
    reg_write(SEARCH, 32'h0000_0100);
    reg_read(BLOCK_COUNT, data);
    reg_write(CTRL, FE_RESET);
    read_status(status);
    check("STATUS after a front-end reset", status, 32'h0);
    expect_reg(SEARCH, 32'h0000_0100, "SEARCH kept across the front-end reset");
    reg_read(BLOCK_COUNT, status);
    if (status != data && status != data + 1) begin
      fail($sformatf("BLOCK_COUNT %0d after a front-end reset, %0d before", status, data));
    end

    // front-end reset and rst_n together: the handshake waits on the held smp_clk when rst_n arrives
    smp_running = 1'b0;
    reg_write(CTRL, FE_RESET);
    read_status(status);
    check_bit("STATUS.fe_reset with smp_clk held", status[FE_RESETTING], 1'b1);
    chip_reset();
    smp_running = 1'b1;
    #1000.0;
    read_status(status);
    check("STATUS after rst_n in a front-end reset", status, 32'h0);

    // rst_n in a memory test: the test ends and the TAP keeps MBIST
    tap.shift_ir(IR_MBIST, instruction);
    #30000.0;
    read_status(status);
    check_bit("STATUS.mbist during the memory test", status[MBIST_HOLD], 1'b1);
    chip_reset();
    tap.shift_dr(24, 64'h1, captured);
    check("TAP keeps MBIST across rst_n: TDI comes out after 12 bits", captured[23:12], 12'h001);
    tap.shift_ir(IR_BYPASS, instruction);
    tap.idle(4);
    #1000.0;
    read_status(status);
    check_bit("STATUS.mbist after the instruction is left", status[MBIST_HOLD], 1'b0);
    chip_reset();

    // in test mode rst_n drives the core reset directly, so a reset while clk_core is stopped must clear a
    // START that the port took just before, in whichever cycle after the 40th SCLK edge the clock stopped
    test_mode = 1'b1;
    for (int step = 0; step < 10; step++) begin
      fork
        reg_write(CTRL, START);
        begin
          #(79 * spi.half_period + core_period * step + 0.5);
          core_running = 1'b0;
        end
      join
      rst_n = 1'b0;
      #200.0;
      rst_n = 1'b1;
      #100.0;
      core_running = 1'b1;
      #1000.0;
      check_bit($sformatf("busy after rst_n with clk_core stopped %0d cycles after a START, in test mode", step), busy, 1'b0);
    end
    test_mode = 1'b0;
    chip_reset();

    // the noise case's replica goes in once the memory test has cleared the macros
    load_case("noise");
    load_replica();
    case_samples = 1'b1;

    // rst_n asserted in each core cycle across one sample-to-core transfer
    first_edge = 12 + ($urandom % 8);
    for (int step = 0; step < 64; step++) begin
      pulse_rst_n(200.0);
      while (edges < first_edge) @(posedge smp_clk);
      #(core_period * step + 0.3);
      pulse_rst_n(200.0);
      read_status(status);
      check($sformatf("STATUS after rst_n at core cycle %0d of a transfer", step), status, 32'h0);
    end
    tap_reset();

    // recovery: the noise case, from the samples after the last release, word for word
    reg_write(SEARCH, params[0]);
    reg_write(DOPPLER, params[1]);
    start_search();
    add_case_probes("search after the resets");
    wait_search_end(search_time(params[0]), status);
    expect_normal_end(status, "search after the resets");
    expect_reg(PEAK, params[2], "PEAK after the resets");
    expect_reg(GRID_SUM, grid_sums[BINS-1], "GRID_SUM after the resets");
    expect_reg(START_BLOCK, params[4], "START_BLOCK after the resets");
    check_grid_words();
  endtask

  // tests: stride4 and ties
  task automatic test_case(input string name);
    logic [31:0] status;
    run_case(name, status);
  endtask

  // test: frontend
  task automatic test_frontend();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] peak;
    int phase;
    realtime normal_period;
    load_case("workload");
    case_samples = 1'b1;
    power_on(1'b1, 1'b1);
    load_replica();
    reg_write(SEARCH, params[0]);
    reg_write(DOPPLER, params[1]);

    // half a block of offset gives the stream before the reset another code phase
    edges = 10230;
    smp_running = 1'b1;
    reg_read(BLOCK_COUNT, data);
    while (data != 1) begin
      #100000.0;
      reg_read(BLOCK_COUNT, data);
    end
    #500000.0;

    // front-end reset mid-block, then START in the next frame
    reg_write(CTRL, FE_RESET);
    edges = 0;
    start_search();
    wait_search_end(search_time(params[0]), status);
    expect_normal_end(status, "search after a front-end reset");
    expect_reg(START_BLOCK, 32'd1, "START_BLOCK after a front-end reset in block 1");
    reg_read(PEAK, peak);
    $display("PEAK 0x%08h after a front-end reset, 0x%08h in the model's alignment", peak, params[2]);
    phase = int'(peak[26:16]);
    check("PEAK bin after a front-end reset", peak[30:28], params[2][30:28]);
    // the first sample after a front-end reset is not tied to an edge, so the peak may move by a phase and lose some
    // power; a block with stale samples before the reset would hold the signal half a block away
    if (phase < int'(params[2][26:16]) - 1 || phase > int'(params[2][26:16]) + 1 || 4 * int'(peak[15:0]) < 3 * int'(params[2][15:0])) begin
      fail($sformatf("PEAK 0x%08h after a front-end reset, expected near 0x%08h", peak, params[2]));
    end
    expect_sum_within_peak("search after a front-end reset");
    clear_status();

    // front-end reset during a search
    start_search();
    #300000.0;
    reg_write(CTRL, FE_RESET);
    wait_search_end(200_000.0, status);
    expect_error_end(status, CAUSE_FE_RESET, "front-end reset during a search");
    expect_cleared("front-end reset during a search");
    clear_status();

    // FIFO overflow: clk_core stops for long enough to fill the FIFO
    start_search();
    #200000.0;
    @(negedge clk_core);
    core_running = 1'b0;
    #10000.0;
    core_running = 1'b1;
    overflow_allowed = 1'b1;
    wait_search_end(200_000.0, status);
    expect_error_end(status, CAUSE_OVERFLOW, "FIFO overflow during a search");
    expect_cleared("FIFO overflow during a search");
    check_bit("STATUS.overflow after the FIFO dropped samples", status[OVERFLOW], 1'b1);
    reg_write(STATUS, 32'h0000_0080);
    overflow_allowed = 1'b0;
    clear_status();
    read_status(status);
    check("STATUS after clearing overflow", {status[9:6], status[2:0]}, 7'h00);

    // overrun: with clk_core at 18 ns a block takes longer than the next block's capture, and SPI waits
    // for the normal clock, since its oversampling needs it
    start_search();
    normal_period = core_period;
    core_period = 18.0;
    for (int wait_step = 0; wait_step < 70 && busy !== 1'b0; wait_step++) begin
      #50000.0;
    end
    core_period = normal_period;
    #1000.0;
    check_bit("busy after an overrun", busy, 1'b0);
    read_status(status);
    expect_error_end(status, CAUSE_OVERRUN, "block completed during processing");
    expect_cleared("block completed during processing");
    clear_status();

    // rst_n mid-block, then START in the first frame after it; every cell of grid_scale 0 saturates
    #300000.0;
    @(negedge clk_core);
    #1.0;
    pulse_rst_n(200.0);
    repeat (2) @(posedge clk_core);
    #0.5;
    start_search();
    wait_search_end(search_time(32'h0), status);
    expect_normal_end(status, "search in the first frame after rst_n");
    expect_reg(START_BLOCK, 32'h0, "START_BLOCK after rst_n");
    expect_reg(PEAK, 32'h0000_FFFF, "PEAK with grid_scale 0");
    expect_sum_within_peak("search with grid_scale 0");

    // stride 12 and phase 12: block 0 is the first whose number is 0 mod 12
    chip_reset();
    reg_write(SEARCH, 32'h0000_CB00);
    start_search();
    wait_search_end(search_time(32'h0), status);
    expect_normal_end(status, "search with stride 12");
    expect_reg(START_BLOCK, 32'h0, "START_BLOCK with stride 12 and phase 12");
    expect_sum_within_peak("search with stride 12");
  endtask

  // test: bist
  task automatic test_bist();
    logic [31:0] status;
    logic [31:0] data;
    logic [63:0] word;
    logic [63:0] captured;
    logic [3:0] instruction;
    realtime normal_period;
    realtime busy_fell;
    case_samples = 1'b0;
    power_on(1'b0, 1'b0);
    reg_write(IRQ_EN, 32'h2);

    // memory test request during a search
    start_search();
    #100000.0;
    normal_period = core_period;
    core_period = 40.0;
    tap.shift_ir(IR_MBIST, instruction);
    busy_fell = $realtime + 4000.0;
    while (busy !== 1'b0 && $realtime < busy_fell) begin
      #1.0;
    end
    check_bit("busy after a memory test request during a search", busy, 1'b0);
    busy_fell = $realtime;

    // the test starts only once the flush has dropped busy, and then takes 4 + 10,240 + 3 core cycles to done,
    // less one for the edge that drops busy. clk_core runs at 40 ns meanwhile, so that a test started early
    // reaches TCK through the done synchronizer before that bound. shift_dr captures 250 ns after it begins
    tap.step(1'b0);
    while ($realtime + 350.0 <= busy_fell + 10246 * core_period) begin
      tap.step(1'b0);
    end
    tap.shift_dr(MACROS + 1, 64'h0, captured);
    check_bit("memory test done within 10,246 core cycles of the end of the search's flush", captured[MACROS], 1'b0);
    do begin
      tap.shift_dr(MACROS + 1, 64'h0, captured);
    end while (captured[MACROS] !== 1'b1 && $realtime < busy_fell + 11000 * core_period);
    $display("memory test during a search: done seen %0.0f core cycles after busy fell", ($realtime - busy_fell) / core_period);
    check("memory test result after a search was ended", captured[MACROS:0], {1'b1, {MACROS{1'b0}}});
    core_period = normal_period;
    #1000.0;
    wait_search_end(200_000.0, status);
    expect_error_end(status, CAUSE_MEMORY_TEST, "memory test request during a search");
    expect_cleared("memory test request during a search");
    check_bit("irq after the memory test error", irq, 1'b1);
    clear_status();

    // host access and START are refused during the test
    read_status(status);
    check_bit("STATUS.mbist during the memory test", status[MBIST_HOLD], 1'b1);
    mem_select(REPLICA, 5);
    mem_read(word);
    check("replica read during the memory test", word, 64'h0);
    reg_write(CTRL, START);
    #100.0;
    check_bit("busy after START during the memory test", busy, 1'b0);
    read_status(status);
    check_bit("STATUS.refused after accesses during the memory test", status[REFUSED], 1'b1);
    check_bit("STATUS.busy after START during the memory test", status[BUSY], 1'b0);
    clear_status();
    tap.shift_ir(IR_IDCODE, instruction);
    #1000.0;
    read_status(status);
    check_bit("STATUS.mbist after the instruction is left", status[MBIST_HOLD], 1'b0);

    // trst_n in each core cycle as the request crosses into clk_core and the test begins; the request
    // rises at the falling TCK edge that ends Update-IR, the ninth of the instruction shift
    for (int step = 0; step < 16; step++) begin
      @(negedge tck);
      #1.0;
      fork
        tap.shift_ir(IR_MBIST, instruction);
        begin
          repeat (9) @(negedge tck);
          #(core_period * step + 1.0);
          tap.trst_n = 1'b0;
          #100.0;
          tap.trst_n = 1'b1;
        end
      join
      tap_first_access();
      #1000.0;
      read_status(status);
      check_bit($sformatf("STATUS.mbist after trst_n %0d core cycles into a memory test request", step), status[MBIST_HOLD], 1'b0);
    end

    // trst_n in the middle of a memory test
    tap.shift_ir(IR_MBIST, instruction);
    #50000.0;
    read_status(status);
    check_bit("STATUS.mbist in the middle of the test", status[MBIST_HOLD], 1'b1);
    tap_reset();
    #1000.0;
    read_status(status);
    check_bit("STATUS.mbist after trst_n", status[MBIST_HOLD], 1'b0);
    mem_select(REPLICA, 5);
    mem_write(pattern(12));
    mem_select(REPLICA, 5);
    mem_read(word);
    check("replica access after trst_n ended the test", word & 64'h00FF_FFFF_00FF_FFFF, pattern(12) & 64'h00FF_FFFF_00FF_FFFF);
    read_status(status);
    check("STATUS after trst_n ended the test", {status[9:6], status[2:0]}, 7'h00);

    // a search that passes, with SEARCH.blocks of 0 taken as one block and the largest grid_scale
    reg_read(BLOCK_COUNT, data);
    reg_write(SEARCH, 32'h003F_0000);
    start_search();
    wait_search_end(search_time(32'h0), status);
    expect_normal_end(status, "search after trst_n in a memory test");
    expect_sum_within_peak("search after trst_n in a memory test");
    reg_read(START_BLOCK, status);
    if (status < data || status > data + 1) begin
      fail($sformatf("START_BLOCK %0d, expected %0d", status, data));
    end
  endtask

  task automatic wait_mbist_done(output logic [63:0] captured);
    realtime limit;
    limit = $realtime + 300_000.0;
    do begin
      #20000.0;
      tap.shift_dr(MACROS + 1, 64'h0, captured);
    end while (captured[MACROS] !== 1'b1 && $realtime < limit);
    if (captured[MACROS] !== 1'b1) begin
      fail("memory test not done within 300 us");
    end
  endtask

  // test: mbist
  task automatic test_mbist();
    logic [31:0] status;
    logic [63:0] captured;
    logic [63:0] word;
    logic [63:0] compacted;
    logic [63:0] grid_compacted [2];
    logic [3:0] instruction;
    realtime started;
    case_samples = 1'b0;
    power_on(1'b0, 1'b0);
    tone_samples = 1'b1;

    // IDCODE and BYPASS
    tap.shift_ir(IR_BYPASS, instruction);
    check("IR capture", instruction, 4'b0001);
    tap.shift_dr(16, 64'hB38F, captured);
    check("BYPASS", captured[15:0], 16'h671E);
    tap.shift_ir(4'b0101, instruction);
    tap.shift_dr(16, 64'h4C70, captured);
    check("unused instruction 0101 selects BYPASS", captured[15:0], 16'h98E0);
    tap.shift_ir(4'b0000, instruction);
    tap.shift_dr(8, 64'hFF, captured);
    check("unused instruction 0000 selects BYPASS", captured[7:0], 8'hFE);
    tap.shift_ir(IR_IDCODE, instruction);
    tap.shift_dr(40, 64'hA5, captured);
    check("IDCODE", captured[31:0], IDCODE_VALUE);
    check("TDI after IDCODE", captured[39:32], 8'hA5);
    tap.shift_dr_paused(40, 64'h3C, 13, captured);
    check("IDCODE across Pause-DR", captured[39:0], {8'h3C, IDCODE_VALUE});
    tap.shift_ir(IR_BYPASS, instruction);
    tap.reset_by_tms();
    tap.shift_dr(32, 64'h0, captured);
    check("IDCODE after five TCK cycles with TMS high", captured[31:0], IDCODE_VALUE);

    // Pause-IR within and after an instruction shift, and scans that skip the shift state
    tap.shift_ir_paused(IR_BYPASS, 2, instruction);
    check("IR capture across Pause-IR", instruction, 4'b0001);
    tap.shift_dr(8, 64'h5A, captured);
    check("BYPASS after an instruction shift across Pause-IR", captured[7:0], 8'hB4);
    tap.scan_without_shift(1'b1);
    tap.shift_dr(32, 64'h0, captured);
    check("IDCODE after an instruction scan that updates the captured 0001", captured[31:0], IDCODE_VALUE);
    tap.scan_without_shift(1'b0);
    tap.shift_dr(32, 64'h0, captured);
    check("IDCODE after a data scan without Shift-DR", captured[31:0], IDCODE_VALUE);

    // memory test, passing, over replica words that are not zero
    mem_select(REPLICA, 0);
    mem_write(pattern(15));
    mem_select(REPLICA, 777);
    mem_write(pattern(16));
    tap.shift_ir(IR_MBIST, instruction);
    started = $realtime;
    #1000.0;
    read_status(status);
    check_bit("STATUS.mbist during the memory test", status[MBIST_HOLD], 1'b1);
    tap.shift_dr(MACROS + 1, 64'h0, captured);
    check_bit("memory test done right after the request", captured[MACROS], 1'b0);
    mem_select(REPLICA, 0);
    mem_write(pattern(13));
    read_status(status);
    check_bit("STATUS.refused after a replica write during the test", status[REFUSED], 1'b1);
    clear_status();
    wait_mbist_done(captured);
    check("memory test result", captured[MACROS:0], {1'b1, {MACROS{1'b0}}});

    // March C- takes ten accesses a word, about 10,300 cycles, and the result is polled every 22 us
    $display("memory test done within %0.1f us", ($realtime - started) / 1000.0);
    if ($realtime - started < 90000.0 || $realtime - started > 140000.0) begin
      fail($sformatf("memory test done after %0.1f us, expected about 101 us", ($realtime - started) / 1000.0));
    end
    tap.shift_dr(MACROS + 1, 64'h0, captured);
    check("memory test result read twice", captured[MACROS:0], {1'b1, {MACROS{1'b0}}});
    tap.shift_ir(IR_IDCODE, instruction);
    #1000.0;
    read_status(status);
    check("STATUS after the memory test", status[9:0], 10'h000);

    // March C- ends on zeros, so a search with the cleared replica gives an empty grid. The tone at smp_i
    // raises each path's exponent above 8, so grid_scale 0 asks for a left shift of more than 16 bits,
    // which must still leave zero power at zero
    mem_select(REPLICA, 0);
    mem_read(word);
    check("replica word 0 after the memory test", word, 64'h0);
    mem_select(REPLICA, 777);
    mem_read(word);
    check("replica word 777 after the memory test", word, 64'h0);
    reg_write(SEARCH, 32'h0000_0001);
    start_search();
    wait_search_end(search_time(32'h1), status);
    expect_normal_end(status, "search after the memory test");
    expect_reg(PEAK, 32'h0, "PEAK with a cleared replica");
    expect_reg(GRID_SUM, 32'h0, "GRID_SUM with a cleared replica");
    mem_select(2, 512);
    mem_read(word);
    check("grid word with a cleared replica", word, 64'h0);

    // one replica bin gives every code phase the same nonzero power, which the same shift saturates
    mem_select(REPLICA, 0);
    mem_write(64'h0000_0000_0000_07FF);
    start_search();
    wait_search_end(search_time(32'h1), status);
    expect_normal_end(status, "search with one replica bin");
    expect_reg(PEAK, 32'h0000_FFFF, "PEAK with one replica bin");
    expect_reg(GRID_SUM, CELLS * 32'd65535, "GRID_SUM with every cell saturated");
    mem_select(1, 700);
    mem_read(word);
    check("grid word with one replica bin", word, 64'hFFFF_FFFF_FFFF_FFFF);

    // with test_mode high every wrapper compares the compaction of its inputs in place of the macro's
    // word, so the memory test fails every macro
    test_mode = 1'b1;
    chip_reset();
    mem_select(REPLICA, 5);
    mem_read(word);
    tap.shift_ir(IR_MBIST, instruction);
    wait_mbist_done(captured);
    check("memory test result with test_mode high", captured[MACROS:0], {1'b1, {MACROS{1'b1}}});
    tap.shift_ir(IR_IDCODE, instruction);

    // bits 13 and 14 of the replica's compaction fold BIST enable and BIST MEN with write data and mask
    // bits that the test leaves alone, and the test ends with both enables low, as before it
    #1000.0;
    mem_select(REPLICA, 5);
    mem_read(compacted);
    check("replica compaction bits 14:13 with test_mode high, after the memory test as before it",
          compacted[14:13], word[14:13]);

    // both grid macros take write data, mask and address from the combine unit, so a read of one word
    // from each gives the same compaction
    mem_select(1, 5);
    mem_read(grid_compacted[0]);
    mem_select(2, 5);
    mem_read(grid_compacted[1]);
    check("grid macro 1 compaction with test_mode high, against grid macro 0", grid_compacted[1], grid_compacted[0]);
    test_mode = 1'b0;
    chip_reset();
  endtask

  // test: mbist_fault, with the faulty macro models of the fault bench
  task automatic test_mbist_fault();
    logic [31:0] status;
    logic [63:0] captured;
    logic [3:0] instruction;
    case_samples = 1'b0;
    power_on(1'b0, 1'b0);
    for (int round = 0; round < 2; round++) begin
      tap.shift_ir(IR_MBIST, instruction);
      wait_mbist_done(captured);
      check($sformatf("memory test result with faults in u_cap_l, u_bank0_u and u_grid1, round %0d", round),
            captured[MACROS:0], {1'b1, 11'b100_0000_0110});
      tap.shift_ir(IR_BYPASS, instruction);
      #1000.0;
      read_status(status);
      check_bit("STATUS.mbist after the instruction is left", status[MBIST_HOLD], 1'b0);
    end
  endtask

  // a running sum with every cell at one value: a whole number of pair writes past the bins written
  task automatic check_pair_sum(input string what, input logic [31:0] data, input logic [31:0] value, input int done);
    logic [31:0] written;
    written = 32'(2 * 1024 * done) * value;
    if (data <= written || data >= written + 32'd2048 * value || (data - written) % (2 * value) != 0) begin
      fail($sformatf("%s: 0x%08h is not %0d plus a number of writes of two cells of %0d, short of the bin", what, data,
                     written, value));
    end
  endtask

  // The request rises at the falling TCK edge that ends Update-IR, 900 ns into the instruction shift, and
  // ends the search a few core cycles later. A read that begins 225 ns into the shift takes STATUS near the
  // middle of the 16-cycle flush that follows, before the error is reported. Reads begun 150 to 300 ns in
  // all fall inside it
  task automatic request_with_status_read(output logic [31:0] status);
    logic [3:0] instruction;
    @(negedge tck);
    fork
      tap.shift_ir(IR_MBIST, instruction);
      begin
        #225.0;
        read_status(status);
      end
    join
  endtask

  // test: grid_sum
  localparam logic [31:0] TONE_SEARCH = 32'h001F_0001;
  localparam logic [31:0] SATURATED = 32'd65535;

  task automatic test_grid_sum();
    logic [31:0] status;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] peak;
    logic [31:0] during [BINS];
    logic [31:0] after [BINS-1];
    logic [63:0] word;
    logic [63:0] captured;
    logic [3:0] instruction;
    realtime forward_start;
    realtime fe_reset_sent;
    case_samples = 1'b0;
    tone_samples = 1'b1;
    power_on(1'b1, 1'b0);

    // the memory test leaves zeros in every macro, so that one replica word gives a replica of one bin
    tap.shift_ir(IR_MBIST, instruction);
    wait_mbist_done(captured);
    check("memory test result", captured[MACROS:0], {1'b1, {MACROS{1'b0}}});
    tap.shift_ir(IR_IDCODE, instruction);
    mem_select(REPLICA, 0);
    mem_write(64'h0000_0000_0000_07FF);
    reg_write(SEARCH, TONE_SEARCH);

    // with the tone at DC and all four bins at offset 0, every cell of the grid holds one value. SEARCH is
    // rewritten once the search has started, with a grid_scale that would saturate every cell
    start_search();
    reg_write(SEARCH, 32'h0000_0003);
    smp_running = 1'b1;
    forward_start = block_end_time(0);
    for (int transform = 0; transform < BINS; transform++) begin
      read_at(forward_start + combine_middle(transform), GRID_SUM, during[transform]);
      check_bit($sformatf("busy during inverse transform %0d", transform), busy, 1'b1);
      if (transform < BINS - 1) begin
        read_at(forward_start + after_transform(transform), GRID_SUM, after[transform]);
        check_bit($sformatf("busy after inverse transform %0d", transform), busy, 1'b1);
      end
    end
    wait_search_end(search_time(TONE_SEARCH), status);
    expect_normal_end(status, "search of the tone");
    mem_select(1, 0);
    mem_read(word);
    value = 32'(word[15:0]);
    check("grid macro 0 word 0, all four cells alike", word, {4{word[15:0]}});
    mem_select(2, 700);
    mem_read(word);
    check("grid macro 1 word 700, as macro 0", word, {4{value[15:0]}});
    $display("search of the tone: every cell %0d", value);
    if (value == 0 || value == SATURATED) begin
      fail($sformatf("search of the tone: cells of %0d, where the run needs a value between 0 and 65,535", value));
    end

    // the running sum during each inverse transform and between them, then the sum of all cells
    for (int transform = 0; transform < BINS; transform++) begin
      check_pair_sum($sformatf("GRID_SUM during inverse transform %0d", transform), during[transform], value, transform);
      if (transform < BINS - 1) begin
        check($sformatf("GRID_SUM after inverse transform %0d", transform), after[transform],
              32'(2 * 1024 * (transform + 1)) * value);
      end
    end
    expect_reg(GRID_SUM, CELLS * value, "GRID_SUM after the search of the tone");
    expect_reg(PEAK, value, "PEAK after the search of the tone");

    // writes to it, STOP and host writes to the grid leave it alone while no search runs
    reg_write(GRID_SUM, 32'hFFFF_FFFF);
    reg_write(GRID_SUM, 32'h0);
    reg_write(CTRL, STOP);
    mem_select(1, 5);
    mem_write(pattern(3));
    expect_reg(GRID_SUM, CELLS * value, "GRID_SUM after writes to it, STOP and a grid write while idle");
    clear_status();

    // so do a memory test, which clears the grid, and a front-end reset. The front-end reset restarts
    // the blocks, so the next ones end a whole number of blocks after it
    tap.shift_ir(IR_MBIST, instruction);
    wait_mbist_done(captured);
    check("memory test result while idle", captured[MACROS:0], {1'b1, {MACROS{1'b0}}});
    tap.shift_ir(IR_IDCODE, instruction);
    #1000.0;
    expect_reg(GRID_SUM, CELLS * value, "GRID_SUM after a memory test while idle");
    expect_reg(PEAK, value, "PEAK after a memory test while idle");
    reg_write(CTRL, FE_RESET);
    fe_reset_sent = $realtime;
    expect_reg(GRID_SUM, CELLS * value, "GRID_SUM after a front-end reset while idle");
    expect_reg(PEAK, value, "PEAK after a front-end reset while idle");
    mem_select(REPLICA, 0);
    mem_write(64'h0000_0000_0000_07FF);

    // the flush that starts a search clears it. The tone now meets the mixers at another phase, so from here
    // on the cells are known only where they saturate
    reg_write(SEARCH, 32'h0000_0001);
    start_search();
    expect_reg(GRID_SUM, 32'h0, "GRID_SUM once the next search has started");
    expect_reg(PEAK, 32'h0, "PEAK once the next search has started");

    // STOP in the middle of the writes of the last block's third inverse transform, with grid_scale 0, which
    // saturates every cell
    forward_start = fe_reset_sent + 20460 * smp_period;
    read_at(forward_start + after_transform(1), GRID_SUM, data);
    check("GRID_SUM with saturated cells after inverse transform 1", data, 32'(2 * 1024 * 2) * SATURATED);
    // the peak is at phase 0 of the lower of the two bins written, whichever they are
    reg_read(PEAK, peak);
    check("PEAK value and phase with saturated cells after inverse transform 1", {peak[26:16], peak[15:0]},
          {11'd0, SATURATED[15:0]});
    read_at(forward_start + combine_middle(2) - 5000.0, GRID_SUM, data);
    check_pair_sum("GRID_SUM with saturated cells during inverse transform 2", data, SATURATED, 2);
    reg_write(CTRL, STOP);
    wait_search_end(200_000.0, status);
    expect_error_end(status, CAUSE_STOP, "STOP in the last block");
    expect_cleared("STOP in the last block");
    clear_status();

    // front-end reset in the middle of the writes of the fourth inverse transform
    start_search();
    forward_start = fe_reset_sent + 2 * 20460 * smp_period;
    read_at(forward_start + combine_middle(3) - 5000.0, GRID_SUM, data);
    check_pair_sum("GRID_SUM with saturated cells during inverse transform 3", data, SATURATED, 3);
    reg_write(CTRL, FE_RESET);
    fe_reset_sent = $realtime;
    wait_search_end(200_000.0, status);
    expect_error_end(status, CAUSE_FE_RESET, "front-end reset in the last block");
    expect_cleared("front-end reset in the last block");
    clear_status();

    // memory test in the middle of the writes of the first inverse transform
    start_search();
    forward_start = fe_reset_sent + 20460 * smp_period;
    read_at(forward_start + combine_middle(0) - 5000.0, GRID_SUM, data);
    check_pair_sum("GRID_SUM with saturated cells during inverse transform 0", data, SATURATED, 0);
    request_with_status_read(status);
    check("STATUS in the flush of a memory test request, busy, mbist and the cause of the last error",
          {status[MBIST_HOLD], status[5:3], status[BUSY]}, {1'b1, CAUSE_FE_RESET, 1'b1});
    wait_search_end(200_000.0, status);
    expect_error_end(status, CAUSE_MEMORY_TEST, "memory test in the last block");
    check_bit("STATUS.mbist after a memory test request in the last block", status[MBIST_HOLD], 1'b1);
    expect_cleared("memory test in the last block, during the test");
    wait_mbist_done(captured);
    check("memory test result after a search was ended", captured[MACROS:0], {1'b1, {MACROS{1'b0}}});
    tap.shift_ir(IR_IDCODE, instruction);
    #1000.0;
    expect_cleared("memory test in the last block, after the test");
    clear_status();
    read_status(status);
    check("STATUS after the memory test", {status[9:6], status[2:0]}, 7'h00);
  endtask

  // test: stop_at_end
  // Every attempt resets the chip at the same phase of clk_core against smp_clk, so its block and the
  // processing repeat to the picosecond, and a STOP frame then lands in a chosen core cycle near the end
  longint core_ps;
  longint repeat_ps;
  longint attempt_origin;
  longint end_ps;
  logic [31:0] calibrated_cycles;

  function automatic longint to_ps(input realtime moment);
    return longint'(moment * 1000.0);
  endfunction

  task automatic wait_ps(input longint moment);
    longint now;
    now = to_ps($realtime);
    if (moment > now) begin
      #(real'(moment - now) / 1000.0);
    end
  endtask

  function automatic longint common_period(input longint first, input longint second);
    longint a;
    longint b;
    longint rest;
    a = first;
    b = second;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return first / a * second;
  endfunction

  // attempts begin a whole number of both clock periods after the origin
  task automatic measure_repeat();
    realtime moment;
    @(posedge clk_core);
    moment = $realtime;
    @(posedge clk_core);
    core_ps = to_ps($realtime - moment);
    @(posedge smp_clk);
    moment = $realtime;
    @(posedge smp_clk);
    repeat_ps = common_period(core_ps, to_ps($realtime - moment));
    @(posedge clk_core);
    attempt_origin = to_ps($realtime);
  endtask

  // STOP, when sent, has its 40th SCLK edge half a core cycle after the calibrated end plus offset cycles
  task automatic stop_attempt(input bit send_stop, input int offset, output bit stopped);
    longint start;
    logic [31:0] earlier_cycles;
    logic [31:0] status;
    logic [31:0] cycles;
    longint fell;
    start = to_ps($realtime);
    start = attempt_origin + (start - attempt_origin + repeat_ps - 1) / repeat_ps * repeat_ps;
    wait_ps(start);
    #2.0;
    pulse_rst_n(300.0);
    #2000.0;
    reg_read(BLOCK_CYCLES, earlier_cycles);
    start_search();
    fork
      if (send_stop) begin
        wait_ps(start + end_ps + longint'(offset) * core_ps + core_ps / 2 - to_ps(79 * spi.half_period));
        reg_write(CTRL, STOP);
      end
      begin
        wait (busy !== 1'b1);
        fell = to_ps($realtime) - start;
      end
    join
    read_status(status);
    reg_read(BLOCK_CYCLES, cycles);
    stopped = status[ERROR];
    if (!send_stop) begin
      end_ps = fell;
      calibrated_cycles = cycles;
      expect_normal_end(status, "search without STOP");
      if (cycles == earlier_cycles) begin
        fail($sformatf("BLOCK_CYCLES %0d after the search, as before it", cycles));
      end
    end else if (stopped) begin
      expect_error_end(status, CAUSE_STOP, $sformatf("STOP at offset %0d", offset));
      check($sformatf("BLOCK_CYCLES after STOP at offset %0d ended the search", offset), cycles, earlier_cycles);
    end else begin
      expect_normal_end(status, $sformatf("STOP at offset %0d", offset));
      check($sformatf("BLOCK_CYCLES of a search that ended before STOP at offset %0d", offset), cycles,
            calibrated_cycles);
      if (fell != end_ps) begin
        fail($sformatf("busy fell %0d ps after the attempt began, and %0d ps in the first", fell, end_ps));
      end
    end
  endtask

  // The last core cycle in which STOP still ends the search with an error is the one that ends its
  // processing, after the last grid write; one cycle later the search has ended normally. A search for
  // that boundary over single core cycles therefore tries STOP in exactly that cycle
  task automatic test_stop_at_end();
    int early;
    int late;
    int middle;
    bit stopped;
    bit early_tried;
    bit late_tried;
    tone_samples = 1'b1;
    power_on(1'b0, 1'b0);
    measure_repeat();

    stop_attempt(1'b0, 0, stopped);
    early = -12;
    late = 4;
    early_tried = 1'b0;
    late_tried = 1'b0;
    while (late - early > 1) begin
      middle = (early + late) / 2;
      stop_attempt(1'b1, middle, stopped);
      if (stopped) begin
        early = middle;
        early_tried = 1'b1;
      end else begin
        late = middle;
        late_tried = 1'b1;
      end
    end
    if (!early_tried) begin
      stop_attempt(1'b1, early, stopped);
      check_bit($sformatf("STOP at offset %0d ends the search with an error", early), stopped, 1'b1);
    end
    if (!late_tried) begin
      stop_attempt(1'b1, late, stopped);
      check_bit($sformatf("STOP at offset %0d finds the search ended", late), stopped, 1'b0);
    end
    $display("stop at end: STOP at offset %0d is the last to end the search with an error, block cycles %0d",
             early, calibrated_cycles[16:0]);
  endtask

  // busy pin edges
  realtime busy_rise_time = 0.0;
  realtime busy_fall_time = 0.0;

  always @(posedge busy) begin
    busy_rise_time = $realtime;
  end

  always @(negedge busy) begin
    busy_fall_time = $realtime;
  end

  // clk_core and TCK edges, to place TAP events at a chosen phase of clk_core
  realtime core_edge = 0.0;
  realtime core_cycle = 0.0;
  realtime tck_edge = 0.0;

  task automatic measure_phases();
    realtime moment;
    @(posedge clk_core);
    moment = $realtime;
    @(posedge clk_core);
    core_cycle = $realtime - moment;
    core_edge = $realtime;
    @(negedge tck);
    tck_edge = $realtime;
  endtask

  // Each TCK period moves the falling edge by 2.24 ns against clk_core, and the phases repeat on a 16 ps grid
  // after 611 periods, so a window of 0.5 ns is met within that many edges
  function automatic realtime tck_fall_at_phase(input realtime earliest, input realtime phase);
    realtime period;
    realtime moment;
    realtime offset;
    period = 2.0 * tap.half_period;
    moment = tck_edge + $ceil((earliest - tck_edge) / period) * period;
    for (int tries = 0; tries < 700; tries++) begin
      offset = moment - core_edge - $floor((moment - core_edge) / core_cycle) * core_cycle;
      if (offset >= phase && offset < phase + 0.5) begin
        break;
      end
      moment += period;
    end
    return moment;
  endfunction

  task automatic stop_search(input string what);
    logic [31:0] status;
    reg_write(CTRL, STOP);
    #1000.0;
    read_status(status);
    expect_error_end(status, CAUSE_STOP, what);
    clear_status();
  endtask

  // test: start_vs_mbist
  localparam logic [31:0] ONE_BLOCK_SEARCH = 32'h001E_0001;

  // A START written just before the memory test request either starts a search, which the request then ends
  // with cause 4, or is refused. The 40th SCLK edge of the START frame comes 10 to 32 ns ahead of the falling
  // TCK edge of Update-IR, with that edge at three phases of clk_core
  task automatic test_start_vs_mbist();
    realtime phases [3] = '{1.0, 4.3, 7.6};
    logic [31:0] status;
    logic [3:0] instruction;
    realtime update;
    realtime attempt;
    realtime judged;
    string what;
    bit started;
    int refused;
    int ended;
    case_samples = 1'b0;
    power_on(1'b0, 1'b0);
    measure_phases();
    reg_write(SEARCH, ONE_BLOCK_SEARCH);
    refused = 0;
    ended = 0;
    foreach (phases[index]) begin
      for (int offset = 10; offset <= 32; offset += 2) begin
        what = $sformatf("START %0d ns ahead of Update-IR of MBIST, %0.1f ns after a core edge", offset, phases[index]);

        // the 40th SCLK edge comes 79 half periods into the write frame, and Update-IR falls 900 ns into the
        // instruction scan
        update = tck_fall_at_phase($realtime + 79 * spi.half_period + 1000.0, phases[index]);
        attempt = $realtime;
        fork
          begin
            wait_until(update - offset - 79 * spi.half_period);
            reg_write(CTRL, START);
          end
          begin
            wait_until(update - 901.0);
            @(negedge tck);
            tap.shift_ir(IR_MBIST, instruction);
          end
        join
        #1000.0;
        read_status(status);
        judged = $realtime;
        started = busy_rise_time > attempt;
        check_bit({what, ": STATUS.mbist"}, status[MBIST_HOLD], 1'b1);
        if (status[REFUSED] && !started && status[2:0] == 3'b000) begin
          refused++;
        end else if (!status[REFUSED] && started && status[2:0] == 3'b100 && status[5:3] == CAUSE_MEMORY_TEST) begin
          ended++;
        end else begin
          fail($sformatf("%s: STATUS 0x%03h and busy %s, neither refused nor a search ended with cause 4", what,
                         status[9:0], started ? "rose" : "never rose"));
        end

        // Update-IR of IDCODE ends the test, and a refused START stays ignored
        tap.shift_ir(IR_IDCODE, instruction);
        #1000.0;
        check_bit({what, ": busy rose after the memory test request"}, busy_rise_time > judged, 1'b0);
        clear_status();
        read_status(status);
        check({what, ": STATUS once cleared"}, {status[9:6], status[2:0]}, 7'h00);
      end
    end
    $display("START against the memory test request: %0d refused, %0d ended with cause 4", refused, ended);

    start_search();
    stop_search("search after the memory test requests");
  endtask

  // test: status_end
  task automatic test_status_end();
    status_end_by_request();
    status_end_normal();
  endtask

  // Update-IR falls at one phase of clk_core in every attempt, so busy falls the same number of core cycles
  // after it. STATUS reads a third of a core cycle apart then take the register in every cycle around that fall
  task automatic status_end_by_request();
    logic [31:0] status;
    logic [3:0] instruction;
    realtime update;
    realtime delay;
    realtime moment;
    realtime last_busy;
    bit previous_busy;
    bit bracketed;
    string what;
    case_samples = 1'b0;
    power_on(1'b0, 1'b0);
    measure_phases();
    reg_write(SEARCH, ONE_BLOCK_SEARCH);
    delay = 0.0;
    last_busy = 0.0;
    previous_busy = 1'b0;
    bracketed = 1'b0;
    for (int step = -1; step < 22; step++) begin
      // STOP leaves cause 1, so a read shows whether the cause of the next end has been loaded
      start_search();
      stop_search("STOP ahead of a memory test request");

      // the first attempt reads late and measures the fall of busy after Update-IR
      start_search();
      update = tck_fall_at_phase($realtime + 2000.0, 3.0);
      if (step < 0) begin
        moment = update + 2000.0;
      end else begin
        moment = update + delay + (step - 18 + 0.5) * core_cycle / 3.0;
      end
      fork
        begin
          wait_until(update - 901.0);
          @(negedge tck);
          tap.shift_ir(IR_MBIST, instruction);
        end
        read_at(moment, STATUS, status);
      join
      #1000.0;
      check_bit("busy after a memory test request during a search", busy, 1'b0);
      if (step < 0) begin
        delay = busy_fall_time - update;
        $display("memory test request: busy fell %0.3f ns after Update-IR", delay);
      end else begin
        what = $sformatf("STATUS read with its eighth SCLK edge %0.3f ns from the fall of busy",
                         moment - busy_fall_time);
        if (busy_fall_time - update < delay - 0.6 || busy_fall_time - update > delay + 0.6) begin
          fail($sformatf("%s: busy fell %0.3f ns after Update-IR, and %0.3f ns in the first attempt", what,
                         busy_fall_time - update, delay));
        end
        if (status[BUSY]) begin
          check({what, ": busy, done and error"}, status[2:0], 3'b001);
          last_busy = moment - busy_fall_time;
        end else begin
          check({what, ": cause, error, done and busy"}, {status[5:3], status[2:0]}, {CAUSE_MEMORY_TEST, 3'b100});
          if (previous_busy) begin
            bracketed = 1'b1;
            $display("memory test request: STATUS 0x%03h with busy clear, read %0.3f ns after one with busy set",
                     status[9:0], moment - busy_fall_time - last_busy);
          end
        end
        previous_busy = status[BUSY];
      end
      tap.shift_ir(IR_IDCODE, instruction);
      #1000.0;
      clear_status();
    end
    if (!bracketed) begin
      fail("memory test request: no STATUS read with busy clear followed one with busy set");
    end
  endtask

  // One search from rst_n, repeated to the picosecond. A STATUS read, when placed, has its eighth SCLK edge
  // half a core cycle after the first attempt's fall of busy plus offset core cycles
  task automatic status_attempt(input bit place_read, input int offset, output logic [31:0] status);
    longint start;
    longint fell;
    logic [31:0] ending;
    status = 32'h0;
    start = to_ps($realtime);
    start = attempt_origin + (start - attempt_origin + repeat_ps - 1) / repeat_ps * repeat_ps;
    wait_ps(start);
    #2.0;
    pulse_rst_n(300.0);
    #2000.0;
    start_search();
    fork
      if (place_read) begin
        wait_ps(start + end_ps + longint'(offset) * core_ps + core_ps / 2 - to_ps(15 * spi.half_period));
        reg_read(STATUS, status);
      end
      begin
        wait (busy !== 1'b1);
        fell = to_ps($realtime) - start;
      end
    join
    read_status(ending);
    expect_normal_end(ending, $sformatf("search of attempt %0d", offset));
    if (!place_read) begin
      end_ps = fell;
    end else if (fell != end_ps) begin
      fail($sformatf("busy fell %0d ps after the attempt began, and %0d ps in the first", fell, end_ps));
    end
  endtask

  // reads a whole core cycle apart, from one that shows busy to the next that does not
  task automatic status_end_normal();
    logic [31:0] status;
    int offset;
    int busy_offset;
    int ended_offset;
    case_samples = 1'b0;
    tone_samples = 1'b1;
    power_on(1'b0, 1'b0);
    measure_repeat();
    status_attempt(1'b0, 0, status);
    busy_offset = -100;
    ended_offset = 100;
    offset = -4;
    for (int attempt = 0; attempt < 8 && ended_offset - busy_offset > 1; attempt++) begin
      status_attempt(1'b1, offset, status);
      if (status[BUSY]) begin
        check($sformatf("STATUS read %0.1f core cycles from the normal end: busy, done and error", offset + 0.5),
              status[2:0], 3'b001);
        busy_offset = offset;
        offset++;
      end else begin
        check($sformatf("STATUS read %0.1f core cycles from the normal end: busy, done and error", offset + 0.5),
              status[2:0], 3'b010);
        ended_offset = offset;
        offset--;
      end
    end
    if (ended_offset - busy_offset != 1) begin
      fail($sformatf("normal end: the reads did not close on the fall of busy (busy at %0d, ended at %0d)", busy_offset,
                     ended_offset));
    end
    $display("normal end: STATUS read %0.1f core cycles from the fall of busy shows busy, and one cycle later the end",
             busy_offset + 0.5);
  endtask

  // test: block_numbering
  localparam logic [31:0] STRIDE4_SEARCH = 32'h0000_0301;

  function automatic int block_now();
    return (edges - 3) / 20460;
  endfunction

  // BLOCK_COUNT before and after a memory test or a FIFO overflow while idle, against the block periods since
  // rst_n, and then a search of stride 4 and phase 0, whose block is found from the time at which busy falls
  task automatic numbering_across(input string name, input bit memory_test);
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] status;
    logic [31:0] first;
    logic [31:0] cycles;
    logic [63:0] captured;
    logic [3:0] instruction;
    int before_block;
    int after_block;
    int expected;
    int taken;
    realtime processing;

    wait_until(block_end_time(block_now()) + 0.2 * BLOCK_TIME);
    before_block = block_now();
    reg_read(BLOCK_COUNT, count_before);
    if (memory_test) begin
      tap.shift_ir(IR_MBIST, instruction);
      check("M4 instruction capture", instruction, 4'b0001);
      tap.idle(1300);
      tap.shift_dr(MACROS + 1, 64'h0, captured);
      check("M6 memory test result", captured[MACROS:0], {1'b1, {MACROS{1'b0}}});
      tap.shift_ir(IR_IDCODE, instruction);
      tap.shift_dr(32, 64'h0, captured);
      check("M7 IDCODE", captured[31:0], IDCODE_VALUE);
    end else begin
      @(negedge clk_core);
      core_running = 1'b0;
      #6000.0;
      core_running = 1'b1;
      overflow_allowed = 1'b1;
      #1000.0;
      read_status(status);
      check_bit("STATUS.overflow after clk_core stopped for 6 us", status[OVERFLOW], 1'b1);
      reg_write(STATUS, 32'h0000_0080);
      overflow_allowed = 1'b0;
    end

    // block periods are counted whole or not, so both reads are the ended or the begun periods at their time
    wait_until(block_end_time(block_now()) + 0.5 * BLOCK_TIME);
    after_block = block_now();
    reg_read(BLOCK_COUNT, count_after);
    $display("%s: BLOCK_COUNT %0d in block period %0d, and %0d in block period %0d", name, count_before,
             before_block, count_after, after_block);
    if (count_after - count_before != after_block - before_block) begin
      fail($sformatf("%s: BLOCK_COUNT went from %0d to %0d while %0d block periods ended", name, count_before,
                     count_after, after_block - before_block));
    end
    if (count_after != after_block && count_after != after_block + 1) begin
      fail($sformatf("%s: BLOCK_COUNT %0d in block period %0d, which has %0d periods ended and %0d begun since rst_n",
                     name, count_after, after_block, after_block, after_block + 1));
    end

    reg_write(SEARCH, STRIDE4_SEARCH);
    start_search();
    expected = (after_block + 3) / 4 * 4;
    wait_search_end(search_time(STRIDE4_SEARCH), status);
    expect_normal_end(status, {name, ": search of stride 4"});
    reg_read(START_BLOCK, first);
    reg_read(BLOCK_CYCLES, cycles);
    processing = busy_fall_time - cycles[16:0] * core_cycle;
    taken = int'($floor((processing - block_end_time(0)) / BLOCK_TIME + 0.5));
    $display("%s: START_BLOCK %0d, and the search processed block period %0d", name, first, taken);
    check({name, ": block period of stride 4 and phase 0 that the search took"}, taken, expected);
    check({name, ": START_BLOCK against the block period that the search took"}, first, taken);
  endtask

  task automatic test_block_numbering();
    case_samples = 1'b0;
    power_on(1'b0, 1'b0);
    measure_phases();
    numbering_across("memory test while idle", 1'b1);
    numbering_across("FIFO overflow while idle", 1'b0);
  endtask

  // test: mbist_reset
  // rst_n falls 2 to 198 ns ahead of the rising TCK edge of Capture-DR while MBIST stays the instruction
  task automatic capture_across_reset(input string mode, input logic [MACROS:0] report);
    realtime offsets [6] = '{2.0, 30.0, 90.0, 110.0, 160.0, 198.0};
    logic [63:0] captured;
    foreach (offsets[index]) begin
      @(negedge tck);
      fork
        tap.shift_dr(MACROS + 1, 64'h0, captured);
        begin
          #(2.5 * 2.0 * tap.half_period - offsets[index]);
          rst_n = 1'b0;
          #300.0;
          rst_n = 1'b1;
          edges = 0;
        end
      join
      if (captured[MACROS:0] !== report && captured[MACROS:0] !== '0) begin
        fail($sformatf("%s: memory test register 0x%03h captured %0.0f ns after rst_n fell, after the report 0x%03h",
                       mode, captured[MACROS:0], offsets[index], report));
      end

      // the TAP keeps MBIST, so the test runs again after the reset
      wait_mbist_done(captured);
      check($sformatf("%s: memory test result after rst_n", mode), captured[MACROS:0], report);
    end
  endtask

  task automatic test_mbist_reset();
    logic [63:0] captured;
    logic [3:0] instruction;
    case_samples = 1'b0;
    power_on(1'b0, 1'b0);

    // test_mode high and scan_en low, where every fail bit is set
    test_mode = 1'b1;
    chip_reset();
    tap.shift_ir(IR_MBIST, instruction);
    wait_mbist_done(captured);
    check("memory test result with test_mode high", captured[MACROS:0], {1'b1, {MACROS{1'b1}}});
    capture_across_reset("test_mode high", captured[MACROS:0]);
    tap.shift_ir(IR_IDCODE, instruction);
    test_mode = 1'b0;
    chip_reset();

    // functional mode, which tells a reset from the report only where a macro failed
    tap.shift_ir(IR_MBIST, instruction);
    wait_mbist_done(captured);
    if (captured[MACROS-1:0] != '0) begin
      capture_across_reset("functional mode", captured[MACROS:0]);
    end else begin
      $display("functional mode: no macro failed, so a reset during the report is not told from it");
    end
    tap.shift_ir(IR_IDCODE, instruction);
  endtask

  // run
  realtime watchdog = 40_000_000.0;

  task automatic finish();
    if (errors + spi.errors + tap.errors == 0) begin
      $display("test %s: no errors at %0.3f ms", test_name, $realtime / 1e6);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test %s, %0d errors", test_name, errors + spi.errors + tap.errors);
    end
    $finish;
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "regs": test_regs();
      "resets": test_resets();
      "stride4": test_case("stride4");
      "ties": begin
        pause_in_capture = 1'b1;
        test_case("ties");
      end
      "noise": begin
        start_at_block_end = 1'b1;
        test_case("noise");
      end
      "frontend": test_frontend();
      "bist": test_bist();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      "grid_sum": test_grid_sum();
      "stop_at_end": test_stop_at_end();
      "start_vs_mbist": test_start_vs_mbist();
      "status_end": test_status_end();
      "block_numbering": test_block_numbering();
      "mbist_reset": test_mbist_reset();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test may name several tests, separated by commas, which run in turn from power-on in one simulation
  initial begin
    int first;
    string name;
    void'($value$plusargs("test=%s", test_name));
    keep_going = $test$plusargs("keep_going");
    first = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        name = test_name.substr(first, index - 1);
        if (first > 0) begin
          $display("test %s begins at %0.3f ms", name, $realtime / 1e6);
          core_running = 1'b1;
          smp_running = 1'b1;
          test_mode = 1'b0;
          case_samples = 1'b0;
          tone_samples = 1'b0;
          overflow_allowed = 1'b0;
          tap.tms = 1'b1;
        end
        run_test(name);
        first = index + 1;
      end
    end
    finish();
  end

  initial begin
    #(watchdog);
    fail($sformatf("watchdog: test %s still running at %0.1f ms", test_name, $realtime / 1e6));
    finish();
  end

endmodule
