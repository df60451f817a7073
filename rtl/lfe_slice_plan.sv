module lfe_slice_plan
  import lfe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  input  logic                                 plan_load,
  input  logic                                 plan_close,
  input  logic [NUM_GROUPS*LINK_W-1:0]         plan_group_link,
  input  logic [NUM_GROUPS*NUM_DEST-1:0]       plan_group_mask,

  output logic [NUM_GROUPS-1:0][LINK_W-1:0]    group_link,
  output logic [NUM_GROUPS-1:0][NUM_DEST-1:0]  group_mask,
  output logic [NUM_DEST-1:0]                  moved_set,
  output logic                                 window_open
);

  logic [NUM_DEST-1:0] group_union;
  logic plan_gclk;

  always_comb begin
    group_union = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      group_union = group_union | plan_group_mask[g*NUM_DEST +: NUM_DEST];
    end
  end

  lfe_clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (plan_load),
    .test_enable (scan_en),
    .gclk        (plan_gclk)
  );

  always_ff @(posedge plan_gclk) begin
    group_link <= plan_group_link;
    group_mask <= plan_group_mask;
    moved_set <= group_union;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_open <= 1'b0;
    end else if (plan_load) begin
      window_open <= 1'b1;
    end else if (plan_close) begin
      window_open <= 1'b0;
    end
  end

endmodule
