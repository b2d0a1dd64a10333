// SPI slave, mode 0

module spi_slave (
  input  logic        spi_clk,
  input  logic        rst_n,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        test_mode,
  input  logic        clk,
  input  logic        rst_core_n,
  output logic        req_toggle,
  output logic        req_write,
  output logic        req_mem,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic        due_toggle,
  input  logic        resp_toggle,
  input  logic [31:0] resp_data
);

  logic frame_rst_n;
  logic cs_high;
  logic armed;
  logic armed_spi;
  logic resp_sync;
  logic [5:0] count;
  logic [30:0] rx_shift;
  logic [31:0] rx_word;
  logic [31:0] tx_shift;
  logic active;
  logic is_mem;
  logic is_read;
  logic [11:0] addr;
  logic command_ok;

  // Reset on spi_cs_n high, except in test mode
  assign frame_rst_n = test_mode ? rst_n : rst_n & !spi_cs_n;

  // Arm after spi_cs_n has been high since rst_n
  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_cs_sync (
    .clk(clk),
    .rst_n(rst_core_n),
    .d(spi_cs_n),
    .q(cs_high)
  );

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      armed <= 1'b0;
    end else if (cs_high) begin
      armed <= 1'b1;
    end
  end

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_armed_sync (
    .clk(spi_clk),
    .rst_n(rst_n),
    .d(armed),
    .q(armed_spi)
  );

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_resp_sync (
    .clk(spi_clk),
    .rst_n(rst_n),
    .d(resp_toggle),
    .q(resp_sync)
  );

  // Shift in
  assign rx_word = {rx_shift, spi_mosi};
  assign command_ok = rx_word[7:5] == 3'd0 && rx_word[3:1] == 3'b001;

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      count <= 6'd0;
      rx_shift <= 31'd0;
      active <= 1'b0;
      is_mem <= 1'b0;
      is_read <= 1'b0;
      addr <= 12'd0;
    end else begin
      rx_shift <= rx_word[30:0];
      if (count == 6'd55 && !is_read) begin
        count <= 6'd24;
      end else if (count != 6'd63) begin
        count <= count + 6'd1;
      end
      if (count == 6'd7) begin
        active <= armed_spi && command_ok;
        is_mem <= rx_word[4];
        is_read <= rx_word[0];
      end
      if (count == 6'd23) begin
        addr <= rx_word[11:0];
      end else if (count == 6'd55 && !is_read) begin
        addr <= addr + 12'd1;
      end
    end
  end

  // Post requests. These registers keep their value through the frame reset until reg_file has taken them.
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      req_mem <= 1'b0;
      req_addr <= 12'd0;
      req_wdata <= 32'd0;
      due_toggle <= 1'b0;
    end else if (active) begin
      if (is_read && count == 6'd23) begin
        req_toggle <= !req_toggle;
        req_write <= 1'b0;
        req_mem <= is_mem;
        req_addr <= rx_word[11:0];
      end
      if (!is_read && count == 6'd55) begin
        req_toggle <= !req_toggle;
        req_write <= 1'b1;
        req_mem <= is_mem;
        req_addr <= addr;
        req_wdata <= rx_word;
      end
      if (is_read && count == 6'd27) begin
        due_toggle <= !due_toggle;
      end
    end
  end

  // Transmit after the dummy byte
  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      tx_shift <= 32'd0;
    end else if (active && is_read && count == 6'd31 && resp_sync == due_toggle) begin
      tx_shift <= resp_data;
    end else begin
      tx_shift <= {tx_shift[30:0], 1'b0};
    end
  end

  always_ff @(negedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      spi_miso <= 1'b0;
    end else begin
      spi_miso <= tx_shift[31];
    end
  end

endmodule
