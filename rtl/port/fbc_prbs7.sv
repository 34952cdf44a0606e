module fbc_prbs7 (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       restart,
  input  logic       advance,
  output logic [3:0] pattern
);

  logic [6:0] state;
  logic [6:0] seed;

  assign seed = restart ? 7'h7f : state;

  // four steps of x^7 + x^6 + 1, earliest ui in bit 0
  for (genvar ui = 0; ui < 4; ui++) begin : g_ui
    assign pattern[ui] = seed[6 - ui] ^ seed[5 - ui];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= 7'h7f;
    end else if (advance) begin
      state <= {seed[2:0], pattern[0], pattern[1], pattern[2], pattern[3]};
    end
  end

endmodule
