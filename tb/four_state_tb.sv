// Four-state check of the control outputs after reset

module four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD = 7.405;
  localparam real SMP_PERIOD = 22.216;
  localparam real SPI_PERIOD = 100.0;
  localparam real RESET_LENGTH = 100.0;
  localparam real CS_HIGH_AFTER_RESET = 50.0;
  localparam logic [31:0] CHIP_ID = 32'h4D455431;
  localparam int REPORT_LIMIT = 20;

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
  logic        rst_n = 1'b1;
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

  int cycles = 2000;
  int errors = 0;
  int failures = 0;
  int checks = 0;
  int rec_edges = 0;
  bit checking = 0;
  real release_time = 0.0;
  logic [31:0] id_word;

  // Clocks
  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;

  // The sample clock starts at an odd phase to the core clock
  initial begin
    #(3.1);
    forever #(SMP_PERIOD / 2.0) clk_smp = !clk_smp;
  end

  // Drive random samples after each sample clock edge, no time mark
  always @(posedge clk_smp) begin
    #(4.0);
    smp_data <= 12'($urandom);
  end

  function automatic void flag(input string name, input string value);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("four_state: FAIL %s is %s at %0.3f ns", name, value, $realtime);
    end
  endfunction

  // Check every control output, and the record data while no byte is sent
  function automatic void check_outputs();
    checks++;
    if ($isunknown(rec_valid)) flag("rec_valid", $sformatf("%b", rec_valid));
    if ($isunknown(rec_epoch_irq)) flag("rec_epoch_irq", $sformatf("%b", rec_epoch_irq));
    if ($isunknown(rec_parity)) flag("rec_parity", $sformatf("%b", rec_parity));
    if ($isunknown(clk_rec)) flag("clk_rec", $sformatf("%b", clk_rec));
    if ($isunknown(spi_miso)) flag("spi_miso", $sformatf("%b", spi_miso));
    if (rec_valid !== 1'b1 && $isunknown(rec_data)) flag("rec_data", $sformatf("%b", rec_data));
  endfunction

  // Sample shortly after every core clock edge
  always @(clk_core) begin
    if (checking) begin
      #(1.0);
      check_outputs();
    end
  end

  // Catch a change to X or Z between the samples once it has settled
  always @(rec_valid, rec_epoch_irq, rec_parity, clk_rec, spi_miso, rec_data) begin
    if (checking) begin
      #(0.05);
      check_outputs();
    end
  end

  always @(posedge clk_rec) begin
    if (checking) begin
      rec_edges++;
    end
  end

  // Read one register in an SPI mode 0 frame: command, address, dummy byte, data
  task automatic spi_read(input logic [11:0] address, output logic [31:0] data);
    logic [31:0] header;
    header = {8'h03, 4'h0, address, 8'h00};
    data = 32'h0;
    spi_cs_n = 1'b0;
    #(SPI_PERIOD / 2.0);
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      spi_mosi = bit_index < 32 ? header[31 - bit_index] : 1'b0;
      #(SPI_PERIOD / 2.0);
      if (bit_index >= 32) begin
        data = {data[30:0], spi_miso};
      end
      clk_spi = 1'b1;
      #(SPI_PERIOD / 2.0);
      clk_spi = 1'b0;
    end
    #(SPI_PERIOD / 2.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  // Watchdog
  initial begin
    #(1.0);
    #((cycles + 1000) * CORE_PERIOD + 20.0e3);
    $display("four_state: watchdog expired at %0.3f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    $display("four_state: test_mode 0, scan_en 0, clk_core %0.3f ns, clk_smp %0.3f ns", CORE_PERIOD, SMP_PERIOD);

    // Assert the pad reset for the specification's minimum length
    repeat (4) @(posedge clk_core);
    #(1.3);
    rst_n = 1'b0;
    $display("four_state: rst_n asserted at %0.3f ns", $realtime);
    #(RESET_LENGTH);
    rst_n = 1'b1;
    release_time = $realtime;
    $display("four_state: rst_n released at %0.3f ns, checking outputs from here on", $realtime);
    checking = 1;
    check_outputs();

    // Read the chip identity once spi_cs_n has been high long enough
    #(CS_HIGH_AFTER_RESET + 20.0 * CORE_PERIOD);
    $display("four_state: SPI read of ID at %0.3f ns", $realtime);
    spi_read(12'h000, id_word);
    if (id_word !== CHIP_ID) begin
      $display("four_state: FAIL ID read 0x%08h, expected 0x%08h", id_word, CHIP_ID);
      errors++;
    end else begin
      $display("four_state: ID read 0x%08h", id_word);
    end

    // Keep the clocks running for the rest of the check
    while (($realtime - release_time) < cycles * CORE_PERIOD) begin
      @(posedge clk_core);
      if (($rtoi(($realtime - release_time) / CORE_PERIOD) % 500) == 0) begin
        $display("four_state: %0d samples checked at %0.3f ns", checks, $realtime);
        $fflush();
      end
    end
    #(2.0);

    // A running divider gives one clk_rec edge every second core cycle
    if (rec_edges < cycles / 2 - 4) begin
      $display("four_state: FAIL clk_rec rose %0d times in %0d core cycles", rec_edges, cycles);
      errors++;
    end
    $display("four_state: %0d core cycles, %0d samples, %0d clk_rec edges, %0d unknown outputs seen",
             cycles, checks, rec_edges, failures);
    if (errors == 0 && failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
