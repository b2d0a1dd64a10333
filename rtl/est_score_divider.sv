// Search score divider

module est_score_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] power,
  input  logic [23:0] divisor,
  input  logic [25:0] divisor3,
  input  logic        energy_ok,
  input  logic [4:0]  tag_in,
  output logic        done,
  output logic [23:0] score,
  output logic [4:0]  tag
);

  logic        busy;
  logic [3:0]  count;
  logic [23:0] remainder;
  logic [23:0] bits;
  logic [23:0] step_divisor;
  logic [25:0] step_divisor3;
  logic        zero;
  logic        saturated;
  logic [25:0] shifted;
  logic [26:0] minus1;
  logic [26:0] minus2;
  logic [26:0] minus3;
  logic [1:0]  digit;
  logic [25:0] next_remainder;

  // Radix-4 restoring step: subtract d, 2d and 3d side by side and keep the largest that fits
  assign shifted = {remainder, bits[23:22]};
  assign minus1 = {1'b0, shifted} - {3'd0, step_divisor};
  assign minus2 = {1'b0, shifted} - {2'd0, step_divisor, 1'b0};
  assign minus3 = {1'b0, shifted} - {1'b0, step_divisor3};

  always_comb begin
    if (!minus3[26]) begin
      digit = 2'd3;
      next_remainder = minus3[25:0];
    end else if (!minus2[26]) begin
      digit = 2'd2;
      next_remainder = minus2[25:0];
    end else if (!minus1[26]) begin
      digit = 2'd1;
      next_remainder = minus1[25:0];
    end else begin
      digit = 2'd0;
      next_remainder = shifted;
    end
  end

  // Load, then take twelve steps. The dividend's low bits shift out of the top of bits as the
  // quotient digits shift in at the bottom, and the quotient stays there until the next start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= 4'd0;
      remainder <= 24'd0;
      bits <= 24'd0;
      step_divisor <= 24'd0;
      step_divisor3 <= 26'd0;
      zero <= 1'b0;
      saturated <= 1'b0;
      tag <= 5'd0;
    end else if (start) begin
      busy <= 1'b1;
      done <= 1'b0;
      count <= 4'd0;
      remainder <= {5'd0, power[31:13]};
      bits <= {power[12:0], 11'd0};
      step_divisor <= divisor;
      step_divisor3 <= divisor3;
      zero <= !energy_ok;
      saturated <= {5'd0, power[31:13]} >= divisor;
      tag <= tag_in;
    end else if (busy) begin
      count <= count + 4'd1;
      remainder <= next_remainder[23:0];
      bits <= {bits[21:0], digit};
      done <= count == 4'd11;
      if (count == 4'd11) begin
        busy <= 1'b0;
      end
    end else begin
      done <= 1'b0;
    end
  end

  // Give the score from the registers in the cycle after the last step: zero below the energy floor,
  // all ones where the quotient needs more than 24 bits
  always_comb begin
    if (zero) begin
      score = 24'd0;
    end else if (saturated) begin
      score = 24'hFFFFFF;
    end else begin
      score = bits;
    end
  end

endmodule
