module combine #(
  parameter int DOPPLER_BINS = 4,
  localparam int GRID_MACROS = (DOPPLER_BINS + 1) / 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      flush,
  input  logic [2:0]                bin,
  input  logic                      first_block,
  input  logic                      last_block,
  input  logic [5:0]                grid_scale,
  input  logic                      engine_owns,
  output logic                      idle,
  input  logic                      u_valid,
  input  logic [9:0]                u_index,
  input  logic [31:0]               u_low,
  input  logic [31:0]               u_high,
  input  logic [5:0]                u_exponent,
  input  logic [31:0]               l_low,
  input  logic [31:0]               l_high,
  input  logic [5:0]                l_exponent,
  input  logic                      engine_rep_ren,
  input  logic [9:0]                engine_rep_addr,
  input  logic                      host_request,
  input  logic                      host_write,
  input  logic [2:0]                host_select,
  input  logic [9:0]                host_addr,
  input  logic [63:0]               host_wdata,
  output logic [63:0]               host_rdata,
  output logic                      host_ack,
  output logic                      rep_men,
  output logic                      rep_wen,
  output logic                      rep_ren,
  output logic [9:0]                rep_addr,
  output logic [63:0]               rep_wdata,
  input  logic [63:0]               rep_rdata,
  output logic [GRID_MACROS-1:0]    grid_men,
  output logic [GRID_MACROS-1:0]    grid_wen,
  output logic [GRID_MACROS-1:0]    grid_ren,
  output logic [9:0]                grid_addr,
  output logic [63:0]               grid_wdata,
  output logic [63:0]               grid_wmask,
  input  logic [64*GRID_MACROS-1:0] grid_rdata,
  output logic [15:0]               peak_value,
  output logic [10:0]               peak_phase,
  output logic [2:0]                peak_bin,
  output logic [29:0]               grid_sum
);

  // grid scale, taken during the flush that starts a search
  logic [5:0] scale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale <= 6'd0;
    end else if (flush) begin
      scale <= grid_scale;
    end
  end

  // element valid bits, one per cycle after the stream
  logic [3:1] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else if (flush) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:1], u_valid};
    end
  end

  // element capture
  logic [31:0] high_u;
  logic [31:0] high_l;
  logic [9:0]  index_stream;
  logic [9:0]  index_write;

  always_ff @(posedge clk) begin
    if (u_valid) begin
      high_u <= u_high;
      high_l <= l_high;
      index_stream <= u_index;
    end
    if (valid[2]) begin
      index_write <= index_stream;
    end
  end

  // alignment shift, a = grid_scale + 16 - 2e
  logic signed [8:0] amount_u;
  logic signed [8:0] amount_l;
  logic [7:0]        align_u;
  logic [7:0]        align_l;

  assign amount_u = 9'(scale) + 9'sd16 - 9'({u_exponent, 1'b0});
  assign amount_l = 9'(scale) + 9'sd16 - 9'({l_exponent, 1'b0});

  always_ff @(posedge clk) begin
    if (u_valid) begin
      align_u <= {amount_u[8], ~amount_u[8] & (amount_u[7:6] != 2'd0), amount_u[5:0]};
      align_l <= {amount_l[8], ~amount_l[8] & (amount_l[7:6] != 2'd0), amount_l[5:0]};
    end
  end

  // squares, low phase first, then the high phase a cycle later
  logic [31:0] stream_u;
  logic [31:0] stream_l;
  logic [15:0] square_in [4];

  // the path's write data changes in every pass, so it is held off the squarers between elements
  assign stream_u = u_low & {32{u_valid}};
  assign stream_l = l_low & {32{u_valid}};

  assign square_in[0] = valid[1] ? high_u[15:0] : stream_u[15:0];
  assign square_in[1] = valid[1] ? high_u[31:16] : stream_u[31:16];
  assign square_in[2] = valid[1] ? high_l[15:0] : stream_l[15:0];
  assign square_in[3] = valid[1] ? high_l[31:16] : stream_l[31:16];

  // each part split as 256a + b, with a signed and b unsigned
  logic [15:0]        upper_squares [2];
  logic signed [16:0] mixed_products [2];
  logic [16:0]        lower_squares [2];
  logic [31:0]        power [2];

  for (genvar path = 0; path < 2; path++) begin : g_power
    logic signed [7:0] upper_re;
    logic signed [7:0] upper_im;
    logic signed [8:0] lower_re;
    logic signed [8:0] lower_im;

    assign upper_re = square_in[2*path][15:8];
    assign upper_im = square_in[2*path+1][15:8];
    assign lower_re = {1'b0, square_in[2*path][7:0]};
    assign lower_im = {1'b0, square_in[2*path+1][7:0]};

    always_ff @(posedge clk) begin
      upper_squares[path] <= 16'(upper_re * upper_re + upper_im * upper_im);
      mixed_products[path] <= upper_re * lower_re + upper_im * lower_im;
      lower_squares[path] <= 17'(lower_re * lower_re + lower_im * lower_im);
    end

    assign power[path] = (32'(upper_squares[path]) << 16) + (32'(mixed_products[path]) << 9) + 32'(lower_squares[path]);
  end

  // aligned and clipped levels
  logic [15:0] level_u;
  logic [15:0] level_l;

  function automatic logic [15:0] align(input logic [31:0] value, input logic [7:0] shift);
    logic [47:0] shifted;
    shifted = {value, 16'd0} >> shift[5:0];
    if (shift[7]) begin
      align = (value != 32'd0) ? 16'hffff : 16'd0;
    end else if (shift[6]) begin
      align = 16'd0;
    end else if (shifted[47:16] != 32'd0) begin
      align = 16'hffff;
    end else begin
      align = shifted[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    level_u <= align(power[0], align_u);
    level_l <= align(power[1], align_l);
  end

  // sum of the low phase, kept until the high phase is aligned
  logic [16:0] sum_low;

  always_ff @(posedge clk) begin
    sum_low <= 17'(level_u) + 17'(level_l);
  end

  // accumulation into the cells read from the grid
  logic [1:0]  macro;
  logic [63:0] word_old;
  logic [31:0] pair_old;
  logic [17:0] total_low;
  logic [17:0] total_high;
  logic [15:0] cell_low;
  logic [15:0] cell_high;

  assign macro = bin[2:1];

  always_comb begin
    word_old = grid_rdata[63:0];
    for (int m = 1; m < GRID_MACROS; m++) begin
      if (macro == 2'(m)) begin
        word_old = grid_rdata[64*m +: 64];
      end
    end
  end

  assign pair_old = first_block ? 32'd0 : (bin[0] ? word_old[63:32] : word_old[31:0]);
  assign total_low = 18'(pair_old[15:0]) + 18'(sum_low);
  assign total_high = 18'(pair_old[31:16]) + 18'(level_u) + 18'(level_l);
  assign cell_low = (total_low > 18'd65535) ? 16'hffff : total_low[15:0];
  assign cell_high = (total_high > 18'd65535) ? 16'hffff : total_high[15:0];

  // grid and replica ports; a write that meets a read waits one cycle
  logic                   read_now;
  logic                   pending;
  logic [31:0]            pending_data;
  logic [9:0]             pending_index;
  logic                   write_held;
  logic [63:0]            write_data;
  logic                   mask_high;
  logic                   mask_low;
  logic [GRID_MACROS-1:0] engine_macro;
  logic [GRID_MACROS-1:0] host_macro;
  logic                   host_access;

  assign read_now = u_valid & ~first_block;
  assign host_access = host_request & ~engine_owns;

  for (genvar m = 0; m < GRID_MACROS; m++) begin : g_select
    assign engine_macro[m] = macro == 2'(m);
    assign host_macro[m] = host_select == 3'(m + 1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_men <= '0;
      grid_wen <= '0;
      grid_ren <= '0;
      rep_men <= 1'b0;
      rep_wen <= 1'b0;
      rep_ren <= 1'b0;
      pending <= 1'b0;
      write_held <= 1'b0;
    end else begin
      grid_men <= '0;
      grid_wen <= '0;
      grid_ren <= '0;
      rep_men <= 1'b0;
      rep_wen <= 1'b0;
      rep_ren <= 1'b0;
      write_held <= 1'b0;

      if (flush) begin
        pending <= 1'b0;
      end else if (engine_owns) begin
        rep_men <= engine_rep_ren;
        rep_ren <= engine_rep_ren;
        if (read_now) begin
          grid_men <= engine_macro;
          grid_ren <= engine_macro;
          pending <= pending | valid[3];
        end else if (valid[3] | pending) begin
          grid_men <= engine_macro;
          grid_wen <= engine_macro;
          write_held <= 1'b1;
          pending <= 1'b0;
        end
      end else if (host_access) begin
        if (host_select == 3'd0) begin
          rep_men <= 1'b1;
          rep_wen <= host_write;
          rep_ren <= ~host_write;
        end else begin
          grid_men <= host_macro;
          grid_wen <= host_write ? host_macro : '0;
          grid_ren <= host_write ? '0 : host_macro;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid[3] & read_now) begin
      pending_data <= {cell_high, cell_low};
      pending_index <= index_write;
    end

    if (engine_owns) begin
      if (engine_rep_ren) begin
        rep_addr <= engine_rep_addr;
      end
      if (read_now) begin
        grid_addr <= u_index;
      end else if (valid[3]) begin
        grid_addr <= index_write;
        write_data <= {2{cell_high, cell_low}};
        mask_high <= bin[0];
        mask_low <= ~bin[0];
      end else if (pending) begin
        grid_addr <= pending_index;
        write_data <= {2{pending_data}};
        mask_high <= bin[0];
        mask_low <= ~bin[0];
      end
    end else if (host_access) begin
      rep_addr <= host_addr;
      grid_addr <= host_addr;
      write_data <= host_wdata;
      mask_high <= 1'b1;
      mask_low <= 1'b1;
    end
  end

  assign grid_wdata = write_data;
  assign rep_wdata = write_data;
  assign grid_wmask = {{32{mask_high}}, {32{mask_low}}};

  // host answer, read data two cycles after the macro access
  logic [1:0] host_stage;
  logic [2:0] host_source;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_stage <= 2'd0;
      host_ack <= 1'b0;
      host_source <= 3'd0;
    end else begin
      host_stage <= {host_stage[0], host_request};
      host_ack <= host_stage[1];
      if (host_request) begin
        host_source <= host_select;
      end
    end
  end

  always_comb begin
    host_rdata = 64'd0;
    if (host_source == 3'd0) begin
      host_rdata = rep_rdata;
    end
    for (int m = 0; m < GRID_MACROS; m++) begin
      if (host_source == 3'(m + 1)) begin
        host_rdata = grid_rdata[64*m +: 64];
      end
    end
  end

  // peak search over the writes of the last block, taken at the write port
  logic [15:0] candidate_low;
  logic [15:0] candidate_high;
  logic [15:0] best_value;
  logic [10:0] best_phase;
  logic        replace;

  assign candidate_low = write_data[15:0];
  assign candidate_high = write_data[31:16];
  assign best_value = (candidate_high > candidate_low) ? candidate_high : candidate_low;
  assign best_phase = {candidate_high > candidate_low, grid_addr};

  always_comb begin
    if (best_value != peak_value) begin
      replace = best_value > peak_value;
    end else if (bin != peak_bin) begin
      replace = bin < peak_bin;
    end else begin
      replace = best_phase < peak_phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_value <= 16'd0;
      peak_phase <= 11'd0;
      peak_bin <= 3'd0;
    end else if (flush) begin
      peak_value <= 16'd0;
      peak_phase <= 11'd0;
      peak_bin <= 3'd0;
    end else if (write_held & last_block & replace) begin
      peak_value <= best_value;
      peak_phase <= best_phase;
      peak_bin <= bin;
    end
  end

  // sum of both cells of the writes that the peak search takes; six bins of 2,048 full cells stay below
  // 2^30. Both cells and the running sum meet in one row of full adders and a Sklansky prefix adder, so
  // the path is about twelve gates deep where a 30-bit ripple would take the cycle.
  logic [29:0] save_sum;
  logic [29:0] save_carry;
  logic [29:0] prefix_generate [6];
  logic [29:0] prefix_propagate [6];
  logic [29:0] carry_in;
  logic [29:0] next_grid_sum;

  // carry-save row
  always_comb begin
    save_sum = grid_sum;
    save_carry = '0;
    for (int i = 0; i < 16; i++) begin
      save_sum[i] = candidate_high[i] ^ candidate_low[i] ^ grid_sum[i];
      save_carry[i + 1] = (candidate_high[i] & candidate_low[i]) | (grid_sum[i] & (candidate_high[i] ^ candidate_low[i]));
    end
  end

  // prefix tree, level k joins each bit to the last bit of the group below it
  always_comb begin
    prefix_generate[0] = save_sum & save_carry;
    prefix_propagate[0] = save_sum ^ save_carry;
    for (int level = 1; level < 6; level++) begin
      prefix_generate[level] = prefix_generate[level - 1];
      prefix_propagate[level] = prefix_propagate[level - 1];
      for (int i = 0; i < 30; i++) begin
        if ((i >> (level - 1)) % 2 == 1) begin
          prefix_generate[level][i] = prefix_generate[level - 1][i] | (prefix_propagate[level - 1][i] & prefix_generate[level - 1][((i >> (level - 1)) << (level - 1)) - 1]);
          prefix_propagate[level][i] = prefix_propagate[level - 1][i] & prefix_propagate[level - 1][((i >> (level - 1)) << (level - 1)) - 1];
        end
      end
    end
  end

  assign carry_in = {prefix_generate[5][28:0], 1'b0};
  assign next_grid_sum = prefix_propagate[0] ^ carry_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_sum <= 30'd0;
    end else if (flush) begin
      grid_sum <= 30'd0;
    end else if (write_held & last_block) begin
      grid_sum <= next_grid_sum;
    end
  end

  assign idle = ~(u_valid | (valid != '0) | pending | write_held);

endmodule
