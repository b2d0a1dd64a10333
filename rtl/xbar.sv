// Crossbar hub

module xbar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        est_active,
  input  logic        est_busy,
  input  logic        dump_busy,
  output logic        host_busy,
  output logic [7:0]  port_clk,

  // Lane and word requests from the estimator
  input  logic [31:0] lane_addr,
  input  logic [7:0]  lane_bank,
  input  logic [3:0]  lane_valid,
  input  logic        word_valid,
  input  logic        word_write,
  input  logic [2:0]  word_bank,
  input  logic [7:0]  word_addr,
  input  logic [31:0] word_wdata,

  // Return register
  output logic [63:0] ret_ref_data,
  output logic [3:0]  ret_ref_valid,
  output logic [7:0]  ret_lane_bank,
  output logic [31:0] ret_word,
  output logic        ret_word_valid,

  // Host memory requests
  input  logic        mem_req,
  input  logic        mem_write,
  input  logic [10:0] mem_addr,
  input  logic [31:0] mem_wdata,
  output logic        mem_done,
  output logic [31:0] mem_rdata,

  output logic        probe_issue,
  output logic        probe_arrive,

  // Reference banks
  output logic        ref0_en,
  output logic        ref0_we,
  output logic [7:0]  ref0_addr,
  output logic [15:0] ref0_wdata,
  input  logic [15:0] ref0_rdata,
  output logic        ref1_en,
  output logic        ref1_we,
  output logic [7:0]  ref1_addr,
  output logic [15:0] ref1_wdata,
  input  logic [15:0] ref1_rdata,
  output logic        ref2_en,
  output logic        ref2_we,
  output logic [7:0]  ref2_addr,
  output logic [15:0] ref2_wdata,
  input  logic [15:0] ref2_rdata,
  output logic        ref3_en,
  output logic        ref3_we,
  output logic [7:0]  ref3_addr,
  output logic [15:0] ref3_wdata,
  input  logic [15:0] ref3_rdata,

  // Shape banks, port B
  output logic        shape_l1_en_b,
  output logic [7:0]  shape_l1_addr_b,
  input  logic [31:0] shape_l1_rdata_b,
  output logic        shape_l2_en_b,
  output logic [7:0]  shape_l2_addr_b,
  input  logic [31:0] shape_l2_rdata_b,
  output logic        shape_l5_en_b,
  output logic [7:0]  shape_l5_addr_b,
  input  logic [31:0] shape_l5_rdata_b,

  // Residual bank
  output logic        resid_en,
  output logic        resid_we,
  output logic [7:0]  resid_addr,
  output logic [31:0] resid_wdata,
  input  logic [31:0] resid_rdata
);

  localparam logic [1:0] HOST_IDLE = 2'd0;
  localparam logic [1:0] HOST_ISSUE = 2'd1;
  localparam logic [1:0] HOST_WAIT = 2'd2;
  localparam logic [1:0] HOST_DONE = 2'd3;

  logic [1:0]  host_state;
  logic [2:0]  host_count;
  logic        host_grant;
  logic        host_issue;

  logic        next_word_valid;
  logic        next_word_write;
  logic [2:0]  next_word_bank;
  logic [7:0]  next_word_addr;
  logic [31:0] next_word_wdata;
  logic [7:0]  next_read;
  logic        next_any;

  logic [31:0] issue_lane_addr;
  logic [7:0]  issue_lane_bank;
  logic [3:0]  issue_lane_valid;
  logic        issue_word_valid;
  logic        issue_word_write;
  logic [2:0]  issue_word_bank;
  logic [7:0]  issue_word_addr;
  logic [31:0] issue_word_wdata;
  logic [7:0]  issue_probe;
  logic        issue_any;

  logic [3:0]  pending;
  logic [23:0] lane_bank_delay;

  logic [2:0]  probe_bank;
  logic        probe_busy;
  logic        probe_tag;
  logic        return_probe;

  logic [15:0] ref_data [4];
  logic [3:0]  ref_valid;
  logic [3:0]  ref_probe;
  logic [31:0] word_data [4];
  logic [3:0]  word_read_valid;
  logic [3:0]  word_probe;
  logic [31:0] word_return;

  logic        clock_enable;
  logic        hub_clk;

  // Grant host requests only while the estimator is idle, and shape reads only outside the dump
  assign host_grant = host_state == HOST_IDLE && mem_req && !est_busy && !(mem_addr[10] && dump_busy);
  assign host_issue = host_state == HOST_ISSUE;
  assign host_busy = host_state != HOST_IDLE || host_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_state <= HOST_IDLE;
      host_count <= 3'd0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (host_grant) begin
            host_state <= HOST_ISSUE;
          end
        end
        HOST_ISSUE: begin
          host_state <= HOST_WAIT;
          host_count <= 3'd0;
        end
        HOST_WAIT: begin
          host_count <= host_count + 3'd1;
          if (host_count == 3'd4) begin
            host_state <= HOST_DONE;
          end
        end
        default: begin
          host_state <= HOST_IDLE;
        end
      endcase
    end
  end

  assign mem_done = host_state == HOST_DONE;

  // Take the read word from the return register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_rdata <= 32'd0;
    end else if (host_state == HOST_WAIT && host_count == 3'd4) begin
      if (mem_addr[10]) begin
        mem_rdata <= ret_word;
      end else begin
        mem_rdata <= {16'd0, ret_ref_data[16 * mem_addr[9:8] +: 16]};
      end
    end
  end

  // Merge host and estimator word requests; host writes to banks 4 to 7 are dropped
  always_comb begin
    if (host_issue) begin
      next_word_valid = !(mem_write && mem_addr[10]);
      next_word_write = mem_write;
      next_word_bank = mem_addr[10:8];
      next_word_addr = mem_addr[7:0];
      next_word_wdata = mem_wdata;
    end else begin
      next_word_valid = word_valid;
      next_word_write = word_write;
      next_word_bank = word_bank;
      next_word_addr = word_addr;
      next_word_wdata = word_wdata;
    end
  end

  // Find the reads issued to each bank
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      next_read[bank] = next_word_valid && !next_word_write && next_word_bank == 3'(bank);
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_valid[lane]) begin
        next_read[{1'b0, lane_bank[2 * lane +: 2]}] = 1'b1;
      end
    end
  end

  assign next_any = next_word_valid || |lane_valid;
  assign probe_tag = next_read[probe_bank] && !probe_busy;

  // Issue register
  always_ff @(posedge hub_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_lane_addr <= 32'd0;
      issue_lane_bank <= 8'd0;
      issue_lane_valid <= 4'd0;
      issue_word_valid <= 1'b0;
      issue_word_write <= 1'b0;
      issue_word_bank <= 3'd0;
      issue_word_addr <= 8'd0;
      issue_word_wdata <= 32'd0;
      issue_probe <= 8'd0;
      issue_any <= 1'b0;
    end else begin
      issue_lane_addr <= lane_addr;
      issue_lane_bank <= lane_bank;
      issue_lane_valid <= lane_valid;
      issue_word_valid <= next_word_valid;
      issue_word_write <= next_word_write;
      issue_word_bank <= next_word_bank;
      issue_word_addr <= next_word_addr;
      issue_word_wdata <= next_word_wdata;
      issue_probe <= probe_tag ? 8'd1 << probe_bank : 8'd0;
      issue_any <= next_any;
    end
  end

  assign probe_issue = |issue_probe;

  // Track requests in flight so that the bank clock runs until they have returned
  always_ff @(posedge hub_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 4'd0;
      lane_bank_delay <= 24'd0;
    end else begin
      pending <= {pending[2:0], issue_any};
      lane_bank_delay <= {lane_bank_delay[15:0], issue_lane_bank};
    end
  end

  assign clock_enable = est_active || host_busy || dump_busy || issue_any || |pending;

  // Gate the hub and every bank port on a branch of its own
  // One gate for all ports would spread its tree over the whole core and clock the ports late.
  clk_gate u_clk_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(hub_clk)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : gen_port_gate
    clk_gate u_port_gate (
      .clk(clk),
      .enable(clock_enable),
      .test_enable(scan_en),
      .gated_clk(port_clk[bank])
    );
  end

  // Bank ports
  bank_port_ref #(.BANK(2'd0)) u_port_ref0 (
    .clk(port_clk[0]),
    .rst_n(rst_n),
    .lane_addr(issue_lane_addr),
    .lane_bank(issue_lane_bank),
    .lane_valid(issue_lane_valid),
    .word_valid(issue_word_valid),
    .word_write(issue_word_write),
    .word_bank(issue_word_bank),
    .word_addr(issue_word_addr),
    .word_wdata(issue_word_wdata[15:0]),
    .probe(issue_probe[0]),
    .sram_en(ref0_en),
    .sram_we(ref0_we),
    .sram_addr(ref0_addr),
    .sram_wdata(ref0_wdata),
    .sram_rdata(ref0_rdata),
    .read_data(ref_data[0]),
    .read_valid(ref_valid[0]),
    .read_probe(ref_probe[0])
  );

  bank_port_ref #(.BANK(2'd1)) u_port_ref1 (
    .clk(port_clk[1]),
    .rst_n(rst_n),
    .lane_addr(issue_lane_addr),
    .lane_bank(issue_lane_bank),
    .lane_valid(issue_lane_valid),
    .word_valid(issue_word_valid),
    .word_write(issue_word_write),
    .word_bank(issue_word_bank),
    .word_addr(issue_word_addr),
    .word_wdata(issue_word_wdata[15:0]),
    .probe(issue_probe[1]),
    .sram_en(ref1_en),
    .sram_we(ref1_we),
    .sram_addr(ref1_addr),
    .sram_wdata(ref1_wdata),
    .sram_rdata(ref1_rdata),
    .read_data(ref_data[1]),
    .read_valid(ref_valid[1]),
    .read_probe(ref_probe[1])
  );

  bank_port_ref #(.BANK(2'd2)) u_port_ref2 (
    .clk(port_clk[2]),
    .rst_n(rst_n),
    .lane_addr(issue_lane_addr),
    .lane_bank(issue_lane_bank),
    .lane_valid(issue_lane_valid),
    .word_valid(issue_word_valid),
    .word_write(issue_word_write),
    .word_bank(issue_word_bank),
    .word_addr(issue_word_addr),
    .word_wdata(issue_word_wdata[15:0]),
    .probe(issue_probe[2]),
    .sram_en(ref2_en),
    .sram_we(ref2_we),
    .sram_addr(ref2_addr),
    .sram_wdata(ref2_wdata),
    .sram_rdata(ref2_rdata),
    .read_data(ref_data[2]),
    .read_valid(ref_valid[2]),
    .read_probe(ref_probe[2])
  );

  bank_port_ref #(.BANK(2'd3)) u_port_ref3 (
    .clk(port_clk[3]),
    .rst_n(rst_n),
    .lane_addr(issue_lane_addr),
    .lane_bank(issue_lane_bank),
    .lane_valid(issue_lane_valid),
    .word_valid(issue_word_valid),
    .word_write(issue_word_write),
    .word_bank(issue_word_bank),
    .word_addr(issue_word_addr),
    .word_wdata(issue_word_wdata[15:0]),
    .probe(issue_probe[3]),
    .sram_en(ref3_en),
    .sram_we(ref3_we),
    .sram_addr(ref3_addr),
    .sram_wdata(ref3_wdata),
    .sram_rdata(ref3_rdata),
    .read_data(ref_data[3]),
    .read_valid(ref_valid[3]),
    .read_probe(ref_probe[3])
  );

  // The shape ports never see a write, so their write enables and data are left open
  bank_port_word #(.BANK(3'd4)) u_port_shape_l1 (
    .clk(port_clk[4]),
    .rst_n(rst_n),
    .word_valid(issue_word_valid),
    .word_write(1'b0),
    .word_bank(issue_word_bank),
    .word_addr(issue_word_addr),
    .word_wdata(32'd0),
    .probe(issue_probe[4]),
    .sram_en(shape_l1_en_b),
    .sram_we(),
    .sram_addr(shape_l1_addr_b),
    .sram_wdata(),
    .sram_rdata(shape_l1_rdata_b),
    .read_data(word_data[0]),
    .read_valid(word_read_valid[0]),
    .read_probe(word_probe[0])
  );

  bank_port_word #(.BANK(3'd5)) u_port_shape_l2 (
    .clk(port_clk[5]),
    .rst_n(rst_n),
    .word_valid(issue_word_valid),
    .word_write(1'b0),
    .word_bank(issue_word_bank),
    .word_addr(issue_word_addr),
    .word_wdata(32'd0),
    .probe(issue_probe[5]),
    .sram_en(shape_l2_en_b),
    .sram_we(),
    .sram_addr(shape_l2_addr_b),
    .sram_wdata(),
    .sram_rdata(shape_l2_rdata_b),
    .read_data(word_data[1]),
    .read_valid(word_read_valid[1]),
    .read_probe(word_probe[1])
  );

  bank_port_word #(.BANK(3'd6)) u_port_shape_l5 (
    .clk(port_clk[6]),
    .rst_n(rst_n),
    .word_valid(issue_word_valid),
    .word_write(1'b0),
    .word_bank(issue_word_bank),
    .word_addr(issue_word_addr),
    .word_wdata(32'd0),
    .probe(issue_probe[6]),
    .sram_en(shape_l5_en_b),
    .sram_we(),
    .sram_addr(shape_l5_addr_b),
    .sram_wdata(),
    .sram_rdata(shape_l5_rdata_b),
    .read_data(word_data[2]),
    .read_valid(word_read_valid[2]),
    .read_probe(word_probe[2])
  );

  bank_port_word #(.BANK(3'd7)) u_port_resid (
    .clk(port_clk[7]),
    .rst_n(rst_n),
    .word_valid(issue_word_valid),
    .word_write(issue_word_write),
    .word_bank(issue_word_bank),
    .word_addr(issue_word_addr),
    .word_wdata(issue_word_wdata),
    .probe(issue_probe[7]),
    .sram_en(resid_en),
    .sram_we(resid_we),
    .sram_addr(resid_addr),
    .sram_wdata(resid_wdata),
    .sram_rdata(resid_rdata),
    .read_data(word_data[3]),
    .read_valid(word_read_valid[3]),
    .read_probe(word_probe[3])
  );

  // Select the one word bank that returned data
  always_comb begin
    word_return = 32'd0;
    for (int bank = 0; bank < 4; bank++) begin
      if (word_read_valid[bank]) begin
        word_return = word_return | word_data[bank];
      end
    end
  end

  // Return register
  always_ff @(posedge hub_clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_ref_data <= 64'd0;
      ret_ref_valid <= 4'd0;
      ret_lane_bank <= 8'd0;
      ret_word <= 32'd0;
      ret_word_valid <= 1'b0;
      return_probe <= 1'b0;
    end else begin
      ret_ref_data <= {ref_data[3], ref_data[2], ref_data[1], ref_data[0]};
      ret_ref_valid <= ref_valid;
      ret_lane_bank <= lane_bank_delay[23:16];
      ret_word <= word_return;
      ret_word_valid <= |word_read_valid;
      return_probe <= |ref_probe || |word_probe;
    end
  end

  // Probe one bank at a time, moving on when its read reaches the operand register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_bank <= 3'd0;
      probe_busy <= 1'b0;
      probe_arrive <= 1'b0;
    end else begin
      probe_arrive <= return_probe;
      if (return_probe) begin
        probe_busy <= 1'b0;
        probe_bank <= probe_bank + 3'd1;
      end else if (probe_tag) begin
        probe_busy <= 1'b1;
      end
    end
  end

endmodule
