module lfe_slice_dequeue
  import lfe_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,

  input  logic                               issue,
  input  logic [CELL_W-1:0]                  issue_cell,
  input  logic [NUM_DEST-1:0]                issue_mask,
  input  logic [NUM_BANKS-1:0][NUM_DEST-1:0] bank_rdata,

  output logic                               read_valid,
  output logic [CELL_W-1:0]                  read_cell,
  output logic                               data_valid,
  output logic [CELL_W-1:0]                  data_cell,
  output logic                               wb_valid,
  output logic [CELL_W-1:0]                  wb_cell,
  output logic [NUM_DEST-1:0]                wb_data
);

  logic [NUM_DEST-1:0] read_mask;
  logic [NUM_DEST-1:0] deq_mask;
  logic read_gclk;
  logic data_gclk;
  logic w_gclk;
  logic [NUM_DEST-1:0] w_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      data_valid <= 1'b0;
      wb_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      data_valid <= read_valid;
      wb_valid <= data_valid;
    end
  end

  // read at the bank pins
  lfe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gclk        (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    read_cell <= issue_cell;
    read_mask <= issue_mask;
  end

  // read data arriving
  lfe_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gclk        (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    data_cell <= read_cell;
    deq_mask <= read_mask;
  end

  // W holds the residue less the dequeue's mask
  lfe_clock_gate u_w_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gclk        (w_gclk)
  );

  always_ff @(posedge w_gclk) begin
    wb_cell <= data_cell;
    w_mask <= bank_rdata[data_cell[1:0]] & ~deq_mask;
  end

  assign wb_data = w_mask;

endmodule
