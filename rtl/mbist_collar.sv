module mbist_collar #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] rdata,
  input  logic             compare,
  input  logic             expect_bit,
  input  logic             clear,
  output logic             fail
);

  always_ff @(posedge clk) begin
    if (clear) begin
      fail <= 1'b0;
    end else if (compare && (rdata != {WIDTH{expect_bit}})) begin
      fail <= 1'b1;
    end
  end

endmodule
