// Correlator channel settings

module corr_channel_regs #(
  parameter int WIDTH = 10
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_core_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [3:0]       offset,
  input  logic [31:0]      wdata,
  input  logic             commit,
  input  logic             mark_apply,
  output logic [31:0]      rdata,
  output logic [31:0]      car_rate,
  output logic [31:0]      code_rate,
  output logic [63:0]      tap_offset,
  output logic [WIDTH-1:0] a_init,
  output logic [WIDTH-1:0] b_init,
  output logic [WIDTH-1:0] a_taps,
  output logic [WIDTH-1:0] b_taps,
  output logic [13:0]      code_len,
  output logic [13:0]      a_len,
  output logic [WIDTH-1:0] a_start,
  output logic [WIDTH-1:0] b_start,
  output logic [13:0]      count_start,
  output logic [13:0]      count_a_start,
  output logic [31:0]      code_frac_start,
  output logic [63:0]      fit_tap_offset,
  output logic [1:0]       fit_sign_mode,
  output logic [2:0]       fit_prompt
);

  localparam int REGISTERS = 14;
  localparam logic [3:0] CH_CTRL = 4'h0;
  localparam logic [3:0] CAR_RATE = 4'h1;
  localparam logic [3:0] CODE_RATE = 4'h2;
  localparam logic [3:0] TAP_OFFSET_LO = 4'h3;
  localparam logic [3:0] TAP_OFFSET_HI = 4'h4;
  localparam logic [3:0] A_INIT = 4'h5;
  localparam logic [3:0] B_INIT = 4'h6;
  localparam logic [3:0] A_TAPS = 4'h7;
  localparam logic [3:0] B_TAPS = 4'h8;
  localparam logic [3:0] CODE_LEN = 4'h9;
  localparam logic [3:0] A_START = 4'hA;
  localparam logic [3:0] B_START = 4'hB;
  localparam logic [3:0] COUNT_START = 4'hC;
  localparam logic [3:0] CODE_FRAC_START = 4'hD;

  logic [REGISTERS-1:0] shadow_clk;
  logic                 active_clk;
  logic                 fit_clk;

  logic [1:0]       shadow_sign_mode;
  logic [2:0]       shadow_prompt;
  logic [31:0]      shadow_car_rate;
  logic [31:0]      shadow_code_rate;
  logic [31:0]      shadow_tap_offset_lo;
  logic [31:0]      shadow_tap_offset_hi;
  logic [WIDTH-1:0] shadow_a_init;
  logic [WIDTH-1:0] shadow_b_init;
  logic [WIDTH-1:0] shadow_a_taps;
  logic [WIDTH-1:0] shadow_b_taps;
  logic [13:0]      shadow_code_len;
  logic [13:0]      shadow_a_len;
  logic [WIDTH-1:0] shadow_a_start;
  logic [WIDTH-1:0] shadow_b_start;
  logic [13:0]      shadow_count_start;
  logic [13:0]      shadow_count_a_start;
  logic [31:0]      shadow_code_frac_start;

  logic [1:0]       sign_mode;
  logic [2:0]       prompt;

  // Gate each shadow register on its own write
  for (genvar r = 0; r < REGISTERS; r++) begin : g_shadow_gate
    clk_gate u_gate (
      .clk(clk),
      .enable(write && offset == 4'(r)),
      .test_enable(scan_en),
      .gated_clk(shadow_clk[r])
    );
  end

  // Shadow registers
  always_ff @(posedge shadow_clk[CH_CTRL] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      shadow_sign_mode <= '0;
      shadow_prompt <= '0;
    end else begin
      shadow_sign_mode <= wdata[1:0];
      shadow_prompt <= wdata[6:4];
    end
  end

  always_ff @(posedge shadow_clk[CAR_RATE] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      shadow_car_rate <= '0;
    end else begin
      shadow_car_rate <= wdata;
    end
  end

  always_ff @(posedge shadow_clk[CODE_RATE] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      shadow_code_rate <= '0;
    end else begin
      shadow_code_rate <= wdata;
    end
  end

  always_ff @(posedge shadow_clk[TAP_OFFSET_LO] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      shadow_tap_offset_lo <= '0;
    end else begin
      shadow_tap_offset_lo <= wdata;
    end
  end

  always_ff @(posedge shadow_clk[TAP_OFFSET_HI] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      shadow_tap_offset_hi <= '0;
    end else begin
      shadow_tap_offset_hi <= wdata;
    end
  end

  always_ff @(posedge shadow_clk[A_INIT] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      shadow_a_init <= '0;
    end else begin
      shadow_a_init <= wdata[WIDTH-1:0];
    end
  end

  always_ff @(posedge shadow_clk[B_INIT] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      shadow_b_init <= '0;
    end else begin
      shadow_b_init <= wdata[WIDTH-1:0];
    end
  end

  always_ff @(posedge shadow_clk[A_TAPS] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      shadow_a_taps <= '0;
    end else begin
      shadow_a_taps <= wdata[WIDTH-1:0];
    end
  end

  always_ff @(posedge shadow_clk[B_TAPS] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      shadow_b_taps <= '0;
    end else begin
      shadow_b_taps <= wdata[WIDTH-1:0];
    end
  end

  always_ff @(posedge shadow_clk[CODE_LEN] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      shadow_code_len <= '0;
      shadow_a_len <= '0;
    end else begin
      shadow_code_len <= wdata[13:0];
      shadow_a_len <= wdata[29:16];
    end
  end

  always_ff @(posedge shadow_clk[A_START] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      shadow_a_start <= '0;
    end else begin
      shadow_a_start <= wdata[WIDTH-1:0];
    end
  end

  always_ff @(posedge shadow_clk[B_START] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      shadow_b_start <= '0;
    end else begin
      shadow_b_start <= wdata[WIDTH-1:0];
    end
  end

  always_ff @(posedge shadow_clk[COUNT_START] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      shadow_count_start <= '0;
      shadow_count_a_start <= '0;
    end else begin
      shadow_count_start <= wdata[13:0];
      shadow_count_a_start <= wdata[29:16];
    end
  end

  always_ff @(posedge shadow_clk[CODE_FRAC_START] or negedge rst_core_n) begin
    if (!rst_core_n) begin
      shadow_code_frac_start <= '0;
    end else begin
      shadow_code_frac_start <= wdata;
    end
  end

  // Read back the shadow values
  always_comb begin
    rdata = '0;
    case (offset)
      CH_CTRL: begin
        rdata[1:0] = shadow_sign_mode;
        rdata[6:4] = shadow_prompt;
      end
      CAR_RATE: rdata = shadow_car_rate;
      CODE_RATE: rdata = shadow_code_rate;
      TAP_OFFSET_LO: rdata = shadow_tap_offset_lo;
      TAP_OFFSET_HI: rdata = shadow_tap_offset_hi;
      A_INIT: rdata[WIDTH-1:0] = shadow_a_init;
      B_INIT: rdata[WIDTH-1:0] = shadow_b_init;
      A_TAPS: rdata[WIDTH-1:0] = shadow_a_taps;
      B_TAPS: rdata[WIDTH-1:0] = shadow_b_taps;
      CODE_LEN: begin
        rdata[13:0] = shadow_code_len;
        rdata[29:16] = shadow_a_len;
      end
      A_START: rdata[WIDTH-1:0] = shadow_a_start;
      B_START: rdata[WIDTH-1:0] = shadow_b_start;
      COUNT_START: begin
        rdata[13:0] = shadow_count_start;
        rdata[29:16] = shadow_count_a_start;
      end
      CODE_FRAC_START: rdata = shadow_code_frac_start;
      default: rdata = '0;
    endcase
  end

  // Commit the shadow copy at the mark
  clk_gate u_active_gate (
    .clk(clk),
    .enable(commit),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sign_mode <= '0;
      prompt <= '0;
      car_rate <= '0;
      code_rate <= '0;
      tap_offset <= '0;
      a_init <= '0;
      b_init <= '0;
      a_taps <= '0;
      b_taps <= '0;
      code_len <= '0;
      a_len <= '0;
      a_start <= '0;
      b_start <= '0;
      count_start <= '0;
      count_a_start <= '0;
      code_frac_start <= '0;
    end else begin
      sign_mode <= shadow_sign_mode;
      prompt <= shadow_prompt;
      car_rate <= shadow_car_rate;
      code_rate <= shadow_code_rate;
      tap_offset <= {shadow_tap_offset_hi, shadow_tap_offset_lo};
      a_init <= shadow_a_init;
      b_init <= shadow_b_init;
      a_taps <= shadow_a_taps;
      b_taps <= shadow_b_taps;
      code_len <= shadow_code_len;
      a_len <= shadow_a_len;
      a_start <= shadow_a_start;
      b_start <= shadow_b_start;
      count_start <= shadow_count_start;
      count_a_start <= shadow_count_a_start;
      code_frac_start <= shadow_code_frac_start;
    end
  end

  // Keep the ending epoch's offsets and sign settings at every mark
  clk_gate u_fit_gate (
    .clk(clk),
    .enable(mark_apply),
    .test_enable(scan_en),
    .gated_clk(fit_clk)
  );

  always_ff @(posedge fit_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_tap_offset <= '0;
      fit_sign_mode <= '0;
      fit_prompt <= '0;
    end else begin
      fit_tap_offset <= tap_offset;
      fit_sign_mode <= sign_mode;
      fit_prompt <= prompt;
    end
  end

endmodule
