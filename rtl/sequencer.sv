module sequencer #(
  parameter int DOPPLER_BINS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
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
  assign busy = 1'b0;
  assign done = 1'b0;
  assign error = 1'b0;
  assign error_cause = '0;
  assign start_block = '0;
  assign block_cycles = '0;
  assign quiet = 1'b1;
  assign flush = 1'b0;
  assign pass_start = 1'b0;
  assign pass_kind = '0;
  assign pass_index = '0;
  assign doppler = '0;
  assign bin = '0;
  assign first_block = 1'b0;
  assign last_block = 1'b0;
  assign engine_owns = 1'b0;
  assign en_path = 1'b0;
  assign en_grid = 1'b0;
endmodule
