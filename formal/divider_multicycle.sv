// Divider multicycle property

// The func constraints give the paths from the divisor register into the dividers' remainder and
// quotient bits two core cycles. This holds if every divider step that takes the difference sees
// a divisor that did not change on the edge before.
module divider_multicycle_check (
  input logic        update_clk,
  input logic        rst_n,
  input logic [33:0] divisor,
  input logic        divide_start,
  input logic        busy_i,
  input logic [4:0]  count_i,
  input logic        busy_q,
  input logic [4:0]  count_q
);

  logic        past_valid = 1'b0;
  logic [33:0] divisor_before;
  logic        step_i;
  logic        step_q;

  // Keep the previous cycle's divisor
  always_ff @(posedge update_clk) begin
    past_valid <= 1'b1;
    divisor_before <= divisor;
  end

  // Find the cycles whose edge loads the difference
  assign step_i = busy_i && !divide_start && count_i != 5'd0 && count_i != 5'd18;
  assign step_q = busy_q && !divide_start && count_q != 5'd0 && count_q != 5'd18;

  // Start in reset, then leave rst_n free
  always_comb begin
    if (!past_valid) begin
      assume (!rst_n);
    end
    if (past_valid && rst_n && (step_i || step_q)) begin
      assert (divisor == divisor_before);
    end
  end

endmodule

bind est_update divider_multicycle_check u_divider_multicycle_check (
  .update_clk(update_clk),
  .rst_n(rst_n),
  .divisor(divisor),
  .divide_start(divide_start),
  .busy_i(u_divider_i.busy),
  .count_i(u_divider_i.count),
  .busy_q(u_divider_q.busy),
  .count_q(u_divider_q.count)
);
