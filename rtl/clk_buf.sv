// Clock buffer

module clk_buf (
  input  logic clk_in,
  output logic clk_out
);

  sg13g2_buf_8 u_cell (
    .A(clk_in),
    .X(clk_out)
  );

endmodule
