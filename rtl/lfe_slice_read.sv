module lfe_slice_read
  import lfe_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,

  input  logic                               sw_valid,
  input  logic [CELL_W-1:0]                  sw_cell,
  input  logic                               sw_sweep,
  input  logic [NUM_BANKS-1:0][NUM_DEST-1:0] bank_rdata,

  input  logic                               deq_new,
  input  logic [CELL_W-1:0]                  deq_cell,

  output logic                               r_valid,
  output logic                               r_stale,
  output logic                               r_sweep,
  output logic [CELL_W-1:0]                  r_cell,
  output logic [NUM_DEST-1:0]                r_mask
);

  logic stale;
  logic r_gclk;

  // a dequeue of the cell reaching L while its read is in the macro
  assign stale = deq_new & (deq_cell == sw_cell);

  always_ff @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= sw_valid;
    end
  end

  lfe_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (sw_valid),
    .test_enable (scan_en),
    .gclk        (r_gclk)
  );

  always_ff @(posedge r_gclk) begin
    r_cell <= sw_cell;
    r_sweep <= sw_sweep;
    r_stale <= stale;
    r_mask <= bank_rdata[sw_cell[1:0]];
  end

endmodule
