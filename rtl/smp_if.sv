// Sample interface

module smp_if (
  input  logic        smp_clk,
  input  logic        rst_smp_n,
  input  logic [11:0] smp_data,
  input  logic        smp_mark,
  input  logic        clk,
  input  logic        rst_dp_n,
  input  logic        test_mode,
  input  logic        rec_phase,
  input  logic [19:0] mark_spacing,
  input  logic [19:0] mark_timeout,
  output logic        slot_valid,
  output logic [1:0]  slot_index,
  output logic [11:0] slot_sample,
  output logic        slot_mark,
  output logic        mark_apply,
  output logic        epoch_end,
  output logic        sync_mark,
  output logic [15:0] epoch,
  output logic [15:0] ending_epoch,
  output logic        first_epoch,
  output logic        fifo_overflow_set,
  output logic        fifo_underflow_set,
  output logic        mark_early_set,
  output logic        mark_missing_set
);

  logic fifo_rst_n;
  logic rd_rst_n;
  logic wr_rst_n;
  logic [11:0] data_in;
  logic mark_in;
  logic mark_last;
  logic lost_toggle;
  logic lost_sync;
  logic lost_seen;
  logic [12:0] head;
  logic empty;
  logic pop;
  logic keep;
  logic accept;
  logic accept_now;
  logic [1:0] frame_left;
  logic wait_mark;
  logic frame_start;
  logic [11:0] frame_sample;
  logic [19:0] mark_age;
  logic age_full;
  logic watchdog_armed;
  logic missing_now;
  logic epoch_open;
  logic popped;
  logic [3:0] empty_run;
  logic fresh;

  // Reset the FIFO as a unit, the writer after the reader
  assign fifo_rst_n = rst_dp_n & rst_smp_n;

  reset_sync u_rd_reset (
    .clk(clk),
    .rst_n_in(fifo_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rd_rst_n)
  );

  reset_sync u_wr_reset (
    .clk(smp_clk),
    .rst_n_in(rd_rst_n),
    .test_mode(test_mode),
    .rst_n_out(wr_rst_n)
  );

  // Register the inputs. The mark resets high so that a mark held through reset is not taken as an edge.
  always_ff @(posedge smp_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      data_in <= 12'd0;
      mark_in <= 1'b1;
      mark_last <= 1'b1;
    end else begin
      data_in <= smp_data;
      mark_in <= smp_mark;
      mark_last <= mark_in;
    end
  end

  smp_fifo u_fifo (
    .wr_clk(smp_clk),
    .wr_rst_n(wr_rst_n),
    .wr_data({mark_in & !mark_last, data_in}),
    .wr_lost_toggle(lost_toggle),
    .rd_clk(clk),
    .rd_rst_n(rd_rst_n),
    .rd_pop(pop),
    .rd_data(head),
    .rd_empty(empty)
  );

  // Pop when the frame is free, dropping words until a mark after reset
  assign pop = !empty && frame_left == 2'd0;
  assign keep = pop && (head[12] || !wait_mark);
  assign age_full = &mark_age;
  assign accept = mark_age >= mark_spacing;
  assign accept_now = keep && head[12] && accept;

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      frame_left <= 2'd0;
      wait_mark <= 1'b1;
      frame_start <= 1'b0;
      frame_sample <= 12'd0;
      mark_apply <= 1'b0;
      mark_early_set <= 1'b0;
      sync_mark <= 1'b0;
    end else begin
      if (keep) begin
        frame_left <= 2'd2;
      end else if (frame_left != 2'd0) begin
        frame_left <= frame_left - 2'd1;
      end
      if (pop && head[12]) begin
        wait_mark <= 1'b0;
      end
      frame_start <= keep;
      if (keep) begin
        frame_sample <= head[11:0];
      end
      mark_apply <= accept_now;
      mark_early_set <= keep && head[12] && !accept;
      sync_mark <= (accept_now && !rec_phase) || (mark_apply && !sync_mark);
    end
  end

  // Step through slots 0 to 2
  // A frame that has started runs to its end through a sample-domain reset, because the correlators
  // predict the slot order and are reset only with the core datapath.
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      slot_valid <= 1'b0;
      slot_index <= 2'd0;
      slot_sample <= 12'd0;
      slot_mark <= 1'b0;
    end else if (frame_start) begin
      slot_valid <= 1'b1;
      slot_index <= 2'd0;
      slot_sample <= frame_sample;
      slot_mark <= mark_apply;
    end else if (slot_valid) begin
      if (slot_index == 2'd2) begin
        slot_valid <= 1'b0;
      end else begin
        slot_index <= slot_index + 2'd1;
      end
    end
  end

  // Time the mark spacing and the watchdog. The age starts saturated so that the first mark is accepted.
  // The watchdog fires once per epoch when the age reaches or passes MARK_TIMEOUT, so that a timeout
  // lowered below the age already passed still fires. A timeout of 0 keeps it off.
  assign missing_now = watchdog_armed && mark_timeout != 20'd0 && mark_age >= mark_timeout && !accept_now;

  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      mark_age <= 20'hFFFFF;
      watchdog_armed <= 1'b0;
      mark_missing_set <= 1'b0;
    end else begin
      if (accept_now) begin
        mark_age <= 20'd1;
      end else if (!age_full) begin
        mark_age <= mark_age + 20'd1;
      end
      if (accept_now) begin
        watchdog_armed <= 1'b1;
      end else if (missing_now) begin
        watchdog_armed <= 1'b0;
      end
      mark_missing_set <= missing_now;
    end
  end

  // The first accepted mark after a datapath reset starts an epoch but ends none
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      epoch_open <= 1'b0;
    end else if (mark_apply) begin
      epoch_open <= 1'b1;
    end
  end

  assign epoch_end = mark_apply && epoch_open;

  // Count epochs
  always_ff @(posedge clk or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      epoch <= 16'hFFFF;
      ending_epoch <= 16'hFFFF;
      first_epoch <= 1'b1;
    end else if (mark_apply) begin
      epoch <= epoch + 16'd1;
      ending_epoch <= epoch;
      first_epoch <= fresh;
    end
  end

  // Flag the epoch that ends at the first mark after any reset
  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      fresh <= 1'b1;
    end else if (mark_apply && epoch != 16'hFFFF) begin
      fresh <= 1'b0;
    end
  end

  // Flag an underflow after 8 empty cycles
  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      popped <= 1'b0;
      empty_run <= 4'd0;
      fifo_underflow_set <= 1'b0;
    end else begin
      if (pop) begin
        popped <= 1'b1;
      end
      if (!empty || !popped) begin
        empty_run <= 4'd0;
      end else if (!empty_run[3]) begin
        empty_run <= empty_run + 4'd1;
      end
      fifo_underflow_set <= popped && empty && empty_run == 4'd7;
    end
  end

  // Bring overflows over from the writer
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_lost_sync (
    .clk(clk),
    .rst_n(rd_rst_n),
    .d(lost_toggle),
    .q(lost_sync)
  );

  always_ff @(posedge clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      lost_seen <= 1'b0;
      fifo_overflow_set <= 1'b0;
    end else begin
      lost_seen <= lost_sync;
      fifo_overflow_set <= lost_sync != lost_seen;
    end
  end

endmodule
