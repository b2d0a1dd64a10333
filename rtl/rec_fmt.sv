// Record formatter

module rec_fmt #(
  parameter int NUM_SAT = 2
) (
  input  logic        clk,
  input  logic        rst_dp_n,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        rec_phase,
  input  logic        sync_mark,
  input  logic [15:0] ending_epoch,
  input  logic        first_epoch,
  input  logic [15:0] fit_settings_epoch,
  input  logic [2:0]  ch_enable_fit,
  input  logic        mark_early_set,
  input  logic        mark_missing_set,
  input  logic        fifo_overflow_set,
  input  logic        fifo_underflow_set,
  input  logic        cordic_valid,
  input  logic [5:0]  cordic_tag,
  input  logic [15:0] cordic_mag,
  input  logic [15:0] cordic_phase,
  input  logic        delay_valid,
  input  logic [4:0]  delay_tag,
  input  logic [15:0] delay_value,
  input  logic        fits_done,
  input  logic [15:0] snap_count_l1,
  input  logic [15:0] snap_code_frac_l1,
  input  logic [15:0] snap_car_cycles_l1,
  input  logic [15:0] snap_car_phase_l1,
  input  logic        snap_sign_l1,
  input  logic [15:0] snap_count_l2,
  input  logic [15:0] snap_code_frac_l2,
  input  logic [15:0] snap_car_cycles_l2,
  input  logic [15:0] snap_car_phase_l2,
  input  logic        snap_sign_l2,
  input  logic [15:0] snap_count_l5,
  input  logic [15:0] snap_code_frac_l5,
  input  logic [15:0] snap_car_cycles_l5,
  input  logic [15:0] snap_car_phase_l5,
  input  logic        snap_sign_l5,
  output logic [1:0]  snap_channel,
  output logic [7:0]  rec_data,
  output logic        rec_parity,
  output logic        rec_valid,
  output logic        rec_first_byte,
  output logic        record_done,
  output logic        rec_busy
);

  // The header state is entered two cycles before the first byte: one cycle
  // for the staging registers and one for the launch phase.
  localparam logic [14:0] TIMER_LOAD = 15'd23997;

  localparam logic [1:0] PART_HEADER = 2'd0;
  localparam logic [1:0] PART_HEAD = 2'd1;
  localparam logic [1:0] PART_BAND = 2'd2;
  localparam logic [1:0] PART_TAIL = 2'd3;

  // Result buffer
  logic [31:0] amp_word [NUM_SAT][3][3];
  logic [15:0] delay_word [NUM_SAT][5];
  logic amp_written [NUM_SAT][3][3];
  logic delay_written [NUM_SAT][5];
  logic amp_load [NUM_SAT][3][3];
  logic delay_load [NUM_SAT][5];
  logic results_clk;

  // Epoch flags and timer
  logic [3:0] seen;
  logic [3:0] epoch_flags;
  logic fits_seen;
  logic active_clk;
  logic started;
  logic timer_run;
  logic [14:0] timer;

  // Byte sequencer
  logic sending;
  logic [1:0] part;
  logic [1:0] band;
  logic [4:0] position;
  logic [1:0] channel;
  logic [4:0] last_position;
  logic next_found;
  logic [1:0] next_channel;
  logic last_byte;

  // Byte sources
  logic [31:0] code_word [3];
  logic [31:0] carrier_word [3];
  logic [2:0] signs;
  logic [2:0] channel_mask;
  logic [7:0] flags;
  logic [7:0] header_byte;
  logic [2:0] amp_half;
  logic use_amp;
  logic [1:0] ray;
  logic half;
  logic [2:0] delay_index;
  logic [31:0] amp_entry;
  logic [15:0] delay_entry;
  logic amp_entry_written;
  logic delay_entry_written;
  logic [15:0] field;
  logic field_written;
  logic [15:0] field_masked;
  logic [7:0] field_byte;
  logic [7:0] next_a;
  logic [15:0] next_b;
  logic [1:0] next_byte;
  logic next_sub;
  logic next_l5;

  // Correction operand
  logic [19:0] scaled;
  logic [31:0] addend;
  logic [7:0] addend_byte;
  logic [7:0] next_operand;

  // Staging and the byte adder
  logic stage_valid;
  logic [7:0] stage_a;
  logic [7:0] stage_operand;
  logic stage_first;
  logic stage_sub;
  logic carry;
  logic carry_in;
  logic [8:0] sum;
  logic [7:0] out_byte;

  // Store each result in its own entry, clocked only when it arrives
  for (genvar c = 0; c < NUM_SAT; c++) begin : g_channel
    for (genvar b = 0; b < 3; b++) begin : g_band
      for (genvar r = 0; r < 3; r++) begin : g_ray
        logic entry_clk;
        logic [31:0] held;

        assign amp_load[c][b][r] = cordic_valid && cordic_tag == {2'(c), 2'(b), 2'(r)};

        clk_gate u_gate (
          .clk(clk),
          .enable(amp_load[c][b][r]),
          .test_enable(scan_en),
          .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          held <= {cordic_phase, cordic_mag};
        end

        assign amp_word[c][b][r] = held;
      end
    end

    for (genvar i = 0; i < 5; i++) begin : g_delay
      logic entry_clk;
      logic [15:0] held;

      assign delay_load[c][i] = delay_valid && delay_tag == {2'(c), 3'(i)};

      clk_gate u_gate (
        .clk(clk),
        .enable(delay_load[c][i]),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        held <= delay_value;
      end

      assign delay_word[c][i] = held;
    end
  end

  // Mark the entries written since the synchronized mark. An entry that has
  // not arrived reads as zero, so a record without a fit is still defined.
  clk_gate u_results_gate (
    .clk(clk),
    .enable(cordic_valid || delay_valid || sync_mark),
    .test_enable(scan_en),
    .gated_clk(results_clk)
  );

  always_ff @(posedge results_clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      for (int c = 0; c < NUM_SAT; c++) begin
        for (int b = 0; b < 3; b++) begin
          for (int r = 0; r < 3; r++) begin
            amp_written[c][b][r] <= 1'b0;
          end
        end
        for (int i = 0; i < 5; i++) begin
          delay_written[c][i] <= 1'b0;
        end
      end
    end else begin
      for (int c = 0; c < NUM_SAT; c++) begin
        for (int b = 0; b < 3; b++) begin
          for (int r = 0; r < 3; r++) begin
            amp_written[c][b][r] <= !sync_mark && (amp_written[c][b][r] || amp_load[c][b][r]);
          end
        end
        for (int i = 0; i < 5; i++) begin
          delay_written[c][i] <= !sync_mark && (delay_written[c][i] || delay_load[c][i]);
        end
      end
    end
  end

  // Collect the flags of the running epoch
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      seen <= 4'd0;
      epoch_flags <= 4'd0;
      fits_seen <= 1'b0;
    end else begin
      if (sync_mark) begin
        epoch_flags <= seen;
        seen <= {fifo_underflow_set, fifo_overflow_set, mark_missing_set, mark_early_set};
      end else begin
        seen <= seen | {fifo_underflow_set, fifo_overflow_set, mark_missing_set, mark_early_set};
      end
      if (sync_mark) begin
        fits_seen <= 1'b0;
      end else if (fits_done) begin
        fits_seen <= 1'b1;
      end
    end
  end

  // Run the timer and the sequencer only around a record
  clk_gate u_active_gate (
    .clk(clk),
    .enable(sync_mark || timer_run || sending || stage_valid),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  // Pick the next enabled channel
  always_comb begin
    next_found = 1'b0;
    next_channel = 2'd0;
    for (int c = NUM_SAT - 1; c >= 0; c--) begin
      if (ch_enable_fit[c] && (part == PART_HEADER || 2'(c) > channel)) begin
        next_found = 1'b1;
        next_channel = 2'(c);
      end
    end
  end

  always_comb begin
    case (part)
      PART_HEADER: last_position = 5'd7;
      PART_HEAD: last_position = 5'd1;
      PART_BAND: last_position = 5'd21;
      default: last_position = 5'd3;
    endcase
  end

  assign last_byte = position == last_position && (part == PART_HEADER || part == PART_TAIL) && !next_found;

  // Time the record from the synchronized mark and step through its bytes.
  // The first mark after a reset ends no epoch, so it only arms the timer.
  always_ff @(posedge active_clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      started <= 1'b0;
      timer_run <= 1'b0;
      timer <= 15'd0;
      sending <= 1'b0;
      part <= PART_HEADER;
      band <= 2'd0;
      position <= 5'd0;
      channel <= 2'd0;
    end else begin
      if (sync_mark) begin
        started <= 1'b1;
        timer_run <= started;
        timer <= TIMER_LOAD;
      end else if (timer_run) begin
        if (timer == 15'd0) begin
          timer_run <= 1'b0;
          sending <= 1'b1;
          part <= PART_HEADER;
          position <= 5'd0;
        end else begin
          timer <= timer - 15'd1;
        end
      end

      if (sending && rec_phase) begin
        if (position != last_position) begin
          position <= position + 5'd1;
        end else begin
          position <= 5'd0;
          case (part)
            PART_HEAD: begin
              part <= PART_BAND;
              band <= 2'd0;
            end
            PART_BAND: begin
              if (band == 2'd2) begin
                part <= PART_TAIL;
              end else begin
                band <= band + 2'd1;
              end
            end
            default: begin
              part <= PART_HEAD;
              channel <= next_channel;
              sending <= next_found;
            end
          endcase
        end
      end
    end
  end

  // Header fields
  for (genvar c = 0; c < 3; c++) begin : g_mask
    if (c < NUM_SAT) begin : g_used
      assign channel_mask[c] = ch_enable_fit[c];
    end else begin : g_unused
      assign channel_mask[c] = 1'b0;
    end
  end

  assign flags = {2'b00, !fits_seen, epoch_flags, first_epoch};

  always_comb begin
    case (position[2:0])
      3'd0: header_byte = 8'hA5;
      3'd1: header_byte = flags;
      3'd2: header_byte = ending_epoch[7:0];
      3'd3: header_byte = ending_epoch[15:8];
      3'd4: header_byte = fit_settings_epoch[7:0];
      3'd5: header_byte = fit_settings_epoch[15:8];
      3'd6: header_byte = {5'd0, channel_mask};
      default: header_byte = 8'(NUM_SAT);
    endcase
  end

  // Snapshot words of the channel being sent
  assign snap_channel = channel;
  assign code_word[0] = {snap_count_l1, snap_code_frac_l1};
  assign code_word[1] = {snap_count_l2, snap_code_frac_l2};
  assign code_word[2] = {snap_count_l5, snap_code_frac_l5};
  assign carrier_word[0] = {snap_car_cycles_l1, snap_car_phase_l1};
  assign carrier_word[1] = {snap_car_cycles_l2, snap_car_phase_l2};
  assign carrier_word[2] = {snap_car_cycles_l5, snap_car_phase_l5};
  assign signs = {snap_sign_l5, snap_sign_l2, snap_sign_l1};

  // Select the buffered field for the byte. Band bytes 0 to 7 read the
  // line-of-sight delay and phase as the correction, bytes 8 on are sent as
  // they are.
  assign amp_half = 3'((position - 5'd10) >> 1);

  always_comb begin
    use_amp = 1'b0;
    ray = 2'd0;
    half = 1'b1;
    delay_index = {1'b0, band};
    if (part == PART_TAIL) begin
      delay_index = 3'd3 + {2'd0, position[1]};
    end else if (part == PART_BAND && position >= 5'd10) begin
      use_amp = 1'b1;
      ray = amp_half[2:1];
      half = amp_half[0];
    end else if (part == PART_BAND && position >= 5'd4 && position < 5'd8) begin
      use_amp = 1'b1;
    end
  end

  always_comb begin
    amp_entry = 32'd0;
    delay_entry = 16'd0;
    amp_entry_written = 1'b0;
    delay_entry_written = 1'b0;
    for (int c = 0; c < NUM_SAT; c++) begin
      if (channel == 2'(c)) begin
        amp_entry = amp_word[c][band][ray];
        amp_entry_written = amp_written[c][band][ray];
        delay_entry = delay_word[c][delay_index];
        delay_entry_written = delay_written[c][delay_index];
      end
    end
  end

  always_comb begin
    if (use_amp) begin
      field = half ? amp_entry[31:16] : amp_entry[15:0];
      field_written = amp_entry_written;
    end else begin
      field = delay_entry;
      field_written = delay_entry_written;
    end
  end

  assign field_masked = field_written ? field : 16'd0;
  assign field_byte = position[0] ? field_masked[15:8] : field_masked[7:0];

  always_comb begin
    next_a = field_byte;
    next_b = 16'd0;
    next_byte = 2'd0;
    next_sub = 1'b0;
    next_l5 = 1'b0;
    case (part)
      PART_HEADER: begin
        next_a = header_byte;
      end
      PART_HEAD: begin
        next_a = position[0] ? {5'd0, signs} : {6'd0, channel};
      end
      PART_BAND: begin
        if (position < 5'd4) begin
          next_a = code_word[band][8 * position[1:0] +: 8];
          next_b = field_masked;
          next_byte = position[1:0];
          next_sub = 1'b1;
          next_l5 = band == 2'd2;
        end else if (position < 5'd8) begin
          next_a = carrier_word[band][8 * position[1:0] +: 8];
          next_b = field_masked;
          next_byte = position[1:0];
        end
      end
      default: begin
      end
    endcase
  end

  // Stage the byte's operands in the cycle before its launch edge
  always_ff @(posedge active_clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= sending;
    end
  end

  // Select the correction byte ahead of the stage.
  // Code subtracts 1024 x delay (10240 x delay for L5), carrier adds the
  // sign-extended phase. The scaling sits before the stage register so that
  // the launch cycle holds only the byte add and the parity.
  assign scaled = next_l5 ? {next_b[15], next_b, 3'd0} + {{3{next_b[15]}}, next_b, 1'd0} : {{4{next_b[15]}}, next_b};
  assign addend = next_sub ? {{2{scaled[19]}}, scaled, 10'd0} : {{16{next_b[15]}}, next_b};
  assign addend_byte = addend[8 * next_byte +: 8];
  assign next_operand = next_sub ? ~addend_byte : addend_byte;

  always_ff @(posedge active_clk) begin
    stage_a <= next_a;
    stage_operand <= next_operand;
    stage_first <= next_byte == 2'd0;
    stage_sub <= next_sub;
  end

  // Add one byte at a time, least significant byte first
  assign carry_in = stage_first ? stage_sub : carry;
  assign sum = {1'b0, stage_a} + {1'b0, stage_operand} + {8'd0, carry_in};
  assign out_byte = stage_valid ? sum[7:0] : 8'd0;

  always_ff @(posedge active_clk) begin
    if (rec_phase) begin
      carry <= sum[8];
    end
  end

  // Record bus, loaded only at launch-phase edges on the free-running clock.
  // A datapath reset clears the staging, so the bus goes to zero at the next
  // launch edge and never between.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rec_data <= 8'd0;
      rec_parity <= 1'b0;
      rec_valid <= 1'b0;
    end else if (rec_phase) begin
      rec_data <= out_byte;
      rec_parity <= ^out_byte;
      rec_valid <= stage_valid;
    end
  end

  // Status
  assign rec_first_byte = sending && rec_phase && part == PART_HEADER && position == 5'd0;
  assign record_done = sending && rec_phase && last_byte;
  assign rec_busy = timer_run || sending;

endmodule
