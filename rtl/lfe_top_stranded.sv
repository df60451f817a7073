module lfe_top_stranded
  import lfe_pkg::*;
(
  input  logic                clk,
  input  logic [NUM_DEST-1:0] stranded_in,
  output logic [NUM_DEST-1:0] stranded,
  output logic                stranded_any,
  output logic [7:0]          stranded_count
);

  localparam int QUARTER = NUM_DEST / 4;

  logic [5:0] quarter_count [4];
  logic [5:0] quarter_sum [4];

  always_ff @(posedge clk) begin
    stranded <= stranded_in;
  end

  always_ff @(posedge clk) begin
    stranded_any <= |stranded;
  end

  // count in two stages
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quarter_sum[q] = '0;
      for (int i = 0; i < QUARTER; i++) begin
        quarter_sum[q] = quarter_sum[q] + 6'(stranded[q*QUARTER + i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    quarter_count <= quarter_sum;
  end

  always_ff @(posedge clk) begin
    stranded_count <= 8'(quarter_count[0]) + 8'(quarter_count[1]) + 8'(quarter_count[2]) + 8'(quarter_count[3]);
  end

endmodule
