// Clocks and resets

module clk_rst (
  input  logic clk_core,
  input  logic clk_smp,
  input  logic clk_spi,
  input  logic rst_n,
  input  logic test_mode,
  input  logic core_rst_req,
  input  logic smp_rst_req,
  output logic smp_clk,
  output logic spi_clk,
  output logic rst_core_n,
  output logic rst_dp_n,
  output logic rst_smp_n,
  output logic core_rst_ack,
  output logic smp_rst_ack,
  output logic rec_phase,
  output logic clk_rec
);

  logic rst_smp_sync_n;
  logic dp_run;
  logic [2:0] dp_count;
  logic smp_req;
  logic smp_release;
  logic smp_req_sync;
  logic smp_run;
  logic smp_run_sync;

  // Put every flop on clk_core in test mode
  clk_mux u_smp_mux (
    .clk0(clk_smp),
    .clk1(clk_core),
    .select(test_mode),
    .clk_out(smp_clk)
  );

  clk_mux u_spi_mux (
    .clk0(clk_spi),
    .clk1(clk_core),
    .select(test_mode),
    .clk_out(spi_clk)
  );

  // Synchronize the pad reset into each domain
  reset_sync u_core_sync (
    .clk(clk_core),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_core_n)
  );

  reset_sync u_smp_sync (
    .clk(smp_clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_smp_sync_n)
  );

  // Divide clk_core by two
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rec_phase <= 1'b0;
    end else begin
      rec_phase <= !rec_phase;
    end
  end

  clk_buf u_rec_buf (
    .clk_in(rec_phase),
    .clk_out(clk_rec)
  );

  // Hold the core datapath in reset for 8 cycles
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dp_run <= 1'b0;
      dp_count <= 3'd0;
      core_rst_ack <= 1'b0;
    end else begin
      core_rst_ack <= 1'b0;
      if (!dp_run) begin
        dp_count <= dp_count + 3'd1;
        if (dp_count == 3'd7) begin
          dp_run <= 1'b1;
          core_rst_ack <= 1'b1;
        end
      end else if (core_rst_req && !core_rst_ack) begin
        dp_run <= 1'b0;
      end
    end
  end

  // Bypass the reset bits in test mode. The sample-domain reset is taken from the run flag after its
  // synchronizer, so that it asserts at a clk_core edge like the datapath reset: the FIFO reader's
  // flops feed clk_core registers that it does not clear.
  assign rst_dp_n = test_mode ? rst_n : dp_run;
  assign rst_smp_n = test_mode ? rst_n : smp_run_sync;

  // Ask the sample domain to reset
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      smp_req <= 1'b0;
      smp_release <= 1'b0;
      smp_rst_ack <= 1'b0;
    end else begin
      smp_rst_ack <= 1'b0;
      if (smp_req) begin
        if (!smp_run_sync) begin
          smp_req <= 1'b0;
          smp_release <= 1'b1;
        end
      end else if (smp_release) begin
        if (smp_run_sync) begin
          smp_release <= 1'b0;
          smp_rst_ack <= 1'b1;
        end
      end else if (smp_rst_req && !smp_rst_ack) begin
        smp_req <= 1'b1;
      end
    end
  end

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_smp_req_sync (
    .clk(smp_clk),
    .rst_n(rst_smp_sync_n),
    .d(smp_req),
    .q(smp_req_sync)
  );

  // Hold the sample domain in reset while the request stands
  always_ff @(posedge smp_clk or negedge rst_smp_sync_n) begin
    if (!rst_smp_sync_n) begin
      smp_run <= 1'b0;
    end else begin
      smp_run <= !smp_req_sync;
    end
  end

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_smp_run_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .d(smp_run),
    .q(smp_run_sync)
  );

endmodule
