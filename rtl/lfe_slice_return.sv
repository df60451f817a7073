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

  input  logic                deq_new,
  input  logic [CELL_W-1:0]   deq_cell,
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
  logic withdraw;
  logic o_gclk;

  // a copy of the cell of a dequeue in its L cycle is not offered, and
  // loses the dequeue's destinations at the next edge
  assign withdraw = deq_new & (deq_cell == ret_cell);
  assign busy = held & |ret_mask;
  assign ret_valid = busy & ~withdraw;
  assign free = ~busy | (ret_ready & ~withdraw);

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 1'b0;
    end else begin
      held <= load | (held & ~free);
    end
  end

  lfe_clock_gate u_o_gate (
    .clk         (clk),
    .enable      (load | withdraw),
    .test_enable (scan_en),
    .gclk        (o_gclk)
  );

  always_ff @(posedge o_gclk) begin
    if (load) begin
      ret_cell <= load_cell;
      ret_link <= load_link;
      ret_mask <= load_mask;
    end else begin
      ret_mask <= ret_mask & ~deq_mask;
    end
  end

endmodule
