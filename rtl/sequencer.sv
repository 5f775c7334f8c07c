module sequencer #(
  parameter int DOPPLER_BINS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        stop,
  input  logic [7:0]  blocks,
  input  logic [3:0]  stride,
  input  logic [3:0]  phase,
  input  logic [10:0] doppler_base,
  input  logic [10:0] doppler_step,
  output logic        busy,
  output logic        done,
  output logic        error,
  output logic [2:0]  error_cause,
  output logic [31:0] start_block,
  output logic [16:0] block_cycles,
  input  logic        block_ready,
  input  logic [31:0] block_count,
  input  logic        block_step,
  input  logic        fe_reset_active,
  input  logic        fifo_overflow,
  input  logic        bist_hold,
  output logic        quiet,
  output logic        flush,
  output logic        pass_start,
  output logic [2:0]  pass_kind,
  output logic [3:0]  pass_index,
  output logic [10:0] doppler,
  input  logic        pass_done,
  output logic [2:0]  bin,
  output logic        first_block,
  output logic        last_block,
  output logic        engine_owns,
  input  logic        combine_idle,
  output logic        en_path,
  output logic        en_grid
);

  localparam logic [2:0] FWD_FIRST = 3'd0;
  localparam logic [2:0] FWD_MIDDLE = 3'd1;
  localparam logic [2:0] FWD_LAST = 3'd2;
  localparam logic [2:0] INV_FIRST = 3'd3;
  localparam logic [2:0] INV_MIDDLE = 3'd4;
  localparam logic [2:0] INV_LAST = 3'd5;
  localparam logic [2:0] LAST_BIN = 3'(DOPPLER_BINS - 1);
  localparam logic [3:0] FLUSH_LAST = 4'd15;

  localparam logic [2:0] CAUSE_STOP = 3'd1;
  localparam logic [2:0] CAUSE_FE_RESET = 3'd2;
  localparam logic [2:0] CAUSE_OVERFLOW = 3'd3;
  localparam logic [2:0] CAUSE_MEMORY_TEST = 3'd4;
  localparam logic [2:0] CAUSE_OVERRUN = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    START_FLUSH,
    WAIT_BLOCK,
    RUN,
    DRAIN,
    ABORT_FLUSH
  } state_t;

  state_t state;

  // block number modulo every possible stride
  logic       residue_clock;
  logic [3:0] residue [16];

  clock_gate u_cg_residue (
    .clk         (clk),
    .enable      (block_step | ~rst_n),
    .test_enable (scan_en),
    .gclk        (residue_clock)
  );

  assign residue[0] = 4'd0;

  for (genvar modulus = 2; modulus <= 16; modulus++) begin : g_residue
    localparam int WIDTH = $clog2(modulus);
    logic [WIDTH-1:0] count;

    always_ff @(posedge residue_clock or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (block_step) begin
        if (count == WIDTH'(modulus - 1)) begin
          count <= '0;
        end else begin
          count <= count + 1'b1;
        end
      end
    end

    assign residue[modulus-1] = 4'(count);
  end

  // search settings, taken at the start
  logic [3:0]  stride_held;
  logic [3:0]  target;
  logic [7:0]  blocks_left;
  logic [10:0] base_held;
  logic [10:0] step_held;
  logic [4:0]  stride_length;

  assign stride_length = 5'(stride) + 5'd1;

  logic block_match;
  logic more_blocks;

  assign block_match = block_ready & (residue[stride_held] == target);
  assign more_blocks = blocks_left != 8'd0;

  // abort causes
  logic       fe_reset_last;
  logic       searching;
  logic       processing;
  logic [2:0] cause;

  assign searching = (state == START_FLUSH) | (state == WAIT_BLOCK) | (state == RUN) | (state == DRAIN);
  assign processing = (state == RUN) | (state == DRAIN);

  always_comb begin
    if (stop) begin
      cause = CAUSE_STOP;
    end else if (fe_reset_active & ~fe_reset_last) begin
      cause = CAUSE_FE_RESET;
    end else if (fifo_overflow) begin
      cause = CAUSE_OVERFLOW;
    end else if (bist_hold) begin
      cause = CAUSE_MEMORY_TEST;
    end else if (processing & block_match & more_blocks) begin
      cause = CAUSE_OVERRUN;
    end else begin
      cause = 3'd0;
    end
  end

  logic abort;
  logic accept;
  logic block_begin;
  logic last_pass;

  assign abort = searching & (cause != 3'd0);
  assign accept = (state == IDLE) & start & ~stop & ~bist_hold;
  assign last_pass = (pass_kind == INV_LAST) & (bin == LAST_BIN);

  // a block that completes during the start flush is kept for its end
  logic       pending;
  logic       first_pending;
  logic [3:0] flush_count;
  logic       flush_end;

  assign flush_end = flush_count == FLUSH_LAST;

  always_comb begin
    block_begin = 1'b0;
    if (!abort) begin
      if (state == WAIT_BLOCK) begin
        block_begin = block_match;
      end else if (state == START_FLUSH) begin
        block_begin = flush_end & (pending | block_match);
      end
    end
  end

  // search clock, open from the start until the last pulse of a search has cleared, and
  // in reset; every register on it keeps its own load condition, which lies inside this window
  logic search_active;
  logic search_clock;

  assign search_active = accept | (state != IDLE) | flush | pass_start | ~rst_n;

  clock_gate u_cg_search (
    .clk         (clk),
    .enable      (search_active),
    .test_enable (scan_en),
    .gclk        (search_clock)
  );

  // search state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      engine_owns <= 1'b0;
      flush <= 1'b0;
      done <= 1'b0;
      error <= 1'b0;
      fe_reset_last <= 1'b0;
    end else begin
      done <= 1'b0;
      error <= 1'b0;
      fe_reset_last <= fe_reset_active;

      if (accept) begin
        state <= START_FLUSH;
        busy <= 1'b1;
        engine_owns <= 1'b1;
        flush <= 1'b1;
      end else if (abort) begin
        state <= ABORT_FLUSH;
        flush <= 1'b1;
      end else begin
        case (state)
          START_FLUSH: begin
            if (flush_end) begin
              flush <= 1'b0;
              state <= (pending | block_match) ? RUN : WAIT_BLOCK;
            end
          end
          WAIT_BLOCK: begin
            if (block_match) begin
              state <= RUN;
            end
          end
          RUN: begin
            if (pass_done & last_pass) begin
              state <= DRAIN;
            end
          end
          DRAIN: begin
            if (combine_idle) begin
              if (more_blocks) begin
                state <= WAIT_BLOCK;
              end else begin
                state <= IDLE;
                busy <= 1'b0;
                engine_owns <= 1'b0;
                done <= 1'b1;
              end
            end
          end
          ABORT_FLUSH: begin
            if (flush_end) begin
              state <= IDLE;
              flush <= 1'b0;
              busy <= 1'b0;
              engine_owns <= 1'b0;
              error <= 1'b1;
            end
          end
          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  // search settings and flush progress
  always_ff @(posedge search_clock or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= 4'd0;
      pending <= 1'b0;
      first_pending <= 1'b0;
      error_cause <= 3'd0;
      stride_held <= 4'd0;
      target <= 4'd0;
      blocks_left <= 8'd0;
      base_held <= 11'd0;
      step_held <= 11'd0;
    end else begin
      if (flush) begin
        flush_count <= flush_count + 4'd1;
      end

      if (accept) begin
        flush_count <= 4'd0;
        pending <= 1'b0;
        first_pending <= 1'b1;
        stride_held <= stride;
        target <= 4'(5'(phase) % stride_length);
        blocks_left <= (blocks == 8'd0) ? 8'd1 : blocks;
        base_held <= doppler_base;
        step_held <= doppler_step;
      end else if (abort) begin
        flush_count <= 4'd0;
        error_cause <= cause;
      end else begin
        if ((state == START_FLUSH) & block_match) begin
          pending <= 1'b1;
        end

        if (block_begin) begin
          blocks_left <= blocks_left - 8'd1;
          first_pending <= 1'b0;
        end
      end
    end
  end

  // pass schedule
  logic [2:0] bin_count;

  always_ff @(posedge search_clock or negedge rst_n) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
      pass_kind <= FWD_FIRST;
      pass_index <= 4'd1;
      bin_count <= 3'd0;
      bin <= 3'd0;
      doppler <= 11'd0;
      first_block <= 1'b0;
      last_block <= 1'b0;
    end else begin
      pass_start <= 1'b0;

      if (block_begin) begin
        pass_start <= 1'b1;
        pass_kind <= FWD_FIRST;
        pass_index <= 4'd1;
        first_block <= first_pending;
        last_block <= blocks_left == 8'd1;
      end else if ((state == RUN) & pass_done & ~abort) begin
        case (pass_kind)
          FWD_FIRST: begin
            pass_start <= 1'b1;
            pass_kind <= FWD_MIDDLE;
            pass_index <= 4'd2;
          end
          FWD_MIDDLE: begin
            pass_start <= 1'b1;
            pass_index <= pass_index + 4'd1;
            if (pass_index == 4'd10) begin
              pass_kind <= FWD_LAST;
            end
          end
          FWD_LAST: begin
            pass_start <= 1'b1;
            pass_kind <= INV_FIRST;
            pass_index <= 4'd1;
            bin_count <= 3'd0;
            doppler <= base_held;
          end
          INV_FIRST: begin
            pass_start <= 1'b1;
            pass_kind <= INV_MIDDLE;
            pass_index <= 4'd2;
          end
          INV_MIDDLE: begin
            pass_start <= 1'b1;
            pass_index <= pass_index + 4'd1;
            if (pass_index == 4'd10) begin
              pass_kind <= INV_LAST;
              bin <= bin_count;
            end
          end
          default: begin
            if (bin_count != LAST_BIN) begin
              pass_start <= 1'b1;
              pass_kind <= INV_FIRST;
              pass_index <= 4'd1;
              bin_count <= bin_count + 3'd1;
              doppler <= doppler + step_held;
            end
          end
        endcase
      end
    end
  end

  // clock enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_path <= 1'b0;
      en_grid <= 1'b0;
    end else if (accept | abort | block_begin) begin
      en_path <= 1'b1;
      en_grid <= 1'b1;
    end else if ((state == START_FLUSH) & flush_end) begin
      en_path <= 1'b0;
      en_grid <= 1'b0;
    end else if ((state == RUN) & pass_done & last_pass) begin
      en_path <= 1'b0;
    end else if (((state == DRAIN) & combine_idle) | ((state == ABORT_FLUSH) & flush_end)) begin
      en_path <= 1'b0;
      en_grid <= 1'b0;
    end
  end

  // block figures
  logic [16:0] cycle_count;

  always_ff @(posedge search_clock or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= 17'd0;
      block_cycles <= 17'd0;
      start_block <= 32'd0;
    end else begin
      if (block_begin) begin
        cycle_count <= 17'd0;
      end else if (processing) begin
        cycle_count <= cycle_count + 17'd1;
      end

      if ((state == DRAIN) & combine_idle & ~abort) begin
        block_cycles <= cycle_count;
      end

      if (first_pending & block_match & ((state == START_FLUSH) | (state == WAIT_BLOCK)) & ~abort) begin
        start_block <= block_count;
      end
    end
  end

  assign quiet = ~busy;

endmodule
