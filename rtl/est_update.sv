// Estimator update unit

module est_update (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               est_enable,

  // Request control from the sequencer, in the cycle the request is issued
  input  logic [1:0]         ctrl_op,
  input  logic [1:0]         ctrl_band,
  input  logic               ctrl_first,
  input  logic               ctrl_last,
  input  logic               ctrl_other,
  input  logic [2:0]         ctrl_tap,
  input  logic               other_enable,
  input  logic [1:0]         write_select,
  input  logic               search_start,
  input  logic               reflection,
  input  logic               same_ray,

  // Broadcast word from the crossbar return register
  input  logic [31:0]        ret_word,
  input  logic               ret_word_valid,

  // Lanes
  output logic [31:0]        lane_word_next,
  output logic signed [7:0]  lane_other_byte,
  output logic               acc_enable_early,
  output logic               acc_first_early,
  output logic               acc_last_early,
  input  logic signed [15:0] lane0_operand,
  input  logic signed [31:0] lane0_product_i,
  input  logic signed [31:0] lane0_product_q,
  input  logic signed [34:0] lane0_sum_i,
  input  logic signed [34:0] lane0_sum_q,
  input  logic [127:0]       lane_scores,
  input  logic [71:0]        lane_energies,
  input  logic [75:0]        lane_crosses,

  // Results
  output logic [31:0]        write_data,
  output logic [20:0]        best_offset,
  output logic [6:0]         best_offset_reflection,
  output logic               amp_ready,
  output logic [1:0]         amp_band,
  output logic signed [15:0] amp_i,
  output logic signed [15:0] amp_q
);

  localparam logic [1:0] OP_SCORE = 2'd1;
  localparam logic [1:0] OP_MEASURE = 2'd2;
  localparam logic [1:0] OP_MODEL = 2'd3;

  localparam logic [1:0] WRITE_ZERO = 2'd0;
  localparam logic [1:0] WRITE_RESIDUAL = 2'd1;
  localparam logic [1:0] WRITE_RAY = 2'd2;

  logic               update_clk;

  localparam logic [31:0] RECIPROCAL_POWER = 32'h2000_0000;
  localparam logic [23:0] PROJECTED_FLOOR = 24'h00_4000;

  logic [9:0]         ctrl_delay [10];
  logic [1:0]         op3;
  logic [1:0]         band3;
  logic               other3;
  logic [2:0]         tap3;
  logic [1:0]         op4;
  logic [1:0]         band4;
  logic               other4;
  logic [2:0]         tap4;
  logic [1:0]         op5;
  logic [1:0]         band5;
  logic               other5;
  logic [2:0]         tap5;
  logic [1:0]         op6;
  logic [1:0]         band6;
  logic               other6;
  logic [2:0]         tap6;
  logic               other8;
  logic [1:0]         op8;
  logic [1:0]         band8;
  logic               last8;
  logic [1:0]         op9;
  logic [1:0]         band9;
  logic               first9;
  logic               other9;
  logic [1:0]         op10;
  logic [1:0]         band10;
  logic               last10;

  logic [31:0]        word_operand;
  logic [31:0]        word_hold;
  logic [31:0]        word_hold2;
  logic [31:0]        model_new;
  logic [31:0]        model;
  logic [31:0]        residual;
  logic [31:0]        next_model;
  logic [31:0]        ray_residual;

  logic               score_start;
  logic               measure_select;
  logic               score_active;
  logic [1:0]         sequence_band;
  logic               sequence_other;
  logic [2:0]         step;
  logic [1:0]         step_band;
  logic signed [15:0] square_in;
  logic signed [15:0] square_operand;
  logic               operand_valid;
  logic               operand_other;
  logic [1:0]         operand_lane;
  logic               operand_second;
  logic [1:0]         operand_band;
  logic signed [23:0] square_high;
  logic signed [24:0] square_low;
  logic               partial_valid;
  logic               partial_other;
  logic [1:0]         partial_lane;
  logic               partial_second;
  logic [1:0]         partial_band;
  logic [30:0]        square;
  logic               square_valid;
  logic               square_other;
  logic [1:0]         square_lane;
  logic               square_second;
  logic [1:0]         square_band;
  logic [30:0]        partial;
  logic [31:0]        power;
  logic               power_valid;
  logic               power_other;
  logic [1:0]         power_lane;
  logic [1:0]         power_band;
  logic [17:0]        lane_energy;
  logic signed [18:0] lane_cross;
  logic signed [18:0] cross_value;
  logic [1:0]         cross_lane;
  logic [1:0]         cross_band;
  logic [15:0]        cross_reciprocal;
  logic               cross_valid;
  logic signed [27:0] ratio_high;
  logic signed [27:0] ratio_low;
  logic signed [18:0] ratio_cross1;
  logic signed [35:0] ratio_sum;
  logic signed [15:0] ratio;
  logic signed [18:0] ratio_cross2;
  logic signed [26:0] term_high;
  logic signed [27:0] term_low;
  logic signed [34:0] term_sum;
  logic signed [28:0] term;
  logic [1:0]         lane_delay [4];
  logic signed [29:0] projected;
  logic               projected_ok;

  logic signed [7:0]  other_bytes [24];
  logic signed [15:0] other_corr_i [3];
  logic signed [15:0] other_corr_q [3];
  logic [15:0]        reciprocal [3];
  logic signed [15:0] other_amp_i [3];
  logic signed [15:0] other_amp_q [3];
  logic               amp_pending;
  logic [1:0]         pending_band;
  logic signed [24:0] amp_high_i;
  logic signed [24:0] amp_low_i;
  logic signed [24:0] amp_high_q;
  logic signed [24:0] amp_low_q;
  logic signed [32:0] amp_sum_i;
  logic signed [32:0] amp_sum_q;
  logic signed [15:0] amp_next_i;
  logic signed [15:0] amp_next_q;
  logic signed [7:0]  search_byte;
  logic signed [15:0] search_amp_i;
  logic signed [15:0] search_amp_q;
  logic signed [7:0]  search_byte_next;
  logic signed [23:0] correction_product_i;
  logic signed [23:0] correction_product_q;
  logic signed [17:0] correction_i;
  logic signed [17:0] correction_q;
  logic [23:0]        energy_divisor [4];
  logic               energy_ok [4];
  logic [23:0]        start_divisor;
  logic [25:0]        start_divisor3;
  logic [2:0]         divider_turn;
  logic [6:0]         divider_done;
  logic [23:0]        divider_score [7];
  logic [4:0]         divider_tag [7];
  logic               divided;
  logic [23:0]        divided_score;
  logic [4:0]         divided_tag;
  logic               quotient_valid;
  logic [23:0]        quotient;
  logic signed [15:0] quotient_corr_i;
  logic signed [15:0] quotient_corr_q;
  logic [1:0]         quotient_lane;
  logic [1:0]         quotient_band;
  logic               quotient_other;
  logic [25:0]        running;
  logic [25:0]        band_total [4];
  logic [25:0]        score;
  logic               score_valid;
  logic [1:0]         score_lane;
  logic [1:0]         score_band;
  logic [23:0]        best_score [3];
  logic [25:0]        best_total;
  logic [4:0]         group;
  logic [6:0]         candidate;
  logic               first_candidate;

  logic [33:0]        energy;
  logic signed [34:0] hold_sum_i [3];
  logic signed [34:0] hold_sum_q [3];
  logic [33:0]        hold_energy [2];
  logic               measure_sum;
  logic               measure_done;
  logic               divide_start;
  logic [1:0]         divide_band;
  logic signed [34:0] dividend_i;
  logic signed [34:0] dividend_q;
  logic [33:0]        divisor_next;
  logic [33:0]        divisor;
  logic               divide_done;
  logic signed [15:0] quotient_i;
  logic signed [15:0] quotient_q;
  logic signed [15:0] amplitude_i [3];
  logic signed [15:0] amplitude_q [3];

  clk_gate u_clk_gate (
    .clk(clk),
    .enable(est_enable),
    .test_enable(scan_en),
    .gated_clk(update_clk)
  );

  // Delay the request control to the operand, product and sum stages
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 10; stage++) begin
        ctrl_delay[stage] <= 10'd0;
      end
    end else begin
      ctrl_delay[0] <= {ctrl_op, ctrl_band, ctrl_first, ctrl_last, ctrl_other, ctrl_tap};
      for (int stage = 1; stage < 10; stage++) begin
        ctrl_delay[stage] <= ctrl_delay[stage - 1];
      end
    end
  end

  assign op3 = ctrl_delay[2][9:8];
  assign band3 = ctrl_delay[2][7:6];
  assign other3 = ctrl_delay[2][3];
  assign tap3 = ctrl_delay[2][2:0];
  assign op4 = ctrl_delay[3][9:8];
  assign band4 = ctrl_delay[3][7:6];
  assign other4 = ctrl_delay[3][3];
  assign tap4 = ctrl_delay[3][2:0];
  assign op5 = ctrl_delay[4][9:8];
  assign band5 = ctrl_delay[4][7:6];
  assign other5 = ctrl_delay[4][3];
  assign tap5 = ctrl_delay[4][2:0];
  assign op6 = ctrl_delay[5][9:8];
  assign band6 = ctrl_delay[5][7:6];
  assign other6 = ctrl_delay[5][3];
  assign tap6 = ctrl_delay[5][2:0];
  assign op8 = ctrl_delay[7][9:8];
  assign band8 = ctrl_delay[7][7:6];
  assign last8 = ctrl_delay[7][4];
  assign other8 = ctrl_delay[7][3];
  assign op9 = ctrl_delay[8][9:8];
  assign band9 = ctrl_delay[8][7:6];
  assign first9 = ctrl_delay[8][5];
  assign other9 = ctrl_delay[8][3];
  assign op10 = ctrl_delay[9][9:8];
  assign band10 = ctrl_delay[9][7:6];
  assign last10 = ctrl_delay[9][4];

  // Keep the high bytes of the other ray's reference, which lane 0 reads in the other-ray group
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 24; index++) begin
        other_bytes[index] <= 8'sd0;
      end
    end else if (op6 == OP_SCORE && other6) begin
      other_bytes[{band6, tap6}] <= lane0_operand[15:8];
    end
  end

  // Form the other ray's model of the next search word a cycle ahead, from its reference byte and
  // amplitude looked up a cycle before that. The amplitude can be written in that cycle, so it is
  // taken on its way in.
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_byte <= 8'sd0;
      search_amp_i <= 16'sd0;
      search_amp_q <= 16'sd0;
    end else begin
      search_byte <= (op3 == OP_SCORE && !other3) ? other_bytes[{band3, tap3}] : 8'sd0;
      search_amp_i <= (amp_pending && pending_band == band3) ? amp_next_i : other_amp_i[band3];
      search_amp_q <= (amp_pending && pending_band == band3) ? amp_next_q : other_amp_q[band3];
    end
  end

  assign correction_product_i = search_amp_i * search_byte;
  assign correction_product_q = search_amp_q * search_byte;

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      correction_i <= 18'sd0;
      correction_q <= 18'sd0;
      search_byte_next <= 8'sd0;
    end else begin
      correction_i <= correction_product_i[23:6];
      correction_q <= correction_product_q[23:6];
      search_byte_next <= search_byte;
    end
  end

  // Broadcast words: the lanes take the amplitude instead when writing the model, and the residual
  // less the other ray's model while searching. Each lane registers its own copy.
  always_comb begin
    if (op5 == OP_MODEL) begin
      lane_word_next = {amplitude_i[band5], amplitude_q[band5]};
    end else if (ret_word_valid) begin
      lane_word_next = {take_out(ret_word[31:16], correction_i), take_out(ret_word[15:0], correction_q)};
    end else begin
      lane_word_next = 32'd0;
    end
  end

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_operand <= 32'd0;
      lane_other_byte <= 8'sd0;
    end else begin
      word_operand <= ret_word_valid ? ret_word : 32'd0;
      lane_other_byte <= search_byte_next;
    end
  end

  // Send the sum control one stage early, since each lane registers its own copy
  assign acc_enable_early = op6 == OP_SCORE || op6 == OP_MEASURE;
  assign acc_first_early = ctrl_delay[5][5];
  assign acc_last_early = ctrl_delay[5][4];

  // Model word, total residual and next ray residual, one cycle apart
  assign model_new = {shift_saturate(lane0_product_i), shift_saturate(lane0_product_q)};
  assign residual = {difference(word_hold2[31:16], model[31:16]), difference(word_hold2[15:0], model[15:0])};

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_hold <= 32'd0;
      word_hold2 <= 32'd0;
      model <= 32'd0;
      next_model <= 32'd0;
      ray_residual <= 32'd0;
    end else begin
      word_hold <= word_operand;
      word_hold2 <= word_hold;
      model <= model_new;
      next_model <= same_ray ? model_new : word_operand;
      ray_residual <= {sum(residual[31:16], next_model[31:16]), sum(residual[15:0], next_model[15:0])};
    end
  end

  always_comb begin
    case (write_select)
      WRITE_ZERO: write_data = 32'd0;
      WRITE_RESIDUAL: write_data = residual;
      WRITE_RAY: write_data = ray_residual;
      default: write_data = model_new;
    endcase
  end

  // Square the lanes' band sums one at a time, lane 0 first and I before Q
  // Decode the squarer's selects a stage early from the control delay line, so that the operand
  // mux in front of the multiplier is driven straight from flops.
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      score_start <= 1'b0;
      measure_select <= 1'b0;
    end else begin
      score_start <= op8 == OP_SCORE && last8;
      measure_select <= op5 == OP_MEASURE;
    end
  end

  assign step_band = score_start ? band9 : sequence_band;

  // Step through the eight sums, restarting at 0 in the cycle that score_start will be high
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      score_active <= 1'b0;
      step <= 3'd0;
      sequence_band <= 2'd0;
      sequence_other <= 1'b0;
    end else begin
      if (score_start) begin
        score_active <= 1'b1;
        sequence_band <= band9;
        sequence_other <= other9;
      end else if (step == 3'd7) begin
        score_active <= 1'b0;
      end
      if (op8 == OP_SCORE && last8) begin
        step <= 3'd0;
      end else if (score_start || score_active) begin
        step <= step + 3'd1;
      end
    end
  end

  // The squarer serves the energy while measuring; it is split by operand byte like the lane products
  assign square_in = measure_select ? lane0_operand : $signed(lane_scores[32 * step[2:1] + (step[0] ? 0 : 16) +: 16]);

  // Register the selected operand so that the multipliers start from flops. The select itself
  // cannot move a cycle earlier, because the lanes write their scores in the cycle of step 0.
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_operand <= 16'sd0;
      operand_valid <= 1'b0;
      operand_other <= 1'b0;
      operand_lane <= 2'd0;
      operand_second <= 1'b0;
      operand_band <= 2'd0;
    end else begin
      square_operand <= square_in;
      operand_valid <= score_start || score_active;
      operand_other <= score_start ? other9 : sequence_other;
      operand_lane <= step[2:1];
      operand_second <= step[0];
      operand_band <= step_band;
    end
  end

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_high <= 24'sd0;
      square_low <= 25'sd0;
      partial_valid <= 1'b0;
      partial_other <= 1'b0;
      partial_lane <= 2'd0;
      partial_second <= 1'b0;
      partial_band <= 2'd0;
      square <= 31'd0;
      square_valid <= 1'b0;
      square_other <= 1'b0;
      square_lane <= 2'd0;
      square_second <= 1'b0;
      square_band <= 2'd0;
    end else begin
      square_high <= square_operand * $signed(square_operand[15:8]);
      square_low <= square_operand * $signed({1'b0, square_operand[7:0]});
      partial_valid <= operand_valid;
      partial_other <= operand_other;
      partial_lane <= operand_lane;
      partial_second <= operand_second;
      partial_band <= operand_band;
      square <= 31'({square_high, 8'd0}) + 31'(square_low);
      square_valid <= partial_valid;
      square_other <= partial_other;
      square_lane <= partial_lane;
      square_second <= partial_second;
      square_band <= partial_band;
    end
  end

  // Add each lane's two squares to its power. Lane 0 of the other-ray group divides a constant
  // instead, which gives the reciprocal of the other ray's energy.
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= 31'd0;
      power <= 32'd0;
      power_valid <= 1'b0;
      power_other <= 1'b0;
      power_lane <= 2'd0;
      power_band <= 2'd0;
    end else begin
      if (square_valid) begin
        partial <= square;
      end
      if (square_other && square_lane == 2'd0) begin
        power <= RECIPROCAL_POWER;
      end else begin
        power <= {1'b0, partial} + {1'b0, square};
      end
      power_valid <= square_valid && square_second;
      power_other <= square_other;
      power_lane <= square_lane;
      power_band <= square_band;
    end
  end

  // Take each lane's energy and cross sum as its I sum is squared. The lanes sum the squares of the
  // reference's high bytes, so the divisor d = E / 1024 is that sum times 64.
  assign lane_energy = lane_energies[18 * step[2:1] +: 18];
  assign lane_cross = lane_crosses[19 * step[2:1] +: 19];

  // Take the part along the other ray's reference out of the divisor as the divider starts:
  // ratio = x * r / 2^14, then d = E / 1024 - ratio * x / 64. Each product is split by byte over
  // two cycles, and the term of a lane is ready in the cycle that its power is.
  assign ratio_sum = 36'(ratio_high) * 36'sd256 + 36'(ratio_low);
  assign term_sum = 35'(term_high) * 35'sd256 + 35'(term_low);

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_value <= 19'sd0;
      cross_lane <= 2'd0;
      cross_band <= 2'd0;
      cross_reciprocal <= 16'd0;
      cross_valid <= 1'b0;
      ratio_high <= 28'sd0;
      ratio_low <= 28'sd0;
      ratio_cross1 <= 19'sd0;
      ratio <= 16'sd0;
      ratio_cross2 <= 19'sd0;
      term_high <= 27'sd0;
      term_low <= 28'sd0;
      term <= 29'sd0;
      for (int stage = 0; stage < 4; stage++) begin
        lane_delay[stage] <= 2'd0;
      end
    end else begin
      cross_value <= lane_cross;
      cross_lane <= step[2:1];
      cross_band <= step_band;
      cross_reciprocal <= reciprocal[step_band];
      cross_valid <= (score_start || score_active) && !step[0];
      ratio_high <= cross_value * $signed({1'b0, cross_reciprocal[15:8]});
      ratio_low <= cross_value * $signed({1'b0, cross_reciprocal[7:0]});
      ratio_cross1 <= cross_value;
      ratio <= saturate_wide(ratio_sum[35:14]);
      ratio_cross2 <= ratio_cross1;
      term_high <= ratio_cross2 * $signed(ratio[15:8]);
      term_low <= ratio_cross2 * $signed({1'b0, ratio[7:0]});
      term <= term_sum[34:6];
      lane_delay[0] <= cross_lane;
      for (int stage = 1; stage < 4; stage++) begin
        lane_delay[stage] <= lane_delay[stage - 1];
      end
    end
  end

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        energy_divisor[lane] <= 24'd0;
        energy_ok[lane] <= 1'b0;
      end
    end else if ((score_start || score_active) && !step[0]) begin
      energy_divisor[step[2:1]] <= {lane_energy, 6'd0};
      energy_ok[step[2:1]] <= lane_energy[17:12] != 6'd0;
    end
  end

  assign projected = $signed({6'd0, energy_divisor[power_lane]}) - 30'(term);
  assign projected_ok = energy_ok[power_lane] && projected >= 30'sd16384;
  assign start_divisor = projected[23:0];
  assign start_divisor3 = {2'd0, start_divisor} + {1'b0, start_divisor, 1'b0};

  // Divide each power by its energy, the seven dividers in turn. Each takes 13 cycles with its result
  // cycle, and a power comes every second cycle.
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      divider_turn <= 3'd0;
    end else if (search_start) begin
      divider_turn <= 3'd0;
    end else if (power_valid) begin
      divider_turn <= divider_turn == 3'd6 ? 3'd0 : divider_turn + 3'd1;
    end
  end

  for (genvar unit = 0; unit < 7; unit++) begin : g_divider
    est_score_divider u_divider (
      .clk(update_clk),
      .rst_n(rst_n),
      .start(power_valid && divider_turn == 3'(unit)),
      .power(power),
      .divisor(start_divisor),
      .divisor3(start_divisor3),
      .energy_ok(projected_ok),
      .tag_in({power_other, power_band, power_lane}),
      .done(divider_done[unit]),
      .score(divider_score[unit]),
      .tag(divider_tag[unit])
    );
  end

  // Take the score of the one divider that holds a new result, and register it ahead of the band sum
  always_comb begin
    divided = |divider_done;
    divided_score = 24'd0;
    divided_tag = 5'd0;
    for (int unit = 0; unit < 7; unit++) begin
      if (divider_done[unit]) begin
        divided_score = divided_score | divider_score[unit];
        divided_tag = divided_tag | divider_tag[unit];
      end
    end
  end

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient_valid <= 1'b0;
      quotient <= 24'd0;
      quotient_corr_i <= 16'sd0;
      quotient_corr_q <= 16'sd0;
      quotient_lane <= 2'd0;
      quotient_band <= 2'd0;
      quotient_other <= 1'b0;
    end else begin
      quotient_valid <= divided;
      quotient <= divided_score;
      quotient_corr_i <= other_corr_i[divided_tag[3:2]];
      quotient_corr_q <= other_corr_q[divided_tag[3:2]];
      quotient_lane <= divided_tag[1:0];
      quotient_band <= divided_tag[3:2];
      quotient_other <= divided_tag[4];
    end
  end

  // Keep lane 0's sums of the other-ray group
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int band = 0; band < 3; band++) begin
        other_corr_i[band] <= 16'sd0;
        other_corr_q[band] <= 16'sd0;
      end
    end else if (score_start && other9) begin
      other_corr_i[band9] <= $signed(lane_scores[31:16]);
      other_corr_q[band9] <= $signed(lane_scores[15:0]);
    end
  end

  // Reciprocal energy and amplitude of the other ray, from lane 0's quotient of the other-ray group.
  // Each amplitude product is split by byte of the reciprocal over two cycles.
  assign amp_sum_i = 33'(amp_high_i) * 33'sd256 + 33'(amp_low_i);
  assign amp_sum_q = 33'(amp_high_q) * 33'sd256 + 33'(amp_low_q);
  assign amp_next_i = other_enable ? saturate_wide(amp_sum_i[32:11]) : 16'sd0;
  assign amp_next_q = other_enable ? saturate_wide(amp_sum_q[32:11]) : 16'sd0;

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      amp_pending <= 1'b0;
      pending_band <= 2'd0;
      amp_high_i <= 25'sd0;
      amp_low_i <= 25'sd0;
      amp_high_q <= 25'sd0;
      amp_low_q <= 25'sd0;
      for (int band = 0; band < 3; band++) begin
        reciprocal[band] <= 16'd0;
        other_amp_i[band] <= 16'sd0;
        other_amp_q[band] <= 16'sd0;
      end
    end else begin
      amp_pending <= quotient_valid && quotient_other && quotient_lane == 2'd0;
      pending_band <= quotient_band;
      amp_high_i <= quotient_corr_i * $signed({1'b0, quotient[23:16]});
      amp_low_i <= quotient_corr_i * $signed({1'b0, quotient[15:8]});
      amp_high_q <= quotient_corr_q * $signed({1'b0, quotient[23:16]});
      amp_low_q <= quotient_corr_q * $signed({1'b0, quotient[15:8]});
      if (quotient_valid && quotient_other && quotient_lane == 2'd0) begin
        reciprocal[quotient_band] <= other_enable ? quotient[23:8] : 16'd0;
      end
      if (amp_pending) begin
        other_amp_i[pending_band] <= amp_next_i;
        other_amp_q[pending_band] <= amp_next_q;
      end
    end
  end

  // Check that each band's reciprocal and amplitude are renewed in the other-ray group before the
  // search uses them, which the group's idle cycles must allow for
  logic [2:0] other_fresh;

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      other_fresh <= 3'd0;
    end else if (search_start) begin
      other_fresh <= 3'd0;
    end else if (amp_pending) begin
      other_fresh[pending_band] <= 1'b1;
    end
  end

  // The divider proof drives this unit's inputs freely, without the sequencer's schedule, so it
  // leaves these checks out.
`ifndef FORMAL
  always_ff @(posedge update_clk) begin
    assert (!(op4 == OP_SCORE && !other4) || other_fresh[band4]);
    assert (!(divided && divided_tag[4] && score_start && other9 && band9 == divided_tag[3:2]));
    assert (!(cross_valid && !sequence_other) || other_fresh[cross_band]);
    assert (!power_valid || lane_delay[3] == power_lane);
  end
`endif

  // Sum a reflection's L1 and L2 scores for each lane. L5's line of sight sits on a grid step, a tenth
  // of its chip, so its score for a reflection within that chip holds the line of sight's misfit.
  assign running = (reflection && quotient_band != 2'd0 ? band_total[quotient_lane] : 26'd0)
                   + (reflection && quotient_band == 2'd2 ? 26'd0 : 26'(quotient));

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        band_total[lane] <= 26'd0;
      end
      score <= 26'd0;
      score_valid <= 1'b0;
      score_lane <= 2'd0;
      score_band <= 2'd0;
    end else begin
      if (quotient_valid && !quotient_other) begin
        band_total[quotient_lane] <= running;
      end
      score <= running;
      score_valid <= quotient_valid && !quotient_other && (!reflection || quotient_band == 2'd2);
      score_lane <= quotient_lane;
      score_band <= quotient_band;
    end
  end

  // Compare candidates from the lowest delay up; only a greater score replaces the best
  assign candidate = {group, score_lane};
  assign first_candidate = group == 5'd0 && score_lane == 2'd0;

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= 5'd0;
      best_total <= 26'd0;
      best_offset_reflection <= 7'd0;
      for (int band = 0; band < 3; band++) begin
        best_score[band] <= 24'd0;
        best_offset[7 * band +: 7] <= 7'd0;
      end
    end else if (search_start) begin
      group <= 5'd0;
    end else if (score_valid) begin
      if (!reflection) begin
        if (first_candidate || score[23:0] > best_score[score_band]) begin
          best_score[score_band] <= score[23:0];
          // Write each band's field under a constant select. Yosys writes a select at 7 x score_band
          // out as a part-select from a negative offset, which Verilator reads as zero.
          for (int band = 0; band < 3; band++) begin
            if (score_band == 2'(band)) begin
              best_offset[7 * band +: 7] <= candidate;
            end
          end
        end
      end else if (first_candidate || score > best_total) begin
        best_total <= score;
        best_offset_reflection <= candidate;
      end
      if (score_band == 2'd2 && score_lane == 2'd3) begin
        group <= group + 5'd1;
      end
    end
  end

  // Energy of the reference at the best delay
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= 34'd0;
    end else if (op9 == OP_MEASURE) begin
      energy <= (first9 ? 34'd0 : energy) + 34'(square);
    end
  end

  // Keep the sums, which the lane holds for one cycle only, and the energy two cycles later
  assign measure_sum = op8 == OP_MEASURE && last8;
  assign measure_done = op10 == OP_MEASURE && last10;

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int band = 0; band < 3; band++) begin
        hold_sum_i[band] <= 35'sd0;
        hold_sum_q[band] <= 35'sd0;
      end
    end else if (measure_sum) begin
      hold_sum_i[band8] <= lane0_sum_i;
      hold_sum_q[band8] <= lane0_sum_q;
    end
  end

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_energy[0] <= 34'd0;
      hold_energy[1] <= 34'd0;
    end else if (measure_done && band10 != 2'd0) begin
      hold_energy[band10[1]] <= energy;
    end
  end

  // Divide band 0 as soon as it is measured, then bands 1 and 2 in turn
  assign divide_start = (measure_done && band10 == 2'd0) || (divide_done && divide_band != 2'd2);

  always_comb begin
    if (measure_done && band10 == 2'd0) begin
      dividend_i = hold_sum_i[0];
      dividend_q = hold_sum_q[0];
      divisor_next = energy;
    end else begin
      dividend_i = hold_sum_i[divide_band + 2'd1];
      dividend_q = hold_sum_q[divide_band + 2'd1];
      divisor_next = hold_energy[divide_band[0]];
    end
  end

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      divisor <= 34'd0;
      divide_band <= 2'd0;
    end else if (measure_done && band10 == 2'd0) begin
      divisor <= divisor_next;
      divide_band <= 2'd0;
    end else if (divide_start) begin
      divisor <= divisor_next;
      divide_band <= divide_band + 2'd1;
    end
  end

  est_divider u_divider_i (
    .clk(update_clk),
    .rst_n(rst_n),
    .start(divide_start),
    .dividend(dividend_i),
    .divisor(divisor),
    .done(divide_done),
    .quotient(quotient_i)
  );

  est_divider u_divider_q (
    .clk(update_clk),
    .rst_n(rst_n),
    .start(divide_start),
    .dividend(dividend_q),
    .divisor(divisor),
    .done(),
    .quotient(quotient_q)
  );

  // Amplitudes
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      amp_ready <= 1'b0;
      amp_band <= 2'd0;
      for (int band = 0; band < 3; band++) begin
        amplitude_i[band] <= 16'sd0;
        amplitude_q[band] <= 16'sd0;
      end
    end else begin
      amp_ready <= divide_done;
      if (divide_done) begin
        amp_band <= divide_band;
        amplitude_i[divide_band] <= quotient_i;
        amplitude_q[divide_band] <= quotient_q;
      end
    end
  end

  assign amp_i = amplitude_i[amp_band];
  assign amp_q = amplitude_q[amp_band];

  function automatic logic [15:0] shift_saturate(input logic signed [31:0] value);
    logic signed [17:0] shifted;
    shifted = value[31:14];
    if (shifted > 18'sd32767) begin
      return 16'h7FFF;
    end else if (shifted < -18'sd32768) begin
      return 16'h8000;
    end else begin
      return shifted[15:0];
    end
  endfunction

  function automatic logic signed [15:0] saturate_wide(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'sd32767;
    end else if (value < -22'sd32768) begin
      return -16'sd32768;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic [15:0] take_out(input logic [15:0] word, input logic signed [17:0] correction);
    logic signed [18:0] value;
    value = 19'($signed(word)) - 19'(correction);
    if (value > 19'sd32767) begin
      return 16'h7FFF;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic [15:0] clamp(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7FFF;
    end else if (value < -17'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic [15:0] difference(input logic [15:0] left, input logic [15:0] right);
    return clamp(17'($signed(left)) - 17'($signed(right)));
  endfunction

  function automatic logic [15:0] sum(input logic [15:0] left, input logic [15:0] right);
    return clamp(17'($signed(left)) + 17'($signed(right)));
  endfunction

endmodule
