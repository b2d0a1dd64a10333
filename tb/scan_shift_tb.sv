// Scan shift through every chain

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real SHIFT_PERIOD = 40.0;
  localparam real SMP_PERIOD = 22.216;
  localparam real SPI_PERIOD = 100.0;
  localparam real RESET_LENGTH = 200.0;
  localparam real DRIVE_DELAY = 5.0;
  localparam real STROBE_DELAY = 15.0;
  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 1 << 17;
  localparam int REPORT_LIMIT = 8;

  // Pins
  logic [11:0] smp_data = 12'h000;
  logic        clk_smp = 1'b0;
  logic        smp_mark = 1'b0;
  wire  [7:0]  rec_data;
  wire         rec_parity;
  wire         rec_valid;
  wire         clk_rec;
  wire         rec_epoch_irq;
  logic        clk_spi = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;

  mashamo_met dut (
    .smp_data(smp_data),
    .clk_smp(clk_smp),
    .smp_mark(smp_mark),
    .rec_data(rec_data),
    .rec_parity(rec_parity),
    .rec_valid(rec_valid),
    .clk_rec(clk_rec),
    .rec_epoch_irq(rec_epoch_irq),
    .clk_spi(clk_spi),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .clk_core(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  logic [CHAINS-1:0] stimulus [0:MAX_CYCLES-1];
  logic [CHAINS-1:0] observed [0:MAX_CYCLES-1];
  int length [CHAINS];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int latency [CHAINS];
  int cycles = 0;
  int errors = 0;
  int probes_seen = 0;
  string stimulus_file;
  string arrival;

  // Probes of single flops, written for each netlist by the runner
  `include "scan_probes.svh"

  // Shift clock, and functional clocks that the test-mode muxes must keep out
  always #(SHIFT_PERIOD / 2.0) clk_core = !clk_core;

  initial begin
    #(3.1);
    forever #(SMP_PERIOD / 2.0) clk_smp = !clk_smp;
  end

  initial begin
    #(7.7);
    forever #(SPI_PERIOD / 2.0) clk_spi = !clk_spi;
  end

  // Watchdog
  initial begin
    #(1.0);
    wait (cycles > 0);
    #((cycles + 100) * SHIFT_PERIOD + 10.0e3);
    $display("scan_shift: watchdog expired at %0.3f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    // Read the run's settings
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan_shift: +stimulus and +cycles are needed");
      $display("BENCH FAIL");
      $finish;
    end
    if (cycles <= 0 || cycles > MAX_CYCLES) begin
      $display("scan_shift: %0d cycles is outside 1 to %0d", cycles, MAX_CYCLES);
      $display("BENCH FAIL");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value) || value <= 0) begin
        $display("scan_shift: no length for chain %0d", chain);
        $display("BENCH FAIL");
        $finish;
      end
      length[chain] = value;
      mismatches[chain] = 0;
      compared[chain] = 0;
      latency[chain] = -1;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if ($isunknown(stimulus[cycle])) begin
        $display("scan_shift: stimulus line %0d is not read", cycle + 1);
        $display("BENCH FAIL");
        $finish;
      end
    end
    $display("scan_shift: %0d shift cycles of %0.1f ns from %s", cycles, SHIFT_PERIOD, stimulus_file);

    // Enter test mode under reset, release it, then enable shift
    #(50.0);
    test_mode = 1'b1;
    $display("scan_shift: test_mode set at %0.3f ns with rst_n low", $realtime);
    #(RESET_LENGTH);
    @(negedge clk_core);
    rst_n = 1'b1;
    $display("scan_shift: rst_n released at %0.3f ns, spi_cs_n held high", $realtime);
    @(negedge clk_core);
    scan_en = 1'b1;
    repeat (2) @(negedge clk_core);

    // Drive after the falling edge so that a falling-edge head flop takes the bit at the same
    // shift cycle as a rising-edge one, and strobe before the next rising edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      #(DRIVE_DELAY);
      smp_data[CHAINS-1:0] = stimulus[cycle];
      #(STROBE_DELAY - DRIVE_DELAY);
      observed[cycle] = rec_data[CHAINS-1:0];
      check_probes(cycle);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (observed[cycle][chain] !== stimulus[cycle - length[chain]][chain]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("scan_shift: FAIL chain %0d cycle %0d: rec_data[%0d] is %b, expected %b (bit %0d of block %0d)",
                       chain, cycle, chain, observed[cycle][chain], stimulus[cycle - length[chain]][chain],
                       (cycle - length[chain]) % length[chain], (cycle - length[chain]) / length[chain]);
            end
          end
        end
      end
      if (cycle % 500 == 499) begin
        $display("scan_shift: cycle %0d of %0d", cycle + 1, cycles);
        $fflush();
      end
    end

    // Measure when the first one of the second block leaves each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = length[chain] + 1; cycle < cycles && latency[chain] < 0; cycle++) begin
        if (observed[cycle][chain] === 1'b1 && observed[cycle - 1][chain] === 1'b0) begin
          latency[chain] = cycle - length[chain];
        end
      end
      if (latency[chain] < 0) begin
        arrival = "never";
      end else begin
        arrival = $sformatf("after %0d cycles", latency[chain]);
      end
      $display("scan_shift: chain %0d length %0d: first bit of block 1 out %s, %0d bits compared, %0d wrong",
               chain, length[chain], arrival, compared[chain], mismatches[chain]);
      if (latency[chain] != length[chain] || mismatches[chain] != 0 || compared[chain] == 0) begin
        errors++;
      end
    end
    if (probes_seen != PROBE_COUNT) begin
      $display("scan_shift: FAIL %0d of %0d flop probes taken", probes_seen, PROBE_COUNT);
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
