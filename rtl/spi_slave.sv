module spi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_sclk,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        reg_write,
  output logic        reg_read,
  output logic [6:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  // pin synchronizers
  logic sclk_sync;
  logic csn_sync;
  logic mosi_sync;

  sync_2ff u_sync_sclk (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_sclk),
    .q     (sclk_sync)
  );

  // csn is sampled through reset, so that a frame begun during reset can be
  // told from one that begins in the first cycle after it
  sync_2ff u_sync_csn (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (spi_csn),
    .q     (csn_sync)
  );

  sync_2ff u_sync_mosi (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_mosi),
    .q     (mosi_sync)
  );

  // a frame counts only after csn was seen high out of reset
  logic armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else if (csn_sync) begin
      armed <= 1'b1;
    end
  end

  // rising edge of sclk within a frame
  logic sclk_last;
  logic selected;
  logic sclk_rise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_last <= 1'b0;
    end else begin
      sclk_last <= sclk_sync;
    end
  end

  assign selected = armed & ~csn_sync;
  assign sclk_rise = selected & sclk_sync & ~sclk_last;

  // bit count, saturating past the longest frame
  logic [5:0] bit_count;
  logic       count_end;

  assign count_end = bit_count == 6'd48;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_count <= '0;
    end else if (!selected) begin
      bit_count <= '0;
    end else if (sclk_rise & ~count_end) begin
      bit_count <= bit_count + 6'd1;
    end
  end

  // command byte
  logic command_edge;
  logic write_frame;

  assign command_edge = sclk_rise & (bit_count == 6'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_addr <= '0;
      write_frame <= 1'b0;
    end else if (command_edge) begin
      reg_addr <= {reg_wdata[5:0], mosi_sync};
      write_frame <= reg_wdata[6];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_read <= 1'b0;
    end else begin
      reg_read <= command_edge & ~reg_wdata[6];
    end
  end

  // write data, taken on the 40th bit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_write <= 1'b0;
    end else begin
      reg_write <= sclk_rise & write_frame & (bit_count == 6'd39);
    end
  end

  // read data, taken a few cycles after the read request
  logic [1:0] read_delay;
  logic       read_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
    end else begin
      read_delay <= {read_delay[0], reg_read};
    end
  end

  assign read_capture = read_delay[1];

  // one shift register takes the command and write data in and, loaded
  // during the turnaround, shifts the read data out
  logic shift_in;
  logic shift_out;

  assign shift_in = sclk_rise & (bit_count < 6'd40) & ((bit_count < 6'd8) | write_frame);
  assign shift_out = sclk_rise & ~write_frame & (bit_count >= 6'd15) & (bit_count < 6'd47);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_wdata <= '0;
    end else if (read_capture) begin
      reg_wdata <= reg_rdata;
    end else if (shift_in) begin
      reg_wdata <= {reg_wdata[30:0], mosi_sync};
    end else if (shift_out) begin
      reg_wdata <= {reg_wdata[30:0], 1'b0};
    end
  end

  // miso changes only after a detected rising edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_miso <= 1'b0;
    end else if (!selected) begin
      spi_miso <= 1'b0;
    end else if (sclk_rise) begin
      spi_miso <= shift_out & reg_wdata[31];
    end
  end

endmodule
