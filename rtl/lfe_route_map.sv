module lfe_route_map
  import lfe_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // scan
  input  logic                              scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ROUTE_MAP_SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ROUTE_MAP_SCAN_CHAINS-1:0]  scan_out,

  // load stream, registered by the top
  input  logic                              load_valid,
  input  logic [LOAD_GROUP_W-1:0]           load_group,
  input  logic [LINKS_PER_LOAD_GROUP*BUCKET_W-1:0] load_bucket,

  // link state from the top
  input  logic [NUM_LINKS-1:0]              link_up,

  // plan request and result
  input  logic                              plan_start,
  input  logic [NUM_LINKS-1:0]              plan_links,
  input  logic                              plan_replan,
  output logic                              plan_beat,
  output logic [GROUP_W-1:0]                plan_beat_group,
  output logic [LINK_W-1:0]                 plan_beat_link,
  output logic [NUM_DEST-1:0]               plan_beat_mask,
  output logic                              plan_valid,
  output logic                              plan_more,
  output logic [NUM_DEST-1:0]               stranded,

  // table port from the AHB slave
  input  logic                              tbl_valid,
  input  logic                              tbl_write,
  input  logic                              tbl_region,
  input  logic [TABLE_ROW_W-1:0]            tbl_row,
  input  logic [TABLE_WORD_W-1:0]           tbl_word,
  input  logic [31:0]                       tbl_wdata,
  output logic                              tbl_done,
  output logic [31:0]                       tbl_rdata
);

  logic rst_n_q;

  // reset from the top, registered once before it fans out
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // chains are stitched after placement
  assign scan_out = '0;

  // loads and usable links
  logic [NUM_LINKS*BUCKET_W-1:0] bucket;
  logic [NUM_LINKS-1:0]          up;

  lfe_route_map_loads u_loads (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .load_valid  (load_valid),
    .load_group  (load_group),
    .load_bucket (load_bucket),
    .plan_start  (plan_start),
    .plan_links  (plan_links),
    .link_up     (link_up),
    .bucket      (bucket),
    .up          (up)
  );

  // planner
  logic                  planner_idle;
  logic                  table_busy;
  logic                  plan_map_ce;
  logic                  plan_map_we;
  logic [7:0]            plan_map_addr;
  logic [NUM_DEST-1:0]   plan_map_wdata;
  logic                  plan_reach_ce;
  logic [6:0]            plan_reach_addr;
  logic [NUM_DEST-1:0]   map_rdata;
  logic                  map_rdata_new;
  logic [NUM_LINKS-1:0]  reach_rdata;
  logic                  select_enable;
  logic                  select_valid;
  logic [6:0]            select_dest;
  logic [NUM_LINKS-1:0]  alternate;
  logic                  full;
  logic                  chosen_valid;
  logic [6:0]            chosen_dest;
  logic                  chosen_found;
  logic                  chosen_reachable;
  logic [LINK_W-1:0]     chosen_link;
  logic                  select_busy;

  lfe_route_map_planner u_planner (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .scan_en           (scan_en),
    .plan_start        (plan_start),
    .plan_links        (plan_links),
    .plan_replan       (plan_replan),
    .table_busy        (table_busy),
    .idle              (planner_idle),
    .map_ce            (plan_map_ce),
    .map_we            (plan_map_we),
    .map_addr          (plan_map_addr),
    .map_wdata         (plan_map_wdata),
    .map_rdata         (map_rdata),
    .map_rdata_new     (map_rdata_new),
    .reach_ce          (plan_reach_ce),
    .reach_addr        (plan_reach_addr),
    .select_enable     (select_enable),
    .select_valid      (select_valid),
    .select_dest       (select_dest),
    .alternate         (alternate),
    .full              (full),
    .chosen_valid      (chosen_valid),
    .chosen_dest       (chosen_dest),
    .chosen_found      (chosen_found),
    .chosen_reachable  (chosen_reachable),
    .chosen_link       (chosen_link),
    .select_busy       (select_busy),
    .plan_beat         (plan_beat),
    .plan_beat_group   (plan_beat_group),
    .plan_beat_link    (plan_beat_link),
    .plan_beat_mask    (plan_beat_mask),
    .plan_valid        (plan_valid),
    .plan_more         (plan_more),
    .stranded          (stranded)
  );

  // least-loaded link
  lfe_route_map_select u_select (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .enable         (select_enable),
    .in_valid       (select_valid),
    .in_dest        (select_dest),
    .reach          (reach_rdata),
    .up             (up),
    .alternate      (alternate),
    .full           (full),
    .bucket         (bucket),
    .out_valid      (chosen_valid),
    .out_dest       (chosen_dest),
    .out_found      (chosen_found),
    .out_reachable  (chosen_reachable),
    .out_link       (chosen_link),
    .busy           (select_busy)
  );

  // table port
  logic                   table_map_ce;
  logic                   table_map_we;
  logic [7:0]             table_map_addr;
  logic [NUM_DEST-1:0]    table_map_wdata;
  logic [REACH_BANKS-1:0] table_reach_ce;
  logic                   table_reach_we;
  logic [6:0]             table_reach_addr;
  logic [REACH_LINKS-1:0] table_reach_wdata;

  lfe_route_map_table u_table (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .tbl_valid    (tbl_valid),
    .tbl_write    (tbl_write),
    .tbl_region   (tbl_region),
    .tbl_row      (tbl_row),
    .tbl_word     (tbl_word),
    .tbl_wdata    (tbl_wdata),
    .tbl_done     (tbl_done),
    .tbl_rdata    (tbl_rdata),
    .planner_idle (planner_idle),
    .busy         (table_busy),
    .map_ce       (table_map_ce),
    .map_we       (table_map_we),
    .map_addr     (table_map_addr),
    .map_wdata    (table_map_wdata),
    .map_rdata    (map_rdata),
    .reach_ce     (table_reach_ce),
    .reach_we     (table_reach_we),
    .reach_addr   (table_reach_addr),
    .reach_wdata  (table_reach_wdata),
    .reach_rdata  (reach_rdata)
  );

  // bank pin and read data registers
  logic                   map_ce;
  logic                   map_we;
  logic [7:0]             map_addr;
  logic [NUM_DEST-1:0]    map_wdata;
  logic [NUM_DEST-1:0]    map_rdout;
  logic [REACH_BANKS-1:0] reach_ce;
  logic                   reach_we;
  logic [6:0]             reach_addr;
  logic [REACH_LINKS-1:0] reach_wdata;
  logic [NUM_LINKS-1:0]   reach_rdout;

  lfe_route_map_banks u_banks (
    .clk               (clk),
    .rst_n             (rst_n_q),
    .scan_en           (scan_en),
    .plan_map_ce       (plan_map_ce),
    .plan_map_we       (plan_map_we),
    .plan_map_addr     (plan_map_addr),
    .plan_map_wdata    (plan_map_wdata),
    .table_map_ce      (table_map_ce),
    .table_map_we      (table_map_we),
    .table_map_addr    (table_map_addr),
    .table_map_wdata   (table_map_wdata),
    .plan_reach_ce     (plan_reach_ce),
    .plan_reach_addr   (plan_reach_addr),
    .table_reach_ce    (table_reach_ce),
    .table_reach_we    (table_reach_we),
    .table_reach_addr  (table_reach_addr),
    .table_reach_wdata (table_reach_wdata),
    .map_ce            (map_ce),
    .map_we            (map_we),
    .map_addr          (map_addr),
    .map_wdata         (map_wdata),
    .map_rdout         (map_rdout),
    .reach_ce          (reach_ce),
    .reach_we          (reach_we),
    .reach_addr        (reach_addr),
    .reach_wdata       (reach_wdata),
    .reach_rdout       (reach_rdout),
    .map_rdata         (map_rdata),
    .map_rdata_new     (map_rdata_new),
    .reach_rdata       (reach_rdata)
  );

  // memories
  lfe_ram_256x128 u_map (
    .clk   (clk),
    .ce    (map_ce),
    .we    (map_we),
    .addr  (map_addr),
    .wdata (map_wdata),
    .rdata (map_rdout)
  );

  lfe_ram_128x64 u_reach0 (
    .clk   (clk),
    .ce    (reach_ce[0]),
    .we    (reach_we),
    .addr  (reach_addr),
    .wdata (reach_wdata),
    .rdata (reach_rdout[0 +: REACH_LINKS])
  );

  lfe_ram_128x64 u_reach1 (
    .clk   (clk),
    .ce    (reach_ce[1]),
    .we    (reach_we),
    .addr  (reach_addr),
    .wdata (reach_wdata),
    .rdata (reach_rdout[REACH_LINKS +: REACH_LINKS])
  );

  lfe_ram_128x64 u_reach2 (
    .clk   (clk),
    .ce    (reach_ce[2]),
    .we    (reach_we),
    .addr  (reach_addr),
    .wdata (reach_wdata),
    .rdata (reach_rdout[2*REACH_LINKS +: REACH_LINKS])
  );

endmodule
