module cdc_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_valid,
  input  logic [32:0] wr_data,
  output logic        wr_soft_reset,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        scan_en,
  output logic        rd_valid,
  output logic [32:0] rd_data,
  input  logic        rd_pop,
  output logic        rd_overflow,
  input  logic        fe_reset_request,
  output logic        fe_reset_active
);

  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    to_gray = binary ^ (binary >> 1);
  endfunction

  // front-end reset request, core side
  logic reset_request;
  logic reset_ack_sync;
  logic reset_ack_seen;
  logic read_clear;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      reset_request <= 1'b0;
      reset_ack_seen <= 1'b0;
    end else begin
      reset_ack_seen <= reset_ack_sync;
      if (fe_reset_request & ~fe_reset_active) begin
        reset_request <= 1'b1;
      end else if (reset_ack_sync & reset_ack_seen) begin
        reset_request <= 1'b0;
      end
    end
  end

  // the read side stops while the write pointer jumps back to zero, and returns its own
  // pointer to zero while the write side is still held, one cycle before the request drops
  assign read_clear = reset_ack_sync;
  assign fe_reset_active = reset_request | reset_ack_sync;

  // front-end reset, sample side
  logic reset_request_sync;
  logic reset_ack;

  sync_2ff u_sync_request (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (reset_request),
    .q     (reset_request_sync)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      reset_ack <= 1'b0;
    end else begin
      reset_ack <= reset_request_sync;
    end
  end

  assign wr_soft_reset = reset_request_sync;

  sync_2ff u_sync_ack (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (reset_ack),
    .q     (reset_ack_sync)
  );

  // pointers cross in Gray code
  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] write_gray_sync;
  logic [3:0] read_pointer;
  logic [3:0] read_gray;
  logic [3:0] read_gray_sync;

  for (genvar b = 0; b < 4; b++) begin : g_pointer_sync
    sync_2ff u_sync_write (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (write_gray[b]),
      .q     (write_gray_sync[b])
    );

    sync_2ff u_sync_read (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (read_gray[b]),
      .q     (read_gray_sync[b])
    );
  end

  // write side
  logic [32:0] entries [DEPTH];
  logic        full;

  assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};

  always_ff @(posedge wr_clk) begin
    if (wr_valid & ~full & ~wr_soft_reset) begin
      entries[write_pointer[2:0]] <= wr_data;
    end
  end

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (wr_soft_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (wr_valid & ~full) begin
      write_pointer <= write_pointer + 4'd1;
      write_gray <= to_gray(write_pointer + 4'd1);
    end
  end

  // dropped words, sample side
  // a drop while a report is in flight is kept in overflow_pending and raises the flag
  // again once the acknowledge has dropped, so no drop goes unreported. The front-end
  // reset leaves this handshake alone because the core side may already have seen the flag.
  logic overflow_flag;
  logic overflow_pending;
  logic overflow_ack_sync;
  logic drop;
  logic overflow_idle;

  assign drop = wr_valid & full & ~wr_soft_reset;
  assign overflow_idle = ~overflow_flag & ~overflow_ack_sync;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      overflow_flag <= 1'b0;
      overflow_pending <= 1'b0;
    end else begin
      if (overflow_idle & (drop | overflow_pending)) begin
        overflow_flag <= 1'b1;
      end else if (overflow_flag & overflow_ack_sync) begin
        overflow_flag <= 1'b0;
      end
      if (overflow_idle) begin
        overflow_pending <= 1'b0;
      end else if (drop) begin
        overflow_pending <= 1'b1;
      end
    end
  end

  // read side
  logic empty;
  logic load;
  logic word_held;

  assign empty = read_gray == write_gray_sync;
  assign load = ~empty & (~word_held | rd_pop) & ~fe_reset_active;
  assign rd_valid = word_held & ~fe_reset_active;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (load) begin
      read_pointer <= read_pointer + 4'd1;
      read_gray <= to_gray(read_pointer + 4'd1);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      word_held <= 1'b0;
    end else if (fe_reset_active) begin
      word_held <= 1'b0;
    end else if (load) begin
      word_held <= 1'b1;
    end else if (rd_pop) begin
      word_held <= 1'b0;
    end
  end

  // words are taken only once the synchronized write pointer shows them
  logic read_clock;

  clock_gate u_cg_read (
    .clk         (rd_clk),
    .enable      (load | ~rd_rst_n),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (load) begin
      rd_data <= entries[read_pointer[2:0]];
    end
  end

  // dropped words, core side
  logic overflow_flag_sync;
  logic overflow_ack;

  sync_2ff u_sync_overflow (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (overflow_flag),
    .q     (overflow_flag_sync)
  );

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      overflow_ack <= 1'b0;
      rd_overflow <= 1'b0;
    end else begin
      overflow_ack <= overflow_flag_sync;
      rd_overflow <= overflow_flag_sync & ~overflow_ack;
    end
  end

  sync_2ff u_sync_overflow_ack (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (overflow_ack),
    .q     (overflow_ack_sync)
  );

endmodule
