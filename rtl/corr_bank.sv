// Correlator bank

module corr_bank #(
  parameter int BAND = 0,
  parameter int NUM_SAT = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_core_n,
  input  logic        scan_en,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  input  logic        commit_pending,
  input  logic        slot_valid,
  input  logic [1:0]  slot_index,
  input  logic [11:0] slot_sample,
  input  logic        slot_mark,
  input  logic        mark_apply,
  input  logic [2:0]  ch_enable_active,
  input  logic [2:0]  ch_enable_fit,
  input  logic [2:0]  ending_epoch,
  input  logic [1:0]  fit_channel,
  input  logic [1:0]  snap_channel,
  output logic        shape_en,
  output logic [7:0]  shape_addr,
  output logic [31:0] shape_wdata,
  output logic        dump_busy,
  output logic        dump_done,
  output logic [63:0] fit_tap_offset,
  output logic [15:0] snap_count,
  output logic [15:0] snap_code_frac,
  output logic [15:0] snap_car_cycles,
  output logic [15:0] snap_car_phase,
  output logic        snap_sign
);

  localparam int WIDTH = (BAND == 0) ? 10 : (BAND == 1) ? 27 : 13;
  localparam int TAPS = 8;
  localparam int SELECT_BITS = (NUM_SAT > 2) ? 2 : 1;

  // Channel settings
  logic [NUM_SAT-1:0]             reg_select;
  logic [NUM_SAT-1:0][31:0]       reg_rdata_channel;
  logic [NUM_SAT-1:0][31:0]       car_rate;
  logic [NUM_SAT-1:0][31:0]       code_rate;
  logic [NUM_SAT-1:0][63:0]       tap_offset;
  logic [NUM_SAT-1:0][WIDTH-1:0]  a_init;
  logic [NUM_SAT-1:0][WIDTH-1:0]  b_init;
  logic [NUM_SAT-1:0][WIDTH-1:0]  a_taps;
  logic [NUM_SAT-1:0][WIDTH-1:0]  b_taps;
  logic [NUM_SAT-1:0][13:0]       code_len;
  logic [NUM_SAT-1:0][13:0]       a_len;
  logic [NUM_SAT-1:0][WIDTH-1:0]  a_start;
  logic [NUM_SAT-1:0][WIDTH-1:0]  b_start;
  logic [NUM_SAT-1:0][13:0]       count_start;
  logic [NUM_SAT-1:0][13:0]       count_a_start;
  logic [NUM_SAT-1:0][31:0]       code_frac_start;
  logic [NUM_SAT-1:0][63:0]       fit_offset;
  logic [NUM_SAT-1:0][1:0]        fit_sign_mode;
  logic [NUM_SAT-1:0][2:0]        fit_prompt;

  // Channel state
  logic [NUM_SAT-1:0]                 running;
  logic [NUM_SAT-1:0]                 nco_load;
  logic [NUM_SAT-1:0]                 snap_load;
  logic [NUM_SAT-1:0]                 before_load;
  logic [NUM_SAT-1:0]                 after_load;
  logic [NUM_SAT-1:0]                 hold_load;
  logic [NUM_SAT-1:0][31:0]           phase;
  logic [NUM_SAT-1:0][31:0]           cycles;
  logic [NUM_SAT-1:0][31:0]           frac;
  logic [NUM_SAT-1:0][WIDTH-1:0]      gen_a;
  logic [NUM_SAT-1:0][WIDTH-1:0]      gen_b;
  logic [NUM_SAT-1:0][13:0]           count;
  logic [NUM_SAT-1:0][13:0]           count_a;
  logic [NUM_SAT-1:0][3:0]            history;
  logic [NUM_SAT-1:0]                 part;
  logic [NUM_SAT-1:0][TAPS-1:0][15:0] before_i;
  logic [NUM_SAT-1:0][TAPS-1:0][15:0] before_q;
  logic [NUM_SAT-1:0][TAPS-1:0][15:0] after_i;
  logic [NUM_SAT-1:0][TAPS-1:0][15:0] after_q;
  logic [NUM_SAT-1:0][TAPS-1:0][15:0] hold_i;
  logic [NUM_SAT-1:0][TAPS-1:0][15:0] hold_q;
  logic [NUM_SAT-1:0]                 sign;
  logic [NUM_SAT-1:0][13:0]           snap_count_channel;
  logic [NUM_SAT-1:0][15:0]           snap_frac_channel;
  logic [NUM_SAT-1:0][15:0]           snap_cycles_channel;
  logic [NUM_SAT-1:0][15:0]           snap_phase_channel;

  // Slot stage
  logic [NUM_SAT-1:0]     slot_hit;
  logic [SELECT_BITS-1:0] slot_channel;
  logic                   slot_running;
  logic                   slot_enable_new;
  logic                   slot_enable_old;
  logic                   slot_proc;
  logic                   slot_start;
  logic                   slot_dump;
  logic [1:0]             slot_next;
  logic [NUM_SAT-1:0]     next_hit;
  logic                   frame_marked;
  logic [31:0]            phase_now;
  logic [31:0]            frac_now;
  logic [3:0][8:0]        phase_sum;
  logic [3:0][8:0]        frac_sum;
  logic [WIDTH-1:0]       gen_a_now;
  logic [WIDTH-1:0]       gen_b_now;
  logic [13:0]            count_now;
  logic [13:0]            count_a_now;
  logic [3:0]             history_now;
  logic                   part_now;
  logic                   count_end;
  logic                   count_a_end;
  logic                   count_one;
  logic                   chip_now;
  logic [WIDTH-1:0]       gen_a_shift;
  logic [WIDTH-1:0]       gen_b_shift;
  logic [WIDTH-1:0]       gen_a_step;
  logic [WIDTH-1:0]       gen_b_step;
  logic [1:0]             sample_i;
  logic [1:0]             sample_q;
  logic signed [2:0]      value_i;
  logic signed [2:0]      value_q;
  logic signed [2:0]      cos_value;
  logic signed [2:0]      sin_value;
  logic signed [4:0]      mix_i;
  logic signed [4:0]      mix_q;
  logic [7:0]             chip_window;
  logic [TAPS-1:0]        tap_chip;
  logic [2:0]             prompt_now;

  // Step stage: NCO and generator write-back
  logic [NUM_SAT-1:0]     stage1_hit;
  logic [SELECT_BITS-1:0] stage1_channel;
  logic                   stage1_proc;
  logic                   stage1_dump;
  logic                   stage1_mark;
  logic                   stage1_start;
  logic                   stage1_part;
  logic [3:0][8:0]        stage1_phase_sum;
  logic [3:0][8:0]        stage1_frac_sum;
  logic [3:1]             stage1_phase_ones;
  logic [3:1]             stage1_frac_ones;
  logic                   stage1_car_negative;
  logic                   stage1_count_end;
  logic                   stage1_reload_a;
  logic                   stage1_count_one;
  logic                   stage1_chip_now;
  logic [WIDTH-1:0]       stage1_gen_a;
  logic [WIDTH-1:0]       stage1_gen_b;
  logic [31:0]            phase_next;
  logic                   carrier_carry;
  logic [31:0]            frac_next;
  logic                   advance;
  logic [31:0]            cycles_kept;
  logic [31:0]            cycles_up;
  logic [31:0]            cycles_down;
  logic [31:0]            cycles_next;
  logic [WIDTH-1:0]       gen_a_kept;
  logic [WIDTH-1:0]       gen_b_kept;
  logic [13:0]            count_kept;
  logic [13:0]            count_a_kept;
  logic [3:0]             history_kept;
  logic [WIDTH-1:0]       gen_a_next;
  logic [WIDTH-1:0]       gen_b_next;
  logic [13:0]            count_next;
  logic [13:0]            count_a_next;
  logic [3:0]             history_next;
  logic                   part_next;

  // Sign decision
  logic [TAPS-1:0]        stage1_chip;
  logic signed [4:0]      stage1_mix_i;
  logic signed [4:0]      stage1_mix_q;
  logic [1:0]             stage1_sign_mode;
  logic signed [9:0]      prompt_before_i;
  logic signed [9:0]      prompt_before_q;
  logic signed [9:0]      prompt_after_i;
  logic signed [9:0]      prompt_after_q;
  logic signed [14:0]     stage1_high_i;
  logic signed [14:0]     stage1_high_q;
  logic signed [15:0]     stage1_low_i;
  logic signed [15:0]     stage1_low_q;
  logic signed [20:0]     stage1_power_i;
  logic signed [20:0]     stage1_power_q;
  logic signed [20:0]     prompt_power;
  logic                   stage1_sign;
  logic [NUM_SAT-1:0]     stage2_hit;
  logic [SELECT_BITS-1:0] stage2_channel;
  logic                   stage2_proc;
  logic                   stage2_dump;
  logic                   stage2_mark;
  logic                   stage2_part;
  logic [TAPS-1:0]        stage2_chip;
  logic [TAPS-1:0]        stage2_negate;
  logic signed [4:0]      stage2_mix_i;
  logic signed [4:0]      stage2_mix_q;
  logic                   stage2_sign;

  // Accumulate stage
  logic [TAPS-1:0][15:0] before_i_next;
  logic [TAPS-1:0][15:0] before_q_next;
  logic [TAPS-1:0][15:0] after_i_next;
  logic [TAPS-1:0][15:0] after_q_next;
  logic [TAPS-1:0][15:0] sum_i;
  logic [TAPS-1:0][15:0] sum_q;
  logic signed [4:0]     contribution_i [TAPS];
  logic signed [4:0]     contribution_q [TAPS];

  // Dump
  logic                   dump_trigger;
  logic [NUM_SAT-1:0]     dump_left;
  logic [2:0]             dump_tap;
  logic [1:0]             dump_channel;
  logic                   dump_last;
  logic                   dump_empty;
  logic                   dump_pending;
  logic [SELECT_BITS-1:0] fit_select;
  logic [SELECT_BITS-1:0] snap_select;

  // Add with saturation at every addition. The upper byte is summed for both carries from the
  // lower byte, because a 16-bit carry chain does not fit the accumulate cycle.
  function automatic logic [15:0] add_sat(input logic [15:0] left, input logic [15:0] right, input logic carry);
    logic [8:0]  low;
    logic [8:0]  high_plain;
    logic [8:0]  high_carry;
    logic [15:0] sum_plain;
    logic [15:0] sum_carry;
    low = {1'b0, left[7:0]} + {1'b0, right[7:0]} + {8'd0, carry};
    high_plain = {left[15], left[15:8]} + {right[15], right[15:8]};
    high_carry = {left[15], left[15:8]} + {right[15], right[15:8]} + 9'd1;
    sum_plain = (high_plain[8] != high_plain[7]) ? {high_plain[8], {15{!high_plain[8]}}} : {high_plain[7:0], low[7:0]};
    sum_carry = (high_carry[8] != high_carry[7]) ? {high_carry[8], {15{!high_carry[8]}}} : {high_carry[7:0], low[7:0]};
    add_sat = low[8] ? sum_carry : sum_plain;
  endfunction

  // Join four byte sums into a 32-bit sum and its carry out. Each byte comes with a flag that
  // it is all ones, taken in the slot cycle so that the carries are only a few gates here.
  function automatic logic [32:0] join_bytes(input logic [3:0][8:0] sum, input logic [3:1] ones);
    logic carry;
    join_bytes[7:0] = sum[0][7:0];
    carry = sum[0][8];
    for (int j = 1; j < 4; j++) begin
      join_bytes[8*j +: 8] = sum[j][7:0] + {7'd0, carry};
      carry = sum[j][8] || (ones[j] && carry);
    end
    join_bytes[32] = carry;
  endfunction

  // Decode the register window
  for (genvar c = 0; c < NUM_SAT; c++) begin : g_reg_select
    assign reg_select[c] = reg_addr[11:8] == 4'(BAND + 1) && reg_addr[7:5] == 3'(c) && !reg_addr[4];
  end

  always_comb begin
    reg_rdata = '0;
    for (int c = 0; c < NUM_SAT; c++) begin
      reg_rdata = reg_rdata | ({32{reg_select[c]}} & reg_rdata_channel[c]);
    end
  end

  // Channel settings and state
  for (genvar c = 0; c < NUM_SAT; c++) begin : g_channel
    corr_channel_regs #(
      .WIDTH(WIDTH)
    ) u_regs (
      .clk(clk),
      .rst_n(rst_n),
      .rst_core_n(rst_core_n),
      .scan_en(scan_en),
      .write(reg_write && reg_select[c]),
      .offset(reg_addr[3:0]),
      .wdata(reg_wdata),
      .commit(mark_apply && commit_pending),
      .mark_apply(mark_apply),
      .rdata(reg_rdata_channel[c]),
      .car_rate(car_rate[c]),
      .code_rate(code_rate[c]),
      .tap_offset(tap_offset[c]),
      .a_init(a_init[c]),
      .b_init(b_init[c]),
      .a_taps(a_taps[c]),
      .b_taps(b_taps[c]),
      .code_len(code_len[c]),
      .a_len(a_len[c]),
      .a_start(a_start[c]),
      .b_start(b_start[c]),
      .count_start(count_start[c]),
      .count_a_start(count_a_start[c]),
      .code_frac_start(code_frac_start[c]),
      .fit_tap_offset(fit_offset[c]),
      .fit_sign_mode(fit_sign_mode[c]),
      .fit_prompt(fit_prompt[c])
    );

    corr_channel_state #(
      .WIDTH(WIDTH)
    ) u_state (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .nco_load(nco_load[c]),
      .snap_load(snap_load[c]),
      .before_load(before_load[c]),
      .after_load(after_load[c]),
      .hold_load(hold_load[c]),
      .phase_next(phase_next),
      .cycles_next(cycles_next),
      .frac_next(frac_next),
      .gen_a_next(gen_a_next),
      .gen_b_next(gen_b_next),
      .count_next(count_next),
      .count_a_next(count_a_next),
      .history_next(history_next),
      .part_next(part_next),
      .before_i_next(before_i_next),
      .before_q_next(before_q_next),
      .after_i_next(after_i_next),
      .after_q_next(after_q_next),
      .hold_i_next(sum_i),
      .hold_q_next(sum_q),
      .sign_next(stage2_sign),
      .phase(phase[c]),
      .cycles(cycles[c]),
      .frac(frac[c]),
      .gen_a(gen_a[c]),
      .gen_b(gen_b[c]),
      .count(count[c]),
      .count_a(count_a[c]),
      .history(history[c]),
      .part(part[c]),
      .before_i(before_i[c]),
      .before_q(before_q[c]),
      .after_i(after_i[c]),
      .after_q(after_q[c]),
      .hold_i(hold_i[c]),
      .hold_q(hold_q[c]),
      .sign(sign[c]),
      .snap_count(snap_count_channel[c]),
      .snap_frac(snap_frac_channel[c]),
      .snap_cycles(snap_cycles_channel[c]),
      .snap_phase(snap_phase_channel[c])
    );

    // Load enables by slot and stage
    assign nco_load[c] = stage1_hit[c] && stage1_proc;
    assign snap_load[c] = slot_hit[c] && slot_dump;
    assign before_load[c] = stage2_hit[c] && stage2_proc && !stage2_part;
    assign after_load[c] = stage2_hit[c] && stage2_proc && (stage2_mark || stage2_part);
    assign hold_load[c] = stage2_hit[c] && stage2_dump;

    // Track whether the channel runs, changed only at a mark
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        running[c] <= 1'b0;
      end else if (slot_hit[c] && slot_mark) begin
        running[c] <= ch_enable_active[c];
      end
    end

    assign slot_hit[c] = slot_valid && slot_index == 2'(c);
    assign next_hit[c] = slot_next == 2'(c);
  end

  // Predict the next slot, because a frame always runs slots 0, 1 and 2 in order. The channel
  // muxes then select from a local register instead of the late slot index.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_next <= '0;
    end else if (slot_valid) begin
      slot_next <= (slot_index == 2'd2) ? 2'd0 : slot_index + 2'd1;
    end
  end

  // Flag the marked frame from mark_apply, a cycle ahead of its slots
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_marked <= 1'b0;
    end else if (mark_apply) begin
      frame_marked <= 1'b1;
    end else if (slot_valid && slot_index == 2'd2) begin
      frame_marked <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    assert (!slot_valid || slot_index == slot_next && slot_mark == frame_marked);
  end

  // Pick the slot's channel
  assign slot_channel = (NUM_SAT > 1) ? slot_next[SELECT_BITS-1:0] : '0;
  assign slot_running = |(slot_hit & running);
  assign slot_enable_new = |(slot_hit & ch_enable_active[NUM_SAT-1:0]);
  assign slot_enable_old = |(slot_hit & ch_enable_fit[NUM_SAT-1:0]);
  assign slot_proc = slot_mark ? slot_enable_new : slot_running;
  assign slot_start = frame_marked && |(next_hit & ch_enable_active[NUM_SAT-1:0] & ~running);
  assign slot_dump = slot_mark && slot_enable_old;

  // Load the start state when the channel starts at this mark
  assign gen_a_now = slot_start ? a_start[slot_channel] : gen_a[slot_channel];
  assign gen_b_now = slot_start ? b_start[slot_channel] : gen_b[slot_channel];
  assign count_now = slot_start ? count_start[slot_channel] : count[slot_channel];
  assign count_a_now = slot_start ? count_a_start[slot_channel] : count_a[slot_channel];
  assign history_now = slot_start ? 4'd0 : history[slot_channel];
  assign part_now = !frame_marked && part[slot_channel];
  assign phase_now = slot_start ? 32'd0 : phase[slot_channel];
  assign frac_now = slot_start ? code_frac_start[slot_channel] : frac[slot_channel];

  // Add the NCO rates byte by byte. The step stage joins the bytes, because a 32-bit carry
  // chain after the start select does not fit the slot cycle.
  for (genvar j = 0; j < 4; j++) begin : g_byte_sum
    assign phase_sum[j] = {1'b0, phase_now[8*j +: 8]} + {1'b0, car_rate[slot_channel][8*j +: 8]};
    assign frac_sum[j] = {1'b0, frac_now[8*j +: 8]} + {1'b0, code_rate[slot_channel][8*j +: 8]};
  end

  // Prepare the generator step, taken in the next cycle if the code NCO carries
  // Compare the running and the start counts apart, so that the late start decision only selects
  assign count_end = slot_start ? count_start[slot_channel] == code_len[slot_channel] : count[slot_channel] == code_len[slot_channel];
  assign count_a_end = slot_start ? count_a_start[slot_channel] == a_len[slot_channel] : count_a[slot_channel] == a_len[slot_channel];
  assign count_one = (slot_start ? count_start[slot_channel] == 14'd1 : count[slot_channel] == 14'd1) && code_len[slot_channel] != 14'd1;
  assign chip_now = gen_a_now[WIDTH-1] ^ gen_b_now[WIDTH-1];
  assign gen_a_shift = {gen_a_now[WIDTH-2:0], ^(gen_a_now & a_taps[slot_channel])};
  assign gen_b_shift = {gen_b_now[WIDTH-2:0], ^(gen_b_now & b_taps[slot_channel])};
  assign gen_a_step = (count_end || count_a_end) ? a_init[slot_channel] : gen_a_shift;
  assign gen_b_step = count_end ? b_init[slot_channel] : gen_b_shift;

  // Wipe off the carrier
  assign sample_i = slot_sample[4*BAND +: 2];
  assign sample_q = slot_sample[4*BAND+2 +: 2];
  assign value_i = sample_i[1] ? -signed'({1'b0, sample_i[0], 1'b1}) : signed'({1'b0, sample_i[0], 1'b1});
  assign value_q = sample_q[1] ? -signed'({1'b0, sample_q[0], 1'b1}) : signed'({1'b0, sample_q[0], 1'b1});

  always_comb begin
    case (phase_now[31:29])
      3'd0: begin
        cos_value = 3'sd2;
        sin_value = 3'sd1;
      end
      3'd1: begin
        cos_value = 3'sd1;
        sin_value = 3'sd2;
      end
      3'd2: begin
        cos_value = -3'sd1;
        sin_value = 3'sd2;
      end
      3'd3: begin
        cos_value = -3'sd2;
        sin_value = 3'sd1;
      end
      3'd4: begin
        cos_value = -3'sd2;
        sin_value = -3'sd1;
      end
      3'd5: begin
        cos_value = -3'sd1;
        sin_value = -3'sd2;
      end
      3'd6: begin
        cos_value = 3'sd1;
        sin_value = -3'sd2;
      end
      default: begin
        cos_value = 3'sd2;
        sin_value = -3'sd1;
      end
    endcase
  end

  assign mix_i = 5'(value_i * cos_value) + 5'(value_q * sin_value);
  assign mix_q = 5'(value_q * cos_value) - 5'(value_i * sin_value);

  // Pick each tap's chip from the generator and its history
  assign chip_window = {3'b000, history_now, chip_now};

  always_comb begin
    logic [7:0] offset;
    logic [8:0] tap_time;
    logic [2:0] position;
    for (int k = 0; k < TAPS; k++) begin
      offset = tap_offset[slot_channel][8*k +: 8];
      tap_time = {3'b000, frac_now[31:26]} - {offset[7], offset};
      position = 3'd2 - tap_time[8:6];
      tap_chip[k] = chip_window[position];
    end
  end

  assign prompt_now = fit_prompt[slot_channel];

  // Slot stage registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_hit <= '0;
      stage1_channel <= '0;
      stage1_proc <= 1'b0;
      stage1_dump <= 1'b0;
      stage1_mark <= 1'b0;
      stage1_start <= 1'b0;
      stage1_part <= 1'b0;
    end else begin
      stage1_hit <= slot_hit;
      stage1_channel <= slot_channel;
      stage1_proc <= slot_proc;
      stage1_dump <= slot_dump;
      stage1_mark <= slot_mark;
      stage1_start <= slot_start;
      stage1_part <= part_now;
    end
  end

  // Slot stage data, used only under the flags above
  always_ff @(posedge clk) begin
    stage1_phase_sum <= phase_sum;
    stage1_frac_sum <= frac_sum;
    for (int j = 1; j < 4; j++) begin
      stage1_phase_ones[j] <= &phase_sum[j][7:0];
      stage1_frac_ones[j] <= &frac_sum[j][7:0];
    end
    stage1_car_negative <= car_rate[slot_channel][31];
    stage1_count_end <= count_end;
    stage1_reload_a <= count_end || count_a_end;
    stage1_count_one <= count_one;
    stage1_chip_now <= chip_now;
    stage1_gen_a <= gen_a_step;
    stage1_gen_b <= gen_b_step;
    stage1_chip <= tap_chip;
    stage1_mix_i <= mix_i;
    stage1_mix_q <= mix_q;
    stage1_sign_mode <= fit_sign_mode[slot_channel];
    stage1_high_i <= 15'(prompt_before_i * $signed(prompt_after_i[9:5]));
    stage1_high_q <= 15'(prompt_before_q * $signed(prompt_after_q[9:5]));
    stage1_low_i <= 16'(prompt_before_i * $signed({1'b0, prompt_after_i[4:0]}));
    stage1_low_q <= 16'(prompt_before_q * $signed({1'b0, prompt_after_q[4:0]}));
  end

  // Multiply the prompt tap's parts in the slot stage, by the high and low bits of the after
  // part, and join the halves in stage 1 with the sum. The select and a full 10 x 10 multiply
  // missed the slot cycle by up to 1.2 ns after routing.
  assign prompt_before_i = before_i[slot_channel][prompt_now][15:6];
  assign prompt_before_q = before_q[slot_channel][prompt_now][15:6];
  assign prompt_after_i = after_i[slot_channel][prompt_now][15:6];
  assign prompt_after_q = after_q[slot_channel][prompt_now][15:6];

  // Join the NCO byte sums
  assign {carrier_carry, phase_next} = join_bytes(stage1_phase_sum, stage1_phase_ones);
  assign {advance, frac_next} = join_bytes(stage1_frac_sum, stage1_frac_ones);

  // Read the channel's state again for the fields that a step can leave unchanged. It is
  // written only at the end of this cycle. Settings are not read here, because a commit can
  // land between the slot and this cycle.
  assign cycles_kept = stage1_start ? 32'd0 : cycles[stage1_channel];
  assign gen_a_kept = stage1_start ? a_start[stage1_channel] : gen_a[stage1_channel];
  assign gen_b_kept = stage1_start ? b_start[stage1_channel] : gen_b[stage1_channel];
  assign count_kept = stage1_start ? count_start[stage1_channel] : count[stage1_channel];
  assign count_a_kept = stage1_start ? count_a_start[stage1_channel] : count_a[stage1_channel];
  assign history_kept = stage1_start ? 4'd0 : history[stage1_channel];

  // Count carrier cycles
  assign cycles_up = cycles_kept + 32'd1;
  assign cycles_down = cycles_kept - 32'd1;

  always_comb begin
    cycles_next = cycles_kept;
    if (!stage1_car_negative && carrier_carry) begin
      cycles_next = cycles_up;
    end else if (stage1_car_negative && !carrier_carry) begin
      cycles_next = cycles_down;
    end
  end

  // Advance the code generator on a carry
  always_comb begin
    gen_a_next = gen_a_kept;
    gen_b_next = gen_b_kept;
    count_next = count_kept;
    count_a_next = count_a_kept;
    history_next = history_kept;
    if (advance) begin
      gen_a_next = stage1_gen_a;
      gen_b_next = stage1_gen_b;
      history_next = {history_kept[2:0], stage1_chip_now};
      count_next = stage1_count_end ? 14'd0 : count_kept + 14'd1;
      count_a_next = stage1_reload_a ? 14'd0 : count_a_kept + 14'd1;
    end
  end

  // Switch to the after part once the prompt chip starts a new period, that is when the
  // generator advances from count 1 to count 2
  assign part_next = stage1_part || (advance && stage1_count_one);

  // Decide the sign of the after part from the prompt tap
  assign stage1_power_i = (21'(stage1_high_i) <<< 5) + 21'(stage1_low_i);
  assign stage1_power_q = (21'(stage1_high_q) <<< 5) + 21'(stage1_low_q);
  assign prompt_power = stage1_power_i + stage1_power_q;
  assign stage1_sign = stage1_sign_mode[1] ? prompt_power < 0 : stage1_sign_mode[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_hit <= '0;
      stage2_channel <= '0;
      stage2_proc <= 1'b0;
      stage2_dump <= 1'b0;
      stage2_mark <= 1'b0;
      stage2_part <= 1'b0;
    end else begin
      stage2_hit <= stage1_hit;
      stage2_channel <= stage1_channel;
      stage2_proc <= stage1_proc;
      stage2_dump <= stage1_dump;
      stage2_mark <= stage1_mark;
      stage2_part <= stage1_part;
    end
  end

  always_ff @(posedge clk) begin
    stage2_chip <= stage1_chip;
    stage2_negate <= stage1_dump ? {TAPS{stage1_sign}} : stage1_chip;
    stage2_mix_i <= stage1_mix_i;
    stage2_mix_q <= stage1_mix_q;
    stage2_sign <= stage1_sign;
  end

  // Start the before part with the marked sample
  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      contribution_i[k] = stage2_chip[k] ? -stage2_mix_i : stage2_mix_i;
      contribution_q[k] = stage2_chip[k] ? -stage2_mix_q : stage2_mix_q;
    end
  end

  // Accumulate, or form the dump in the marked slot. The operands are picked by the dump flag,
  // which equals the mark wherever the sum is kept, so that the mark's large fanout stays at the
  // end of the path.
  always_comb begin
    logic [15:0] left;
    logic [15:0] right;
    logic [15:0] mix_wide;
    for (int k = 0; k < TAPS; k++) begin
      mix_wide = 16'(stage2_mix_i);
      left = stage2_part ? after_i[stage2_channel][k] : before_i[stage2_channel][k];
      right = stage2_dump ? after_i[stage2_channel][k] : mix_wide;
      sum_i[k] = add_sat(left, right ^ {16{stage2_negate[k]}}, stage2_negate[k]);
      before_i_next[k] = stage2_mark ? 16'(contribution_i[k]) : sum_i[k];
      after_i_next[k] = stage2_mark ? 16'd0 : sum_i[k];

      mix_wide = 16'(stage2_mix_q);
      left = stage2_part ? after_q[stage2_channel][k] : before_q[stage2_channel][k];
      right = stage2_dump ? after_q[stage2_channel][k] : mix_wide;
      sum_q[k] = add_sat(left, right ^ {16{stage2_negate[k]}}, stage2_negate[k]);
      before_q_next[k] = stage2_mark ? 16'(contribution_q[k]) : sum_q[k];
      after_q_next[k] = stage2_mark ? 16'd0 : sum_q[k];
    end
  end

  // Write the holding registers to the shape bank, channel by channel
  assign dump_trigger = stage2_mark && stage2_hit[NUM_SAT-1];

  always_comb begin
    dump_channel = '0;
    for (int c = NUM_SAT - 1; c >= 0; c--) begin
      if (dump_left[c]) begin
        dump_channel = 2'(c);
      end
    end
  end

  assign shape_en = |dump_left;
  assign dump_empty = dump_trigger && ch_enable_fit[NUM_SAT-1:0] == '0;
  assign dump_last = shape_en && dump_tap == 3'd7 && (dump_left & ~(NUM_SAT'(1) << dump_channel)) == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_left <= '0;
      dump_tap <= '0;
      dump_done <= 1'b0;
      dump_pending <= 1'b0;
    end else begin
      if (dump_trigger) begin
        dump_left <= ch_enable_fit[NUM_SAT-1:0];
      end else if (shape_en && dump_tap == 3'd7) begin
        dump_left[dump_channel[SELECT_BITS-1:0]] <= 1'b0;
      end

      if (shape_en) begin
        dump_tap <= dump_tap + 3'd1;
      end

      dump_done <= dump_last || dump_empty;

      if (mark_apply) begin
        dump_pending <= 1'b1;
      end else if (dump_last || dump_empty) begin
        dump_pending <= 1'b0;
      end
    end
  end

  assign dump_busy = mark_apply || dump_pending;
  assign shape_addr = {ending_epoch, dump_channel, dump_tap};
  assign shape_wdata = {hold_i[dump_channel[SELECT_BITS-1:0]][dump_tap], hold_q[dump_channel[SELECT_BITS-1:0]][dump_tap]};

  // Offsets for the fit, snapshot for the record
  assign fit_select = (NUM_SAT > 1) ? fit_channel[SELECT_BITS-1:0] : '0;
  assign snap_select = (NUM_SAT > 1) ? snap_channel[SELECT_BITS-1:0] : '0;
  assign fit_tap_offset = fit_offset[fit_select];
  assign snap_count = {2'b00, snap_count_channel[snap_select]} - 16'd2;
  assign snap_code_frac = snap_frac_channel[snap_select];
  assign snap_car_cycles = snap_cycles_channel[snap_select];
  assign snap_car_phase = snap_phase_channel[snap_select];
  assign snap_sign = sign[snap_select];

endmodule
