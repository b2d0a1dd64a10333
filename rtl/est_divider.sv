// Amplitude divider

module est_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [34:0] dividend,
  input  logic [33:0]        divisor,
  output logic               done,
  output logic signed [15:0] quotient
);

  logic        busy;
  logic [4:0]  count;
  logic [34:0] remainder;
  logic [16:0] bits;
  logic        negative;
  logic        overflow;
  logic [34:0] magnitude;
  logic [34:0] trial;
  logic [35:0] difference;
  logic [18:0] low_difference;
  logic [17:0] high_difference;
  logic [17:0] high_borrowed;
  logic        fits;

  assign magnitude = dividend[34] ? 35'(-dividend) : 35'(dividend);

  // Restoring step: the borrow of the subtraction decides the quotient bit
  assign trial = {remainder[33:0], bits[16]};
  // Select the upper half on the borrow of the lower half to halve the carry chain
  assign low_difference = {1'b0, trial[17:0]} - {1'b0, divisor[17:0]};
  assign high_difference = {1'b0, trial[34:18]} - {2'd0, divisor[33:18]};
  assign high_borrowed = {1'b0, trial[34:18]} - {2'd0, divisor[33:18]} - 18'd1;
  assign difference = {low_difference[18] ? high_borrowed : high_difference, low_difference[17:0]};
  assign fits = !difference[35];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= 5'd0;
      remainder <= 35'd0;
      bits <= 17'd0;
      negative <= 1'b0;
      overflow <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      count <= 5'd0;
      remainder <= {3'd0, magnitude[34:3]};
      bits <= {magnitude[2:0], 14'd0};
      negative <= dividend[34];
    end else if (busy) begin
      count <= count + 5'd1;
      // Find a quotient of 2^17 or more first, then take 17 steps
      if (count == 5'd0) begin
        overflow <= remainder >= {1'b0, divisor};
      end else if (count == 5'd18) begin
        busy <= 1'b0;
      end else if (fits) begin
        remainder <= difference[34:0];
        bits <= {bits[15:0], 1'b1};
      end else begin
        remainder <= trial;
        bits <= {bits[15:0], 1'b0};
      end
    end
  end

  assign done = busy && count == 5'd18;

  // Truncate toward zero and saturate; a zero divisor gives zero
  always_comb begin
    if (divisor == 34'd0) begin
      quotient = 16'sd0;
    end else if (negative) begin
      if (overflow || bits > 17'd32768) begin
        quotient = -16'sd32768;
      end else begin
        quotient = 16'(-bits);
      end
    end else begin
      if (overflow || bits > 17'd32767) begin
        quotient = 16'sd32767;
      end else begin
        quotient = bits[15:0];
      end
    end
  end

endmodule
