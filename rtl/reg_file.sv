// Register file

module reg_file #(
  parameter int NUM_SAT = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_toggle,
  input  logic        req_write,
  input  logic        req_mem,
  input  logic [11:0] req_addr,
  input  logic [31:0] req_wdata,
  input  logic        due_toggle,
  output logic        resp_toggle,
  output logic [31:0] resp_data,
  output logic        reg_write,
  output logic [11:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata_l1,
  input  logic [31:0] reg_rdata_l2,
  input  logic [31:0] reg_rdata_l5,
  input  logic [31:0] reg_rdata_est,
  output logic        commit_pending,
  output logic [2:0]  ch_enable_active,
  output logic [2:0]  ch_enable_fit,
  output logic [15:0] fit_settings_epoch,
  output logic        fit_enable,
  output logic [19:0] mark_spacing,
  output logic [19:0] mark_timeout,
  output logic        core_rst_req,
  output logic        smp_rst_req,
  input  logic        core_rst_ack,
  input  logic        smp_rst_ack,
  input  logic        mark_apply,
  input  logic        epoch_end,
  input  logic        sync_mark,
  input  logic [15:0] epoch,
  input  logic        fifo_overflow_set,
  input  logic        fifo_underflow_set,
  input  logic        mark_early_set,
  input  logic        mark_missing_set,
  input  logic        rec_first_byte,
  input  logic        record_done,
  input  logic        rec_busy,
  input  logic        probe_issue,
  input  logic        probe_arrive,
  input  logic        fit_start,
  input  logic        fit_end,
  input  logic        est_busy,
  input  logic        dump_busy,
  output logic        mem_req,
  output logic        mem_write,
  output logic [10:0] mem_addr,
  output logic [31:0] mem_wdata,
  input  logic        mem_done,
  input  logic [31:0] mem_rdata,
  output logic        rec_epoch_irq
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_STATUS = 12'h002;
  localparam logic [11:0] ADDR_FLAGS = 12'h003;
  localparam logic [11:0] ADDR_IRQ_EN = 12'h004;
  localparam logic [11:0] ADDR_CH_ENABLE = 12'h005;
  localparam logic [11:0] ADDR_EPOCH = 12'h006;
  localparam logic [11:0] ADDR_MARK_SPACING = 12'h007;
  localparam logic [11:0] ADDR_MARK_TIMEOUT = 12'h008;
  localparam logic [11:0] ADDR_MEM_RDATA = 12'h009;
  localparam logic [11:0] ADDR_XBAR_LATENCY = 12'h010;
  localparam logic [11:0] ADDR_EPOCH_LATENCY_MIN = 12'h011;
  localparam logic [11:0] ADDR_EPOCH_LATENCY_MAX = 12'h012;
  localparam logic [11:0] ADDR_FIT_CYCLES = 12'h013;
  localparam logic [11:0] ADDR_MONITOR_CLEAR = 12'h014;
  localparam logic [2:0] CHANNEL_MASK = 3'((1 << NUM_SAT) - 1);

  logic req_sync;
  logic req_seen;
  logic req_event;
  logic due_sync;
  logic due_seen;
  logic due_event;
  logic read_mem;
  logic read_waiting;
  logic mem_post;
  logic [31:0] mem_word;
  logic [31:0] mem_rdata_reg;
  logic [15:0] mem_wdata_reg;
  logic [6:0] flags;
  logic [6:0] flags_set;
  logic [6:0] irq_enable;
  logic [2:0] ch_enable_shadow;
  logic [15:0] settings_epoch;
  logic commit_applied;
  logic monitor_clear;
  logic monitor_abort;
  logic write_ctrl;
  logic write_flags;
  logic [31:0] own_rdata;
  logic [7:0] xbar_least;
  logic [7:0] xbar_most;
  logic [15:0] xbar_count;
  logic [19:0] epoch_least;
  logic [19:0] epoch_most;
  logic [7:0] epoch_count;
  logic [15:0] fit_most;
  logic [15:0] fit_count;
  logic [15:0] fit_least_unused;

  // Synchronize the SPI requests
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_toggle),
    .q(req_sync)
  );

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_due_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(due_toggle),
    .q(due_sync)
  );

  assign req_event = req_sync != req_seen;
  assign due_event = due_sync != due_seen;

  // Drive the register bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
      due_seen <= 1'b0;
      reg_write <= 1'b0;
      reg_addr <= 12'd0;
      reg_wdata <= 32'd0;
      read_mem <= 1'b0;
    end else begin
      req_seen <= req_sync;
      due_seen <= due_sync;
      reg_write <= req_event && req_write && !req_mem;
      if (req_event && !req_mem) begin
        reg_addr <= req_addr;
      end
      if (req_event && req_write && !req_mem) begin
        reg_wdata <= req_wdata;
      end
      if (req_event && !req_write) begin
        read_mem <= req_mem;
      end
    end
  end

  // Answer a read when its data is due
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_toggle <= 1'b0;
      resp_data <= 32'd0;
    end else if (due_event) begin
      resp_toggle <= !resp_toggle;
      if (read_mem) begin
        resp_data <= mem_rdata_reg;
      end else begin
        resp_data <= own_rdata | reg_rdata_l1 | reg_rdata_l2 | reg_rdata_l5 | reg_rdata_est;
      end
    end
  end

  // Post memory requests
  assign mem_post = req_event && req_mem;
  assign mem_word = mem_addr[10] ? mem_rdata : {{16{mem_rdata[15]}}, mem_rdata[15:0]};
  assign mem_wdata = {16'd0, mem_wdata_reg};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_req <= 1'b0;
      mem_write <= 1'b0;
      mem_addr <= 11'd0;
      mem_wdata_reg <= 16'd0;
      mem_rdata_reg <= 32'd0;
      read_waiting <= 1'b0;
    end else begin
      if (mem_post && !mem_req) begin
        mem_req <= 1'b1;
        mem_write <= req_write;
        mem_addr <= req_addr[10:0];
        mem_wdata_reg <= req_wdata[15:0];
      end else if (mem_done) begin
        mem_req <= 1'b0;
      end
      if (mem_done && !mem_write) begin
        mem_rdata_reg <= mem_word;
      end
      if (mem_post && !mem_req && !req_write) begin
        read_waiting <= 1'b1;
      end else if (mem_done || due_event) begin
        read_waiting <= 1'b0;
      end
    end
  end

  // Decode control writes
  assign write_ctrl = reg_write && reg_addr == ADDR_CTRL;
  assign write_flags = reg_write && reg_addr == ADDR_FLAGS;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      core_rst_req <= 1'b0;
      smp_rst_req <= 1'b0;
      fit_enable <= 1'b0;
    end else begin
      if (write_ctrl && reg_wdata[0]) begin
        commit_pending <= 1'b1;
      end else if (mark_apply) begin
        commit_pending <= 1'b0;
      end
      if (write_ctrl && reg_wdata[1]) begin
        core_rst_req <= 1'b1;
      end else if (core_rst_ack) begin
        core_rst_req <= 1'b0;
      end
      if (write_ctrl && reg_wdata[2]) begin
        smp_rst_req <= 1'b1;
      end else if (smp_rst_ack) begin
        smp_rst_req <= 1'b0;
      end
      if (write_ctrl) begin
        fit_enable <= reg_wdata[3];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= 7'd0;
      ch_enable_shadow <= 3'd0;
      mark_spacing <= 20'd134000;
      mark_timeout <= 20'd136000;
    end else if (reg_write) begin
      if (reg_addr == ADDR_IRQ_EN) begin
        irq_enable <= reg_wdata[6:0];
      end
      if (reg_addr == ADDR_CH_ENABLE) begin
        ch_enable_shadow <= reg_wdata[2:0] & CHANNEL_MASK;
      end
      if (reg_addr == ADDR_MARK_SPACING) begin
        mark_spacing <= reg_wdata[19:0];
      end
      if (reg_addr == ADDR_MARK_TIMEOUT) begin
        mark_timeout <= reg_wdata[19:0];
      end
    end
  end

  // Apply a pending commit at the mark, and keep the ending epoch's settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ch_enable_active <= 3'd0;
      ch_enable_fit <= 3'd0;
      fit_settings_epoch <= 16'd0;
      settings_epoch <= 16'd0;
      commit_applied <= 1'b0;
    end else begin
      commit_applied <= mark_apply && commit_pending;
      if (mark_apply) begin
        ch_enable_fit <= epoch_end ? ch_enable_active : 3'd0;
        fit_settings_epoch <= settings_epoch;
      end
      if (mark_apply && commit_pending) begin
        ch_enable_active <= ch_enable_shadow;
      end
      // The epoch count has moved on by the cycle after the mark
      if (commit_applied) begin
        settings_epoch <= epoch;
      end
    end
  end

  // Set and clear flags. A set wins over a clear in the same cycle.
  assign flags_set = {
    mem_post && mem_req,
    read_waiting && due_event,
    record_done,
    mark_missing_set,
    mark_early_set,
    fifo_underflow_set,
    fifo_overflow_set
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= 7'd0;
      rec_epoch_irq <= 1'b0;
    end else begin
      if (write_flags) begin
        flags <= (flags & ~reg_wdata[6:0]) | flags_set;
      end else begin
        flags <= flags | flags_set;
      end
      rec_epoch_irq <= |(flags & irq_enable);
    end
  end

  // Time the monitored intervals
  assign monitor_clear = reg_write && reg_addr == ADDR_MONITOR_CLEAR && reg_wdata[0];
  assign monitor_abort = core_rst_req || smp_rst_req;

  reg_monitor #(
    .TIME_WIDTH(8),
    .COUNT_WIDTH(16),
    .KEEP_LEAST(1'b1)
  ) u_xbar_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .clear(monitor_clear),
    .abort(monitor_abort),
    .start(probe_issue),
    .stop(probe_arrive),
    .least(xbar_least),
    .most(xbar_most),
    .count(xbar_count)
  );

  reg_monitor #(
    .TIME_WIDTH(20),
    .COUNT_WIDTH(8),
    .KEEP_LEAST(1'b1)
  ) u_epoch_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .clear(monitor_clear),
    .abort(monitor_abort),
    .start(sync_mark),
    .stop(rec_first_byte),
    .least(epoch_least),
    .most(epoch_most),
    .count(epoch_count)
  );

  reg_monitor #(
    .TIME_WIDTH(16),
    .COUNT_WIDTH(16),
    .KEEP_LEAST(1'b0)
  ) u_fit_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .clear(monitor_clear),
    .abort(monitor_abort),
    .start(fit_start),
    .stop(fit_end),
    .least(fit_least_unused),
    .most(fit_most),
    .count(fit_count)
  );

  // Select read data
  always_comb begin
    own_rdata = 32'd0;
    case (reg_addr)
      ADDR_ID: own_rdata = 32'h4D455431;
      ADDR_CTRL: own_rdata = {28'd0, fit_enable, smp_rst_req, core_rst_req, commit_pending};
      ADDR_STATUS: own_rdata = {26'd0, 2'(NUM_SAT), rec_busy, dump_busy, est_busy, mem_req};
      ADDR_FLAGS: own_rdata = {25'd0, flags};
      ADDR_IRQ_EN: own_rdata = {25'd0, irq_enable};
      ADDR_CH_ENABLE: own_rdata = {29'd0, ch_enable_shadow};
      ADDR_EPOCH: own_rdata = {settings_epoch, epoch};
      ADDR_MARK_SPACING: own_rdata = {12'd0, mark_spacing};
      ADDR_MARK_TIMEOUT: own_rdata = {12'd0, mark_timeout};
      ADDR_MEM_RDATA: own_rdata = mem_rdata_reg;
      ADDR_XBAR_LATENCY: own_rdata = {xbar_count, xbar_most, xbar_least};
      ADDR_EPOCH_LATENCY_MIN: own_rdata = {12'd0, epoch_least};
      ADDR_EPOCH_LATENCY_MAX: own_rdata = {epoch_count, 4'd0, epoch_most};
      ADDR_FIT_CYCLES: own_rdata = {fit_count, fit_most};
      default: own_rdata = 32'd0;
    endcase
  end

endmodule
