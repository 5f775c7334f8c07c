`timescale 1ns/1ps

interface spi_host;

  logic sclk = 1'b0;
  logic csn = 1'b1;
  logic mosi = 1'b0;
  logic miso;

  // 10 MHz, and the shortest gap between frames that the port allows
  realtime half_period = 50.0;
  realtime frame_gap = 100.0;
  realtime last_high = 0.0;
  int errors = 0;
  bit check_idle = 1'b0;

  // one frame of up to 64 bits, most significant first; received bits come back in the same places
  task automatic frame(input int bits, input logic [63:0] outgoing, output logic [63:0] incoming);
    incoming = '0;
    if (check_idle && miso !== 1'b0) begin
      errors++;
      $display("ERROR at %0.3f us: spi: miso is %b while csn is high", $realtime / 1000.0, miso);
    end
    csn = 1'b0;
    for (int index = bits - 1; index >= 0; index--) begin
      mosi = outgoing[index];
      #(half_period);
      incoming[index] = miso;
      sclk = 1'b1;
      #(half_period);
      // a longer last high phase lets a core clock that was stopped at the last edge still see it
      if (index == 0 && last_high > 0.0) begin
        #(last_high);
      end
      sclk = 1'b0;
    end
    mosi = 1'b0;
    #(half_period);
    csn = 1'b1;
    #(frame_gap);
  endtask

  task automatic write(input logic [6:0] address, input logic [31:0] data);
    logic [63:0] incoming;
    frame(40, {24'd0, 1'b1, address, data}, incoming);
  endtask

  // a write frame with extra bits after the 40th, which the port ignores
  task automatic write_long(input logic [6:0] address, input logic [31:0] data, input logic [7:0] extra);
    logic [63:0] incoming;
    frame(48, {16'd0, 1'b1, address, data, extra}, incoming);
  endtask

  // a write frame cut short after the given number of bits
  task automatic write_short(input logic [6:0] address, input logic [31:0] data, input int bits);
    logic [63:0] incoming;
    logic [39:0] whole;
    whole = {1'b1, address, data};
    frame(bits, {24'd0, whole} >> (40 - bits), incoming);
  endtask

  task automatic read(input logic [6:0] address, output logic [31:0] data);
    logic [63:0] incoming;
    frame(48, {16'd0, 1'b0, address, 40'd0}, incoming);
    if (incoming[39:32] !== 8'h00) begin
      errors++;
      $display("ERROR at %0.3f us: spi: miso not low in the turnaround byte of a read of 0x%02h: %02h", $realtime / 1000.0, address, incoming[39:32]);
    end
    data = incoming[31:0];
  endtask

  // a read frame with extra clocks, during which miso must stay low
  task automatic read_long(input logic [6:0] address, input int extra, output logic [31:0] data);
    logic [63:0] incoming;
    frame(48 + extra, {16'd0, 1'b0, address, 40'd0} << extra, incoming);
    data = incoming[31 + extra -: 32];
    if ((incoming & ((64'd1 << extra) - 1)) !== 64'd0) begin
      errors++;
      $display("ERROR at %0.3f us: spi: miso not low after the 48th bit of a read of 0x%02h", $realtime / 1000.0, address);
    end
  endtask

endinterface
