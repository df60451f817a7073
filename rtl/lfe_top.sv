module lfe_top
  import lfe_pkg::*;
(
  // clocks and resets
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              ref_clk,
  input  logic                              ref_rst_n,

  // scan and test
  input  logic                              scan_en,
  input  logic                              test_mode,
  input  logic [SCAN_CHAINS-1:0]            scan_in,
  output logic [SCAN_CHAINS-1:0]            scan_out,

  // link-down inputs on ref_clk
  input  logic [NUM_LINKS-1:0]              link_down,

  // queue manager 0
  input  logic                              qm0_enq_valid,
  output logic                              qm0_enq_ready,
  input  logic [CELL_W-1:0]                 qm0_enq_cell,
  input  logic [NUM_DEST-1:0]               qm0_enq_mask,
  input  logic                              qm0_deq_valid,
  output logic                              qm0_deq_ready,
  input  logic [CELL_W-1:0]                 qm0_deq_cell,
  input  logic [NUM_DEST-1:0]               qm0_deq_mask,
  output logic                              qm0_ret_valid,
  input  logic                              qm0_ret_ready,
  output logic [CELL_W-1:0]                 qm0_ret_cell,
  output logic [LINK_W-1:0]                 qm0_ret_link,
  output logic [NUM_DEST-1:0]               qm0_ret_mask,

  // queue manager 1
  input  logic                              qm1_enq_valid,
  output logic                              qm1_enq_ready,
  input  logic [CELL_W-1:0]                 qm1_enq_cell,
  input  logic [NUM_DEST-1:0]               qm1_enq_mask,
  input  logic                              qm1_deq_valid,
  output logic                              qm1_deq_ready,
  input  logic [CELL_W-1:0]                 qm1_deq_cell,
  input  logic [NUM_DEST-1:0]               qm1_deq_mask,
  output logic                              qm1_ret_valid,
  input  logic                              qm1_ret_ready,
  output logic [CELL_W-1:0]                 qm1_ret_cell,
  output logic [LINK_W-1:0]                 qm1_ret_link,
  output logic [NUM_DEST-1:0]               qm1_ret_mask,

  // queue manager 2
  input  logic                              qm2_enq_valid,
  output logic                              qm2_enq_ready,
  input  logic [CELL_W-1:0]                 qm2_enq_cell,
  input  logic [NUM_DEST-1:0]               qm2_enq_mask,
  input  logic                              qm2_deq_valid,
  output logic                              qm2_deq_ready,
  input  logic [CELL_W-1:0]                 qm2_deq_cell,
  input  logic [NUM_DEST-1:0]               qm2_deq_mask,
  output logic                              qm2_ret_valid,
  input  logic                              qm2_ret_ready,
  output logic [CELL_W-1:0]                 qm2_ret_cell,
  output logic [LINK_W-1:0]                 qm2_ret_link,
  output logic [NUM_DEST-1:0]               qm2_ret_mask,

  // queue manager 3
  input  logic                              qm3_enq_valid,
  output logic                              qm3_enq_ready,
  input  logic [CELL_W-1:0]                 qm3_enq_cell,
  input  logic [NUM_DEST-1:0]               qm3_enq_mask,
  input  logic                              qm3_deq_valid,
  output logic                              qm3_deq_ready,
  input  logic [CELL_W-1:0]                 qm3_deq_cell,
  input  logic [NUM_DEST-1:0]               qm3_deq_mask,
  output logic                              qm3_ret_valid,
  input  logic                              qm3_ret_ready,
  output logic [CELL_W-1:0]                 qm3_ret_cell,
  output logic [LINK_W-1:0]                 qm3_ret_link,
  output logic [NUM_DEST-1:0]               qm3_ret_mask,

  // route update to the queue manager
  output logic                              qm_route_valid,
  input  logic                              qm_route_ready,
  output logic [LINK_W-1:0]                 qm_route_link,
  output logic [NUM_DEST-1:0]               qm_route_mask,

  // load stream
  input  logic                              load_valid,
  input  logic [LOAD_GROUP_W-1:0]           load_group,
  input  logic [LINKS_PER_LOAD_GROUP*BUCKET_W-1:0] load_bucket,

  // AHB-Lite slave
  input  logic                              ahb_hsel,
  input  logic [15:0]                       ahb_haddr,
  input  logic [1:0]                        ahb_htrans,
  input  logic                              ahb_hwrite,
  input  logic [2:0]                        ahb_hsize,
  input  logic [31:0]                       ahb_hwdata,
  input  logic                              ahb_hready,
  output logic                              ahb_hreadyout,
  output logic                              ahb_hresp,
  output logic [31:0]                       ahb_hrdata
);

endmodule
