`timescale 1ns / 1ps

module link_state_tb;

  import lfe_pkg::*;

  localparam realtime PERIOD = 0.942;
  localparam int DOWN_LINK = 7;
  localparam int UP_LINK = 9;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 8;
  localparam int VALID_FALL_CYCLES = 4;
  localparam int HOLD_CYCLES = 12;
  localparam int VALID_RISE_CYCLES = 20;
  localparam int CHECK_CYCLES = 40;
  localparam int FIRST_OFFSET = -2;
  localparam int LAST_OFFSET = 2;
  localparam realtime DISTANCES [3] = '{0.005, 0.120, 0.400};
  localparam int GROUPS = 3;
  localparam string GROUP_NAMES [GROUPS] = '{"link_up", "pending", "replan_wanted"};

  logic clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic enable = 1'b0;
  logic start = 1'b0;

  // the capture registers on ref_clk, driven between clk edges
  logic [NUM_LINKS-1:0] link_down_q = '0;
  logic capture_valid = 1'b0;

  // two copies of the block, the reference reset falling before edge k in one and after it in the other
  logic early_ref_rst_n = 1'b0;
  logic late_ref_rst_n = 1'b0;
  logic [NUM_LINKS-1:0] early_link_up;
  logic [NUM_LINKS-1:0] early_pending;
  logic early_replan_wanted;
  logic [NUM_LINKS-1:0] late_link_up;
  logic [NUM_LINKS-1:0] late_pending;
  logic late_replan_wanted;

  lfe_top_link_state u_early (
    .clk           (clk),
    .rst_n         (rst_n),
    .ref_rst_n     (early_ref_rst_n),
    .test_mode     (test_mode),
    .link_down_q   (link_down_q),
    .capture_valid (capture_valid),
    .enable        (enable),
    .start         (start),
    .link_up       (early_link_up),
    .pending       (early_pending),
    .replan_wanted (early_replan_wanted)
  );

  lfe_top_link_state u_late (
    .clk           (clk),
    .rst_n         (rst_n),
    .ref_rst_n     (late_ref_rst_n),
    .test_mode     (test_mode),
    .link_down_q   (link_down_q),
    .capture_valid (capture_valid),
    .enable        (enable),
    .start         (start),
    .link_up       (late_link_up),
    .pending       (late_pending),
    .replan_wanted (late_replan_wanted)
  );

  int cases = 0;
  int failed = 0;
  logic [GROUPS-1:0] differed;

  function automatic string group_list(logic [GROUPS-1:0] groups);
    string text = "";
    for (int group = 0; group < GROUPS; group++) begin
      if (groups[group]) begin
        text = {text, text == "" ? "" : " ", GROUP_NAMES[group]};
      end
    end
    return text == "" ? "none" : text;
  endfunction

  // both copies from reset, ENABLE set, UP_LINK down and already planned
  task automatic bring_up();
    @(negedge clk);
    rst_n = 1'b0;
    early_ref_rst_n = 1'b0;
    late_ref_rst_n = 1'b0;
    capture_valid = 1'b0;
    enable = 1'b0;
    start = 1'b0;
    link_down_q = '0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    early_ref_rst_n = 1'b1;
    late_ref_rst_n = 1'b1;
    repeat (VALID_RISE_CYCLES) @(negedge clk);
    capture_valid = 1'b1;
    enable = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);

    link_down_q[UP_LINK] = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    @(negedge clk);
  endtask

  // A group named in seen_early takes the early copy's value in the late copy after edge k, as if
  // its flops had seen the assertion at k while the others saw it at k + 1. Released variables keep
  // the forced value, so this deposits it.
  task automatic deposit(logic [GROUPS-1:0] seen_early);
    if (seen_early[0]) force u_late.link_up = u_early.link_up;
    if (seen_early[1]) force u_late.pending = u_early.pending;
    if (seen_early[2]) force u_late.replan_wanted = u_early.replan_wanted;
    #0.010;
    if (seen_early[0]) release u_late.link_up;
    if (seen_early[1]) release u_late.pending;
    if (seen_early[2]) release u_late.replan_wanted;
  endtask

  // edge k is the edge_offset-th edge after the one at which the new levels are first registered
  task automatic run_case(int edge_offset, realtime distance, logic [GROUPS-1:0] seen_early);
    logic [NUM_LINKS-1:0] expected_link_up;
    logic [NUM_LINKS-1:0] expected_pending;
    int edge_k;

    bring_up();
    cases++;
    if (early_link_up !== ~(NUM_LINKS'(1) << UP_LINK) || early_pending !== '0 || early_replan_wanted !== 1'b0
        || late_link_up !== early_link_up || late_pending !== early_pending || late_replan_wanted !== early_replan_wanted) begin
      failed++;
      $error("offset %0d, %0.0f ps, early %s: set-up state wrong", edge_offset, distance * 1000.0, group_list(seen_early));
      return;
    end

    // the level synchronizer takes the new levels at the next edge, so the state registers first see them two edges later
    link_down_q[DOWN_LINK] = 1'b1;
    link_down_q[UP_LINK] = 1'b0;
    edge_k = 3 + edge_offset;
    #(PERIOD / 2 + (edge_k - 1) * PERIOD - distance);
    early_ref_rst_n = 1'b0;
    #(2 * distance);
    late_ref_rst_n = 1'b0;
    @(negedge clk);
    differed = {early_replan_wanted !== late_replan_wanted, early_pending !== late_pending, early_link_up !== late_link_up};
    deposit(seen_early);

    // reference side in reset, then the first capture after the release
    repeat (VALID_FALL_CYCLES) @(negedge clk);
    capture_valid = 1'b0;
    repeat (HOLD_CYCLES) @(negedge clk);
    early_ref_rst_n = 1'b1;
    late_ref_rst_n = 1'b1;
    repeat (VALID_RISE_CYCLES) @(negedge clk);
    capture_valid = 1'b1;
    repeat (CHECK_CYCLES) @(negedge clk);

    expected_link_up = ~(NUM_LINKS'(1) << DOWN_LINK);
    expected_pending = NUM_LINKS'(1) << DOWN_LINK;
    if (late_link_up !== expected_link_up || late_pending !== expected_pending || late_replan_wanted !== 1'b1) begin
      failed++;
      $error("offset %0d, %0.0f ps, early %s: link_up[%0d]=%b pending[%0d]=%b link_up[%0d]=%b replan_wanted=%b",
             edge_offset, distance * 1000.0, group_list(seen_early), DOWN_LINK, late_link_up[DOWN_LINK],
             DOWN_LINK, late_pending[DOWN_LINK], UP_LINK, late_link_up[UP_LINK], late_replan_wanted);
    end
  endtask

  // watchdog
  initial begin
    #200us;
    $fatal(1, "link state: no verdict after 200 us");
  end

  initial begin
    int offset_failed;
    logic [GROUPS-1:0] offset_differed;

    for (int edge_offset = FIRST_OFFSET; edge_offset <= LAST_OFFSET; edge_offset++) begin
      offset_failed = failed;
      offset_differed = '0;
      foreach (DISTANCES[distance]) begin
        for (int seen_early = 0; seen_early < 2 ** GROUPS; seen_early++) begin
          run_case(edge_offset, DISTANCES[distance], GROUPS'(seen_early));
          offset_differed |= differed;
        end
      end
      $display("offset %0d: copies differ after edge k in %s, %0d of %0d cases failed", edge_offset,
               group_list(offset_differed), failed - offset_failed, $size(DISTANCES) * 2 ** GROUPS);
    end

    $display("link state: %0d cases, %0d failed", cases, failed);
    if (failed != 0) begin
      $fatal(1, "link state: a link edge was lost across a reference reset");
    end
    $finish;
  end

endmodule
