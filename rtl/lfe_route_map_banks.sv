module lfe_route_map_banks
  import lfe_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // map requests, planner and table never at once
  input  logic                                plan_map_ce,
  input  logic                                plan_map_we,
  input  logic [7:0]                          plan_map_addr,
  input  logic [NUM_DEST-1:0]                 plan_map_wdata,
  input  logic                                table_map_ce,
  input  logic                                table_map_we,
  input  logic [7:0]                          table_map_addr,
  input  logic [NUM_DEST-1:0]                 table_map_wdata,

  // reachability requests, the planner only reads
  input  logic                                plan_reach_ce,
  input  logic [6:0]                          plan_reach_addr,
  input  logic [REACH_BANKS-1:0]              table_reach_ce,
  input  logic                                table_reach_we,
  input  logic [6:0]                          table_reach_addr,
  input  logic [REACH_LINKS-1:0]              table_reach_wdata,

  // bank pins
  output logic                                map_ce,
  output logic                                map_we,
  output logic [7:0]                          map_addr,
  output logic [NUM_DEST-1:0]                 map_wdata,
  input  logic [NUM_DEST-1:0]                 map_rdout,
  output logic [REACH_BANKS-1:0]              reach_ce,
  output logic                                reach_we,
  output logic [6:0]                          reach_addr,
  output logic [REACH_LINKS-1:0]              reach_wdata,
  input  logic [NUM_LINKS-1:0]                reach_rdout,

  // read data registers
  output logic [NUM_DEST-1:0]                 map_rdata,
  output logic                                map_rdata_new,
  output logic [NUM_LINKS-1:0]                reach_rdata
);

  logic                   table_reach;

  logic                   map_ce_q;
  logic                   map_we_q;
  logic [7:0]             map_addr_q;
  logic [NUM_DEST-1:0]    map_wdata_q;
  logic                   map_read_q;

  logic [REACH_BANKS-1:0] reach_ce_q;
  logic                   reach_we_q;
  logic [6:0]             reach_addr_q;
  logic [REACH_LINKS-1:0] reach_wdata_q;
  logic [REACH_BANKS-1:0] reach_read_q;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(plan_map_ce && table_map_ce));
      assert (!(plan_reach_ce && table_reach));
    end
  end

  // map pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_ce_q <= 1'b0;
      map_we_q <= 1'b0;
    end else begin
      map_ce_q <= plan_map_ce | table_map_ce;
      map_we_q <= table_map_ce ? table_map_we : plan_map_we;
    end
  end

  always_ff @(posedge clk) begin
    map_addr_q <= table_map_ce ? table_map_addr : plan_map_addr;
  end

  logic map_write;
  logic map_wdata_gclk;

  assign map_write = (plan_map_ce & plan_map_we) | (table_map_ce & table_map_we);

  lfe_clock_gate u_map_wdata_gate (
    .clk         (clk),
    .enable      (map_write),
    .test_enable (scan_en),
    .gclk        (map_wdata_gclk)
  );

  always_ff @(posedge map_wdata_gclk) begin
    map_wdata_q <= table_map_ce ? table_map_wdata : plan_map_wdata;
  end

  assign map_ce = map_ce_q;
  assign map_we = map_we_q;
  assign map_addr = map_addr_q;
  assign map_wdata = map_wdata_q;

  // map read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_read_q <= 1'b0;
      map_rdata_new <= 1'b0;
    end else begin
      map_read_q <= map_ce_q & ~map_we_q;
      map_rdata_new <= map_read_q;
    end
  end

  logic map_rdata_gclk;

  lfe_clock_gate u_map_rdata_gate (
    .clk         (clk),
    .enable      (map_read_q),
    .test_enable (scan_en),
    .gclk        (map_rdata_gclk)
  );

  always_ff @(posedge map_rdata_gclk) begin
    map_rdata <= map_rdout;
  end

  // reachability pin registers, shared by the three banks
  assign table_reach = |table_reach_ce;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reach_ce_q <= '0;
      reach_we_q <= 1'b0;
    end else begin
      reach_ce_q <= table_reach_ce | {REACH_BANKS{plan_reach_ce}};
      reach_we_q <= table_reach & table_reach_we;
    end
  end

  always_ff @(posedge clk) begin
    reach_addr_q <= table_reach ? table_reach_addr : plan_reach_addr;
  end

  logic reach_write;
  logic reach_wdata_gclk;

  assign reach_write = table_reach & table_reach_we;

  lfe_clock_gate u_reach_wdata_gate (
    .clk         (clk),
    .enable      (reach_write),
    .test_enable (scan_en),
    .gclk        (reach_wdata_gclk)
  );

  always_ff @(posedge reach_wdata_gclk) begin
    reach_wdata_q <= table_reach_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reach_read_q <= '0;
    end else begin
      reach_read_q <= reach_ce_q & ~{REACH_BANKS{reach_we_q}};
    end
  end

  assign reach_ce = reach_ce_q;
  assign reach_we = reach_we_q;
  assign reach_addr = reach_addr_q;
  assign reach_wdata = reach_wdata_q;

  // one read data register per bank
  for (genvar b = 0; b < REACH_BANKS; b++) begin : g_reach
    logic                   gclk;
    logic [REACH_LINKS-1:0] rdata_q;

    lfe_clock_gate u_rdata_gate (
      .clk         (clk),
      .enable      (reach_read_q[b]),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      rdata_q <= reach_rdout[REACH_LINKS*b +: REACH_LINKS];
    end

    assign reach_rdata[REACH_LINKS*b +: REACH_LINKS] = rdata_q;
  end

endmodule
