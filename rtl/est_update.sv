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
  input  logic [1:0]         write_select,
  input  logic               search_start,
  input  logic               reflection,
  input  logic               same_ray,

  // Broadcast word from the crossbar return register
  input  logic [31:0]        ret_word,
  input  logic               ret_word_valid,

  // Lanes
  output logic [31:0]        lane_word,
  output logic               acc_enable_early,
  output logic               acc_first_early,
  output logic               acc_last_early,
  input  logic signed [15:0] lane0_operand,
  input  logic signed [31:0] lane0_product_i,
  input  logic signed [31:0] lane0_product_q,
  input  logic signed [34:0] lane0_sum_i,
  input  logic signed [34:0] lane0_sum_q,
  input  logic [127:0]       lane_scores,
  input  logic [135:0]       lane_energies,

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

  logic [5:0]         ctrl_delay [10];
  logic [1:0]         op5;
  logic [1:0]         band5;
  logic [1:0]         op6;
  logic [1:0]         op8;
  logic [1:0]         band8;
  logic               last8;
  logic [1:0]         op9;
  logic [1:0]         band9;
  logic               first9;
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
  logic [2:0]         step;
  logic [1:0]         step_band;
  logic signed [15:0] square_in;
  logic signed [15:0] square_operand;
  logic               operand_valid;
  logic [1:0]         operand_lane;
  logic               operand_second;
  logic [1:0]         operand_band;
  logic signed [23:0] square_high;
  logic signed [24:0] square_low;
  logic               partial_valid;
  logic [1:0]         partial_lane;
  logic               partial_second;
  logic [1:0]         partial_band;
  logic [30:0]        square;
  logic               square_valid;
  logic [1:0]         square_lane;
  logic               square_second;
  logic [1:0]         square_band;
  logic [30:0]        partial;
  logic [31:0]        power;
  logic               power_valid;
  logic [1:0]         power_lane;
  logic [1:0]         power_band;
  logic [33:0]        lane_energy;
  logic [23:0]        energy_divisor [4];
  logic               energy_ok [4];
  logic [23:0]        start_divisor;
  logic [25:0]        start_divisor3;
  logic [2:0]         divider_turn;
  logic [6:0]         divider_done;
  logic [23:0]        divider_score [7];
  logic [3:0]         divider_tag [7];
  logic               divided;
  logic [23:0]        divided_score;
  logic [3:0]         divided_tag;
  logic               quotient_valid;
  logic [23:0]        quotient;
  logic [1:0]         quotient_lane;
  logic [1:0]         quotient_band;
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
        ctrl_delay[stage] <= 6'd0;
      end
    end else begin
      ctrl_delay[0] <= {ctrl_op, ctrl_band, ctrl_first, ctrl_last};
      for (int stage = 1; stage < 10; stage++) begin
        ctrl_delay[stage] <= ctrl_delay[stage - 1];
      end
    end
  end

  assign op5 = ctrl_delay[4][5:4];
  assign band5 = ctrl_delay[4][3:2];
  assign op6 = ctrl_delay[5][5:4];
  assign op8 = ctrl_delay[7][5:4];
  assign band8 = ctrl_delay[7][3:2];
  assign last8 = ctrl_delay[7][0];
  assign op9 = ctrl_delay[8][5:4];
  assign band9 = ctrl_delay[8][3:2];
  assign first9 = ctrl_delay[8][1];
  assign op10 = ctrl_delay[9][5:4];
  assign band10 = ctrl_delay[9][3:2];
  assign last10 = ctrl_delay[9][0];

  // Broadcast operand registers: the lanes take the amplitude instead when writing the model
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_operand <= 32'd0;
      lane_word <= 32'd0;
    end else begin
      word_operand <= ret_word_valid ? ret_word : 32'd0;
      if (op5 == OP_MODEL) begin
        lane_word <= {amplitude_i[band5], amplitude_q[band5]};
      end else begin
        lane_word <= ret_word_valid ? ret_word : 32'd0;
      end
    end
  end

  // Send the sum control one stage early, since each lane registers its own copy
  assign acc_enable_early = op6 == OP_SCORE || op6 == OP_MEASURE;
  assign acc_first_early = ctrl_delay[5][1];
  assign acc_last_early = ctrl_delay[5][0];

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
    end else begin
      if (score_start) begin
        score_active <= 1'b1;
        sequence_band <= band9;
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
      operand_lane <= 2'd0;
      operand_second <= 1'b0;
      operand_band <= 2'd0;
    end else begin
      square_operand <= square_in;
      operand_valid <= score_start || score_active;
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
      partial_lane <= 2'd0;
      partial_second <= 1'b0;
      partial_band <= 2'd0;
      square <= 31'd0;
      square_valid <= 1'b0;
      square_lane <= 2'd0;
      square_second <= 1'b0;
      square_band <= 2'd0;
    end else begin
      square_high <= square_operand * $signed(square_operand[15:8]);
      square_low <= square_operand * $signed({1'b0, square_operand[7:0]});
      partial_valid <= operand_valid;
      partial_lane <= operand_lane;
      partial_second <= operand_second;
      partial_band <= operand_band;
      square <= 31'({square_high, 8'd0}) + 31'(square_low);
      square_valid <= partial_valid;
      square_lane <= partial_lane;
      square_second <= partial_second;
      square_band <= partial_band;
    end
  end

  // Add each lane's two squares to its power
  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial <= 31'd0;
      power <= 32'd0;
      power_valid <= 1'b0;
      power_lane <= 2'd0;
      power_band <= 2'd0;
    end else begin
      if (square_valid) begin
        partial <= square;
      end
      power <= {1'b0, partial} + {1'b0, square};
      power_valid <= square_valid && square_second;
      power_lane <= square_lane;
      power_band <= square_band;
    end
  end

  // Take each lane's energy as its I sum is squared, as the divisor d = E / 1024
  assign lane_energy = lane_energies[34 * step[2:1] +: 34];

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        energy_divisor[lane] <= 24'd0;
        energy_ok[lane] <= 1'b0;
      end
    end else if ((score_start || score_active) && !step[0]) begin
      energy_divisor[step[2:1]] <= lane_energy[33:10];
      energy_ok[step[2:1]] <= lane_energy[33:28] != 6'd0;
    end
  end

  assign start_divisor = energy_divisor[power_lane];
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
      .energy_ok(energy_ok[power_lane]),
      .tag_in({power_band, power_lane}),
      .done(divider_done[unit]),
      .score(divider_score[unit]),
      .tag(divider_tag[unit])
    );
  end

  // Take the score of the one divider that holds a new result, and register it ahead of the band sum
  always_comb begin
    divided = |divider_done;
    divided_score = 24'd0;
    divided_tag = 4'd0;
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
      quotient_lane <= 2'd0;
      quotient_band <= 2'd0;
    end else begin
      quotient_valid <= divided;
      quotient <= divided_score;
      quotient_lane <= divided_tag[1:0];
      quotient_band <= divided_tag[3:2];
    end
  end

  // Sum a reflection's three bands for each lane
  assign running = (reflection && quotient_band != 2'd0 ? band_total[quotient_lane] : 26'd0) + 26'(quotient);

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
      if (quotient_valid) begin
        band_total[quotient_lane] <= running;
      end
      score <= running;
      score_valid <= quotient_valid && (!reflection || quotient_band == 2'd2);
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
