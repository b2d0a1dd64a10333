// Shape bank wrapper

module sram_2p_256x32 (
  input  logic        clk_a,
  input  logic        en_a,
  input  logic [7:0]  addr_a,
  input  logic [31:0] wdata_a,
  input  logic        clk_b,
  input  logic        en_b,
  input  logic [7:0]  addr_b,
  output logic [31:0] rdata_b
);

  // Port A writes, port B reads
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk_a),
    .A_MEN(en_a),
    .A_WEN(1'b1),
    .A_REN(1'b0),
    .A_ADDR(addr_a),
    .A_DIN(wdata_a),
    .A_DLY(1'b1),
    .A_DOUT(),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk_b),
    .B_MEN(en_b),
    .B_WEN(1'b0),
    .B_REN(1'b1),
    .B_ADDR(addr_b),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(rdata_b),
    .B_BM(32'd0),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

  // Check that a read never meets a write of the same word, because the macro has no conflict handling
  always_ff @(posedge clk_b) begin
    assert (!(en_a && en_b && addr_a == addr_b));
  end

endmodule
