module macro_observe #(
  parameter int INPUTS = 96,
  parameter int WIDTH = 32
) (
  input  logic [INPUTS-1:0] macro_inputs,
  output logic [WIDTH-1:0]  observed
);

  // input i folds into bit i mod WIDTH, so that no bit takes more than eight inputs
  if (INPUTS > 8 * WIDTH) begin : g_too_many
    $error("macro_observe folds at most eight inputs into a bit");
  end

  always_comb begin
    observed = '0;
    for (int i = 0; i < INPUTS; i++) begin
      observed[i % WIDTH] = observed[i % WIDTH] ^ macro_inputs[i];
    end
  end

endmodule
