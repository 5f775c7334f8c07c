module capture (
  input  logic        clk,
  input  logic        rst_n,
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
  output logic        block_ready,
  output logic [31:0] block_count,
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

  // one pop every second cycle leaves a free slot for the second output of a sample
  logic pop_last;

  assign fifo_pop = fifo_valid & ~pop_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_last <= 1'b0;
    end else begin
      pop_last <= fifo_pop;
    end
  end

  // current and previous input sample
  logic [31:0] sample;
  logic [31:0] previous;
  logic [10:0] index;
  logic        intact;
  logic        sample_valid;
  logic        second_valid;
  logic        two_outputs;

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      sample <= fifo_data[31:0];
      previous <= fifo_data[32] ? fifo_data[31:0] : sample;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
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
        intact <= 1'b1;
      end else if (fifo_pop & (index == 11'(BLOCK_INPUTS - 1))) begin
        intact <= 1'b0;
      end
    end
  end

  assign two_outputs = (index == 11'd1023) | (index == 11'(BLOCK_INPUTS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      sample_valid <= fifo_pop & ~bist_hold;
      second_valid <= sample_valid & two_outputs & ~bist_hold;
    end
  end

  // output position and weight
  logic [10:0] weight;
  logic [9:0]  word;
  logic        high;
  logic        last;

  always_comb begin
    if (second_valid) begin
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

  // difference to the previous sample, per part
  logic signed [7:0] sample_part [4];
  logic signed [7:0] previous_part [4];
  logic signed [8:0] difference [4];
  logic        [7:0] base [4];
  logic       [10:0] difference_weight;
  logic        [9:0] difference_word;
  logic              difference_high;
  logic              difference_last;
  logic              difference_valid;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sample_part[k] = sample[8*k +: 8];
      previous_part[k] = previous[8*k +: 8];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      difference[k] <= 9'(sample_part[k]) - 9'(previous_part[k]);
      base[k] <= previous[8*k +: 8];
    end
    difference_weight <= weight;
    difference_word <= word;
    difference_high <= high;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      difference_last <= 1'b0;
    end else begin
      difference_valid <= (sample_valid | second_valid) & ~bist_hold;
      difference_last <= second_valid & last & ~clear;
    end
  end

  // weighted step, rounded
  logic signed [11:0] signed_weight;
  logic signed [19:0] product [4];
  logic signed [8:0]  step [4];
  logic        [7:0]  step_base [4];
  logic        [9:0]  step_word;
  logic               step_high;
  logic               step_last;
  logic               step_valid;

  assign signed_weight = {1'b0, difference_weight};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      product[k] = signed_weight * difference[k] + 20'sd512;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      step[k] <= product[k][18:10];
      step_base[k] <= base[k];
    end
    step_word <= difference_word;
    step_high <= difference_high;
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

  // write staging; the reader is refused while this register holds a write
  logic [7:0]  result [4];
  logic [31:0] write_data;
  logic [9:0]  write_word;
  logic        write_high;
  logic        write_last;
  logic        write_pending;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      result[k] = step_base[k] + step[k][7:0];
    end
  end

  always_ff @(posedge clk) begin
    write_data <= {result[3], result[2], result[1], result[0]};
    write_word <= step_word;
    write_high <= step_high;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_last <= 1'b0;
    end else begin
      write_pending <= step_valid & ~bist_hold;
      write_last <= step_last & ~clear;
    end
  end

  // capture RAM port, writer first
  logic hold_seen;
  logic write_issue;

  assign write_issue = write_pending & ~bist_hold;
  assign read_taken = read_request & ~write_pending & ~hold_seen;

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

  always_ff @(posedge clk) begin
    if (write_issue) begin
      ram_addr <= write_word;
      ram_wdata_u <= {2{write_data[15:0]}};
      ram_wdata_l <= {2{write_data[31:16]}};
      ram_wmask <= write_high ? 32'hffff_0000 : 32'h0000_ffff;
    end else if (read_taken) begin
      ram_addr <= read_address;
    end
  end

  // complete blocks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_ready <= 1'b0;
      block_count <= '0;
    end else begin
      block_ready <= write_issue & write_last & ~clear;
      if (write_issue & write_last & ~clear) begin
        block_count <= block_count + 32'd1;
      end
    end
  end

  assign quiet = hold_seen & ~ram_men & ~write_pending & ~step_valid & ~difference_valid & ~sample_valid & ~second_valid & ~intact;

  // the next block refills a word only after pass 1 has read it
  logic written_since_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_since_ready <= 1'b0;
    end else if (write_issue) begin
      written_since_ready <= ~(write_last & ~clear);
    end
  end

  always_ff @(posedge clk) begin
    if (read_taken & (read_address == 10'd0)) begin
      reader_starts_first: assert (!written_since_ready);
    end
    if (write_issue & read_request) begin
      writer_behind_reader: assert (write_word < read_address);
    end
  end

endmodule
