// Vectoring CORDIC

module cordic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [5:0]  in_tag,
  input  logic [15:0] in_x,
  input  logic [15:0] in_y,
  output logic        out_valid,
  output logic [5:0]  out_tag,
  output logic [15:0] out_mag,
  output logic [15:0] out_phase
);

  // Pre-rotation stage, one stage for each of iterations 0 to 11, and two
  // stages for the narrow iterations 12 to 15
  localparam int STAGES = 14;
  localparam int SINGLE = 12;

  typedef struct packed {
    logic [5:0]  tag;
    logic [16:0] x;
    logic [17:0] y;
    logic [15:0] z;
  } vector_t;

  // atan(2^-i) in units of pi / 32768, rounded
  function automatic logic [15:0] atan_step(input int i);
    case (i)
      0: return 16'd8192;
      1: return 16'd4836;
      2: return 16'd2555;
      3: return 16'd1297;
      4: return 16'd651;
      5: return 16'd326;
      6: return 16'd163;
      7: return 16'd81;
      8: return 16'd41;
      9: return 16'd20;
      10: return 16'd10;
      11: return 16'd5;
      12: return 16'd3;
      13: return 16'd1;
      14: return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  function automatic logic [15:0] angle_sum();
    logic [15:0] sum;
    sum = 16'd0;
    for (int i = 0; i < 16; i++) begin
      sum = sum + atan_step(i);
    end
    return sum;
  endfunction

  // Signed width of y entering iteration i. Over every 16-bit input y stays
  // inside these widths and x stays in 0 to 76,314, so the upper bits are only
  // sign copies and x needs no sign bit.
  function automatic int y_width(input int i);
    case (i)
      0: return 17;
      1: return 17;
      2: return 16;
      3: return 15;
      4: return 14;
      5: return 14;
      6: return 13;
      7: return 12;
      8: return 11;
      9: return 10;
      10: return 9;
      11: return 8;
      12: return 7;
      13: return 6;
      default: return 5;
    endcase
  endfunction

  function automatic vector_t rotate(input vector_t v, input int shift);
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic [16:0] x_next;
    logic [17:0] y_next;
    logic [17:0] y_fill;
    int width;
    vector_t result;
    x = {1'b0, v.x};
    y = v.y;
    if (!y[17]) begin
      x_next = 17'(x + (y >>> shift));
      y_next = y - (x >>> shift);
    end else begin
      x_next = 17'(x - (y >>> shift));
      y_next = y + (x >>> shift);
    end
    result = v;
    // Adding twice the angle on y >= 0, from a start lowered by the sum of the
    // table, gives the same phase as adding or subtracting it on every step
    if (!y[17]) begin
      result.z = v.z + 2 * atan_step(shift);
    end
    result.x = x_next;
    width = y_width(shift + 1);
    for (int b = 0; b < 18; b++) begin
      y_fill[b] = (b < width) ? y_next[b] : y_next[width - 1];
    end
    result.y = y_fill;
    return result;
  endfunction

  localparam logic [15:0] SUM = angle_sum();
  localparam logic [15:0] QUARTER = 16'd16384;

  logic [STAGES:0] valid;
  vector_t stage [STAGES + 1];
  vector_t start;
  vector_t result;
  logic [16:0] x_wide;
  logic [17:0] y_wide;
  logic [16:0] x_negated;

  // Rotate into the right half plane
  assign x_wide = {in_x[15], in_x};
  assign y_wide = {{2{in_y[15]}}, in_y};
  assign x_negated = 17'd0 - x_wide;

  always_comb begin
    start.tag = in_tag;
    if (in_x[15] && !in_y[15]) begin
      start.x = y_wide[16:0];
      start.y = {1'b0, x_negated};
      start.z = QUARTER - SUM;
    end else if (in_x[15]) begin
      start.x = 17'd0 - y_wide[16:0];
      start.y = {x_wide[16], x_wide};
      start.z = 16'd0 - QUARTER - SUM;
    end else begin
      start.x = x_wide;
      start.y = y_wide;
      start.z = 16'd0 - SUM;
      // Zero vector: y stays 0 and every iteration turns, so start lower by
      // the sum once more to end the phase at exactly 0
      if (in_x == 16'd0 && in_y == 16'd0) begin
        start.z = 16'd0 - SUM - SUM;
      end
    end
  end

  // Track occupancy on the free-running clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-1:0], in_valid};
    end
  end

  // Clock each stage only when a vector enters it
  for (genvar s = 0; s <= STAGES; s++) begin : g_stage
    logic stage_clk;
    logic load;
    vector_t next;
    vector_t held;

    if (s == 0) begin : g_first
      assign load = in_valid;
      assign next = start;
    end else begin : g_iterate
      localparam int FIRST = (s <= SINGLE) ? s - 1 : 2 * s - SINGLE - 2;
      localparam int LAST = (s <= SINGLE) ? s - 1 : 2 * s - SINGLE - 1;

      assign load = valid[s-1];

      always_comb begin
        next = stage[s-1];
        for (int i = FIRST; i <= LAST; i++) begin
          next = rotate(next, i);
        end
      end
    end

    clk_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      held <= next;
    end

    assign stage[s] = held;
  end

  // Take magnitude bits 16 to 1
  assign result = stage[STAGES];
  assign out_valid = valid[STAGES];
  assign out_tag = result.tag;
  assign out_mag = result.x[16:1];
  assign out_phase = result.z;

endmodule
