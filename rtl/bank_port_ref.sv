// Reference bank port

module bank_port_ref #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] lane_addr,
  input  logic [7:0]  lane_bank,
  input  logic [3:0]  lane_valid,
  input  logic        word_valid,
  input  logic        word_write,
  input  logic [2:0]  word_bank,
  input  logic [7:0]  word_addr,
  input  logic [15:0] word_wdata,
  input  logic        probe,

  output logic        sram_en,
  output logic        sram_we,
  output logic [7:0]  sram_addr,
  output logic [15:0] sram_wdata,
  input  logic [15:0] sram_rdata,

  output logic [15:0] read_data,
  output logic        read_valid,
  output logic        read_probe
);

  logic       word_selected;
  logic [3:0] lane_selected;
  logic [7:0] lane_address;
  logic       request_probe;
  logic       stage_valid;
  logic       stage_probe;

  assign word_selected = word_valid && word_bank == {1'b0, BANK};

  // Pick the lane whose bank select names this bank
  always_comb begin
    lane_address = 8'd0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_selected[lane] = lane_valid[lane] && lane_bank[2 * lane +: 2] == BANK;
      if (lane_selected[lane]) begin
        lane_address = lane_address | lane_addr[8 * lane +: 8];
      end
    end
  end

  // Request register at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_en <= 1'b0;
      sram_we <= 1'b0;
      sram_addr <= 8'd0;
      sram_wdata <= 16'd0;
      request_probe <= 1'b0;
    end else begin
      sram_en <= word_selected || |lane_selected;
      sram_we <= word_selected && word_write;
      sram_addr <= word_selected ? word_addr : lane_address;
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
      read_data <= 16'd0;
      read_valid <= 1'b0;
      read_probe <= 1'b0;
    end else begin
      read_data <= sram_rdata;
      read_valid <= stage_valid;
      read_probe <= stage_probe;
    end
  end

endmodule
