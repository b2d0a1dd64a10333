// Clock gate model for proofs

// Pass every clock edge, because a gated edge only stretches a cycle of the gated domain
module clk_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
