module xform_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        pass_start,
  input  logic [2:0]  pass_kind,
  input  logic [3:0]  pass_index,
  input  logic [10:0] doppler,
  output logic        pass_done,
  output logic        cap_read_request,
  output logic [9:0]  cap_read_address,
  input  logic        cap_read_taken,
  input  logic [31:0] cap_rdata,
  output logic [9:0]  tw_index,
  output logic        tw_inverse,
  input  logic [31:0] twiddle,
  output logic        bank0_ren,
  output logic [9:0]  bank0_raddr,
  output logic        bank0_wen,
  output logic [9:0]  bank0_waddr,
  output logic [31:0] bank0_wdata,
  input  logic [31:0] bank0_rdata,
  output logic        bank1_ren,
  output logic [9:0]  bank1_raddr,
  output logic        bank1_wen,
  output logic [9:0]  bank1_waddr,
  output logic [31:0] bank1_wdata,
  input  logic [31:0] bank1_rdata,
  output logic        spec_men,
  output logic        spec_wen,
  output logic        spec_ren,
  output logic [9:0]  spec_addr,
  output logic [63:0] spec_wdata,
  input  logic [63:0] spec_rdata,
  output logic        rep_ren,
  output logic [9:0]  rep_addr,
  input  logic [63:0] rep_rdata,
  output logic        out_valid,
  output logic [9:0]  out_index,
  output logic [31:0] out_low,
  output logic [31:0] out_high,
  output logic [5:0]  out_exponent
);

  localparam logic [2:0] FWD_FIRST = 3'd0;
  localparam logic [2:0] FWD_MIDDLE = 3'd1;
  localparam logic [2:0] FWD_LAST = 3'd2;
  localparam logic [2:0] INV_FIRST = 3'd3;
  localparam logic [2:0] INV_MIDDLE = 3'd4;
  localparam logic [2:0] INV_LAST = 3'd5;

  // clip to [-32768, 32767]
  function automatic logic [15:0] saturate(input logic [18:0] value);
    if (value[18:15] == {4{value[18]}}) begin
      saturate = value[15:0];
    end else begin
      saturate = {value[18], {15{~value[18]}}};
    end
  endfunction

  // bits 15 to 13 not all equal
  function automatic logic beyond_quarter(input logic [15:0] value);
    beyond_quarter = (value[15:13] != 3'b000) && (value[15:13] != 3'b111);
  endfunction

  // arithmetic shift right by one, per part
  function automatic logic [31:0] halve(input logic [31:0] value);
    halve = {value[31], value[31:17], value[15], value[15:1]};
  endfunction

  // capture sample, 8-bit part times 64
  function automatic logic [15:0] widen(input logic [7:0] value);
    widen = {{2{value[7]}}, value, 6'd0};
  endfunction

  // replica part, 12 bits shifted left by 4
  function automatic logic [31:0] replica_operand(input logic [23:0] value);
    replica_operand = {value[23:12], 4'd0, value[11:0], 4'd0};
  endfunction

  // lower element of butterfly j: a zero inserted at the pair bit
  function automatic logic [10:0] lower_element(input logic [9:0] count, input logic [10:0] below, input logic [10:0] pair_bit);
    lower_element = ({1'b0, count} & below) | ({count, 1'b0} & ~below & ~pair_bit);
  endfunction

  function automatic logic [9:0] reverse(input logic [9:0] value);
    for (int i = 0; i < 10; i++) begin
      reverse[i] = value[9 - i];
    end
  endfunction

  // pass configuration
  logic [2:0]  kind;
  logic [10:0] below;
  logic [10:0] pair_bit;
  logic [3:0]  twiddle_shift;
  logic        scale_operands;
  logic        over;
  logic [3:0]  forward_shifts;
  logic [3:0]  inverse_shifts;

  // the first read is registered in the pass_start cycle, so that cycle takes its settings from the inputs
  logic [2:0]  kind_now;
  logic [3:0]  pair_position;
  logic [10:0] below_now;
  logic [10:0] pair_bit_now;
  logic [3:0]  twiddle_shift_now;

  assign pair_position = pass_index - 4'd1;
  assign kind_now = pass_start ? pass_kind : kind;
  assign below_now = pass_start ? ((11'd1 << pair_position) - 11'd1) : below;
  assign pair_bit_now = pass_start ? (11'd1 << pair_position) : pair_bit;
  assign twiddle_shift_now = pass_start ? (4'd11 - pass_index) : twiddle_shift;

  logic inverse_first;
  logic bank_reads;
  logic half_rate;

  assign inverse_first = kind == INV_FIRST;
  assign bank_reads = (kind_now == FWD_MIDDLE) || (kind_now == FWD_LAST) || (kind_now == INV_MIDDLE) || (kind_now == INV_LAST);
  assign half_rate = (kind_now == INV_FIRST) || (kind_now == INV_LAST);

  // read sequence
  logic       active;
  logic       half_phase;
  logic [9:0] read_count;
  logic       running;
  logic       phase_now;
  logic [9:0] count_now;
  logic       issue_bank;
  logic       issue_replica;
  logic       issue_spectrum;
  logic       take_capture;
  logic       advance;
  logic       last_read;

  assign running = pass_start | active;
  assign phase_now = half_phase & ~pass_start;
  assign count_now = pass_start ? 10'd0 : read_count;
  assign issue_bank = running && bank_reads && !(half_rate && phase_now);
  assign issue_replica = running && (kind_now == INV_FIRST) && !phase_now;
  assign issue_spectrum = running && (kind_now == INV_FIRST) && phase_now;
  // capture takes the first request in the pass_start cycle itself, so pass 1 lasts 1,033 cycles plus bubbles
  assign cap_read_request = running && (kind_now == FWD_FIRST) && !flush;
  assign cap_read_address = count_now;
  assign take_capture = cap_read_request & cap_read_taken;
  assign advance = issue_bank | issue_spectrum | take_capture;
  assign last_read = advance && (count_now == 10'd1023);

  // read addresses
  logic [10:0] read_lower;
  logic [10:0] read_upper;
  logic        read_swap;
  logic [9:0]  read_twiddle;
  logic [10:0] shifted_bin;

  assign read_lower = lower_element(count_now, below_now, pair_bit_now);
  assign read_upper = read_lower | pair_bit_now;
  assign read_swap = ^count_now;
  assign read_twiddle = count_now << twiddle_shift_now;
  assign shifted_bin = {1'b0, count_now} + doppler;

  // word at the macro (0), in the macro (1) and at the wrapper register (2)
  logic valid0;
  logic valid1;
  logic valid2;
  logic bypass0;
  logic bypass1;
  logic bypass2;
  logic swap0;
  logic swap1;
  logic swap2;
  logic upper0;
  logic upper1;
  logic upper2;

  // write side
  logic        valid8;
  logic [9:0]  write_count;
  logic        write_banks;
  logic        write_first;
  logic        write_swap;
  logic [10:0] write_lower;
  logic [10:0] write_upper;
  logic [9:0]  write_reversed;
  logic        last_write;

  assign write_banks = (kind == FWD_FIRST) || (kind == FWD_MIDDLE) || (kind == INV_FIRST) || (kind == INV_MIDDLE);
  assign write_first = (kind == FWD_FIRST) || (kind == INV_FIRST);
  assign write_swap = write_banks & (^write_count);
  assign write_lower = lower_element(write_count, below, pair_bit);
  assign write_upper = write_lower | pair_bit;
  assign write_reversed = reverse(write_count);
  assign last_write = valid8 && (write_count == 10'd1023);

  // butterfly outputs
  logic [31:0] result_low;
  logic [31:0] result_high;
  logic        result_over;

  assign result_over = beyond_quarter(result_low[15:0]) | beyond_quarter(result_low[31:16]) | beyond_quarter(result_high[15:0]) | beyond_quarter(result_high[31:16]);

  // control
  logic valid3;
  logic valid4;
  logic valid5;
  logic valid6;
  logic valid7;
  logic second3;
  logic second4;
  logic second5;
  logic second6;
  logic bypass3;
  logic bypass4;
  logic bypass5;
  logic upper3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kind <= FWD_FIRST;
      below <= '0;
      pair_bit <= '0;
      twiddle_shift <= '0;
      scale_operands <= 1'b0;
      over <= 1'b0;
      forward_shifts <= '0;
      inverse_shifts <= '0;
      tw_inverse <= 1'b0;
      active <= 1'b0;
      half_phase <= 1'b0;
      read_count <= '0;
      write_count <= '0;
      bank0_ren <= 1'b0;
      bank1_ren <= 1'b0;
      rep_ren <= 1'b0;
      spec_men <= 1'b0;
      spec_ren <= 1'b0;
      spec_wen <= 1'b0;
      bank0_wen <= 1'b0;
      bank1_wen <= 1'b0;
      out_valid <= 1'b0;
      pass_done <= 1'b0;
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      valid7 <= 1'b0;
      valid8 <= 1'b0;
      second3 <= 1'b0;
      second4 <= 1'b0;
      second5 <= 1'b0;
      second6 <= 1'b0;
    end else if (flush) begin
      scale_operands <= 1'b0;
      over <= 1'b0;
      forward_shifts <= '0;
      inverse_shifts <= '0;
      active <= 1'b0;
      half_phase <= 1'b0;
      read_count <= '0;
      write_count <= '0;
      bank0_ren <= 1'b0;
      bank1_ren <= 1'b0;
      rep_ren <= 1'b0;
      spec_men <= 1'b0;
      spec_ren <= 1'b0;
      spec_wen <= 1'b0;
      bank0_wen <= 1'b0;
      bank1_wen <= 1'b0;
      out_valid <= 1'b0;
      pass_done <= 1'b0;
      valid0 <= 1'b0;
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      valid7 <= 1'b0;
      valid8 <= 1'b0;
      second3 <= 1'b0;
      second4 <= 1'b0;
      second5 <= 1'b0;
      second6 <= 1'b0;
    end else begin

      // block floating point: a pass scales when the previous pass was over
      if (pass_start) begin
        kind <= pass_kind;
        below <= below_now;
        pair_bit <= pair_bit_now;
        twiddle_shift <= twiddle_shift_now;
        tw_inverse <= pass_kind >= INV_FIRST;
        over <= 1'b0;
        scale_operands <= over && (pass_kind != FWD_FIRST) && (pass_kind != INV_FIRST);
        case (pass_kind)
          FWD_FIRST: forward_shifts <= '0;
          FWD_MIDDLE, FWD_LAST: forward_shifts <= forward_shifts + {3'd0, over};
          INV_FIRST: inverse_shifts <= 4'd1;
          default: inverse_shifts <= inverse_shifts + {3'd0, over};
        endcase
      end else if (valid8 && result_over) begin
        over <= 1'b1;
      end

      // reads
      active <= running & ~last_read;
      half_phase <= running & half_rate & ~phase_now;
      read_count <= count_now + {9'd0, advance};
      bank0_ren <= issue_bank;
      bank1_ren <= issue_bank;
      rep_ren <= issue_replica;
      valid0 <= advance;
      valid1 <= valid0;
      valid2 <= valid1;

      // butterfly pipeline
      valid3 <= valid2;
      second3 <= valid3 & inverse_first;
      valid4 <= valid3;
      valid5 <= valid4;
      valid6 <= valid5;
      valid7 <= valid6;
      second4 <= second3;
      second5 <= second4;
      second6 <= second5;
      valid8 <= inverse_first ? second6 : valid7;

      // writes
      write_count <= write_count + {9'd0, valid8};
      bank0_wen <= valid8 & write_banks;
      bank1_wen <= valid8 & write_banks;
      spec_men <= issue_spectrum | (valid8 && (kind == FWD_LAST));
      spec_ren <= issue_spectrum;
      spec_wen <= valid8 && (kind == FWD_LAST);
      out_valid <= valid8 && (kind == INV_LAST);
      pass_done <= (last_write && (kind != INV_LAST)) || (out_valid && (out_index == 10'd1023));
    end
  end

  // read registers
  always_ff @(posedge clk) begin
    bank0_raddr <= read_swap ? read_upper[10:1] : read_lower[10:1];
    bank1_raddr <= read_swap ? read_lower[10:1] : read_upper[10:1];
    tw_index <= read_twiddle;
    rep_addr <= count_now;
    spec_addr <= (kind == FWD_LAST) ? write_count : shifted_bin[9:0];
    bypass0 <= (kind_now == FWD_FIRST) || ((kind_now != INV_FIRST) && (read_twiddle == 10'd0));
    swap0 <= read_swap;
    upper0 <= shifted_bin[10];
    bypass1 <= bypass0;
    swap1 <= swap0;
    upper1 <= upper0;
    bypass2 <= bypass1;
    swap2 <= swap1;
    upper2 <= upper1;
  end

  // operands: capture pair, bank pair or spectrum and replica
  logic [31:0] bank_lower;
  logic [31:0] bank_upper;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_w;
  logic        spectrum_high;

  assign bank_lower = swap2 ? bank1_rdata : bank0_rdata;
  assign bank_upper = swap2 ? bank0_rdata : bank1_rdata;
  assign spectrum_high = valid2 ? upper2 : ~upper3;

  always_comb begin
    if (kind == FWD_FIRST) begin
      operand_a = {widen(cap_rdata[15:8]), widen(cap_rdata[7:0])};
      operand_b = {widen(cap_rdata[31:24]), widen(cap_rdata[23:16])};
      operand_w = twiddle;
    end else if (inverse_first) begin
      operand_a = '0;
      operand_b = spectrum_high ? spec_rdata[63:32] : spec_rdata[31:0];
      operand_w = valid2 ? replica_operand(rep_rdata[23:0]) : replica_operand(rep_rdata[55:32]);
    end else if (scale_operands) begin
      operand_a = halve(bank_lower);
      operand_b = halve(bank_upper);
      operand_w = twiddle;
    end else begin
      operand_a = bank_lower;
      operand_b = bank_upper;
      operand_w = twiddle;
    end
  end

  // complex multiplier, three stages; the multiplicand is split into bytes
  logic [31:0] a3;
  logic [31:0] b3;
  logic [31:0] w3;

  always_ff @(posedge clk) begin
    a3 <= operand_a;
    b3 <= operand_b;
    w3 <= operand_w;
    bypass3 <= bypass2;
    upper3 <= upper2;
  end

  logic signed [15:0] w_real;
  logic signed [15:0] w_imag;
  logic signed [7:0]  b_real_high;
  logic signed [7:0]  b_imag_high;
  logic signed [8:0]  b_real_low;
  logic signed [8:0]  b_imag_low;

  assign w_real = w3[15:0];
  assign w_imag = w3[31:16];
  assign b_real_high = b3[15:8];
  assign b_imag_high = b3[31:24];
  assign b_real_low = {1'b0, b3[7:0]};
  assign b_imag_low = {1'b0, b3[23:16]};

  logic signed [23:0] real_real_high;
  logic signed [23:0] real_real_low;
  logic signed [23:0] imag_imag_high;
  logic signed [23:0] imag_imag_low;
  logic signed [23:0] real_imag_high;
  logic signed [23:0] real_imag_low;
  logic signed [23:0] imag_real_high;
  logic signed [23:0] imag_real_low;
  logic [31:0]        a4;
  logic [31:0]        b4;

  always_ff @(posedge clk) begin
    real_real_high <= w_real * b_real_high;
    real_real_low <= w_real * b_real_low;
    imag_imag_high <= w_imag * b_imag_high;
    imag_imag_low <= w_imag * b_imag_low;
    real_imag_high <= w_real * b_imag_high;
    real_imag_low <= w_real * b_imag_low;
    imag_real_high <= w_imag * b_real_high;
    imag_real_low <= w_imag * b_real_low;
    a4 <= a3;
    b4 <= b3;
    bypass4 <= bypass3;
  end

  // the replica product uses the conjugate, so the signs of the cross terms flip
  logic signed [24:0] real_high;
  logic signed [24:0] real_low;
  logic signed [24:0] imag_high;
  logic signed [24:0] imag_low;
  logic [31:0]        a5;
  logic [31:0]        b5;

  always_ff @(posedge clk) begin
    if (inverse_first) begin
      real_high <= real_real_high + imag_imag_high;
      real_low <= real_real_low + imag_imag_low;
      imag_high <= real_imag_high - imag_real_high;
      imag_low <= real_imag_low - imag_real_low;
    end else begin
      real_high <= real_real_high - imag_imag_high;
      real_low <= real_real_low - imag_imag_low;
      imag_high <= real_imag_high + imag_real_high;
      imag_low <= real_imag_low + imag_real_low;
    end
    a5 <= a4;
    b5 <= b4;
    bypass5 <= bypass4;
  end

  // rounding, (sum + 2^14) >>> 15, or the operand itself at t = 0
  logic signed [33:0] real_sum;
  logic signed [33:0] imag_sum;
  logic [17:0]        product_real;
  logic [17:0]        product_imag;
  logic [31:0]        a6;

  assign real_sum = (34'(real_high) <<< 8) + 34'(real_low) + 34'sd16384;
  assign imag_sum = (34'(imag_high) <<< 8) + 34'(imag_low) + 34'sd16384;

  always_ff @(posedge clk) begin
    if (bypass5) begin
      product_real <= {{2{b5[15]}}, b5[15:0]};
      product_imag <= {{2{b5[31]}}, b5[31:16]};
    end else begin
      product_real <= real_sum[32:15];
      product_imag <= imag_sum[32:15];
    end
    a6 <= a5;
  end

  // butterfly; the inverse product pass saturates and halves both products first
  logic [31:0] product_halved;
  logic [31:0] butterfly_a;
  logic [17:0] butterfly_p_real;
  logic [17:0] butterfly_p_imag;
  logic [17:0] term_real;
  logic [17:0] term_imag;
  logic [18:0] sum_real;
  logic [18:0] sum_imag;
  logic [18:0] difference_real;
  logic [18:0] difference_imag;

  assign product_halved = halve({saturate({product_imag[17], product_imag}), saturate({product_real[17], product_real})});

  always_ff @(posedge clk) begin
    butterfly_a <= inverse_first ? product_halved : a6;
    butterfly_p_real <= product_real;
    butterfly_p_imag <= product_imag;
  end

  assign term_real = inverse_first ? {{2{product_halved[15]}}, product_halved[15:0]} : butterfly_p_real;
  assign term_imag = inverse_first ? {{2{product_halved[31]}}, product_halved[31:16]} : butterfly_p_imag;
  assign sum_real = {{3{butterfly_a[15]}}, butterfly_a[15:0]} + {term_real[17], term_real};
  assign sum_imag = {{3{butterfly_a[31]}}, butterfly_a[31:16]} + {term_imag[17], term_imag};
  assign difference_real = {{3{butterfly_a[15]}}, butterfly_a[15:0]} - {term_real[17], term_real};
  assign difference_imag = {{3{butterfly_a[31]}}, butterfly_a[31:16]} - {term_imag[17], term_imag};

  always_ff @(posedge clk) begin
    result_low <= {saturate(sum_imag), saturate(sum_real)};
    result_high <= {saturate(difference_imag), saturate(difference_real)};
  end

  // write registers, shared by the banks, the spectrum and the output stream
  always_ff @(posedge clk) begin
    bank0_wdata <= write_swap ? result_high : result_low;
    bank1_wdata <= write_swap ? result_low : result_high;
    if (write_first) begin
      bank0_waddr <= write_reversed;
      bank1_waddr <= write_reversed;
    end else begin
      bank0_waddr <= write_swap ? write_upper[10:1] : write_lower[10:1];
      bank1_waddr <= write_swap ? write_lower[10:1] : write_upper[10:1];
    end
    out_index <= write_count;
  end

  assign spec_wdata = {bank1_wdata, bank0_wdata};
  assign out_low = bank0_wdata;
  assign out_high = bank1_wdata;

  // at most 10 forward and 11 inverse shifts, so five bits hold the sum
  logic [4:0] exponent;

  always_ff @(posedge clk) begin
    exponent <= {1'b0, forward_shifts} + {1'b0, inverse_shifts};
  end

  assign out_exponent = {1'b0, exponent};

  // a pass may start only once the previous one has drained
  logic pipeline_busy;

  assign pipeline_busy = active | valid0 | valid1 | valid2 | valid3 | valid4 | valid5 | valid6 | valid7 | valid8 | second3 | second4 | second5 | second6 | bank0_wen | spec_men | out_valid;

  // checked only out of reset, since the state is arbitrary until reset has acted
  always_ff @(posedge clk) begin
    if (rst_n & pass_start) begin
      pass_start_idle: assert (!pipeline_busy);
    end
  end

endmodule
