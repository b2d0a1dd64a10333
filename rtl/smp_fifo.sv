// Sample FIFO, 8 words

module smp_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic [12:0] wr_data,
  output logic        wr_lost_toggle,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_pop,
  output logic [12:0] rd_data,
  output logic        rd_empty
);

  logic [12:0] words [8];
  logic [3:0] wr_bin;
  logic [3:0] wr_bin_next;
  logic [3:0] wr_gray;
  logic [3:0] wr_gray_sync;
  logic [3:0] rd_bin;
  logic [3:0] rd_bin_next;
  logic [3:0] rd_gray;
  logic [3:0] rd_gray_sync;
  logic wr_full;

  // Write one word per wr_clk cycle
  assign wr_full = wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]};
  assign wr_bin_next = wr_bin + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= 4'd0;
      wr_gray <= 4'd0;
      wr_lost_toggle <= 1'b0;
    end else if (wr_full) begin
      wr_lost_toggle <= !wr_lost_toggle;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_full) begin
      words[wr_bin[2:0]] <= wr_data;
    end
  end

  // Pass the Gray pointers across
  for (genvar i = 0; i < 4; i++) begin : gen_sync
    sync_2ff #(
      .RESET_VALUE(1'b0)
    ) u_wr_sync (
      .clk(rd_clk),
      .rst_n(rd_rst_n),
      .d(wr_gray[i]),
      .q(wr_gray_sync[i])
    );

    sync_2ff #(
      .RESET_VALUE(1'b0)
    ) u_rd_sync (
      .clk(wr_clk),
      .rst_n(wr_rst_n),
      .d(rd_gray[i]),
      .q(rd_gray_sync[i])
    );
  end

  // Pop on request
  assign rd_empty = rd_gray == wr_gray_sync;
  assign rd_data = words[rd_bin[2:0]];
  assign rd_bin_next = rd_bin + 4'd1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= 4'd0;
      rd_gray <= 4'd0;
    end else if (rd_pop) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
