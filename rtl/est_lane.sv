// Estimator lane

module est_lane #(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               est_enable,

  // Reference request
  input  logic signed [13:0] index_base,
  input  logic [1:0]         band,
  input  logic               read_enable,
  output logic [7:0]         lane_addr,
  output logic [1:0]         lane_bank,
  output logic               lane_valid,

  // Return register of the crossbar
  input  logic [63:0]        ret_ref_data,
  input  logic [3:0]         ret_ref_valid,
  input  logic [1:0]         ret_lane_bank,

  // Multiply and accumulate
  input  logic [31:0]        word_next,
  input  logic signed [7:0]  other_byte,
  input  logic               acc_enable_early,
  input  logic               acc_first_early,
  input  logic               acc_last_early,
  output logic signed [15:0] operand,
  output logic signed [31:0] product_i,
  output logic signed [31:0] product_q,
  output logic signed [34:0] sum_i,
  output logic signed [34:0] sum_q,
  output logic signed [15:0] score_i,
  output logic signed [15:0] score_q,
  output logic [17:0]        score_energy,
  output logic signed [18:0] score_cross
);

  localparam logic signed [13:0] STEP_NARROW = 14'(LANE);
  localparam logic signed [13:0] STEP_WIDE = 14'(10 * LANE);

  logic               lane_clk;
  logic [31:0]        word;
  logic signed [13:0] index;
  logic signed [34:0] next_i;
  logic signed [34:0] next_q;
  logic signed [34:0] base_i;
  logic signed [34:0] base_q;
  logic signed [34:0] high_shifted_i;
  logic signed [34:0] high_shifted_q;
  logic signed [34:0] low_extended_i;
  logic signed [34:0] low_extended_q;
  logic signed [34:0] save_i;
  logic signed [34:0] save_q;
  logic signed [34:0] carry_i;
  logic signed [34:0] carry_q;
  logic signed [23:0] high_i;
  logic signed [23:0] high_q;
  logic signed [24:0] low_i;
  logic signed [24:0] low_q;
  logic               hold_load;
  logic               acc_enable;
  logic               acc_first;
  logic               acc_last;
  logic signed [7:0]  energy_operand;
  logic [15:0]        energy_square;
  logic               energy_enable;
  logic               energy_first;
  logic [17:0]        energy;
  logic signed [15:0] cross_term;
  logic signed [18:0] cross_sum;

  clk_gate u_clk_gate (
    .clk(clk),
    .enable(est_enable),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // Index, bank and word address of this lane's candidate
  assign index = index_base - (band == 2'd2 ? STEP_WIDE : STEP_NARROW);
  assign lane_valid = read_enable && index >= 14'sd0 && index <= 14'sd256;

  always_comb begin
    if (band == 2'd2) begin
      lane_bank = index[2:1];
      lane_addr = 8'd130 + {1'b0, index[8:3], index[0]};
    end else begin
      lane_bank = index[1:0];
      lane_addr = (band == 2'd1 ? 8'd65 : 8'd0) + {1'b0, index[8:2]};
    end
  end

  // Take the broadcast word into the lane, so that the products start from a register beside them
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= 32'd0;
    end else begin
      word <= word_next;
    end
  end

  // Operand register after the bank select
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      operand <= 16'sd0;
    end else if (ret_ref_valid[ret_lane_bank]) begin
      operand <= ret_ref_data[16 * ret_lane_bank +: 16];
    end else begin
      operand <= 16'sd0;
    end
  end

  // Split each product by operand byte so that a multiply fits in one cycle without Booth encoding
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      high_i <= 24'sd0;
      high_q <= 24'sd0;
      low_i <= 25'sd0;
      low_q <= 25'sd0;
    end else begin
      high_i <= $signed(word[31:16]) * $signed(operand[15:8]);
      high_q <= $signed(word[15:0]) * $signed(operand[15:8]);
      low_i <= $signed(word[31:16]) * $signed({1'b0, operand[7:0]});
      low_q <= $signed(word[15:0]) * $signed({1'b0, operand[7:0]});
    end
  end

  assign product_i = 32'({high_i, 8'd0}) + 32'(low_i);
  assign product_q = 32'({high_q, 8'd0}) + 32'(low_q);

  // Take the sum control into the lane, so that its fanout of 70 flops stays local
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_enable <= 1'b0;
      acc_first <= 1'b0;
      acc_last <= 1'b0;
    end else begin
      acc_enable <= acc_enable_early;
      acc_first <= acc_first_early;
      acc_last <= acc_last_early;
    end
  end

  // Sums over the taps of a band
  // Reduce the three addends to two by carry-save first. Synthesis maps a three-input sum as a chain
  // of full adders whose carry ripples through all 35 bits, which missed timing by 1.3 ns after global
  // route; a two-input sum takes the parallel-prefix adder.
  assign base_i = acc_first ? 35'sd0 : sum_i;
  assign base_q = acc_first ? 35'sd0 : sum_q;
  assign high_shifted_i = 35'($signed({high_i, 8'd0}));
  assign high_shifted_q = 35'($signed({high_q, 8'd0}));
  assign low_extended_i = 35'(low_i);
  assign low_extended_q = 35'(low_q);
  assign save_i = base_i ^ high_shifted_i ^ low_extended_i;
  assign save_q = base_q ^ high_shifted_q ^ low_extended_q;
  assign carry_i = {34'((base_i & high_shifted_i) | (base_i & low_extended_i) | (high_shifted_i & low_extended_i)), 1'b0};
  assign carry_q = {34'((base_q & high_shifted_q) | (base_q & low_extended_q) | (high_shifted_q & low_extended_q)), 1'b0};
  assign next_i = save_i + carry_i;
  assign next_q = save_q + carry_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= 35'sd0;
      sum_q <= 35'sd0;
    end else if (acc_enable) begin
      sum_i <= next_i;
      sum_q <= next_q;
    end
  end

  // Reference energy over the taps of a band, from a copy of the operand's high byte and of the
  // sum control
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_operand <= 8'sd0;
    end else if (ret_ref_valid[ret_lane_bank]) begin
      energy_operand <= ret_ref_data[16 * ret_lane_bank + 8 +: 8];
    end else begin
      energy_operand <= 8'sd0;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_square <= 16'd0;
      energy_enable <= 1'b0;
      energy_first <= 1'b0;
    end else begin
      energy_square <= 16'(16'(energy_operand) * 16'(energy_operand));
      energy_enable <= acc_enable_early;
      energy_first <= acc_first_early;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= 18'd0;
    end else if (energy_enable) begin
      energy <= (energy_first ? 18'd0 : energy) + 18'(energy_square);
    end
  end

  // Cross sum of the reference's high bytes with the other ray's
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_term <= 16'sd0;
    end else begin
      cross_term <= energy_operand * other_byte;
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_sum <= 19'sd0;
    end else if (energy_enable) begin
      cross_sum <= (energy_first ? 19'sd0 : cross_sum) + 19'(cross_term);
    end
  end

  // Keep the scaled sums and the energy of the finished band for the score
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_load <= 1'b0;
      score_i <= 16'sd0;
      score_q <= 16'sd0;
      score_energy <= 18'd0;
      score_cross <= 19'sd0;
    end else begin
      hold_load <= acc_enable && acc_last;
      if (hold_load) begin
        score_i <= saturate(toward_zero(sum_i));
        score_q <= saturate(toward_zero(sum_q));
        score_energy <= energy;
        score_cross <= cross_sum;
      end
    end
  end

  // Shift right by 17, rounding toward zero
  function automatic logic signed [17:0] toward_zero(input logic signed [34:0] value);
    if (value[34] && value[16:0] != 17'd0) begin
      return value[34:17] + 18'sd1;
    end else begin
      return value[34:17];
    end
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sd32767;
    end else if (value < -18'sd32768) begin
      return -16'sd32768;
    end else begin
      return value[15:0];
    end
  endfunction

endmodule
