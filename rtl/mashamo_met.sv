// Mashamo-MET chip top and pad ring

module mashamo_met (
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

  logic [11:0] smp_data_core;
  logic        clk_smp_core;
  logic        smp_mark_core;
  logic [7:0]  rec_data_core;
  logic [7:0]  rec_data_pad;
  logic        rec_parity_core;
  logic        rec_valid_core;
  logic        clk_rec_core;
  logic        rec_epoch_irq_core;
  logic        clk_spi_core;
  logic        spi_cs_n_core;
  logic        spi_mosi_core;
  logic        spi_miso_core;
  logic        clk_core_core;
  logic        rst_n_core;
  logic        scan_en_core;
  logic        test_mode_core;

  // West side
  pad_in u_pad_smp_data_11 (.pad(smp_data[11]), .core(smp_data_core[11]));
  pad_in u_pad_smp_data_10 (.pad(smp_data[10]), .core(smp_data_core[10]));
  pad_in u_pad_smp_data_9 (.pad(smp_data[9]), .core(smp_data_core[9]));
  pad_in u_pad_smp_data_8 (.pad(smp_data[8]), .core(smp_data_core[8]));
  pad_in u_pad_smp_data_7 (.pad(smp_data[7]), .core(smp_data_core[7]));
  pad_in u_pad_smp_data_6 (.pad(smp_data[6]), .core(smp_data_core[6]));
  (* keep *) pad_vdd u_pad_vdd_w0 ();
  pad_in u_pad_clk_smp (.pad(clk_smp), .core(clk_smp_core));
  (* keep *) pad_vss u_pad_vss_w0 ();
  pad_in u_pad_smp_mark (.pad(smp_mark), .core(smp_mark_core));
  pad_in u_pad_smp_data_5 (.pad(smp_data[5]), .core(smp_data_core[5]));
  pad_in u_pad_smp_data_4 (.pad(smp_data[4]), .core(smp_data_core[4]));
  pad_in u_pad_smp_data_3 (.pad(smp_data[3]), .core(smp_data_core[3]));
  pad_in u_pad_smp_data_2 (.pad(smp_data[2]), .core(smp_data_core[2]));
  pad_in u_pad_smp_data_1 (.pad(smp_data[1]), .core(smp_data_core[1]));
  pad_in u_pad_smp_data_0 (.pad(smp_data[0]), .core(smp_data_core[0]));

  // North side
  (* keep *) pad_vdd u_pad_vdd_n0 ();
  (* keep *) pad_vss u_pad_vss_n0 ();
  (* keep *) pad_iovdd u_pad_iovdd_n0 ();
  pad_in u_pad_spi_cs_n (.pad(spi_cs_n), .core(spi_cs_n_core));
  pad_in u_pad_clk_spi (.pad(clk_spi), .core(clk_spi_core));
  pad_in u_pad_spi_mosi (.pad(spi_mosi), .core(spi_mosi_core));
  pad_out u_pad_spi_miso (.core(spi_miso_core), .pad(spi_miso));
  (* keep *) pad_iovss u_pad_iovss_n0 ();
  (* keep *) pad_vdd u_pad_vdd_n1 ();
  pad_in u_pad_clk_core (.pad(clk_core), .core(clk_core_core));
  (* keep *) pad_vss u_pad_vss_n1 ();
  pad_in u_pad_rst_n (.pad(rst_n), .core(rst_n_core));
  (* keep *) pad_iovdd u_pad_iovdd_n1 ();
  (* keep *) pad_iovss u_pad_iovss_n1 ();
  (* keep *) pad_vdd u_pad_vdd_n2 ();
  (* keep *) pad_vss u_pad_vss_n2 ();

  // East side
  pad_out u_pad_rec_data_7 (.core(rec_data_pad[7]), .pad(rec_data[7]));
  pad_out u_pad_rec_data_6 (.core(rec_data_pad[6]), .pad(rec_data[6]));
  pad_out u_pad_rec_data_5 (.core(rec_data_pad[5]), .pad(rec_data[5]));
  pad_out u_pad_rec_data_4 (.core(rec_data_pad[4]), .pad(rec_data[4]));
  (* keep *) pad_iovdd u_pad_iovdd_e0 ();
  pad_out u_pad_rec_valid (.core(rec_valid_core), .pad(rec_valid));
  (* keep *) pad_vdd u_pad_vdd_e0 ();
  pad_out u_pad_clk_rec (.core(clk_rec_core), .pad(clk_rec));
  (* keep *) pad_vss u_pad_vss_e0 ();
  pad_out u_pad_rec_parity (.core(rec_parity_core), .pad(rec_parity));
  (* keep *) pad_iovss u_pad_iovss_e0 ();
  pad_out u_pad_rec_data_3 (.core(rec_data_pad[3]), .pad(rec_data[3]));
  pad_out u_pad_rec_data_2 (.core(rec_data_pad[2]), .pad(rec_data[2]));
  pad_out u_pad_rec_data_1 (.core(rec_data_pad[1]), .pad(rec_data[1]));
  pad_out u_pad_rec_data_0 (.core(rec_data_pad[0]), .pad(rec_data[0]));
  pad_out u_pad_rec_epoch_irq (.core(rec_epoch_irq_core), .pad(rec_epoch_irq));

  // South side
  (* keep *) pad_vdd u_pad_vdd_s0 ();
  (* keep *) pad_vss u_pad_vss_s0 ();
  (* keep *) pad_iovdd u_pad_iovdd_s0 ();
  (* keep *) pad_iovss u_pad_iovss_s0 ();
  (* keep *) pad_vdd u_pad_vdd_s1 ();
  (* keep *) pad_iovdd u_pad_iovdd_s1 ();
  pad_in u_pad_scan_en (.pad(scan_en), .core(scan_en_core));
  pad_in u_pad_test_mode (.pad(test_mode), .core(test_mode_core));
  (* keep *) pad_iovss u_pad_iovss_s1 ();
  (* keep *) pad_vss u_pad_vss_s1 ();
  (* keep *) pad_iovdd u_pad_iovdd_s2 ();
  (* keep *) pad_iovss u_pad_iovss_s2 ();
  (* keep *) pad_vdd u_pad_vdd_s2 ();
  (* keep *) pad_vss u_pad_vss_s2 ();
  (* keep *) pad_iovdd u_pad_iovdd_s3 ();
  (* keep *) pad_iovss u_pad_iovss_s3 ();

  // Scan outputs share the record data pads in test mode
  scan_out u_scan_out_0 (.data(rec_data_core[0]), .test_mode(test_mode_core), .pad_data(rec_data_pad[0]));
  scan_out u_scan_out_1 (.data(rec_data_core[1]), .test_mode(test_mode_core), .pad_data(rec_data_pad[1]));
  scan_out u_scan_out_2 (.data(rec_data_core[2]), .test_mode(test_mode_core), .pad_data(rec_data_pad[2]));
  scan_out u_scan_out_3 (.data(rec_data_core[3]), .test_mode(test_mode_core), .pad_data(rec_data_pad[3]));
  scan_out u_scan_out_4 (.data(rec_data_core[4]), .test_mode(test_mode_core), .pad_data(rec_data_pad[4]));
  scan_out u_scan_out_5 (.data(rec_data_core[5]), .test_mode(test_mode_core), .pad_data(rec_data_pad[5]));
  scan_out u_scan_out_6 (.data(rec_data_core[6]), .test_mode(test_mode_core), .pad_data(rec_data_pad[6]));
  scan_out u_scan_out_7 (.data(rec_data_core[7]), .test_mode(test_mode_core), .pad_data(rec_data_pad[7]));

  // Core
  met_core u_core (
    .smp_data(smp_data_core),
    .clk_smp(clk_smp_core),
    .smp_mark(smp_mark_core),
    .rec_data(rec_data_core),
    .rec_parity(rec_parity_core),
    .rec_valid(rec_valid_core),
    .clk_rec(clk_rec_core),
    .rec_epoch_irq(rec_epoch_irq_core),
    .clk_spi(clk_spi_core),
    .spi_cs_n(spi_cs_n_core),
    .spi_mosi(spi_mosi_core),
    .spi_miso(spi_miso_core),
    .clk_core(clk_core_core),
    .rst_n(rst_n_core),
    .scan_en(scan_en_core),
    .test_mode(test_mode_core)
  );

endmodule
