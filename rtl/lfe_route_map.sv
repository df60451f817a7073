module lfe_route_map
  import lfe_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // scan
  input  logic                              scan_en,
  input  logic [ROUTE_MAP_SCAN_CHAINS-1:0]  scan_in,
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
  output logic                              plan_valid,
  output logic [NUM_GROUPS*LINK_W-1:0]      plan_group_link,
  output logic [NUM_GROUPS*NUM_DEST-1:0]    plan_group_mask,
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

endmodule
