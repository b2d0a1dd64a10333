// Word bank port

module bank_port_word #(
  parameter logic [2:0] BANK = 3'd7
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic        word_write,
  input  logic [2:0]  word_bank,
  input  logic [7:0]  word_addr,
  input  logic [31:0] word_wdata,
  input  logic        probe,

  output logic        sram_en,
  output logic        sram_we,
  output logic [7:0]  sram_addr,
  output logic [31:0] sram_wdata,
  input  logic [31:0] sram_rdata,

  output logic [31:0] read_data,
  output logic        read_valid,
  output logic        read_probe
);

  logic selected;
  logic request_probe;
  logic stage_valid;
  logic stage_probe;

  assign selected = word_valid && word_bank == BANK;

  // Request register at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_en <= 1'b0;
      sram_we <= 1'b0;
      sram_addr <= 8'd0;
      sram_wdata <= 32'd0;
      request_probe <= 1'b0;
    end else begin
      sram_en <= selected;
      sram_we <= selected && word_write;
      sram_addr <= word_addr;
      sram_wdata <= word_wdata;
      request_probe <= probe;
    end
  end

  // Valid and probe bits beside the macro's address register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_probe <= 1'b0;
    end else begin
      stage_valid <= sram_en && !sram_we;
      stage_probe <= request_probe;
    end
  end

  // Capture register at the data pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 32'd0;
      read_valid <= 1'b0;
      read_probe <= 1'b0;
    end else begin
      read_data <= sram_rdata;
      read_valid <= stage_valid;
      read_probe <= stage_probe;
    end
  end

endmodule
