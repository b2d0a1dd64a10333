// Sample-domain reset against the mark pulses

module smp_reset_tb;
  timeunit 1ns;
  timeprecision 1fs;

  localparam real CORE_PERIOD = 7.405;
  localparam real SMP_PERIOD = 3.0 * CORE_PERIOD;
  localparam int PHASE_STEPS = 40;
  localparam int DELAY_COUNT = 6;
  localparam real DELAY_STEP = 1.0;
  localparam int REQUEST_OFFSETS = 30;
  localparam int MARK_EVERY = 5;
  localparam int SETTLE_CYCLES = 60;
  localparam int DETAIL_LIMIT = 2;

  logic clk_core = 1'b0;
  logic clk_smp = 1'b0;
  logic rst_n = 1'b0;
  logic smp_rst_req = 1'b0;
  logic [11:0] smp_data = 12'h000;
  logic smp_mark = 1'b0;
  real smp_phase = 0.5 * CORE_PERIOD / real'(PHASE_STEPS);

  // Results per delay lane
  int edge_errors [DELAY_COUNT];
  int pair_errors [DELAY_COUNT];
  int edge_shown [DELAY_COUNT];
  int pair_shown [DELAY_COUNT];
  int edge_failed_phases [DELAY_COUNT];
  int pair_failed_phases [DELAY_COUNT];
  string edge_phase_list [DELAY_COUNT];
  string pair_phase_list [DELAY_COUNT];
  int applies [DELAY_COUNT];

  function automatic real lane_delay(int lane);
    return DELAY_STEP * real'(lane);
  endfunction

  function automatic void edge_fail(int lane, string text);
    edge_errors[lane]++;
    if (edge_shown[lane] < DETAIL_LIMIT) begin
      edge_shown[lane]++;
      $display("smp_reset: FAIL phase %0.3f ns delay %0.1f ns: %s", smp_phase, lane_delay(lane), text);
    end
  endfunction

  function automatic void pair_fail(int lane, string text);
    pair_errors[lane]++;
    if (pair_shown[lane] < DETAIL_LIMIT) begin
      pair_shown[lane]++;
      $display("smp_reset: FAIL phase %0.3f ns delay %0.1f ns: %s", smp_phase, lane_delay(lane), text);
    end
  endfunction

  // Clocks
  initial forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  // Place each clk_smp rising edge smp_phase after a clk_core rising edge. A new phase takes effect at the next
  // rising edge, which may then come early; the bench changes the phase only while rst_n is low.
  initial begin : smp_clock
    real origin;
    real next;
    forever begin
      origin = CORE_PERIOD / 2.0 + smp_phase;
      next = origin + SMP_PERIOD * ($floor(($realtime - origin) / SMP_PERIOD) + 1.0);
      #(next - $realtime);
      clk_smp = 1'b1;
      #(SMP_PERIOD / 2.0);
      clk_smp = 1'b0;
    end
  end

  real core_rise = 0.0;
  logic rec_before = 1'b0;

  always @(posedge clk_core) begin
    core_rise = $realtime;
    rec_before = lane[0].rec_phase;
  end

  // Drive samples with a mark on every fifth one
  int sample_index = -1;
  event marked_write;

  // The FIFO writes a sample's word one clk_smp edge after the input registers take it
  always @(posedge clk_smp) begin
    sample_index++;
    if (sample_index % MARK_EVERY == 1) -> marked_write;
    #2.0;
    smp_data = 12'(sample_index * 37);
    smp_mark = (sample_index + 1) % MARK_EVERY == 0;
  end

  // One lane per clear-path delay, each connected as in the core
  for (genvar j = 0; j < DELAY_COUNT; j++) begin : lane
    localparam real DELAY = DELAY_STEP * j;

    logic smp_clk;
    logic spi_clk;
    logic rst_core_n;
    logic rst_dp_n;
    logic rst_smp_n;
    logic core_rst_ack;
    logic smp_rst_ack;
    logic rec_phase;
    logic clk_rec;
    wire rst_dp_late;
    wire rst_smp_late;
    logic slot_valid;
    logic [1:0] slot_index;
    logic [11:0] slot_sample;
    logic slot_mark;
    logic mark_apply;
    logic sync_mark;
    logic [15:0] epoch;
    logic [15:0] ending_epoch;
    logic first_epoch;
    logic fifo_overflow_set;
    logic fifo_underflow_set;
    logic mark_early_set;
    logic mark_missing_set;

    clk_rst u_clk_rst (
      .clk_core(clk_core),
      .clk_smp(clk_smp),
      .clk_spi(1'b0),
      .rst_n(rst_n),
      .test_mode(1'b0),
      .core_rst_req(1'b0),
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

    // Model the clear path between the units
    assign #(DELAY) rst_dp_late = rst_dp_n;
    assign #(DELAY) rst_smp_late = rst_smp_n;

    smp_if u_smp_if (
      .smp_clk(smp_clk),
      .rst_smp_n(rst_smp_late),
      .smp_data(smp_data),
      .smp_mark(smp_mark),
      .clk(clk_core),
      .rst_dp_n(rst_dp_late),
      .test_mode(1'b0),
      .rec_phase(rec_phase),
      .mark_spacing(20'd8),
      .mark_timeout(20'd0),
      .slot_valid(slot_valid),
      .slot_index(slot_index),
      .slot_sample(slot_sample),
      .slot_mark(slot_mark),
      .mark_apply(mark_apply),
      .sync_mark(sync_mark),
      .epoch(epoch),
      .ending_epoch(ending_epoch),
      .first_epoch(first_epoch),
      .fifo_overflow_set(fifo_overflow_set),
      .fifo_underflow_set(fifo_underflow_set),
      .mark_early_set(mark_early_set),
      .mark_missing_set(mark_missing_set)
    );

    // Assert that the resets into smp_if fall only at a clk_core rising edge, rst_n aside
    always @(negedge rst_smp_n) begin
      assert (rst_n !== 1'b1 || $realtime == core_rise)
      else edge_fail(j, $sformatf("rst_smp_n fell at %0.3f ns, %0.3f ns after the clk_core rising edge at %0.3f ns",
                                  $realtime, $realtime - core_rise, core_rise));
    end

    always @(negedge rst_dp_n) begin
      assert (rst_n !== 1'b1 || $realtime == core_rise)
      else edge_fail(j, $sformatf("rst_dp_n fell at %0.3f ns, %0.3f ns after the clk_core rising edge at %0.3f ns",
                                  $realtime, $realtime - core_rise, core_rise));
    end

    // Pair every mark_apply with one sync_mark that starts at most 2 cycles later
    int cycle = 0;
    int apply_cycle = -1;
    real apply_time = 0.0;
    logic sync_before = 1'b0;

    always @(posedge clk_core) begin
      cycle++;
      if (mark_apply === 1'b1) begin
        applies[j]++;
        if (apply_cycle >= 0) begin
          pair_fail(j, $sformatf("mark_apply taken at %0.3f ns has no sync_mark", apply_time));
        end
        apply_cycle = cycle;
        apply_time = $realtime;
      end
      if (sync_mark === 1'b1 && !sync_before) begin
        if (apply_cycle >= 0) begin
          apply_cycle = -1;
        end else begin
          pair_fail(j, $sformatf("sync_mark taken at %0.3f ns without a mark_apply in the 2 cycles before",
                                 $realtime));
        end
      end
      sync_before = sync_mark === 1'b1;
      if (apply_cycle >= 0 && cycle - apply_cycle >= 2) begin
        pair_fail(j, $sformatf("mark_apply taken at %0.3f ns is not followed by sync_mark within 2 cycles",
                               apply_time));
        apply_cycle = -1;
      end
    end
  end

  // Note each pop of an accepted marked word and whether sync_mark rises a cycle later
  real apply_rise = -1.0e9;
  logic apply_late_sync = 1'b0;

  always @(posedge lane[0].mark_apply) begin
    apply_rise = $realtime;
    apply_late_sync = rec_before;
  end

  int late_hits = 0;
  int early_hits = 0;
  int missed_phases = 0;
  int failed_pairs = 0;

  // Raise SMP_RST some cycles after the write of a marked word and hold it until acknowledged
  task automatic reset_trial(int offset);
    real drop;
    @(marked_write);
    repeat (offset) @(posedge clk_core);
    #1.0;
    smp_rst_req = 1'b1;

    // Predict the run flag's fall: clk_rst takes the request at the next clk_core edge, and two
    // synchronizer stages and the run flop follow on clk_smp
    @(posedge clk_core);
    repeat (3) @(posedge clk_smp);
    drop = $realtime;
    if (drop > apply_rise && drop < apply_rise + CORE_PERIOD) begin
      if (apply_late_sync) late_hits++;
      else early_hits++;
    end

    do @(posedge clk_core); while (lane[0].smp_rst_ack !== 1'b1);
    @(posedge clk_core);
    #1.0;
    smp_rst_req = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge clk_core);
  endtask

  task automatic run_phase(int step);
    int edge_before [DELAY_COUNT];
    int pair_before [DELAY_COUNT];
    string edge_lanes;
    string pair_lanes;
    string summary;

    // Restart both domains at the new phase
    rst_n = 1'b0;
    smp_phase = (real'(step) + 0.5) * CORE_PERIOD / real'(PHASE_STEPS);
    #(2.0 * SMP_PERIOD);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_core);

    late_hits = 0;
    early_hits = 0;
    for (int k = 0; k < DELAY_COUNT; k++) begin
      edge_before[k] = edge_errors[k];
      pair_before[k] = pair_errors[k];
    end
    for (int offset = 0; offset < REQUEST_OFFSETS; offset++) reset_trial(offset);

    // Summarize the phase
    edge_lanes = "";
    pair_lanes = "";
    for (int k = 0; k < DELAY_COUNT; k++) begin
      if (edge_errors[k] != edge_before[k]) begin
        edge_lanes = {edge_lanes, $sformatf(" %0.1f", lane_delay(k))};
        edge_failed_phases[k]++;
        edge_phase_list[k] = {edge_phase_list[k], $sformatf(" %0.3f", smp_phase)};
      end
      if (pair_errors[k] != pair_before[k]) begin
        pair_lanes = {pair_lanes, $sformatf(" %0.1f", lane_delay(k))};
        pair_failed_phases[k]++;
        pair_phase_list[k] = {pair_phase_list[k], $sformatf(" %0.3f", smp_phase)};
      end
      if (edge_errors[k] != edge_before[k] || pair_errors[k] != pair_before[k]) failed_pairs++;
    end
    if (edge_lanes.len() == 0) edge_lanes = " none";
    if (pair_lanes.len() == 0) pair_lanes = " none";
    if (late_hits == 0) missed_phases++;
    summary = $sformatf("%0d resets, %0d between a pop and a late sync_mark, %0d with sync_mark at the pop",
                        REQUEST_OFFSETS, late_hits, early_hits);
    $display("smp_reset: phase %0.3f ns: %s; failing delays (ns), edge check:%s, mark pairs:%s", smp_phase, summary,
             edge_lanes, pair_lanes);
    if (late_hits == 0) begin
      $display("smp_reset: FAIL phase %0.3f ns: no reset dropped the run flag between a pop and a late sync_mark",
               smp_phase);
    end
  endtask

  initial begin
    int unused_lanes;
    for (int k = 0; k < DELAY_COUNT; k++) begin
      edge_errors[k] = 0;
      pair_errors[k] = 0;
      edge_shown[k] = 0;
      pair_shown[k] = 0;
      edge_failed_phases[k] = 0;
      pair_failed_phases[k] = 0;
      edge_phase_list[k] = "";
      pair_phase_list[k] = "";
      applies[k] = 0;
    end
    $display("smp_reset: clk_core %0.3f ns, clk_smp %0.3f ns, %0d phases, delays 0 to %0.1f ns, %0d resets a phase",
             CORE_PERIOD, SMP_PERIOD, PHASE_STEPS, lane_delay(DELAY_COUNT - 1), REQUEST_OFFSETS);

    for (int step = 0; step < PHASE_STEPS; step++) run_phase(step);

    // Report every failing phase and delay pair
    unused_lanes = 0;
    for (int k = 0; k < DELAY_COUNT; k++) begin
      $display("smp_reset: delay %0.1f ns: %0d marks applied, edge check failed at %0d of %0d phases, mark pairs at %0d",
               lane_delay(k), applies[k], edge_failed_phases[k], PHASE_STEPS, pair_failed_phases[k]);
      if (edge_failed_phases[k] == PHASE_STEPS) begin
        $display("smp_reset: delay %0.1f ns: edge check fails at every phase", lane_delay(k));
      end else if (edge_failed_phases[k] > 0) begin
        $display("smp_reset: delay %0.1f ns: edge check fails at phases (ns)%s", lane_delay(k), edge_phase_list[k]);
      end
      if (pair_failed_phases[k] > 0) begin
        $display("smp_reset: delay %0.1f ns: mark pairs fail at phases (ns)%s", lane_delay(k), pair_phase_list[k]);
      end
      if (applies[k] == 0) unused_lanes++;
    end
    if (missed_phases > 0) $display("smp_reset: the hazard was not reached at %0d phases", missed_phases);
    if (unused_lanes > 0) $display("smp_reset: %0d delay lanes applied no mark", unused_lanes);
    $display("smp_reset: %0d of %0d phase and delay pairs failed", failed_pairs, PHASE_STEPS * DELAY_COUNT);
    if (failed_pairs == 0 && missed_phases == 0 && unused_lanes == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
