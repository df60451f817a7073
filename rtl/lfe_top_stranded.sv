module lfe_top_stranded
  import lfe_pkg::*;
(
  input  logic                clk,
  input  logic [NUM_DEST-1:0] stranded_in,
  output logic [NUM_DEST-1:0] stranded,
  output logic                stranded_any,
  output logic [7:0]          stranded_count
);

  localparam int EIGHTH = NUM_DEST / 8;

  logic [4:0] eighth_count [8];
  logic [4:0] eighth_sum [8];
  logic [5:0] quarter_count [4];

  always_ff @(posedge clk) begin
    stranded <= stranded_in;
  end

  always_ff @(posedge clk) begin
    stranded_any <= |stranded;
  end

  // count in three stages
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      eighth_sum[e] = '0;
      for (int i = 0; i < EIGHTH; i++) begin
        eighth_sum[e] = eighth_sum[e] + 5'(stranded[e*EIGHTH + i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    eighth_count <= eighth_sum;
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      quarter_count[q] <= 6'(eighth_count[2*q]) + 6'(eighth_count[2*q + 1]);
    end
  end

  always_ff @(posedge clk) begin
    stranded_count <= 8'(quarter_count[0]) + 8'(quarter_count[1]) + 8'(quarter_count[2]) + 8'(quarter_count[3]);
  end

endmodule
