// Estimator sequencer

module est_seq #(
  parameter int NUM_SAT = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_core_n,

  // Register bus
  input  logic                reg_write,
  input  logic [11:0]         reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic [31:0]         reg_rdata_est,
  input  logic                commit_pending,
  input  logic                mark_apply,

  // Epoch and dump
  input  logic [2:0]          ch_enable_fit,
  input  logic                fit_enable,
  input  logic                dump_done,
  input  logic [2:0]          ending_epoch,
  output logic [1:0]          fit_channel,
  input  logic [63:0]         fit_tap_offset_l1,
  input  logic [63:0]         fit_tap_offset_l2,
  input  logic [63:0]         fit_tap_offset_l5,

  // Status
  output logic                est_busy,
  output logic                est_enable,
  output logic                fit_start,
  output logic                fit_end,
  output logic                fits_done,
  input  logic                host_busy,

  // Requests
  output logic signed [13:0]  lane_index,
  output logic [1:0]          lane_band,
  output logic [3:0]          lane_read,
  output logic                word_valid,
  output logic                word_write,
  output logic [2:0]          word_bank,
  output logic [7:0]          word_addr,
  output logic [1:0]          write_select,
  output logic [1:0]          ctrl_op,
  output logic [1:0]          ctrl_band,
  output logic                ctrl_first,
  output logic                ctrl_last,
  output logic                ctrl_other,
  output logic [2:0]          ctrl_tap,
  output logic                other_enable,
  output logic                search_start,
  output logic                reflection,
  output logic                same_ray,

  // Search and amplitude results from the update unit
  input  logic [20:0]         best_offset,
  input  logic [6:0]          best_offset_reflection,
  input  logic                update_amp_ready,
  input  logic [1:0]          update_amp_band,
  input  logic signed [15:0]  update_amp_i,
  input  logic signed [15:0]  update_amp_q,

  // Results
  output logic                amp_valid,
  output logic [5:0]          amp_tag,
  output logic signed [15:0]  amp_i,
  output logic signed [15:0]  amp_q,
  output logic                delay_valid,
  output logic [4:0]          delay_tag,
  output logic signed [15:0]  delay_value
);

  localparam logic [3:0] STATE_IDLE = 4'd0;
  localparam logic [3:0] STATE_PENDING = 4'd1;
  localparam logic [3:0] STATE_LOAD = 4'd2;
  localparam logic [3:0] STATE_CLEAR = 4'd3;
  localparam logic [3:0] STATE_SETUP = 4'd4;
  localparam logic [3:0] STATE_SEARCH = 4'd5;
  localparam logic [3:0] STATE_TAIL = 4'd6;
  localparam logic [3:0] STATE_RESOLVE = 4'd7;
  localparam logic [3:0] STATE_MEASURE = 4'd8;
  localparam logic [3:0] STATE_UPDATE = 4'd9;
  localparam logic [3:0] STATE_REPORT = 4'd10;
  localparam logic [3:0] STATE_OTHER = 4'd11;

  localparam logic [1:0] OP_NONE = 2'd0;
  localparam logic [1:0] OP_SCORE = 2'd1;
  localparam logic [1:0] OP_MEASURE = 2'd2;
  localparam logic [1:0] OP_MODEL = 2'd3;

  localparam logic [1:0] WRITE_ZERO = 2'd0;
  localparam logic [1:0] WRITE_RESIDUAL = 2'd1;
  localparam logic [1:0] WRITE_RAY = 2'd2;
  localparam logic [1:0] WRITE_MODEL = 2'd3;

  localparam logic [2:0] BANK_SHAPE_L1 = 3'd4;
  localparam logic [2:0] BANK_RESID = 3'd7;

  // Tail from the last search request to the final best candidate
  localparam logic [7:0] TAIL_LAST = 8'd36;
  // Measure until the band 0 amplitude reaches the first model multiply
  localparam logic [7:0] MEASURE_LAST = 8'd31;
  localparam logic [7:0] CLEAR_LAST = 8'd21;
  localparam logic [7:0] REPORT_LAST = 8'd5;
  // Other-ray group: 24 requests, then the time its reciprocal energy and amplitude take to settle
  localparam logic [7:0] OTHER_LAST = 8'd32;

  // Window settings: shadow, active and fit copies
  logic [41:0]        shadow [NUM_SAT];
  logic [41:0]        active [NUM_SAT];
  logic [41:0]        fitted [NUM_SAT];
  logic               reg_hit;
  logic [1:0]         reg_channel;
  logic [41:0]        settings;
  logic [1:0]         refl_count;

  logic [7:0]         w1_los;
  logic [7:0]         w1_refl;
  logic [7:0]         wn;
  logic [7:0]         refl_start;
  logic signed [10:0] half;

  // Sequence state
  logic [3:0]         state;
  logic [7:0]         count;
  logic [2:0]         slot;
  logic [4:0]         word;
  logic [4:0]         group;
  logic [4:0]         group_last;
  logic [1:0]         channel;
  logic [1:0]         iteration;
  logic [1:0]         ray;
  logic               has_next;
  logic [1:0]         next_ray;
  logic [2:0]         fit_channels;
  logic               start_request;
  logic [1:0]         first_channel;
  logic               later_channel;
  logic [1:0]         next_channel;

  // Delays
  logic signed [10:0] base [3];
  logic signed [10:0] line_of_sight [3];
  logic signed [10:0] excess [2];
  logic signed [10:0] excess_base;
  logic signed [10:0] excess_setup;
  logic signed [10:0] excess_low;
  logic signed [10:0] other_base [3];
  logic signed [10:0] los_move [3];
  logic signed [11:0] move_sum;
  logic signed [10:0] tracking_low [2];
  logic [1:0]         edge_los [3];
  logic [1:0]         edge_refl [2];

  // First request stage, decoded from the sequence state
  logic               next_word_valid;
  logic               next_word_write;
  logic [2:0]         next_word_bank;
  logic [7:0]         next_word_addr;
  logic [1:0]         next_write_select;
  logic [3:0]         next_lane_read;
  logic [4:0]         next_index;
  logic [1:0]         next_op;
  logic               next_other;

  logic               stage_word_valid;
  logic               stage_word_write;
  logic [2:0]         stage_word_bank;
  logic [7:0]         stage_word_addr;
  logic [1:0]         stage_write_select;
  logic [3:0]         stage_lane_read;
  logic [1:0]         stage_band;
  logic [2:0]         stage_tap;
  logic [1:0]         stage_op;
  logic               stage_other;
  logic signed [10:0] stage_delay;
  logic signed [7:0]  stage_offset;
  logic signed [7:0]  tap_offset;
  logic [63:0]        band_offsets;
  logic signed [13:0] scaled_delay;

  // Report
  logic [1:0]         report_ray;
  logic [1:0]         report_band;
  logic signed [10:0] report_delay;

  // Register writes to the shadow copies
  assign reg_hit = reg_addr[11:6] == 6'b0100_00 && reg_addr[5:4] < 2'(NUM_SAT) && reg_addr[3:0] < 4'd3;
  assign reg_channel = reg_addr[5:4];

  // Settings survive a core datapath reset, so they reset only with rst_n
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int index = 0; index < NUM_SAT; index++) begin
        shadow[index] <= 42'd0;
      end
    end else if (reg_write && reg_hit) begin
      case (reg_addr[1:0])
        2'd0: begin
          shadow[reg_channel][7:0] <= reg_wdata[7:0];
          shadow[reg_channel][15:8] <= reg_wdata[23:16];
        end
        2'd1: begin
          shadow[reg_channel][23:16] <= reg_wdata[7:0];
          shadow[reg_channel][31:24] <= reg_wdata[23:16];
        end
        default: begin
          shadow[reg_channel][39:32] <= reg_wdata[7:0];
          shadow[reg_channel][41:40] <= reg_wdata[9:8] == 2'd3 ? 2'd2 : reg_wdata[9:8];
        end
      endcase
    end
  end

  // Keep the settings of the ending epoch for its fit, and apply a pending commit
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (int index = 0; index < NUM_SAT; index++) begin
        active[index] <= 42'd0;
        fitted[index] <= 42'd0;
      end
    end else if (mark_apply) begin
      for (int index = 0; index < NUM_SAT; index++) begin
        fitted[index] <= active[index];
        if (commit_pending) begin
          active[index] <= shadow[index];
        end
      end
    end
  end

  // Read back the shadow copies
  always_comb begin
    reg_rdata_est = 32'd0;
    if (reg_hit) begin
      case (reg_addr[1:0])
        2'd0: reg_rdata_est = {8'd0, shadow[reg_channel][15:8], 8'd0, shadow[reg_channel][7:0]};
        2'd1: reg_rdata_est = {8'd0, shadow[reg_channel][31:24], 8'd0, shadow[reg_channel][23:16]};
        default: reg_rdata_est = {22'd0, shadow[reg_channel][41:40], shadow[reg_channel][39:32]};
      endcase
    end
  end

  // Clamp the windows of the channel being fitted
  assign settings = fitted[channel];
  assign refl_count = settings[41:40];
  assign w1_los = window(settings[15:8], 8'd96);
  assign w1_refl = window(settings[31:24], 8'd96);
  assign wn = window(settings[39:32], 8'd16);
  assign refl_start = settings[23:16] == 8'd0 ? 8'd1 : settings[23:16];
  assign half = 11'(wn[7:1]);

  // Channel order
  assign fit_channels = ch_enable_fit & 3'((1 << NUM_SAT) - 1);
  assign start_request = fit_enable && |fit_channels;

  always_comb begin
    first_channel = 2'd0;
    for (int index = NUM_SAT - 1; index >= 0; index--) begin
      if (fit_channels[index]) begin
        first_channel = 2'(index);
      end
    end
    later_channel = 1'b0;
    next_channel = 2'd0;
    for (int index = NUM_SAT - 1; index >= 0; index--) begin
      if (fit_channels[index] && 2'(index) > channel) begin
        later_channel = 1'b1;
        next_channel = 2'(index);
      end
    end
  end

  // Ray order: rays above REFL_COUNT are skipped
  assign has_next = !(iteration == 2'd3 && ray == refl_count);
  assign next_ray = ray < refl_count ? ray + 2'd1 : 2'd0;

  // Window starts of the next ray step. A reflection's tracking window is centred on its last
  // absolute delay, which the line of sight's search held, and a tracking window moves on by half
  // its width past the edge on which the last one ended.
  // Form both reflections' tracking starts every cycle from values that settle at the search's
  // end, long before the next set-up cycle takes one
  assign move_sum = 12'(los_move[0]) + 12'(los_move[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking_low[0] <= 11'sd0;
      tracking_low[1] <= 11'sd0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        tracking_low[index] <= excess[index] - 11'(move_sum >>> 1) - half + edge_shift(edge_refl[index], half);
      end
    end
  end

  assign excess_low = tracking_low[ray[1]];
  assign excess_setup = iteration == 2'd0 ? 11'(refl_start) : (excess_low < 11'sd1 ? 11'sd1 : excess_low);

  // Sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      count <= 8'd0;
      slot <= 3'd0;
      word <= 5'd0;
      group <= 5'd0;
      channel <= 2'd0;
      iteration <= 2'd0;
      ray <= 2'd0;
      fits_done <= 1'b0;
    end else begin
      fits_done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (dump_done) begin
            if (!start_request) begin
              fits_done <= 1'b1;
            end else if (host_busy) begin
              state <= STATE_PENDING;
            end else begin
              state <= STATE_LOAD;
            end
            channel <= first_channel;
          end
        end
        STATE_PENDING: begin
          if (!host_busy) begin
            state <= STATE_LOAD;
          end
        end
        STATE_LOAD: begin
          if (slot == 3'd4) begin
            slot <= 3'd0;
            if (word == 5'd24) begin
              word <= 5'd0;
              count <= 8'd0;
              state <= STATE_CLEAR;
            end else begin
              word <= word + 5'd1;
            end
          end else begin
            slot <= slot + 3'd1;
          end
        end
        STATE_CLEAR: begin
          count <= count + 8'd1;
          if (count == CLEAR_LAST) begin
            state <= STATE_SETUP;
            iteration <= 2'd0;
            ray <= 2'd0;
          end
        end
        STATE_SETUP: begin
          count <= 8'd0;
          group <= 5'd0;
          state <= STATE_OTHER;
        end
        STATE_OTHER: begin
          count <= count + 8'd1;
          if (count == OTHER_LAST) begin
            count <= 8'd0;
            state <= STATE_SEARCH;
          end
        end
        STATE_SEARCH: begin
          if (count == 8'd23) begin
            count <= 8'd0;
            if (group == group_last) begin
              group <= 5'd0;
              state <= STATE_TAIL;
            end else begin
              group <= group + 5'd1;
            end
          end else begin
            count <= count + 8'd1;
          end
        end
        STATE_TAIL: begin
          count <= count + 8'd1;
          if (count == TAIL_LAST) begin
            state <= STATE_RESOLVE;
          end
        end
        STATE_RESOLVE: begin
          count <= 8'd0;
          state <= STATE_MEASURE;
        end
        STATE_MEASURE: begin
          count <= count + 8'd1;
          if (count == MEASURE_LAST) begin
            state <= STATE_UPDATE;
            slot <= 3'd0;
            word <= 5'd0;
          end
        end
        STATE_UPDATE: begin
          if (slot == 3'd4) begin
            slot <= 3'd0;
            if (word == 5'd24) begin
              word <= 5'd0;
              count <= 8'd0;
              if (has_next) begin
                ray <= next_ray;
                if (next_ray == 2'd0) begin
                  iteration <= iteration + 2'd1;
                end
                state <= STATE_SETUP;
              end else begin
                state <= STATE_REPORT;
              end
            end else begin
              word <= word + 5'd1;
            end
          end else begin
            slot <= slot + 3'd1;
          end
        end
        STATE_REPORT: begin
          count <= count + 8'd1;
          if (count == REPORT_LAST) begin
            count <= 8'd0;
            if (later_channel) begin
              channel <= next_channel;
              state <= STATE_LOAD;
            end else begin
              fits_done <= 1'b1;
              state <= STATE_IDLE;
            end
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign est_busy = state != STATE_IDLE;
  assign est_enable = state != STATE_IDLE && state != STATE_PENDING;
  assign fit_start = state == STATE_LOAD && slot == 3'd0 && word == 5'd0;
  assign fit_end = state == STATE_REPORT && count == REPORT_LAST;
  assign fit_channel = channel;

  // Window starts, then the best delays once the search has settled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int band = 0; band < 3; band++) begin
        base[band] <= 11'sd0;
        line_of_sight[band] <= 11'sd0;
      end
      excess[0] <= 11'sd0;
      excess[1] <= 11'sd0;
      excess_base <= 11'sd0;
      group_last <= 5'd0;
      reflection <= 1'b0;
      same_ray <= 1'b1;
      other_enable <= 1'b0;
      for (int band = 0; band < 3; band++) begin
        other_base[band] <= 11'sd0;
      end
    end else if (state == STATE_LOAD) begin
      excess[0] <= 11'sd0;
      excess[1] <= 11'sd0;
      same_ray <= 1'b1;
      for (int band = 0; band < 3; band++) begin
        los_move[band] <= 11'sd0;
        edge_los[band] <= 2'd0;
      end
      edge_refl[0] <= 2'd0;
      edge_refl[1] <= 2'd0;
    end else if (state == STATE_SETUP) begin
      excess_base <= excess_setup;
      if (iteration != 2'd0) begin
        group_last <= 5'(wn[7:2] - 6'd1);
      end else if (ray != 2'd0) begin
        group_last <= 5'(w1_refl[7:2] - 6'd1);
      end else begin
        group_last <= 5'(w1_los[7:2] - 6'd1);
      end
      reflection <= ray != 2'd0;
      same_ray <= refl_count == 2'd0;

      // Project the line of sight out of a reflection's search, and the first reflection out of
      // the line of sight's once there is one
      other_enable <= ray != 2'd0 || (iteration != 2'd0 && refl_count != 2'd0);
      for (int band = 0; band < 3; band++) begin
        other_base[band] <= ray != 2'd0 ? line_of_sight[band] : line_of_sight[band] + excess[0];
      end
      for (int band = 0; band < 3; band++) begin
        if (ray != 2'd0) begin
          base[band] <= line_of_sight[band] + excess_setup;
        end else if (iteration == 2'd0) begin
          base[band] <= 11'($signed(settings[7:0]));
        end else begin
          base[band] <= line_of_sight[band] - half + edge_shift(edge_los[band], half);
        end
      end
    end else if (state == STATE_RESOLVE) begin
      for (int band = 0; band < 3; band++) begin
        if (reflection) begin
          base[band] <= base[band] + 11'(best_offset_reflection);
        end else begin
          base[band] <= base[band] + 11'(best_offset[7 * band +: 7]);
          line_of_sight[band] <= base[band] + 11'(best_offset[7 * band +: 7]);
          los_move[band] <= base[band] + 11'(best_offset[7 * band +: 7]) - line_of_sight[band];
          edge_los[band] <= iteration != 2'd0 ? window_edge(best_offset[7 * band +: 7]) : 2'd0;
        end
      end
      if (reflection) begin
        excess[ray[1]] <= excess_base + 11'(best_offset_reflection);
        edge_refl[ray[1]] <= iteration != 2'd0 ? window_edge(best_offset_reflection) : 2'd0;
      end
    end
  end

  assign search_start = state == STATE_SETUP;

  // Decode the request of this cycle
  always_comb begin
    next_word_valid = 1'b0;
    next_word_write = 1'b0;
    next_word_bank = BANK_RESID;
    next_word_addr = 8'd0;
    next_write_select = WRITE_ZERO;
    next_lane_read = 4'd0;
    next_index = count[4:0];
    next_op = OP_NONE;
    next_other = 1'b0;
    case (state)
      STATE_LOAD: begin
        next_index = word;
        case (slot)
          3'd0: begin
            next_word_valid = word != 5'd24;
            next_word_bank = BANK_SHAPE_L1 + 3'(word[4:3]);
            next_word_addr = {ending_epoch, channel, word[2:0]};
          end
          3'd1, 3'd2: begin
            next_word_valid = 1'b1;
            next_word_write = 1'b1;
            next_word_addr = model_address(7'({word, 1'b0}) + 7'(slot - 3'd1));
          end
          3'd3: begin
            next_word_valid = word != 5'd0;
            next_word_write = 1'b1;
            next_word_addr = 8'(word - 5'd1);
            next_write_select = WRITE_RESIDUAL;
          end
          default: begin
            next_word_valid = word != 5'd0;
            next_word_write = 1'b1;
            next_word_addr = 8'd32 + 8'(word - 5'd1);
            next_write_select = WRITE_RAY;
          end
        endcase
      end
      STATE_CLEAR: begin
        next_word_valid = 1'b1;
        next_word_write = 1'b1;
        next_word_addr = model_address(7'd50 + count[6:0]);
      end
      STATE_OTHER: begin
        next_word_valid = count < 8'd24;
        next_word_addr = 8'd32 + count;
        next_lane_read = {3'd0, count < 8'd24};
        next_op = count < 8'd24 ? OP_SCORE : OP_NONE;
        next_other = 1'b1;
      end
      STATE_SEARCH: begin
        next_word_valid = 1'b1;
        next_word_addr = 8'd32 + count;
        next_lane_read = 4'hF;
        next_op = OP_SCORE;
      end
      STATE_MEASURE: begin
        next_word_valid = count < 8'd24;
        next_word_addr = 8'd32 + count;
        next_lane_read = {3'd0, count < 8'd24};
        next_op = count < 8'd24 ? OP_MEASURE : OP_NONE;
      end
      STATE_UPDATE: begin
        next_index = word;
        case (slot)
          3'd0: begin
            next_word_valid = word != 5'd24;
            next_word_addr = 8'd32 + 8'(word);
            next_lane_read = {3'd0, word != 5'd24};
            next_op = word != 5'd24 ? OP_MODEL : OP_NONE;
          end
          3'd1: begin
            next_word_valid = word != 5'd24 && has_next;
            next_word_addr = 8'd64 + {1'b0, next_ray, 5'd0} + 8'(word);
          end
          3'd2: begin
            next_word_valid = word != 5'd0;
            next_word_write = 1'b1;
            next_word_addr = 8'd64 + {1'b0, ray, 5'd0} + 8'(word - 5'd1);
            next_write_select = WRITE_MODEL;
          end
          3'd3: begin
            next_word_valid = word != 5'd0;
            next_word_write = 1'b1;
            next_word_addr = 8'(word - 5'd1);
            next_write_select = WRITE_RESIDUAL;
          end
          default: begin
            next_word_valid = word != 5'd0 && has_next;
            next_word_write = 1'b1;
            next_word_addr = 8'd32 + 8'(word - 5'd1);
            next_write_select = WRITE_RAY;
          end
        endcase
      end
      default: begin
      end
    endcase
  end

  // Band offsets of the fitted epoch
  always_comb begin
    case (next_index[4:3])
      2'd0: band_offsets = fit_tap_offset_l1;
      2'd1: band_offsets = fit_tap_offset_l2;
      default: band_offsets = fit_tap_offset_l5;
    endcase
  end

  assign tap_offset = band_offsets[8 * next_index[2:0] +: 8];

  // First request stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_word_valid <= 1'b0;
      stage_word_write <= 1'b0;
      stage_word_bank <= 3'd0;
      stage_word_addr <= 8'd0;
      stage_write_select <= 2'd0;
      stage_lane_read <= 4'd0;
      stage_band <= 2'd0;
      stage_tap <= 3'd0;
      stage_op <= 2'd0;
      stage_other <= 1'b0;
      stage_delay <= 11'sd0;
      stage_offset <= 8'sd0;
    end else begin
      stage_word_valid <= next_word_valid;
      stage_word_write <= next_word_write;
      stage_word_bank <= next_word_bank;
      stage_word_addr <= next_word_addr;
      stage_write_select <= next_write_select;
      stage_lane_read <= next_lane_read;
      stage_band <= next_index[4:3];
      stage_tap <= next_index[2:0];
      stage_op <= next_op;
      stage_other <= next_other;
      if (next_other) begin
        stage_delay <= other_base[next_index[4:3]];
      end else begin
        stage_delay <= base[next_index[4:3]] + 11'({group, 2'b00});
      end
      stage_offset <= tap_offset;
    end
  end

  // Second request stage: the reference index of lane 0
  assign scaled_delay = stage_band == 2'd2 ? 14'(stage_delay) * 14'sd10 : 14'(stage_delay);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_write <= 1'b0;
      word_bank <= 3'd0;
      word_addr <= 8'd0;
      write_select <= 2'd0;
      lane_read <= 4'd0;
      lane_band <= 2'd0;
      lane_index <= 14'sd0;
      ctrl_op <= 2'd0;
      ctrl_band <= 2'd0;
      ctrl_first <= 1'b0;
      ctrl_last <= 1'b0;
      ctrl_other <= 1'b0;
      ctrl_tap <= 3'd0;
    end else begin
      word_valid <= stage_word_valid;
      word_write <= stage_word_write;
      word_bank <= stage_word_bank;
      word_addr <= stage_word_addr;
      write_select <= stage_write_select;
      lane_read <= stage_lane_read;
      lane_band <= stage_band;
      lane_index <= 14'sd128 + 14'(stage_offset) - scaled_delay;
      ctrl_op <= stage_op;
      ctrl_band <= stage_band;
      ctrl_first <= stage_tap == 3'd0;
      ctrl_last <= stage_tap == 3'd7;
      ctrl_other <= stage_other;
      ctrl_tap <= stage_tap;
    end
  end

  // Results in report order: line-of-sight delays, then excess delays and skipped amplitudes
  assign report_ray = count < 8'd3 ? 2'd1 : 2'd2;
  assign report_band = count < 8'd3 ? count[1:0] : 2'(count - 8'd3);
  assign report_delay = count < 8'd3 ? line_of_sight[count[1:0]] : excess[count[0] ^ 1'b1];

  // Amplitudes of the last iteration, and zeros for skipped rays
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amp_valid <= 1'b0;
      amp_tag <= 6'd0;
      amp_i <= 16'sd0;
      amp_q <= 16'sd0;
    end else if (state == STATE_UPDATE && iteration == 2'd3 && update_amp_ready) begin
      amp_valid <= 1'b1;
      amp_tag <= {channel, update_amp_band, ray};
      amp_i <= update_amp_i;
      amp_q <= update_amp_q;
    end else if (state == STATE_REPORT && count < 8'd6 && report_ray > refl_count) begin
      amp_valid <= 1'b1;
      amp_tag <= {channel, report_band, report_ray};
      amp_i <= 16'sd0;
      amp_q <= 16'sd0;
    end else begin
      amp_valid <= 1'b0;
    end
  end

  // Delays at the end of the fit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
      delay_tag <= 5'd0;
      delay_value <= 16'sd0;
    end else if (state == STATE_REPORT && count < 8'd5) begin
      delay_valid <= 1'b1;
      delay_tag <= {channel, count[2:0]};
      delay_value <= 16'(report_delay);
    end else begin
      delay_valid <= 1'b0;
    end
  end

  // Model word k of the 72 cleared at the load: ray k / 24, word k mod 24
  function automatic logic [7:0] model_address(input logic [6:0] index);
    logic [7:0] address;
    address = 8'd64 + 8'(index);
    if (index >= 7'd24) begin
      address = address + 8'd8;
    end
    if (index >= 7'd48) begin
      address = address + 8'd8;
    end
    return address;
  endfunction

  // Edge of a tracking window on which its search ended: 1 high, 3 low, 0 inside
  function automatic logic [1:0] window_edge(input logic [6:0] offset);
    if (offset == 7'd0) begin
      return 2'd3;
    end else if (offset == 7'(wn - 8'd1)) begin
      return 2'd1;
    end else begin
      return 2'd0;
    end
  endfunction

  function automatic logic signed [10:0] edge_shift(input logic [1:0] edge_code, input logic signed [10:0] step);
    case (edge_code)
      2'd1: return step;
      2'd3: return -step;
      default: return 11'sd0;
    endcase
  endfunction

  function automatic logic [7:0] window(input logic [7:0] value, input logic [7:0] limit);
    logic [7:0] rounded;
    rounded = {value[7:2], 2'b00};
    if (rounded == 8'd0) begin
      return 8'd4;
    end else if (rounded > limit) begin
      return limit;
    end else begin
      return rounded;
    end
  endfunction

endmodule
