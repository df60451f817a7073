module lfe_top_link_state
  import lfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ref_rst_n,
  input  logic                 test_mode,

  // from the ref_clk capture
  input  logic [NUM_LINKS-1:0] link_down_q,
  input  logic                 capture_valid,

  // control
  input  logic                 enable,
  input  logic                 start,

  // state
  output logic [NUM_LINKS-1:0] link_up,
  output logic [NUM_LINKS-1:0] pending,
  output logic                 replan_wanted
);

  logic [NUM_LINKS-1:0] level_down;
  logic                 valid_sync;
  logic                 ref_running;
  logic                 hold;
  logic [NUM_LINKS-1:0] went_down;
  logic [NUM_LINKS-1:0] came_up;
  logic                 enable_seen;
  logic [NUM_LINKS-1:0] enable_load;
  logic [NUM_LINKS-1:0] pending_kept;

  // crossings into clk
  lfe_sync #(
    .STAGES (2),
    .WIDTH  (NUM_LINKS)
  ) u_level_sync (
    .clk (clk),
    .d   (link_down_q),
    .q   (level_down)
  );

  lfe_sync #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_valid_sync (
    .clk (clk),
    .d   (capture_valid),
    .q   (valid_sync)
  );

  lfe_reset_sync u_ref_reset_sync (
    .clk       (clk),
    .rst_n_in  (ref_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ref_running)
  );

  // held levels and edges
  assign hold = !ref_running || !valid_sync;
  assign went_down = hold ? '0 : level_down & link_up;
  assign came_up = hold ? '0 : ~level_down & ~link_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_up <= '1;
    end else if (!hold) begin
      link_up <= ~level_down;
    end
  end

  // pending set
  assign enable_load = enable && !enable_seen ? ~link_up : '0;
  assign pending_kept = start ? '0 : pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_seen <= 1'b0;
    end else begin
      enable_seen <= enable;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !enable) begin
      pending <= '0;
    end else begin
      pending <= pending_kept | went_down | enable_load;
    end
  end

  // a link came up since the last plan
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replan_wanted <= 1'b0;
    end else if (|came_up) begin
      replan_wanted <= 1'b1;
    end else if (start) begin
      replan_wanted <= 1'b0;
    end
  end

endmodule
