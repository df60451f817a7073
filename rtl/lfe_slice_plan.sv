module lfe_slice_plan
  import lfe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  input  logic                                 plan_write,
  input  logic [GROUP_W-1:0]                   plan_write_group,
  input  logic [LINK_W-1:0]                    plan_write_link,
  input  logic [NUM_DEST-1:0]                  plan_write_mask,
  input  logic                                 plan_load,
  input  logic                                 plan_close,

  output logic [NUM_GROUPS-1:0][LINK_W-1:0]    group_link,
  output logic [NUM_GROUPS-1:0][NUM_DEST-1:0]  group_mask,
  output logic [NUM_DEST-1:0]                  moved_set,
  output logic                                 window_open
);

  // group registers, written one beat at a time
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
    logic                group_gclk;
    logic [LINK_W-1:0]   link;
    logic [NUM_DEST-1:0] mask;

    lfe_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (plan_write && (plan_write_group == GROUP_W'(g))),
      .test_enable (scan_en),
      .gclk        (group_gclk)
    );

    always_ff @(posedge group_gclk) begin
      link <= plan_write_link;
      mask <= plan_write_mask;
    end

    assign group_link[g] = link;
    assign group_mask[g] = mask;
  end

  // F from the group registers, which are settled by plan_load
  logic [NUM_DEST-1:0] group_union;
  logic plan_gclk;

  always_comb begin
    group_union = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      group_union = group_union | group_mask[g];
    end
  end

  lfe_clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (plan_load),
    .test_enable (scan_en),
    .gclk        (plan_gclk)
  );

  always_ff @(posedge plan_gclk) begin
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
