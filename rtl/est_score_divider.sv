// Search score divider

module est_score_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [31:0] power,
  input  logic [23:0] divisor,
  input  logic [25:0] divisor3,
  input  logic        energy_ok,
  input  logic [3:0]  tag_in,
  output logic        done,
  output logic [23:0] score,
  output logic [3:0]  tag
);

  logic        busy;
  logic [3:0]  count;
  logic [23:0] remainder;
  logic [23:0] bits;
  logic [21:0] quotient;
  logic [23:0] step_divisor;
  logic [25:0] step_divisor3;
  logic        zero;
  logic        saturated;
  logic [3:0]  tag_work;
  logic [25:0] shifted;
  logic [25:0] minus1;
  logic [25:0] minus2;
  logic [25:0] minus3;
  logic        fits1;
  logic        fits2;
  logic        fits3;
  logic [1:0]  digit;
  logic [25:0] next_remainder;

  // Radix-4 restoring step: compare the shifted remainder with d, 2d and 3d side by side
  assign shifted = {remainder, bits[23:22]};
  assign minus1 = shifted - {2'd0, step_divisor};
  assign minus2 = shifted - {1'b0, step_divisor, 1'b0};
  assign minus3 = shifted - step_divisor3;
  assign fits1 = shifted >= {2'd0, step_divisor};
  assign fits2 = shifted >= {1'b0, step_divisor, 1'b0};
  assign fits3 = shifted >= step_divisor3;

  always_comb begin
    if (fits3) begin
      digit = 2'd3;
      next_remainder = minus3;
    end else if (fits2) begin
      digit = 2'd2;
      next_remainder = minus2;
    end else if (fits1) begin
      digit = 2'd1;
      next_remainder = minus1;
    end else begin
      digit = 2'd0;
      next_remainder = shifted;
    end
  end

  // Load, then take twelve steps. The result register is apart from the working registers, so that
  // the next start may come in the cycle of the last step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= 4'd0;
      remainder <= 24'd0;
      bits <= 24'd0;
      quotient <= 22'd0;
      step_divisor <= 24'd0;
      step_divisor3 <= 26'd0;
      zero <= 1'b0;
      saturated <= 1'b0;
      tag_work <= 4'd0;
    end else if (start) begin
      busy <= 1'b1;
      count <= 4'd0;
      remainder <= {5'd0, power[31:13]};
      bits <= {power[12:0], 11'd0};
      quotient <= 22'd0;
      step_divisor <= divisor;
      step_divisor3 <= divisor3;
      zero <= !energy_ok;
      saturated <= {5'd0, power[31:13]} >= divisor;
      tag_work <= tag_in;
    end else if (busy) begin
      count <= count + 4'd1;
      remainder <= next_remainder[23:0];
      bits <= {bits[21:0], 2'd0};
      quotient <= {quotient[19:0], digit};
      if (count == 4'd11) begin
        busy <= 1'b0;
      end
    end
  end

  // Zero below the energy floor, all ones where the quotient needs more than 24 bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      score <= 24'd0;
      tag <= 4'd0;
    end else begin
      done <= busy && count == 4'd11;
      if (busy && count == 4'd11) begin
        tag <= tag_work;
        if (zero) begin
          score <= 24'd0;
        end else if (saturated) begin
          score <= 24'hFFFFFF;
        end else begin
          score <= {quotient, digit};
        end
      end
    end
  end

endmodule
