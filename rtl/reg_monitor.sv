// Interval monitor

module reg_monitor #(
  parameter int TIME_WIDTH = 8,
  parameter int COUNT_WIDTH = 16,
  parameter bit KEEP_LEAST = 1'b1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic                   abort,
  input  logic                   start,
  input  logic                   stop,
  output logic [TIME_WIDTH-1:0]  least,
  output logic [TIME_WIDTH-1:0]  most,
  output logic [COUNT_WIDTH-1:0] count
);

  logic running;
  logic [TIME_WIDTH-1:0] elapsed;
  logic done;

  assign done = running && stop;

  // Time the interval from start to stop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      elapsed <= '0;
    end else begin
      running <= start || (running && !stop && !abort);
      if (start) begin
        elapsed <= TIME_WIDTH'(1);
      end else begin
        elapsed <= elapsed + TIME_WIDTH'(1);
      end
    end
  end

  // Keep the extremes and the number of intervals
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      most <= '0;
      count <= '0;
    end else if (clear) begin
      most <= '0;
      count <= '0;
    end else if (done) begin
      if (elapsed > most) begin
        most <= elapsed;
      end
      count <= count + COUNT_WIDTH'(1);
    end
  end

  if (KEEP_LEAST) begin : gen_least
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        least <= '1;
      end else if (clear) begin
        least <= '1;
      end else if (done && elapsed < least) begin
        least <= elapsed;
      end
    end
  end else begin : gen_no_least
    assign least = '0;
  end

endmodule
