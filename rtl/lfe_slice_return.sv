module lfe_slice_return
  import lfe_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                load,
  input  logic [CELL_W-1:0]   load_cell,
  input  logic [LINK_W-1:0]   load_link,
  input  logic [NUM_DEST-1:0] load_mask,

  input  logic                deq_accept,
  input  logic [CELL_W-1:0]   deq_in_cell,
  input  logic [NUM_DEST-1:0] deq_mask,

  output logic                ret_valid,
  input  logic                ret_ready,
  output logic [CELL_W-1:0]   ret_cell,
  output logic [LINK_W-1:0]   ret_link,
  output logic [NUM_DEST-1:0] ret_mask,

  output logic                free,
  output logic                busy
);

  logic held;
  logic held_next;
  logic withdraw;
  logic [CELL_W-1:0] cell_next;
  logic [NUM_DEST-1:0] mask_kept;
  logic [NUM_DEST-1:0] mask_next;
  logic o_gclk;

  // a copy of the cell of a dequeue in its L cycle is not offered and loses
  // the dequeue's destinations at the next edge. Both flags are registers,
  // so that ret_valid leaves a flop
  assign ret_valid = busy & ~withdraw;
  assign free = ~busy | (ret_ready & ~withdraw);

  assign held_next = load | (held & ~free);
  assign cell_next = load ? load_cell : ret_cell;
  assign mask_kept = withdraw ? ret_mask & ~deq_mask : ret_mask;
  assign mask_next = load ? load_mask : mask_kept;

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 1'b0;
      busy <= 1'b0;
      withdraw <= 1'b0;
    end else begin
      held <= held_next;
      busy <= load | (held & ~free & |mask_kept);
      withdraw <= deq_accept & (deq_in_cell == cell_next);
    end
  end

  lfe_clock_gate u_o_gate (
    .clk         (clk),
    .enable      (load | withdraw),
    .test_enable (scan_en),
    .gclk        (o_gclk)
  );

  always_ff @(posedge o_gclk) begin
    ret_cell <= cell_next;
    ret_mask <= mask_next;
    if (load) begin
      ret_link <= load_link;
    end
  end

endmodule
