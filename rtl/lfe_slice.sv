module lfe_slice
  import lfe_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // scan
  input  logic                              scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0]      scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]      scan_out,

  // enqueue from the queue manager
  input  logic                              enq_valid,
  output logic                              enq_ready,
  input  logic [CELL_W-1:0]                 enq_cell,
  input  logic [NUM_DEST-1:0]               enq_mask,

  // dequeue from the queue manager
  input  logic                              deq_valid,
  output logic                              deq_ready,
  input  logic [CELL_W-1:0]                 deq_cell,
  input  logic [NUM_DEST-1:0]               deq_mask,

  // return copies to the queue manager
  output logic                              ret_valid,
  input  logic                              ret_ready,
  output logic [CELL_W-1:0]                 ret_cell,
  output logic [LINK_W-1:0]                 ret_link,
  output logic [NUM_DEST-1:0]               ret_mask,

  // plan from the top
  input  logic                              plan_load,
  input  logic [NUM_GROUPS*LINK_W-1:0]      plan_group_link,
  input  logic [NUM_GROUPS*NUM_DEST-1:0]    plan_group_mask,
  input  logic                              route_hold,
  input  logic                              plan_close,

  // status to the top
  output logic                              init_done,
  output logic                              sweep_done,
  output logic                              enq_quiet,
  output logic                              drained
);

endmodule
