module fe_sideband (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic [3:0]  smp_i,
  input  logic [3:0]  smp_q,
  output logic        out_valid,
  output logic        out_block_start,
  output logic [15:0] out_upper,
  output logic [15:0] out_lower,
  output logic [31:0] block_gray
);

  localparam int PHASES = 20;
  localparam int DECIMATION = 10;
  localparam int BLOCK_OUTPUTS = 2046;

  // input register
  logic signed [3:0] sample_i;
  logic signed [3:0] sample_q;
  logic              sample_valid;

  always_ff @(posedge clk) begin
    sample_i <= smp_i;
    sample_q <= smp_q;
  end

  // the sample taken at the first edge out of reset is sample 0, so the phase waits one edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else if (soft_reset) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= 1'b1;
    end
  end

  // oscillator phase
  logic [4:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (soft_reset) begin
      phase <= '0;
    end else if (sample_valid) begin
      if (phase == 5'(PHASES - 1)) begin
        phase <= '0;
      end else begin
        phase <= phase + 5'd1;
      end
    end
  end

  // round(63 cos) and round(63 sin) of 2 pi phase / 20
  logic signed [6:0] cosine;
  logic signed [6:0] sine;

  always_comb begin
    case (phase)
      5'd0:    begin cosine = 7'sd63;  sine = 7'sd0;   end
      5'd1:    begin cosine = 7'sd60;  sine = 7'sd19;  end
      5'd2:    begin cosine = 7'sd51;  sine = 7'sd37;  end
      5'd3:    begin cosine = 7'sd37;  sine = 7'sd51;  end
      5'd4:    begin cosine = 7'sd19;  sine = 7'sd60;  end
      5'd5:    begin cosine = 7'sd0;   sine = 7'sd63;  end
      5'd6:    begin cosine = -7'sd19; sine = 7'sd60;  end
      5'd7:    begin cosine = -7'sd37; sine = 7'sd51;  end
      5'd8:    begin cosine = -7'sd51; sine = 7'sd37;  end
      5'd9:    begin cosine = -7'sd60; sine = 7'sd19;  end
      5'd10:   begin cosine = -7'sd63; sine = 7'sd0;   end
      5'd11:   begin cosine = -7'sd60; sine = -7'sd19; end
      5'd12:   begin cosine = -7'sd51; sine = -7'sd37; end
      5'd13:   begin cosine = -7'sd37; sine = -7'sd51; end
      5'd14:   begin cosine = -7'sd19; sine = -7'sd60; end
      5'd15:   begin cosine = 7'sd0;   sine = -7'sd63; end
      5'd16:   begin cosine = 7'sd19;  sine = -7'sd60; end
      5'd17:   begin cosine = 7'sd37;  sine = -7'sd51; end
      5'd18:   begin cosine = 7'sd51;  sine = -7'sd37; end
      default: begin cosine = 7'sd60;  sine = -7'sd19; end
    endcase
  end

  // mixers
  logic signed [10:0] i_cos;
  logic signed [10:0] q_sin;
  logic signed [10:0] q_cos;
  logic signed [10:0] i_sin;

  assign i_cos = 11'(sample_i * cosine);
  assign q_sin = 11'(sample_q * sine);
  assign q_cos = 11'(sample_q * cosine);
  assign i_sin = 11'(sample_i * sine);

  logic signed [10:0] mixed_upper_re;
  logic signed [10:0] mixed_upper_im;
  logic signed [10:0] mixed_lower_re;
  logic signed [10:0] mixed_lower_im;
  logic               mixed_valid;

  always_ff @(posedge clk) begin
    mixed_upper_re <= i_cos + q_sin;
    mixed_upper_im <= q_cos - i_sin;
    mixed_lower_re <= i_cos - q_sin;
    mixed_lower_im <= q_cos + i_sin;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mixed_valid <= 1'b0;
    end else if (soft_reset) begin
      mixed_valid <= 1'b0;
    end else begin
      mixed_valid <= sample_valid;
    end
  end

  // integrate and dump
  logic [3:0] decimation_count;
  logic       dump;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decimation_count <= '0;
      dump <= 1'b0;
    end else if (soft_reset) begin
      decimation_count <= '0;
      dump <= 1'b0;
    end else begin
      dump <= mixed_valid & (decimation_count == 4'(DECIMATION - 1));
      if (mixed_valid) begin
        if (decimation_count == 4'(DECIMATION - 1)) begin
          decimation_count <= '0;
        end else begin
          decimation_count <= decimation_count + 4'd1;
        end
      end
    end
  end

  // each sum starts at 32, the rounding offset of the final shift
  logic signed [15:0] sum_upper_re;
  logic signed [15:0] sum_upper_im;
  logic signed [15:0] sum_lower_re;
  logic signed [15:0] sum_lower_im;
  logic               first_term;

  assign first_term = decimation_count == 4'd0;

  always_ff @(posedge clk) begin
    if (mixed_valid) begin
      sum_upper_re <= (first_term ? 16'sd32 : sum_upper_re) + 16'(mixed_upper_re);
      sum_upper_im <= (first_term ? 16'sd32 : sum_upper_im) + 16'(mixed_upper_im);
      sum_lower_re <= (first_term ? 16'sd32 : sum_lower_re) + 16'(mixed_lower_re);
      sum_lower_im <= (first_term ? 16'sd32 : sum_lower_im) + 16'(mixed_lower_im);
    end
  end

  // scale and clip to 8 bits
  function automatic logic [7:0] clip8(input logic signed [15:0] sum);
    logic signed [9:0] scaled;
    scaled = 10'(sum >>> 6);
    if (scaled > 10'sd127) begin
      clip8 = 8'h7f;
    end else if (scaled < -10'sd128) begin
      clip8 = 8'h80;
    end else begin
      clip8 = scaled[7:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (dump) begin
      out_upper <= {clip8(sum_upper_im), clip8(sum_upper_re)};
      out_lower <= {clip8(sum_lower_im), clip8(sum_lower_re)};
    end
  end

  // block counter
  logic [10:0] output_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_index <= '0;
      out_valid <= 1'b0;
      out_block_start <= 1'b0;
    end else if (soft_reset) begin
      output_index <= '0;
      out_valid <= 1'b0;
      out_block_start <= 1'b0;
    end else begin
      out_valid <= dump;
      if (dump) begin
        out_block_start <= output_index == 11'd0;
        if (output_index == 11'(BLOCK_OUTPUTS - 1)) begin
          output_index <= '0;
        end else begin
          output_index <= output_index + 11'd1;
        end
      end
    end
  end

  // block number, in Gray code for the core
  // it steps with the last output of a block, ten sample clocks before the next start flag is
  // written, so the core sees the new number first. A front-end reset restarts the block and keeps it.
  function automatic logic [31:0] from_gray(input logic [31:0] gray);
    for (int b = 0; b < 32; b++) begin
      from_gray[b] = ^(gray >> b);
    end
  endfunction

  logic [31:0] block_next;

  assign block_next = from_gray(block_gray) + 32'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_gray <= '0;
    end else if (dump & ~soft_reset & (output_index == 11'(BLOCK_OUTPUTS - 1))) begin
      block_gray <= block_next ^ (block_next >> 1);
    end
  end

endmodule
