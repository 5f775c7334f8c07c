`timescale 1ns / 1ps

module tb_sequencer;

  parameter int DOPPLER_BINS = 4;

  localparam int FULL_PASS = 14;
  localparam int HALF_PASS = 24;
  localparam int DRAIN = 6;
  localparam int BLOCK_TOTAL = 11 * FULL_PASS + DOPPLER_BINS * (2 * HALF_PASS + 9 * FULL_PASS) + DRAIN + 1;
  localparam int NORMAL_PERIOD = BLOCK_TOTAL + 150;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        start = 1'b0;
  logic        stop = 1'b0;
  logic [7:0]  blocks = 8'd1;
  logic [3:0]  stride = 4'd0;
  logic [3:0]  phase = 4'd0;
  logic [10:0] doppler_base = 11'd0;
  logic [10:0] doppler_step = 11'd0;
  logic        busy;
  logic        done;
  logic        error;
  logic [2:0]  error_cause;
  logic [31:0] start_block;
  logic [16:0] block_cycles;
  logic        block_ready = 1'b0;
  logic [31:0] block_count = 32'd0;
  logic        block_step;
  logic        fe_reset_active = 1'b0;
  logic        fifo_overflow = 1'b0;
  logic        bist_hold = 1'b0;
  logic        quiet;
  logic        flush;
  logic        pass_start;
  logic [2:0]  pass_kind;
  logic [3:0]  pass_index;
  logic [10:0] doppler;
  logic        pass_done = 1'b0;
  logic [2:0]  bin;
  logic        first_block;
  logic        last_block;
  logic        engine_owns;
  logic        combine_idle;
  logic        en_path;
  logic        en_grid;

  sequencer #(
    .DOPPLER_BINS (DOPPLER_BINS)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .start           (start),
    .stop            (stop),
    .blocks          (blocks),
    .stride          (stride),
    .phase           (phase),
    .doppler_base    (doppler_base),
    .doppler_step    (doppler_step),
    .busy            (busy),
    .done            (done),
    .error           (error),
    .error_cause     (error_cause),
    .start_block     (start_block),
    .block_cycles    (block_cycles),
    .block_ready     (block_ready),
    .block_count     (block_count),
    .block_step      (block_step),
    .fe_reset_active (fe_reset_active),
    .fifo_overflow   (fifo_overflow),
    .bist_hold       (bist_hold),
    .quiet           (quiet),
    .flush           (flush),
    .pass_start      (pass_start),
    .pass_kind       (pass_kind),
    .pass_index      (pass_index),
    .doppler         (doppler),
    .pass_done       (pass_done),
    .bin             (bin),
    .first_block     (first_block),
    .last_block      (last_block),
    .engine_owns     (engine_owns),
    .combine_idle    (combine_idle),
    .en_path         (en_path),
    .en_grid         (en_grid)
  );

  always #5 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // the front end's block number moves on at each block end, and block_count follows it one
  // step a cycle from the cycle of the ready pulse on. A lost block ends without a ready pulse,
  // and extra blocks pass at once, as while clk_core stops.
  int  block_period = NORMAL_PERIOD;
  int  block_phase_count = 0;
  bit  blocks_on = 1'b0;
  int  front_number = 0;
  int  lost_blocks = 0;
  int  extra_blocks = 0;
  int  last_ready_cycle = -1;
  int  last_ready_number = -1;

  assign block_step = block_count != 32'(front_number);

  always @(posedge clk) begin
    block_ready <= 1'b0;
    if (!rst_n) begin
      block_count <= 32'd0;
      front_number <= 0;
    end else begin
      if (block_step) begin
        block_count <= block_count + 32'd1;
      end
      if (blocks_on) begin
        if (block_phase_count == block_period - 1) begin
          block_phase_count <= 0;
          front_number <= front_number + 1 + extra_blocks;
          extra_blocks <= 0;
          if (lost_blocks != 0) begin
            lost_blocks <= lost_blocks - 1;
          end else begin
            block_ready <= 1'b1;
          end
        end else begin
          block_phase_count <= block_phase_count + 1;
        end
      end
    end
    if (block_ready && rst_n) begin
      last_ready_cycle <= cycle;
      last_ready_number <= block_count;
    end
  end

  // path model
  int  pass_left = 0;
  bit  pass_active = 1'b0;
  int  last_done_cycle = -10;
  int  expected_pass = 0;
  int  blocks_used [$];
  int  block_start_cycle [$];
  bit  first_seen [$];
  bit  last_seen [$];
  int  drain_left = 0;
  bit  inverse_last = 1'b0;
  int  flush_length = 0;

  function automatic int pass_length(input logic [2:0] kind);
    return (kind == 3'd3 || kind == 3'd5) ? HALF_PASS : FULL_PASS;
  endfunction

  task automatic fail(input string message);
    $display("%0d: FAIL %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk) begin
    pass_done <= 1'b0;
    if (flush || !rst_n) begin
      pass_active <= 1'b0;
      expected_pass <= 0;
    end else if (pass_start) begin
      int kind;
      int index;
      int bin_number;
      int rest;
      if (pass_active) begin
        fail("pass start during a pass");
      end
      if (!en_path || !en_grid) begin
        fail("pass start with a closed gate");
      end
      if (expected_pass == 0) begin
        if (last_done_cycle == cycle - 1 && pass_kind != 3'd0) begin
          fail("block does not begin with forward pass 1");
        end
        blocks_used.push_back(last_ready_number);
        block_start_cycle.push_back(cycle);
        first_seen.push_back(first_block);
        last_seen.push_back(last_block);
      end else if (last_done_cycle != cycle - 1) begin
        fail($sformatf("pass start %0d cycles after pass done", cycle - last_done_cycle));
      end
      if (expected_pass < 11) begin
        kind = (expected_pass == 0) ? 0 : ((expected_pass == 10) ? 2 : 1);
        index = expected_pass + 1;
        bin_number = 0;
      end else begin
        rest = (expected_pass - 11) % 11;
        bin_number = (expected_pass - 11) / 11;
        kind = (rest == 0) ? 3 : ((rest == 10) ? 5 : 4);
        index = rest + 1;
      end
      if (pass_kind != 3'(kind) || pass_index != 4'(index)) begin
        fail($sformatf("pass kind %0d index %0d, expected %0d %0d", pass_kind, pass_index, kind, index));
      end
      if (kind == 3 && doppler != 11'((doppler_base + bin_number * doppler_step) % 2048)) begin
        fail($sformatf("doppler %0d for bin %0d", doppler, bin_number));
      end
      if (kind == 5 && bin != 3'(bin_number)) begin
        fail($sformatf("bin %0d, expected %0d", bin, bin_number));
      end
      inverse_last <= kind == 5;
      expected_pass <= (expected_pass == 11 + 11 * DOPPLER_BINS - 1) ? 0 : expected_pass + 1;
      pass_active <= 1'b1;
      pass_left <= pass_length(pass_kind) - 2;
    end else if (pass_active) begin
      if (!en_path || !en_grid) begin
        fail("gate closed during a pass");
      end
      if (pass_left == 1) begin
        pass_done <= 1'b1;
        pass_active <= 1'b0;
        last_done_cycle <= cycle + 1;
      end
      pass_left <= pass_left - 1;
    end
  end

  // combine model: busy from the combine pass until a few cycles after its end
  always @(posedge clk) begin
    if (flush || !rst_n) begin
      drain_left <= 0;
    end else if (pass_start && pass_kind == 3'd5) begin
      drain_left <= HALF_PASS + DRAIN;
    end else if (drain_left != 0) begin
      drain_left <= drain_left - 1;
      if (!en_grid) begin
        fail("grid gate closed before the combine is idle");
      end
    end
  end

  assign combine_idle = drain_left == 0;

  // flush and gate checks
  int flush_lengths [$];
  bit flush_last = 1'b0;
  int last_flush_end = 0;

  always @(posedge clk) begin
    if (flush_last && !flush) begin
      last_flush_end <= cycle - 1;
    end
  end

  always @(posedge clk) begin
    flush_last <= flush;
    if (flush) begin
      flush_length <= flush_length + 1;
      if (!en_path || !en_grid) begin
        fail("flush with a closed gate");
      end
      if (!busy) begin
        fail("flush while not busy");
      end
    end else if (flush_last) begin
      flush_lengths.push_back(flush_length);
      flush_length <= 0;
    end
    if (en_path && !pass_active && !pass_start && !flush && !pass_done && rst_n) begin
      if (last_done_cycle != cycle - 1) begin
        fail("path gate open while no pass runs");
      end
    end
    if (en_grid && !en_path && combine_idle && !flush && rst_n) begin
      if (last_done_cycle < cycle - HALF_PASS - DRAIN - 2 || !busy) begin
        fail("grid gate open while the combine is idle");
      end
    end
    if (engine_owns != busy) begin
      fail("engine_owns differs from busy");
    end
    if (quiet != !busy) begin
      fail("quiet differs from not busy");
    end
  end

  // end of search
  int done_count = 0;
  int error_count = 0;
  int last_cause = 0;
  int end_cycle = 0;

  always @(posedge clk) begin
    if (done) begin
      done_count++;
      end_cycle = cycle;
    end
    if (error) begin
      error_count++;
      last_cause = error_cause;
      end_cycle = cycle;
    end
  end

  // busy falls in the cycle of the done or error pulse, which the register file shows at once
  logic busy_last = 1'b0;

  always @(posedge clk) begin
    busy_last <= busy;
    if (rst_n && busy_last && !busy && !(done || error)) begin
      fail("busy fell without a done or error pulse");
    end
    if ((done || error) && (busy || !busy_last)) begin
      fail("done or error pulse outside the first cycle of busy low");
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic pulse_stop();
    @(negedge clk);
    stop = 1'b1;
    @(negedge clk);
    stop = 1'b0;
  endtask

  task automatic clear_records();
    blocks_used.delete();
    block_start_cycle.delete();
    first_seen.delete();
    last_seen.delete();
    flush_lengths.delete();
    done_count = 0;
    error_count = 0;
    last_cause = 0;
  endtask

  task automatic wait_idle(input int limit);
    int count;
    count = 0;
    while (busy && count < limit) begin
      @(posedge clk);
      count++;
    end
    if (busy) begin
      fail("search did not end");
    end
    wait_cycles(2);
  endtask

  // expected block numbers of a search started after block number `after`
  task automatic check_blocks(input string name, input int count, input int modulus, input int offset, input int after);
    int expected;
    expected = after + 1;
    while (expected % modulus != offset % modulus) begin
      expected++;
    end
    if (blocks_used.size() != count) begin
      fail($sformatf("%s: %0d blocks used, expected %0d", name, blocks_used.size(), count));
    end
    for (int i = 0; i < blocks_used.size(); i++) begin
      if (blocks_used[i] != expected + i * modulus) begin
        fail($sformatf("%s: block %0d is number %0d, expected %0d", name, i, blocks_used[i], expected + i * modulus));
      end
      if (first_seen[i] != (i == 0) || last_seen[i] != (i == count - 1)) begin
        fail($sformatf("%s: block %0d first %0d last %0d", name, i, first_seen[i], last_seen[i]));
      end
    end
    if (blocks_used.size() != 0 && start_block != 32'(blocks_used[0])) begin
      fail($sformatf("%s: start_block %0d, expected %0d", name, start_block, blocks_used[0]));
    end
  endtask

  task automatic check_end(input string name, input int dones, input int error_cause_expected);
    if (done_count != dones) begin
      fail($sformatf("%s: %0d done pulses", name, done_count));
    end
    if (error_count != (error_cause_expected != 0)) begin
      fail($sformatf("%s: %0d error pulses", name, error_count));
    end
    if (error_cause_expected != 0 && last_cause != error_cause_expected) begin
      fail($sformatf("%s: cause %0d, expected %0d", name, last_cause, error_cause_expected));
    end
    foreach (flush_lengths[i]) begin
      if (flush_lengths[i] != 16) begin
        fail($sformatf("%s: flush of %0d cycles", name, flush_lengths[i]));
      end
    end
    if (en_path || en_grid || flush) begin
      fail($sformatf("%s: gates open after the search", name));
    end
  endtask


  int after;

  initial begin
    wait_cycles(3);
    rst_n = 1'b1;
    blocks_on = 1'b1;
    wait_cycles(1500);

    // consecutive blocks
    clear_records();
    blocks = 8'd3;
    stride = 4'd0;
    phase = 4'd0;
    doppler_base = 11'd5;
    doppler_step = 11'd2047;
    after = int'(block_count) - 1;
    pulse_start();
    wait_idle(10000);
    check_blocks("stride 1", 3, 1, 0, after);
    check_end("stride 1", 1, 0);
    if (flush_lengths.size() != 1) begin
      fail("stride 1: no start flush");
    end
    if (block_cycles != 17'(BLOCK_TOTAL)) begin
      fail($sformatf("block_cycles %0d, expected %0d", block_cycles, BLOCK_TOTAL));
    end

    // stride 4, phase 2, with doppler wrap
    clear_records();
    blocks = 8'd2;
    stride = 4'd3;
    phase = 4'd2;
    doppler_base = 11'd2040;
    doppler_step = 11'd3;
    after = int'(block_count) - 1;
    pulse_start();
    wait_idle(20000);
    check_blocks("stride 4", 2, 4, 2, after);
    check_end("stride 4", 1, 0);

    // stride 16, phase 15, zero blocks count as one
    clear_records();
    blocks = 8'd0;
    stride = 4'd15;
    phase = 4'd15;
    after = int'(block_count) - 1;
    pulse_start();
    wait_idle(40000);
    check_blocks("stride 16", 1, 16, 15, after);
    check_end("stride 16", 1, 0);

    // stride 3, phase 7
    clear_records();
    blocks = 8'd3;
    stride = 4'd2;
    phase = 4'd7;
    after = int'(block_count) - 1;
    pulse_start();
    wait_idle(20000);
    check_blocks("stride 3", 3, 3, 7, after);
    check_end("stride 3", 1, 0);

    // a start while busy is ignored
    clear_records();
    blocks = 8'd2;
    stride = 4'd0;
    phase = 4'd0;
    after = int'(block_count) - 1;
    pulse_start();
    wait_cycles(NORMAL_PERIOD + 200);
    pulse_start();
    wait_idle(10000);
    check_blocks("start while busy", 2, 1, 0, after);
    check_end("start while busy", 1, 0);

    // stop and start together start nothing, stop while idle does nothing
    clear_records();
    @(negedge clk);
    start = 1'b1;
    stop = 1'b1;
    @(negedge clk);
    start = 1'b0;
    stop = 1'b0;
    wait_cycles(3);
    if (busy) begin
      fail("stop and start together started a search");
    end
    pulse_stop();
    wait_cycles(3);
    check_end("stop and start", 0, 0);

    // stop during a block
    clear_records();
    blocks = 8'd4;
    pulse_start();
    wait_until_pass(3'd4);
    pulse_stop();
    wait_idle(100);
    check_end("stop", 0, 1);
    if (flush_lengths.size() != 2) begin
      fail("stop: expected a start and an abort flush");
    end

    // stop while waiting for a block
    clear_records();
    blocks = 8'd1;
    stride = 4'd7;
    pulse_start();
    wait_cycles(40);
    pulse_stop();
    wait_idle(100);
    check_end("stop while waiting", 0, 1);

    // stop during the start flush, which then runs on for 16 cycles
    clear_records();
    stride = 4'd0;
    pulse_start();
    wait_cycles(5);
    pulse_stop();
    wait_idle(100);
    if (flush_lengths.size() == 1 && flush_lengths[0] == 22) begin
      flush_lengths[0] = 16;
    end
    check_end("stop in flush", 0, 1);

    // front-end reset
    clear_records();
    blocks = 8'd4;
    fe_reset_active = 1'b1;
    wait_cycles(4);
    pulse_start();
    wait_cycles(20);
    @(negedge clk);
    fe_reset_active = 1'b0;
    wait_until_pass(3'd1);
    @(negedge clk);
    fe_reset_active = 1'b1;
    wait_idle(100);
    check_end("front-end reset", 0, 2);
    @(negedge clk);
    fe_reset_active = 1'b0;

    // FIFO overflow
    clear_records();
    pulse_start();
    wait_until_pass(3'd5);
    @(negedge clk);
    fifo_overflow = 1'b1;
    @(negedge clk);
    fifo_overflow = 1'b0;
    wait_idle(100);
    check_end("overflow", 0, 3);

    // memory test hold, then a start during the hold
    clear_records();
    pulse_start();
    wait_until_pass(3'd3);
    @(negedge clk);
    bist_hold = 1'b1;
    wait_idle(100);
    check_end("memory test", 0, 4);
    pulse_start();
    wait_cycles(5);
    if (busy || !quiet) begin
      fail("start accepted during the memory test");
    end
    @(negedge clk);
    bist_hold = 1'b0;

    // a start in the first cycle of the hold is dropped, and one in the cycle before it runs into the hold
    clear_records();
    wait_cycles(5);
    @(negedge clk);
    start = 1'b1;
    bist_hold = 1'b1;
    @(negedge clk);
    start = 1'b0;
    wait_cycles(5);
    if (busy || !quiet) begin
      fail("start accepted in the first cycle of the hold");
    end
    @(negedge clk);
    bist_hold = 1'b0;
    wait_cycles(5);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    bist_hold = 1'b1;
    wait_idle(100);
    // the start flush runs straight into the abort flush, 17 cycles in all
    if (flush_lengths.size() == 1 && flush_lengths[0] == 17) begin
      flush_lengths[0] = 16;
    end
    check_end("start in the cycle before the hold", 0, 4);
    @(negedge clk);
    bist_hold = 1'b0;

    // overrun
    clear_records();
    block_period = 300;
    wait_cycles(700);
    blocks = 8'd3;
    stride = 4'd0;
    pulse_start();
    wait_idle(5000);
    check_end("overrun", 0, 5);
    if (blocks_used.size() != 1) begin
      fail($sformatf("overrun: %0d blocks used", blocks_used.size()));
    end

    // overrun does not count a block that the search no longer needs
    clear_records();
    blocks = 8'd1;
    after = int'(block_count) - 1;
    pulse_start();
    wait_idle(5000);
    check_blocks("last block", 1, 1, 0, after);
    check_end("last block", 1, 0);
    block_period = NORMAL_PERIOD;
    wait_cycles(NORMAL_PERIOD);

    // a block that completes in the cycle of the start is not used
    clear_records();
    wait_ready_in(1);
    after = int'(block_count);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    wait_idle(10000);
    check_blocks("block at start", 1, 1, 0, after);
    check_end("block at start", 1, 0);

    // a block that completes during the start flush waits for its end
    clear_records();
    wait_ready_in(8);
    after = int'(block_count) - 1;
    pulse_start();
    wait_idle(10000);
    check_blocks("block in flush", 1, 1, 0, after);
    check_end("block in flush", 1, 0);
    if (block_start_cycle.size() == 1 && block_start_cycle[0] != last_flush_end + 1) begin
      fail($sformatf("block in flush: pass 1 at %0d, flush ended %0d", block_start_cycle[0], last_flush_end));
    end

    // blocks that complete in the last cycle of the start flush and in the cycle after it
    for (int offset = 16; offset <= 18; offset++) begin
      clear_records();
      wait_ready_in(offset);
      after = int'(block_count) - 1;
      pulse_start();
      wait_idle(10000);
      check_blocks($sformatf("block at flush end %0d", offset), 1, 1, 0, after);
      check_end($sformatf("block at flush end %0d", offset), 1, 0);
    end

    // a lost block, then three more that pass at once, still count for the phase
    clear_records();
    blocks = 8'd3;
    stride = 4'd2;
    phase = 4'd1;
    @(negedge clk);
    after = int'(block_count) + 3;
    lost_blocks = 1;
    extra_blocks = 3;
    pulse_start();
    wait_idle(40000);
    check_blocks("lost blocks", 3, 3, 1, after);
    check_end("lost blocks", 1, 0);

    // blocks lost between two accumulated blocks
    clear_records();
    blocks = 8'd2;
    pulse_start();
    wait_until_pass(3'd0);
    @(negedge clk);
    lost_blocks = 1;
    extra_blocks = 5;
    wait_idle(40000);
    if (blocks_used.size() != 2 || blocks_used[1] != blocks_used[0] + 9) begin
      fail($sformatf("lost between blocks: %0d blocks used, the second %0d after the first",
                     blocks_used.size(), blocks_used.size() == 2 ? blocks_used[1] - blocks_used[0] : 0));
    end
    if (blocks_used.size() != 0 && start_block != 32'(blocks_used[0])) begin
      fail($sformatf("lost between blocks: start_block %0d, first block %0d", start_block, blocks_used[0]));
    end
    check_end("lost between blocks", 1, 0);
    stride = 4'd0;
    phase = 4'd0;

    // a reset in mid-search
    clear_records();
    blocks = 8'd2;
    pulse_start();
    wait_until_pass(3'd4);
    @(negedge clk);
    rst_n = 1'b0;
    wait_cycles(2);
    if (busy || flush || en_path || en_grid || pass_start || done || error) begin
      fail("reset left the sequencer active");
    end
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    clear_records();
    after = int'(block_count) - 1;
    pulse_start();
    wait_idle(10000);
    check_blocks("after reset", 2, 1, 0, after);
    check_end("after reset", 1, 0);

    if (errors == 0) begin
      $display("PASS tb_sequencer bins %0d", DOPPLER_BINS);
    end else begin
      $error("FAIL tb_sequencer: %0d errors", errors);
    end
    $finish;
  end


  task automatic wait_until_pass(input logic [2:0] kind);
    do begin
      @(posedge clk);
    end while (!(pass_start && pass_kind == kind));
  endtask

  // returns at the negative edge so that the next ready pulse follows in `count` cycles
  task automatic wait_ready_in(input int count);
    do begin
      @(negedge clk);
    end while (block_phase_count != block_period - count);
  endtask

  initial begin
    #100ms;
    $error("timeout");
    $finish;
  end

endmodule
