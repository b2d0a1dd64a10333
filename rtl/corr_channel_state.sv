// Correlator channel state

module corr_channel_state #(
  parameter int WIDTH = 10
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  nco_load,
  input  logic                  snap_load,
  input  logic                  before_load,
  input  logic                  after_load,
  input  logic                  hold_load,
  input  logic [31:0]           phase_next,
  input  logic [31:0]           cycles_next,
  input  logic [31:0]           frac_next,
  input  logic [WIDTH-1:0]      gen_a_next,
  input  logic [WIDTH-1:0]      gen_b_next,
  input  logic [13:0]           count_next,
  input  logic [13:0]           count_a_next,
  input  logic [3:0]            history_next,
  input  logic                  part_next,
  input  logic [7:0][15:0]      before_i_next,
  input  logic [7:0][15:0]      before_q_next,
  input  logic [7:0][15:0]      after_i_next,
  input  logic [7:0][15:0]      after_q_next,
  input  logic [7:0][15:0]      hold_i_next,
  input  logic [7:0][15:0]      hold_q_next,
  input  logic                  sign_next,
  output logic [31:0]           phase,
  output logic [31:0]           cycles,
  output logic [31:0]           frac,
  output logic [WIDTH-1:0]      gen_a,
  output logic [WIDTH-1:0]      gen_b,
  output logic [13:0]           count,
  output logic [13:0]           count_a,
  output logic [3:0]            history,
  output logic                  part,
  output logic [7:0][15:0]      before_i,
  output logic [7:0][15:0]      before_q,
  output logic [7:0][15:0]      after_i,
  output logic [7:0][15:0]      after_q,
  output logic [7:0][15:0]      hold_i,
  output logic [7:0][15:0]      hold_q,
  output logic                  sign,
  output logic [13:0]           snap_count,
  output logic [15:0]           snap_frac,
  output logic [15:0]           snap_cycles,
  output logic [15:0]           snap_phase
);

  logic nco_clk;
  logic snap_clk;
  logic before_clk;
  logic after_clk;
  logic hold_clk;

  // NCOs and code generator, written in the channel's slot
  clk_gate u_nco_gate (
    .clk(clk),
    .enable(nco_load),
    .test_enable(scan_en),
    .gated_clk(nco_clk)
  );

  always_ff @(posedge nco_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      cycles <= '0;
      frac <= '0;
      gen_a <= '0;
      gen_b <= '0;
      count <= '0;
      count_a <= '0;
      history <= '0;
      part <= 1'b0;
    end else begin
      phase <= phase_next;
      cycles <= cycles_next;
      frac <= frac_next;
      gen_a <= gen_a_next;
      gen_b <= gen_b_next;
      count <= count_next;
      count_a <= count_a_next;
      history <= history_next;
      part <= part_next;
    end
  end

  // Snapshot at the mark, from the state before the slot
  clk_gate u_snap_gate (
    .clk(clk),
    .enable(snap_load),
    .test_enable(scan_en),
    .gated_clk(snap_clk)
  );

  always_ff @(posedge snap_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_count <= '0;
      snap_frac <= '0;
      snap_cycles <= '0;
      snap_phase <= '0;
    end else begin
      snap_count <= count;
      snap_frac <= frac[31:16];
      snap_cycles <= cycles[15:0];
      snap_phase <= phase[31:16];
    end
  end

  // Accumulators, each part on its own gate
  clk_gate u_before_gate (
    .clk(clk),
    .enable(before_load),
    .test_enable(scan_en),
    .gated_clk(before_clk)
  );

  clk_gate u_after_gate (
    .clk(clk),
    .enable(after_load),
    .test_enable(scan_en),
    .gated_clk(after_clk)
  );

  always_ff @(posedge before_clk or negedge rst_n) begin
    if (!rst_n) begin
      before_i <= '0;
      before_q <= '0;
    end else begin
      before_i <= before_i_next;
      before_q <= before_q_next;
    end
  end

  always_ff @(posedge after_clk or negedge rst_n) begin
    if (!rst_n) begin
      after_i <= '0;
      after_q <= '0;
    end else begin
      after_i <= after_i_next;
      after_q <= after_q_next;
    end
  end

  // Holding registers for the dump
  clk_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_i <= '0;
      hold_q <= '0;
      sign <= 1'b0;
    end else begin
      hold_i <= hold_i_next;
      hold_q <= hold_q_next;
      sign <= sign_next;
    end
  end

endmodule
