module lfe_route_map_loads
  import lfe_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               load_valid,
  input  logic [LOAD_GROUP_W-1:0]            load_group,
  input  logic [LINKS_PER_LOAD_GROUP*BUCKET_W-1:0] load_bucket,

  input  logic                               plan_start,
  input  logic [NUM_LINKS-1:0]               plan_links,
  input  logic [NUM_LINKS-1:0]               link_up,

  output logic [NUM_LINKS*BUCKET_W-1:0]      bucket,
  output logic [NUM_LINKS-1:0]               up
);

  localparam int GROUP_BITS = LINKS_PER_LOAD_GROUP * BUCKET_W;
  localparam int BANK_LINKS = REACH_LINKS;

  logic                          load_valid_q;
  logic [LOAD_GROUP_W-1:0]       load_group_q;
  logic [GROUP_BITS-1:0]         load_bucket_q;
  logic [NUM_LINKS*BUCKET_W-1:0] live;

  // stream port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid_q <= 1'b0;
    end else begin
      load_valid_q <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_group_q <= load_group;
    load_bucket_q <= load_bucket;
  end

  // live buckets, one gated group of eight links per beat
  for (genvar g = 0; g < LOAD_GROUPS; g++) begin : g_group
    logic                  write;
    logic                  gclk;
    logic [GROUP_BITS-1:0] live_q;

    assign write = load_valid_q && (load_group_q == LOAD_GROUP_W'(g));

    lfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      live_q <= load_bucket_q;
    end

    assign live[GROUP_BITS*g +: GROUP_BITS] = live_q;
  end

  // buckets and usable links held for the whole plan
  for (genvar b = 0; b < REACH_BANKS; b++) begin : g_bank
    logic                           gclk;
    logic [BANK_LINKS*BUCKET_W-1:0] bucket_q;
    logic [BANK_LINKS-1:0]          up_q;

    lfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (plan_start),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      bucket_q <= live[BANK_LINKS*BUCKET_W*b +: BANK_LINKS*BUCKET_W];
      up_q <= link_up[BANK_LINKS*b +: BANK_LINKS] & ~plan_links[BANK_LINKS*b +: BANK_LINKS];
    end

    assign bucket[BANK_LINKS*BUCKET_W*b +: BANK_LINKS*BUCKET_W] = bucket_q;
    assign up[BANK_LINKS*b +: BANK_LINKS] = up_q;
  end

endmodule
