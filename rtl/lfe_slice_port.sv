module lfe_slice_port
  import lfe_pkg::*;
#(
  parameter bit CUT = 1'b0
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                open,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [CELL_W-1:0]   in_cell,
  input  logic [NUM_DEST-1:0] in_mask,
  input  logic [1:0]          in_ahead,
  output logic                accept,

  input  logic                issue,
  input  logic                other_issue,

  input  logic                cut_p,
  input  logic                cut_h,
  input  logic [NUM_DEST-1:0] cut_mask,

  output logic                p_valid,
  output logic                p_new,
  output logic                p_remain,
  output logic [CELL_W-1:0]   p_cell,
  output logic [NUM_DEST-1:0] p_mask,

  output logic                h_valid,
  output logic                h_remain,
  output logic [CELL_W-1:0]   h_cell,
  output logic [NUM_DEST-1:0] h_mask,

  output logic                head_valid,
  output logic [1:0]          head_ahead,
  output logic [CELL_W-1:0]   head_cell,
  output logic [NUM_DEST-1:0] head_mask
);

  logic p_leave;
  logic h_leave;
  logic p_to_h;
  logic [1:0] p_ahead;
  logic [1:0] h_ahead;
  logic [1:0] p_ahead_next;
  logic [1:0] h_ahead_next;
  logic p_gclk;
  logic h_gclk;
  logic p_load;
  logic h_load;

  // ready comes from registers only, so the hold register takes the
  // request in P when a new one arrives behind it
  assign in_ready = open & ~h_valid;
  assign accept = in_valid & in_ready;

  assign head_valid = h_valid | p_valid;
  assign head_ahead = h_valid ? h_ahead : p_ahead;
  assign head_cell = h_valid ? h_cell : p_cell;
  assign head_mask = h_valid ? h_mask : p_mask;

  assign h_leave = h_valid & issue;
  assign p_leave = p_valid & ~h_valid & issue;
  assign p_to_h = p_valid & ~p_leave & (~h_valid | issue);
  assign p_remain = p_valid & ~p_leave;
  assign h_remain = h_valid & ~h_leave;

  // requests of the other port that are older than this one and not yet issued
  assign p_ahead_next = p_ahead - 2'(other_issue & (p_ahead != '0));
  assign h_ahead_next = h_ahead - 2'(other_issue & (h_ahead != '0));

  always_ff @(posedge clk) begin
    if (reset) begin
      p_valid <= 1'b0;
      p_new <= 1'b0;
      p_ahead <= '0;
      h_valid <= 1'b0;
      h_ahead <= '0;
    end else begin
      p_valid <= accept | (p_valid & ~p_leave & ~p_to_h);
      p_new <= accept;
      p_ahead <= accept ? in_ahead : p_ahead_next;
      h_valid <= p_to_h | h_remain;
      h_ahead <= p_to_h ? p_ahead_next : h_ahead_next;
    end
  end

  // request registers
  lfe_clock_gate u_p_gate (
    .clk         (clk),
    .enable      (p_load),
    .test_enable (scan_en),
    .gclk        (p_gclk)
  );

  lfe_clock_gate u_h_gate (
    .clk         (clk),
    .enable      (h_load),
    .test_enable (scan_en),
    .gclk        (h_gclk)
  );

  // A younger dequeue of the same cell leaves its destinations in the waiting request's mask
  // instead of waiting behind it, so a dequeue never waits on a request that waits on the
  // return port.
  if (CUT) begin : g_cut
    logic [NUM_DEST-1:0] p_cut;
    logic [NUM_DEST-1:0] h_cut;

    assign p_cut = cut_p ? cut_mask : '0;
    assign h_cut = cut_h ? cut_mask : '0;
    assign p_load = accept | cut_p;
    assign h_load = p_to_h | cut_h;

    always_ff @(posedge p_gclk) begin
      if (accept) begin
        p_cell <= in_cell;
        p_mask <= in_mask;
      end else begin
        p_mask <= p_mask & ~p_cut;
      end
    end

    always_ff @(posedge h_gclk) begin
      if (p_to_h) begin
        h_cell <= p_cell;
        h_mask <= p_mask & ~p_cut;
      end else begin
        h_mask <= h_mask & ~h_cut;
      end
    end
  end else begin : g_plain
    assign p_load = accept;
    assign h_load = p_to_h;

    always_ff @(posedge p_gclk) begin
      p_cell <= in_cell;
      p_mask <= in_mask;
    end

    always_ff @(posedge h_gclk) begin
      h_cell <= p_cell;
      h_mask <= p_mask;
    end
  end

endmodule
