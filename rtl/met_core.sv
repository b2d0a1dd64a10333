// Mashamo-MET core

module met_core #(
  parameter int NUM_SAT = 1
) (
  input  logic [11:0] smp_data,
  input  logic        clk_smp,
  input  logic        smp_mark,
  output logic [7:0]  rec_data,
  output logic        rec_parity,
  output logic        rec_valid,
  output logic        clk_rec,
  output logic        rec_epoch_irq,
  input  logic        clk_spi,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode
);

  // Clocks and resets
  logic smp_clk;
  logic spi_clk;
  logic rst_core_n;
  logic rst_dp_n;
  logic rst_smp_n;
  logic core_rst_req;
  logic smp_rst_req;
  logic core_rst_ack;
  logic smp_rst_ack;
  logic rec_phase;

  // Sample frames and the epoch
  logic        slot_valid;
  logic [1:0]  slot_index;
  logic [11:0] slot_sample;
  logic        slot_mark;
  logic        mark_apply;
  logic        epoch_end;
  logic        sync_mark;
  logic [15:0] epoch;
  logic [15:0] ending_epoch;
  logic        first_epoch;
  logic        fifo_overflow_set;
  logic        fifo_underflow_set;
  logic        mark_early_set;
  logic        mark_missing_set;

  // Register bus and settings
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata_l1;
  logic [31:0] reg_rdata_l2;
  logic [31:0] reg_rdata_l5;
  logic [31:0] reg_rdata_est;
  logic        commit_pending;
  logic [2:0]  ch_enable_active;
  logic [2:0]  ch_enable_fit;
  logic [15:0] fit_settings_epoch;
  logic        fit_enable;
  logic [19:0] mark_spacing;
  logic [19:0] mark_timeout;

  // SPI crossing
  logic        req_toggle;
  logic        req_write;
  logic        req_mem;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        due_toggle;
  logic        resp_toggle;
  logic [31:0] resp_data;

  // Host memory requests and monitors
  logic        mem_req;
  logic        mem_write;
  logic [10:0] mem_addr;
  logic [31:0] mem_wdata;
  logic        mem_done;
  logic [31:0] mem_rdata;
  logic        probe_issue;
  logic        probe_arrive;
  logic        rec_first_byte;
  logic        record_done;
  logic        rec_busy;
  logic        irq_level;

  // Correlator outputs
  logic        shape_l1_en_a;
  logic [7:0]  shape_l1_addr_a;
  logic [31:0] shape_l1_wdata_a;
  logic        shape_l2_en_a;
  logic [7:0]  shape_l2_addr_a;
  logic [31:0] shape_l2_wdata_a;
  logic        shape_l5_en_a;
  logic [7:0]  shape_l5_addr_a;
  logic [31:0] shape_l5_wdata_a;
  logic        dump_busy_l1;
  logic        dump_busy_l2;
  logic        dump_busy_l5;
  logic        dump_done_l1;
  logic        dump_done_l2;
  logic        dump_done_l5;
  logic [63:0] fit_tap_offset_l1;
  logic [63:0] fit_tap_offset_l2;
  logic [63:0] fit_tap_offset_l5;
  logic [1:0]  fit_channel;
  logic [1:0]  snap_channel;
  logic [15:0] snap_count_l1;
  logic [15:0] snap_code_frac_l1;
  logic [15:0] snap_car_cycles_l1;
  logic [15:0] snap_car_phase_l1;
  logic        snap_sign_l1;
  logic [15:0] snap_count_l2;
  logic [15:0] snap_code_frac_l2;
  logic [15:0] snap_car_cycles_l2;
  logic [15:0] snap_car_phase_l2;
  logic        snap_sign_l2;
  logic [15:0] snap_count_l5;
  logic [15:0] snap_code_frac_l5;
  logic [15:0] snap_car_cycles_l5;
  logic [15:0] snap_car_phase_l5;
  logic        snap_sign_l5;

  // Estimator and crossbar
  logic               est_busy;
  logic               est_enable;
  logic               fit_start;
  logic               fit_end;
  logic               fits_done;
  logic               host_busy;
  logic [7:0]         bank_clk;
  logic signed [13:0] lane_index;
  logic [1:0]         lane_band;
  logic [3:0]         lane_read;
  logic [31:0]        lane_addr;
  logic [7:0]         lane_bank;
  logic [3:0]         lane_valid;
  logic               word_valid;
  logic               word_write;
  logic [2:0]         word_bank;
  logic [7:0]         word_addr;
  logic [31:0]        word_wdata;
  logic [1:0]         write_select;
  logic [1:0]         ctrl_op;
  logic [1:0]         ctrl_band;
  logic               ctrl_first;
  logic               ctrl_last;
  logic               search_start;
  logic               reflection;
  logic               same_ray;
  logic [20:0]        best_offset;
  logic [6:0]         best_offset_reflection;
  logic               update_amp_ready;
  logic [1:0]         update_amp_band;
  logic signed [15:0] update_amp_i;
  logic signed [15:0] update_amp_q;
  logic [63:0]        ret_ref_data;
  logic [3:0]         ret_ref_valid;
  logic [7:0]         ret_lane_bank;
  logic [31:0]        ret_word;
  logic               ret_word_valid;
  logic [31:0]        lane_word_next;
  logic               acc_enable_early;
  logic               acc_first_early;
  logic               acc_last_early;
  logic [127:0]       lane_scores;
  logic [71:0]        lane_energies;
  logic [75:0]        lane_crosses;
  logic signed [7:0]  lane_other_byte;
  logic               ctrl_other;
  logic [2:0]         ctrl_tap;
  logic               other_enable;
  logic signed [15:0] lane0_operand;
  logic signed [31:0] lane0_product_i;
  logic signed [31:0] lane0_product_q;
  logic signed [34:0] lane0_sum_i;
  logic signed [34:0] lane0_sum_q;
  logic               amp_valid;
  logic [5:0]         amp_tag;
  logic signed [15:0] amp_i;
  logic signed [15:0] amp_q;
  logic               delay_valid;
  logic [4:0]         delay_tag;
  logic signed [15:0] delay_value;

  // CORDIC results
  logic        vector_valid;
  logic [5:0]  vector_tag;
  logic [15:0] vector_mag;
  logic [15:0] vector_phase;

  // SRAM pins on the crossbar side
  logic        shape_l1_en_b;
  logic [7:0]  shape_l1_addr_b;
  logic [31:0] shape_l1_rdata_b;
  logic        shape_l2_en_b;
  logic [7:0]  shape_l2_addr_b;
  logic [31:0] shape_l2_rdata_b;
  logic        shape_l5_en_b;
  logic [7:0]  shape_l5_addr_b;
  logic [31:0] shape_l5_rdata_b;
  logic        ref0_en;
  logic        ref0_we;
  logic [7:0]  ref0_addr;
  logic [15:0] ref0_wdata;
  logic [15:0] ref0_rdata;
  logic        ref1_en;
  logic        ref1_we;
  logic [7:0]  ref1_addr;
  logic [15:0] ref1_wdata;
  logic [15:0] ref1_rdata;
  logic        ref2_en;
  logic        ref2_we;
  logic [7:0]  ref2_addr;
  logic [15:0] ref2_wdata;
  logic [15:0] ref2_rdata;
  logic        ref3_en;
  logic        ref3_we;
  logic [7:0]  ref3_addr;
  logic [15:0] ref3_wdata;
  logic [15:0] ref3_rdata;
  logic        resid_en;
  logic        resid_we;
  logic [7:0]  resid_addr;
  logic [31:0] resid_wdata;
  logic [31:0] resid_rdata;

  // Clocks, resets and test
  clk_rst u_clk_rst (
    .clk_core(clk_core),
    .clk_smp(clk_smp),
    .clk_spi(clk_spi),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .core_rst_req(core_rst_req),
    .smp_rst_req(smp_rst_req),
    .smp_clk(smp_clk),
    .spi_clk(spi_clk),
    .rst_core_n(rst_core_n),
    .rst_dp_n(rst_dp_n),
    .rst_smp_n(rst_smp_n),
    .core_rst_ack(core_rst_ack),
    .smp_rst_ack(smp_rst_ack),
    .rec_phase(rec_phase),
    .clk_rec(clk_rec)
  );

  // Sample interface
  smp_if u_smp_if (
    .smp_clk(smp_clk),
    .rst_smp_n(rst_smp_n),
    .smp_data(smp_data),
    .smp_mark(smp_mark),
    .clk(clk_core),
    .rst_dp_n(rst_dp_n),
    .test_mode(test_mode),
    .rec_phase(rec_phase),
    .mark_spacing(mark_spacing),
    .mark_timeout(mark_timeout),
    .slot_valid(slot_valid),
    .slot_index(slot_index),
    .slot_sample(slot_sample),
    .slot_mark(slot_mark),
    .mark_apply(mark_apply),
    .epoch_end(epoch_end),
    .sync_mark(sync_mark),
    .epoch(epoch),
    .ending_epoch(ending_epoch),
    .first_epoch(first_epoch),
    .fifo_overflow_set(fifo_overflow_set),
    .fifo_underflow_set(fifo_underflow_set),
    .mark_early_set(mark_early_set),
    .mark_missing_set(mark_missing_set)
  );

  // Host interface
  spi_slave u_spi (
    .spi_clk(spi_clk),
    .rst_n(rst_n),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(test_mode),
    .clk(clk_core),
    .rst_core_n(rst_core_n),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_mem(req_mem),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .due_toggle(due_toggle),
    .resp_toggle(resp_toggle),
    .resp_data(resp_data)
  );

  reg_file #(
    .NUM_SAT(NUM_SAT)
  ) u_regs (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_mem(req_mem),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .due_toggle(due_toggle),
    .resp_toggle(resp_toggle),
    .resp_data(resp_data),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata_l1(reg_rdata_l1),
    .reg_rdata_l2(reg_rdata_l2),
    .reg_rdata_l5(reg_rdata_l5),
    .reg_rdata_est(reg_rdata_est),
    .commit_pending(commit_pending),
    .ch_enable_active(ch_enable_active),
    .ch_enable_fit(ch_enable_fit),
    .fit_settings_epoch(fit_settings_epoch),
    .fit_enable(fit_enable),
    .mark_spacing(mark_spacing),
    .mark_timeout(mark_timeout),
    .core_rst_req(core_rst_req),
    .smp_rst_req(smp_rst_req),
    .core_rst_ack(core_rst_ack),
    .smp_rst_ack(smp_rst_ack),
    .mark_apply(mark_apply),
    .epoch_end(epoch_end),
    .sync_mark(sync_mark),
    .epoch(epoch),
    .fifo_overflow_set(fifo_overflow_set),
    .fifo_underflow_set(fifo_underflow_set),
    .mark_early_set(mark_early_set),
    .mark_missing_set(mark_missing_set),
    .rec_first_byte(rec_first_byte),
    .record_done(record_done),
    .rec_busy(rec_busy),
    .probe_issue(probe_issue),
    .probe_arrive(probe_arrive),
    .fit_start(fit_start),
    .fit_end(fit_end),
    .est_busy(est_busy),
    .dump_busy(dump_busy_l1),
    .mem_req(mem_req),
    .mem_write(mem_write),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_done(mem_done),
    .mem_rdata(mem_rdata),
    .rec_epoch_irq(irq_level)
  );

  // Launch the interrupt with the record bus
  // The interrupt pin shares the record bus budget against clk_rec, so it changes only at launch-phase edges.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rec_epoch_irq <= 1'b0;
    end else if (rec_phase) begin
      rec_epoch_irq <= irq_level;
    end
  end

  // Correlator banks
  corr_bank #(
    .BAND(0),
    .NUM_SAT(NUM_SAT)
  ) u_corr_l1 (
    .clk(clk_core),
    .rst_n(rst_dp_n),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata_l1),
    .commit_pending(commit_pending),
    .slot_valid(slot_valid),
    .slot_index(slot_index),
    .slot_sample(slot_sample),
    .slot_mark(slot_mark),
    .mark_apply(mark_apply),
    .ch_enable_active(ch_enable_active),
    .ch_enable_fit(ch_enable_fit),
    .ending_epoch(ending_epoch[2:0]),
    .fit_channel(fit_channel),
    .snap_channel(snap_channel),
    .shape_en(shape_l1_en_a),
    .shape_addr(shape_l1_addr_a),
    .shape_wdata(shape_l1_wdata_a),
    .dump_busy(dump_busy_l1),
    .dump_done(dump_done_l1),
    .fit_tap_offset(fit_tap_offset_l1),
    .snap_count(snap_count_l1),
    .snap_code_frac(snap_code_frac_l1),
    .snap_car_cycles(snap_car_cycles_l1),
    .snap_car_phase(snap_car_phase_l1),
    .snap_sign(snap_sign_l1)
  );

  corr_bank #(
    .BAND(1),
    .NUM_SAT(NUM_SAT)
  ) u_corr_l2 (
    .clk(clk_core),
    .rst_n(rst_dp_n),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata_l2),
    .commit_pending(commit_pending),
    .slot_valid(slot_valid),
    .slot_index(slot_index),
    .slot_sample(slot_sample),
    .slot_mark(slot_mark),
    .mark_apply(mark_apply),
    .ch_enable_active(ch_enable_active),
    .ch_enable_fit(ch_enable_fit),
    .ending_epoch(ending_epoch[2:0]),
    .fit_channel(fit_channel),
    .snap_channel(snap_channel),
    .shape_en(shape_l2_en_a),
    .shape_addr(shape_l2_addr_a),
    .shape_wdata(shape_l2_wdata_a),
    .dump_busy(dump_busy_l2),
    .dump_done(dump_done_l2),
    .fit_tap_offset(fit_tap_offset_l2),
    .snap_count(snap_count_l2),
    .snap_code_frac(snap_code_frac_l2),
    .snap_car_cycles(snap_car_cycles_l2),
    .snap_car_phase(snap_car_phase_l2),
    .snap_sign(snap_sign_l2)
  );

  corr_bank #(
    .BAND(2),
    .NUM_SAT(NUM_SAT)
  ) u_corr_l5 (
    .clk(clk_core),
    .rst_n(rst_dp_n),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata_l5),
    .commit_pending(commit_pending),
    .slot_valid(slot_valid),
    .slot_index(slot_index),
    .slot_sample(slot_sample),
    .slot_mark(slot_mark),
    .mark_apply(mark_apply),
    .ch_enable_active(ch_enable_active),
    .ch_enable_fit(ch_enable_fit),
    .ending_epoch(ending_epoch[2:0]),
    .fit_channel(fit_channel),
    .snap_channel(snap_channel),
    .shape_en(shape_l5_en_a),
    .shape_addr(shape_l5_addr_a),
    .shape_wdata(shape_l5_wdata_a),
    .dump_busy(dump_busy_l5),
    .dump_done(dump_done_l5),
    .fit_tap_offset(fit_tap_offset_l5),
    .snap_count(snap_count_l5),
    .snap_code_frac(snap_code_frac_l5),
    .snap_car_cycles(snap_car_cycles_l5),
    .snap_car_phase(snap_car_phase_l5),
    .snap_sign(snap_sign_l5)
  );

  // Shape banks, written by the correlators on port A
  sram_2p_256x32 u_shape_l1 (
    .clk_a(clk_core),
    .en_a(shape_l1_en_a),
    .addr_a(shape_l1_addr_a),
    .wdata_a(shape_l1_wdata_a),
    .clk_b(bank_clk[4]),
    .en_b(shape_l1_en_b),
    .addr_b(shape_l1_addr_b),
    .rdata_b(shape_l1_rdata_b)
  );

  sram_2p_256x32 u_shape_l2 (
    .clk_a(clk_core),
    .en_a(shape_l2_en_a),
    .addr_a(shape_l2_addr_a),
    .wdata_a(shape_l2_wdata_a),
    .clk_b(bank_clk[5]),
    .en_b(shape_l2_en_b),
    .addr_b(shape_l2_addr_b),
    .rdata_b(shape_l2_rdata_b)
  );

  sram_2p_256x32 u_shape_l5 (
    .clk_a(clk_core),
    .en_a(shape_l5_en_a),
    .addr_a(shape_l5_addr_a),
    .wdata_a(shape_l5_wdata_a),
    .clk_b(bank_clk[6]),
    .en_b(shape_l5_en_b),
    .addr_b(shape_l5_addr_b),
    .rdata_b(shape_l5_rdata_b)
  );

  // Reference banks
  sram_1p_256x16 u_ref0 (
    .clk(bank_clk[0]),
    .en(ref0_en),
    .we(ref0_we),
    .addr(ref0_addr),
    .wdata(ref0_wdata),
    .rdata(ref0_rdata)
  );

  sram_1p_256x16 u_ref1 (
    .clk(bank_clk[1]),
    .en(ref1_en),
    .we(ref1_we),
    .addr(ref1_addr),
    .wdata(ref1_wdata),
    .rdata(ref1_rdata)
  );

  sram_1p_256x16 u_ref2 (
    .clk(bank_clk[2]),
    .en(ref2_en),
    .we(ref2_we),
    .addr(ref2_addr),
    .wdata(ref2_wdata),
    .rdata(ref2_rdata)
  );

  sram_1p_256x16 u_ref3 (
    .clk(bank_clk[3]),
    .en(ref3_en),
    .we(ref3_we),
    .addr(ref3_addr),
    .wdata(ref3_wdata),
    .rdata(ref3_rdata)
  );

  // Residual bank
  sram_1p_256x32 u_resid (
    .clk(bank_clk[7]),
    .en(resid_en),
    .we(resid_we),
    .addr(resid_addr),
    .wdata(resid_wdata),
    .rdata(resid_rdata)
  );

  // Crossbar
  xbar u_xbar (
    .clk(clk_core),
    .rst_n(rst_dp_n),
    .scan_en(scan_en),
    .est_active(est_enable),
    .est_busy(est_busy),
    .dump_busy(dump_busy_l1),
    .host_busy(host_busy),
    .port_clk(bank_clk),
    .lane_addr(lane_addr),
    .lane_bank(lane_bank),
    .lane_valid(lane_valid),
    .word_valid(word_valid),
    .word_write(word_write),
    .word_bank(word_bank),
    .word_addr(word_addr),
    .word_wdata(word_wdata),
    .ret_ref_data(ret_ref_data),
    .ret_ref_valid(ret_ref_valid),
    .ret_lane_bank(ret_lane_bank),
    .ret_word(ret_word),
    .ret_word_valid(ret_word_valid),
    .mem_req(mem_req),
    .mem_write(mem_write),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_done(mem_done),
    .mem_rdata(mem_rdata),
    .probe_issue(probe_issue),
    .probe_arrive(probe_arrive),
    .ref0_en(ref0_en),
    .ref0_we(ref0_we),
    .ref0_addr(ref0_addr),
    .ref0_wdata(ref0_wdata),
    .ref0_rdata(ref0_rdata),
    .ref1_en(ref1_en),
    .ref1_we(ref1_we),
    .ref1_addr(ref1_addr),
    .ref1_wdata(ref1_wdata),
    .ref1_rdata(ref1_rdata),
    .ref2_en(ref2_en),
    .ref2_we(ref2_we),
    .ref2_addr(ref2_addr),
    .ref2_wdata(ref2_wdata),
    .ref2_rdata(ref2_rdata),
    .ref3_en(ref3_en),
    .ref3_we(ref3_we),
    .ref3_addr(ref3_addr),
    .ref3_wdata(ref3_wdata),
    .ref3_rdata(ref3_rdata),
    .shape_l1_en_b(shape_l1_en_b),
    .shape_l1_addr_b(shape_l1_addr_b),
    .shape_l1_rdata_b(shape_l1_rdata_b),
    .shape_l2_en_b(shape_l2_en_b),
    .shape_l2_addr_b(shape_l2_addr_b),
    .shape_l2_rdata_b(shape_l2_rdata_b),
    .shape_l5_en_b(shape_l5_en_b),
    .shape_l5_addr_b(shape_l5_addr_b),
    .shape_l5_rdata_b(shape_l5_rdata_b),
    .resid_en(resid_en),
    .resid_we(resid_we),
    .resid_addr(resid_addr),
    .resid_wdata(resid_wdata),
    .resid_rdata(resid_rdata)
  );

  // Estimator sequencer
  est_seq #(
    .NUM_SAT(NUM_SAT)
  ) u_est_seq (
    .clk(clk_core),
    .rst_n(rst_dp_n),
    .rst_core_n(rst_core_n),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata_est(reg_rdata_est),
    .commit_pending(commit_pending),
    .mark_apply(mark_apply),
    .ch_enable_fit(ch_enable_fit),
    .fit_enable(fit_enable),
    .dump_done(dump_done_l1),
    .ending_epoch(ending_epoch[2:0]),
    .fit_channel(fit_channel),
    .fit_tap_offset_l1(fit_tap_offset_l1),
    .fit_tap_offset_l2(fit_tap_offset_l2),
    .fit_tap_offset_l5(fit_tap_offset_l5),
    .est_busy(est_busy),
    .est_enable(est_enable),
    .fit_start(fit_start),
    .fit_end(fit_end),
    .fits_done(fits_done),
    .host_busy(host_busy),
    .lane_index(lane_index),
    .lane_band(lane_band),
    .lane_read(lane_read),
    .word_valid(word_valid),
    .word_write(word_write),
    .word_bank(word_bank),
    .word_addr(word_addr),
    .write_select(write_select),
    .ctrl_op(ctrl_op),
    .ctrl_band(ctrl_band),
    .ctrl_first(ctrl_first),
    .ctrl_last(ctrl_last),
    .ctrl_other(ctrl_other),
    .ctrl_tap(ctrl_tap),
    .other_enable(other_enable),
    .search_start(search_start),
    .reflection(reflection),
    .same_ray(same_ray),
    .best_offset(best_offset),
    .best_offset_reflection(best_offset_reflection),
    .update_amp_ready(update_amp_ready),
    .update_amp_band(update_amp_band),
    .update_amp_i(update_amp_i),
    .update_amp_q(update_amp_q),
    .amp_valid(amp_valid),
    .amp_tag(amp_tag),
    .amp_i(amp_i),
    .amp_q(amp_q),
    .delay_valid(delay_valid),
    .delay_tag(delay_tag),
    .delay_value(delay_value)
  );

  // Estimator lanes
  est_lane #(
    .LANE(0)
  ) u_est_lane0 (
    .clk(clk_core),
    .rst_n(rst_dp_n),
    .scan_en(scan_en),
    .est_enable(est_enable),
    .index_base(lane_index),
    .band(lane_band),
    .read_enable(lane_read[0]),
    .lane_addr(lane_addr[7:0]),
    .lane_bank(lane_bank[1:0]),
    .lane_valid(lane_valid[0]),
    .ret_ref_data(ret_ref_data),
    .ret_ref_valid(ret_ref_valid),
    .ret_lane_bank(ret_lane_bank[1:0]),
    .word_next(lane_word_next),
    .other_byte(lane_other_byte),
    .acc_enable_early(acc_enable_early),
    .acc_first_early(acc_first_early),
    .acc_last_early(acc_last_early),
    .operand(lane0_operand),
    .product_i(lane0_product_i),
    .product_q(lane0_product_q),
    .sum_i(lane0_sum_i),
    .sum_q(lane0_sum_q),
    .score_i(lane_scores[31:16]),
    .score_q(lane_scores[15:0]),
    .score_energy(lane_energies[17:0]),
    .score_cross(lane_crosses[18:0])
  );

  est_lane #(
    .LANE(1)
  ) u_est_lane1 (
    .clk(clk_core),
    .rst_n(rst_dp_n),
    .scan_en(scan_en),
    .est_enable(est_enable),
    .index_base(lane_index),
    .band(lane_band),
    .read_enable(lane_read[1]),
    .lane_addr(lane_addr[15:8]),
    .lane_bank(lane_bank[3:2]),
    .lane_valid(lane_valid[1]),
    .ret_ref_data(ret_ref_data),
    .ret_ref_valid(ret_ref_valid),
    .ret_lane_bank(ret_lane_bank[3:2]),
    .word_next(lane_word_next),
    .other_byte(lane_other_byte),
    .acc_enable_early(acc_enable_early),
    .acc_first_early(acc_first_early),
    .acc_last_early(acc_last_early),
    .operand(),
    .product_i(),
    .product_q(),
    .sum_i(),
    .sum_q(),
    .score_i(lane_scores[63:48]),
    .score_q(lane_scores[47:32]),
    .score_energy(lane_energies[35:18]),
    .score_cross(lane_crosses[37:19])
  );

  est_lane #(
    .LANE(2)
  ) u_est_lane2 (
    .clk(clk_core),
    .rst_n(rst_dp_n),
    .scan_en(scan_en),
    .est_enable(est_enable),
    .index_base(lane_index),
    .band(lane_band),
    .read_enable(lane_read[2]),
    .lane_addr(lane_addr[23:16]),
    .lane_bank(lane_bank[5:4]),
    .lane_valid(lane_valid[2]),
    .ret_ref_data(ret_ref_data),
    .ret_ref_valid(ret_ref_valid),
    .ret_lane_bank(ret_lane_bank[5:4]),
    .word_next(lane_word_next),
    .other_byte(lane_other_byte),
    .acc_enable_early(acc_enable_early),
    .acc_first_early(acc_first_early),
    .acc_last_early(acc_last_early),
    .operand(),
    .product_i(),
    .product_q(),
    .sum_i(),
    .sum_q(),
    .score_i(lane_scores[95:80]),
    .score_q(lane_scores[79:64]),
    .score_energy(lane_energies[53:36]),
    .score_cross(lane_crosses[56:38])
  );

  est_lane #(
    .LANE(3)
  ) u_est_lane3 (
    .clk(clk_core),
    .rst_n(rst_dp_n),
    .scan_en(scan_en),
    .est_enable(est_enable),
    .index_base(lane_index),
    .band(lane_band),
    .read_enable(lane_read[3]),
    .lane_addr(lane_addr[31:24]),
    .lane_bank(lane_bank[7:6]),
    .lane_valid(lane_valid[3]),
    .ret_ref_data(ret_ref_data),
    .ret_ref_valid(ret_ref_valid),
    .ret_lane_bank(ret_lane_bank[7:6]),
    .word_next(lane_word_next),
    .other_byte(lane_other_byte),
    .acc_enable_early(acc_enable_early),
    .acc_first_early(acc_first_early),
    .acc_last_early(acc_last_early),
    .operand(),
    .product_i(),
    .product_q(),
    .sum_i(),
    .sum_q(),
    .score_i(lane_scores[127:112]),
    .score_q(lane_scores[111:96]),
    .score_energy(lane_energies[71:54]),
    .score_cross(lane_crosses[75:57])
  );

  // Estimator update
  est_update u_est_update (
    .clk(clk_core),
    .rst_n(rst_dp_n),
    .scan_en(scan_en),
    .est_enable(est_enable),
    .ctrl_op(ctrl_op),
    .ctrl_band(ctrl_band),
    .ctrl_first(ctrl_first),
    .ctrl_last(ctrl_last),
    .ctrl_other(ctrl_other),
    .ctrl_tap(ctrl_tap),
    .other_enable(other_enable),
    .write_select(write_select),
    .search_start(search_start),
    .reflection(reflection),
    .same_ray(same_ray),
    .ret_word(ret_word),
    .ret_word_valid(ret_word_valid),
    .lane_word_next(lane_word_next),
    .lane_other_byte(lane_other_byte),
    .acc_enable_early(acc_enable_early),
    .acc_first_early(acc_first_early),
    .acc_last_early(acc_last_early),
    .lane0_operand(lane0_operand),
    .lane0_product_i(lane0_product_i),
    .lane0_product_q(lane0_product_q),
    .lane0_sum_i(lane0_sum_i),
    .lane0_sum_q(lane0_sum_q),
    .lane_scores(lane_scores),
    .lane_energies(lane_energies),
    .lane_crosses(lane_crosses),
    .write_data(word_wdata),
    .best_offset(best_offset),
    .best_offset_reflection(best_offset_reflection),
    .amp_ready(update_amp_ready),
    .amp_band(update_amp_band),
    .amp_i(update_amp_i),
    .amp_q(update_amp_q)
  );

  // CORDIC
  cordic u_cordic (
    .clk(clk_core),
    .rst_n(rst_dp_n),
    .scan_en(scan_en),
    .in_valid(amp_valid),
    .in_tag(amp_tag),
    .in_x(amp_i),
    .in_y(amp_q),
    .out_valid(vector_valid),
    .out_tag(vector_tag),
    .out_mag(vector_mag),
    .out_phase(vector_phase)
  );

  // Record formatter
  rec_fmt #(
    .NUM_SAT(NUM_SAT)
  ) u_rec_fmt (
    .clk(clk_core),
    .rst_dp_n(rst_dp_n),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .rec_phase(rec_phase),
    .sync_mark(sync_mark),
    .ending_epoch(ending_epoch),
    .first_epoch(first_epoch),
    .fit_settings_epoch(fit_settings_epoch),
    .ch_enable_fit(ch_enable_fit),
    .mark_early_set(mark_early_set),
    .mark_missing_set(mark_missing_set),
    .fifo_overflow_set(fifo_overflow_set),
    .fifo_underflow_set(fifo_underflow_set),
    .cordic_valid(vector_valid),
    .cordic_tag(vector_tag),
    .cordic_mag(vector_mag),
    .cordic_phase(vector_phase),
    .delay_valid(delay_valid),
    .delay_tag(delay_tag),
    .delay_value(delay_value),
    .fits_done(fits_done),
    .snap_count_l1(snap_count_l1),
    .snap_code_frac_l1(snap_code_frac_l1),
    .snap_car_cycles_l1(snap_car_cycles_l1),
    .snap_car_phase_l1(snap_car_phase_l1),
    .snap_sign_l1(snap_sign_l1),
    .snap_count_l2(snap_count_l2),
    .snap_code_frac_l2(snap_code_frac_l2),
    .snap_car_cycles_l2(snap_car_cycles_l2),
    .snap_car_phase_l2(snap_car_phase_l2),
    .snap_sign_l2(snap_sign_l2),
    .snap_count_l5(snap_count_l5),
    .snap_code_frac_l5(snap_code_frac_l5),
    .snap_car_cycles_l5(snap_car_cycles_l5),
    .snap_car_phase_l5(snap_car_phase_l5),
    .snap_sign_l5(snap_sign_l5),
    .snap_channel(snap_channel),
    .rec_data(rec_data),
    .rec_parity(rec_parity),
    .rec_valid(rec_valid),
    .rec_first_byte(rec_first_byte),
    .record_done(record_done),
    .rec_busy(rec_busy)
  );

endmodule
