module capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        fifo_valid,
  input  logic [32:0] fifo_data,
  output logic        fifo_pop,
  input  logic        fifo_overflow,
  input  logic        fe_reset_active,
  input  logic        bist_hold,
  output logic        quiet,
  input  logic        read_request,
  input  logic [9:0]  read_address,
  output logic        read_taken,
  input  logic [31:0] block_gray,
  output logic        block_ready,
  output logic [31:0] block_count,
  output logic        block_step,
  output logic        ram_men,
  output logic        ram_wen,
  output logic        ram_ren,
  output logic [9:0]  ram_addr,
  output logic [31:0] ram_wdata_u,
  output logic [31:0] ram_wdata_l,
  output logic [31:0] ram_wmask
);

  localparam int BLOCK_INPUTS = 2046;

  logic clear;

  assign clear = fifo_overflow | fe_reset_active | bist_hold;

  // one multiplier serves the four parts in turn, so a sample is popped only once
  // the parts of its predecessor have all been issued
  logic       issuing;
  logic [1:0] part;
  logic       second;
  logic       last_issue;
  logic       two_outputs;
  logic       numbered;
  logic       caught_up;
  logic       start_wait;

  // a start flag waits until the block before it is ready, so that the block number
  // can step to the new block
  assign start_wait = fifo_data[32] & (numbered | block_ready);
  assign last_issue = issuing & (part == 2'd3) & (second | ~two_outputs);
  assign fifo_pop = fifo_valid & (~issuing | last_issue) & ~start_wait;

  // current and previous input sample
  logic [31:0] sample;
  logic [31:0] previous;
  logic [10:0] index;
  logic        intact;
  logic        input_clock;

  // every gate here also opens in reset, so that its registers see clock edges while reset is held
  clock_gate u_cg_input (
    .clk         (clk),
    .enable      (fifo_pop | clear | ~rst_n),
    .test_enable (scan_en),
    .gclk        (input_clock)
  );

  // a block's first sample is its own predecessor, so weight 1024 yields it exactly
  always_ff @(posedge input_clock) begin
    if (fifo_pop) begin
      sample <= fifo_data[31:0];
      previous <= fifo_data[32] ? fifo_data[31:0] : sample;
    end
  end

  always_ff @(posedge input_clock or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      intact <= 1'b0;
    end else begin
      if (fifo_pop) begin
        if (fifo_data[32] | (index == 11'(BLOCK_INPUTS - 1))) begin
          index <= '0;
        end else begin
          index <= index + 11'd1;
        end
      end
      if (clear) begin
        intact <= 1'b0;
      end else if (fifo_pop & fifo_data[32]) begin
        intact <= caught_up;
      end else if (fifo_pop & (index == 11'(BLOCK_INPUTS - 1))) begin
        intact <= 1'b0;
      end
    end
  end

  assign two_outputs = (index == 11'd1023) | (index == 11'(BLOCK_INPUTS - 1));

  // issue order: parts of the first output, then of the second
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      part <= '0;
      second <= 1'b0;
    end else if (bist_hold) begin
      issuing <= 1'b0;
      part <= '0;
      second <= 1'b0;
    end else if (fifo_pop) begin
      issuing <= 1'b1;
      part <= '0;
      second <= 1'b0;
    end else if (issuing) begin
      part <= part + 2'd1;
      if (part == 2'd3) begin
        if (second | ~two_outputs) begin
          issuing <= 1'b0;
        end else begin
          second <= 1'b1;
        end
      end
    end
  end

  // output position and weight
  logic [10:0] weight;
  logic [9:0]  word;
  logic        high;
  logic        last;

  always_comb begin
    if (second) begin
      weight = 11'd1024;
      word = index[10] ? 10'd1023 : 10'd0;
      high = 1'b1;
      last = index[10] & intact;
    end else if (index == 11'd0) begin
      weight = 11'd1024;
      word = 10'd0;
      high = 1'b0;
      last = 1'b0;
    end else if (!index[10]) begin
      weight = {1'b0, -index[9:0]};
      word = index[9:0];
      high = 1'b0;
      last = 1'b0;
    end else begin
      weight = {1'b0, ~index[9:0]};
      word = index[9:0] + 10'd1;
      high = 1'b1;
      last = 1'b0;
    end
  end

  // resampler clock
  // the two stages below load every cycle, but their inputs change only in the cycle
  // after a pop, an issue or a hold, and the second stage one cycle later still; the
  // flags come out of reset set, so that both stages load during and right after reset
  logic stage_inputs_changed;
  logic step_inputs_changed;
  logic resample_clock;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_inputs_changed <= 1'b1;
      step_inputs_changed <= 1'b1;
    end else begin
      stage_inputs_changed <= fifo_pop | issuing | bist_hold;
      step_inputs_changed <= stage_inputs_changed;
    end
  end

  clock_gate u_cg_resample (
    .clk         (clk),
    .enable      (stage_inputs_changed | step_inputs_changed),
    .test_enable (scan_en),
    .gclk        (resample_clock)
  );

  // difference to the previous sample
  logic signed [7:0] sample_part;
  logic signed [7:0] previous_part;
  logic signed [8:0] difference;
  logic        [7:0] base;
  logic       [10:0] difference_weight;
  logic        [9:0] difference_word;
  logic              difference_high;
  logic        [1:0] difference_part;
  logic              difference_last;
  logic              difference_valid;

  assign sample_part = sample[8*part +: 8];
  assign previous_part = previous[8*part +: 8];

  always_ff @(posedge resample_clock) begin
    difference <= 9'(sample_part) - 9'(previous_part);
    base <= previous_part;
    difference_weight <= weight;
    difference_word <= word;
    difference_high <= high;
    difference_part <= part;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      difference_last <= 1'b0;
    end else begin
      difference_valid <= issuing & ~bist_hold;
      difference_last <= issuing & last & ~clear;
    end
  end

  // weighted step, rounded
  logic signed [11:0] signed_weight;
  logic signed [17:0] product;
  logic        [7:0]  step;
  logic        [7:0]  step_base;
  logic        [9:0]  step_word;
  logic               step_high;
  logic        [1:0]  step_part;
  logic               step_last;
  logic               step_valid;

  assign signed_weight = {1'b0, difference_weight};
  // the 8-bit result needs only the low byte of the step, so the sum may wrap
  assign product = signed_weight * difference + 18'sd512;

  always_ff @(posedge resample_clock) begin
    step <= product[17:10];
    step_base <= base;
    step_word <= difference_word;
    step_high <= difference_high;
    step_part <= difference_part;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_last <= 1'b0;
    end else begin
      step_valid <= difference_valid & ~bist_hold;
      step_last <= difference_last & ~clear;
    end
  end

  // parts gather into the write staging; the reader is refused while it holds a write
  logic [7:0]  result;
  logic [23:0] gathered;
  logic [15:0] write_upper;
  logic [15:0] write_lower;
  logic [9:0]  write_word;
  logic        write_high;
  logic        write_last;
  logic        write_pending;
  logic        part_done;

  logic        gather_clock;

  assign result = step_base + step;
  assign part_done = step_valid & (step_part == 2'd3);

  clock_gate u_cg_gather (
    .clk         (clk),
    .enable      (step_valid | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gather_clock)
  );

  always_ff @(posedge gather_clock) begin
    // fixed slices, because the mutant check reads a variable part-select write as a
    // select with a negative base, which the simulator then takes as zero
    if (step_valid) begin
      case (step_part)
        2'd0: gathered[7:0] <= result;
        2'd1: gathered[15:8] <= result;
        2'd2: gathered[23:16] <= result;
        default: gathered <= gathered;
      endcase
    end
    if (part_done) begin
      write_upper <= gathered[15:0];
      write_lower <= {result, gathered[23:16]};
      write_word <= step_word;
      write_high <= step_high;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_last <= 1'b0;
    end else begin
      write_pending <= part_done & ~bist_hold;
      write_last <= part_done & step_last & ~clear;
    end
  end

  // capture RAM port, writer first
  logic hold_seen;
  logic write_issue;

  logic port_clock;

  assign write_issue = write_pending & ~bist_hold;
  assign read_taken = read_request & ~write_pending & ~hold_seen;

  // address and data load only on a RAM access
  clock_gate u_cg_port (
    .clk         (clk),
    .enable      (write_issue | read_taken | ~rst_n),
    .test_enable (scan_en),
    .gclk        (port_clock)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_seen <= 1'b0;
      ram_men <= 1'b0;
      ram_wen <= 1'b0;
      ram_ren <= 1'b0;
    end else begin
      hold_seen <= bist_hold;
      ram_men <= write_issue | read_taken;
      ram_wen <= write_issue;
      ram_ren <= ~write_issue & read_taken;
    end
  end

  // each data and mask register drives both halves
  logic [15:0] ram_data_u;
  logic [15:0] ram_data_l;
  logic        ram_mask_high;
  logic        ram_mask_low;

  always_ff @(posedge port_clock) begin
    if (write_issue) begin
      ram_addr <= write_word;
      ram_data_u <= write_upper;
      ram_data_l <= write_lower;
      ram_mask_high <= write_high;
      ram_mask_low <= ~write_high;
    end else if (read_taken) begin
      ram_addr <= read_address;
    end
  end

  assign ram_wdata_u = {2{ram_data_u}};
  assign ram_wdata_l = {2{ram_data_l}};
  assign ram_wmask = {{16{ram_mask_high}}, {16{ram_mask_low}}};

  // complete blocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_ready <= 1'b0;
    end else begin
      block_ready <= write_issue & write_last & ~clear;
    end
  end

  // block number of the front end
  logic [31:0] front_block;

  for (genvar b = 0; b < 32; b++) begin : g_block_sync
    sync_2ff u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (block_gray[b]),
      .q     (front_block[b])
    );
  end

  // the count steps once a cycle until it equals the front end's, which catches up after clk_core
  // stops, and holds while a block begun at this count is still to be ready. The number crosses ten
  // sample clocks ahead of the start flag, and the flag waits a cycle in the FIFO's read register,
  // so the count has reached a new block's number when its flag is popped.
  assign caught_up = (block_count ^ (block_count >> 1)) == front_block;
  assign block_step = ~caught_up & ~numbered;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      numbered <= 1'b0;
    end else if (clear) begin
      numbered <= 1'b0;
    end else if (fifo_pop & fifo_data[32] & caught_up) begin
      numbered <= 1'b1;
    end else if (write_issue & write_last) begin
      numbered <= 1'b0;
    end
  end

  logic number_clock;

  clock_gate u_cg_number (
    .clk         (clk),
    .enable      (block_step | ~rst_n),
    .test_enable (scan_en),
    .gclk        (number_clock)
  );

  always_ff @(posedge number_clock or negedge rst_n) begin
    if (!rst_n) begin
      block_count <= '0;
    end else if (block_step) begin
      block_count <= block_count + 32'd1;
    end
  end

  assign quiet = hold_seen & ~ram_men & ~write_pending & ~step_valid & ~difference_valid & ~issuing & ~intact;

  // the next block refills a word only after pass 1 has read it
  logic written_since_ready;

  always_ff @(posedge port_clock or negedge rst_n) begin
    if (!rst_n) begin
      written_since_ready <= 1'b0;
    end else if (write_issue) begin
      written_since_ready <= ~(write_last & ~clear);
    end
  end

  // checked only out of reset, since the state is arbitrary until reset has acted
  always_ff @(posedge clk) begin
    if (rst_n & read_taken & (read_address == 10'd0)) begin
      reader_starts_first: assert (!written_since_ready);
    end
    if (rst_n & write_issue & read_request) begin
      writer_behind_reader: assert (write_word < read_address);
    end
  end

endmodule
