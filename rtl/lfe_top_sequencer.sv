module lfe_top_sequencer
  import lfe_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // fault state
  input  logic                           enable,
  input  logic [NUM_LINKS-1:0]           pending,
  input  logic                           replan_wanted,
  input  logic                           stranded_any,
  output logic                           start,
  output logic                           busy,
  output logic                           init_done_all,
  output logic [31:0]                    plan_count,

  // route map unit
  output logic                           plan_start,
  output logic [NUM_LINKS-1:0]           plan_links,
  output logic                           plan_replan,
  input  logic                           plan_beat,
  input  logic [GROUP_W-1:0]             plan_beat_group,
  input  logic [LINK_W-1:0]              plan_beat_link,
  input  logic [NUM_DEST-1:0]            plan_beat_mask,
  input  logic                           plan_valid,
  input  logic                           plan_more,

  // slices
  output logic                           plan_write,
  output logic [GROUP_W-1:0]             plan_write_group,
  output logic [LINK_W-1:0]              plan_write_link,
  output logic [NUM_DEST-1:0]            plan_write_mask,
  output logic                           plan_load,
  output logic                           route_hold,
  output logic                           plan_close,
  input  logic [NUM_SLICES-1:0]          init_done,
  input  logic [NUM_SLICES-1:0]          sweep_done,
  input  logic [NUM_SLICES-1:0]          enq_quiet,
  input  logic [NUM_SLICES-1:0]          drained,

  // route port
  output logic                           route_valid,
  input  logic                           route_ready,
  output logic [LINK_W-1:0]              route_link,
  output logic [NUM_DEST-1:0]            route_mask
);

  typedef enum logic [2:0] {
    IDLE,
    BUILD,
    CHECK,
    SWEEP,
    QUIET,
    ROUTE,
    DRAIN
  } state_t;

  // status round trip through the port registers at both ends
  localparam logic [3:0] SETTLE_CYCLES = 4'd8;

  state_t                  state;
  logic [3:0]              settle_count;
  logic                    settled;
  logic                    plan_valid_q;
  logic                    plan_more_q;
  logic                    more_wanted;
  logic [NUM_SLICES-1:0]   init_done_q;
  logic [NUM_SLICES-1:0]   sweep_done_q;
  logic [NUM_SLICES-1:0]   enq_quiet_q;
  logic [NUM_SLICES-1:0]   drained_q;
  logic                    plan_empty;
  logic                    swept;
  logic                    quiet;
  logic                    idle_again;
  logic                    complete;
  logic                    completed;
  logic [15:0]             plan_count_low;
  logic [15:0]             plan_count_high;
  logic                    plan_count_low_full;
  logic [GROUP_W-1:0]      route_beat;
  logic [NUM_GROUPS-1:1]   group_used;
  logic [NUM_GROUPS-1:0]   group_follows;
  logic                    route_accept;
  logic                    last_beat;
  logic                    route_load;
  logic [GROUP_W-1:0]      route_group;
  logic                    links_clk;
  logic                    write_clk;
  logic                    route_clk;
  logic [LINK_W-1:0]       group_link [NUM_GROUPS];
  logic [NUM_DEST-1:0]     group_mask [NUM_GROUPS];

  // partition status registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid_q <= 1'b0;
      init_done_q <= '0;
      sweep_done_q <= '0;
      enq_quiet_q <= '0;
      drained_q <= '0;
    end else begin
      plan_valid_q <= plan_valid;
      init_done_q <= init_done;
      sweep_done_q <= sweep_done;
      enq_quiet_q <= enq_quiet;
      drained_q <= drained;
    end
  end

  always_ff @(posedge clk) begin
    plan_more_q <= plan_more;
  end

  assign init_done_all = &init_done_q;
  assign busy = state != IDLE || completed;

  // step conditions
  assign settled = settle_count == 4'd0;
  assign start = state == IDLE && enable && init_done_all && (|pending || (replan_wanted && stranded_any) || more_wanted);
  assign plan_empty = ~|group_mask[0];
  assign swept = state == SWEEP && settled && &sweep_done_q;
  assign quiet = state == QUIET && settled && &enq_quiet_q;
  assign idle_again = state == DRAIN && settled && &drained_q;
  assign complete = idle_again || (state == CHECK && plan_empty);

  // used groups are packed from group 0, so the last beat is the one before the first unused group
  assign group_follows = {1'b0, group_used};
  assign route_accept = route_valid && route_ready;
  assign last_beat = !group_follows[route_beat];
  assign route_load = quiet || (state == ROUTE && route_accept && !last_beat);
  assign route_group = state == ROUTE ? route_beat + 1'b1 : '0;

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      plan_start <= 1'b0;
      plan_replan <= 1'b0;
      plan_load <= 1'b0;
      route_hold <= 1'b0;
      plan_close <= 1'b0;
      route_valid <= 1'b0;
      more_wanted <= 1'b0;
      settle_count <= '0;
      route_beat <= '0;
    end else begin
      plan_start <= start;
      plan_load <= 1'b0;
      plan_close <= 1'b0;
      if (!settled) begin
        settle_count <= settle_count - 1'b1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            plan_replan <= replan_wanted && stranded_any;
            more_wanted <= 1'b0;
            state <= BUILD;
          end
        end
        BUILD: begin
          if (plan_valid_q) begin
            more_wanted <= plan_more_q;
            state <= CHECK;
          end
        end
        CHECK: begin
          if (plan_empty) begin
            state <= IDLE;
          end else begin
            plan_load <= 1'b1;
            settle_count <= SETTLE_CYCLES;
            state <= SWEEP;
          end
        end
        SWEEP: begin
          if (swept) begin
            route_hold <= 1'b1;
            settle_count <= SETTLE_CYCLES;
            state <= QUIET;
          end
        end
        QUIET: begin
          if (quiet) begin
            route_valid <= 1'b1;
            route_beat <= '0;
            state <= ROUTE;
          end
        end
        ROUTE: begin
          if (route_accept && last_beat) begin
            route_valid <= 1'b0;
            route_hold <= 1'b0;
            plan_close <= 1'b1;
            settle_count <= SETTLE_CYCLES;
            state <= DRAIN;
          end else if (route_accept) begin
            route_beat <= route_beat + 1'b1;
          end
        end
        DRAIN: begin
          if (idle_again) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // counted a cycle late to keep the group 0 check off the adder, busy covers the gap
  // The carry into the high half comes from a flag registered a cycle after the low half changes. Plans
  // complete many cycles apart, so the flag is always current and both halves step at the same edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completed <= 1'b0;
      plan_count_low <= '0;
      plan_count_high <= '0;
      plan_count_low_full <= 1'b0;
    end else begin
      completed <= complete;
      plan_count_low_full <= &plan_count_low;
      if (completed) begin
        plan_count_low <= plan_count_low + 1'b1;
      end
      if (completed && plan_count_low_full) begin
        plan_count_high <= plan_count_high + 1'b1;
      end
    end
  end

  assign plan_count = {plan_count_high, plan_count_low};

  // failed links handed to the planner
  lfe_clock_gate u_links_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (links_clk)
  );

  always_ff @(posedge links_clk) begin
    plan_links <= pending;
  end

  // plan beats, passed on to the slices and kept for the route port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_write <= 1'b0;
    end else begin
      plan_write <= plan_beat;
    end
  end

  lfe_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (state == BUILD),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    plan_write_group <= plan_beat_group;
    plan_write_link <= plan_beat_link;
    plan_write_mask <= plan_beat_mask;
  end

  always_ff @(posedge clk) begin
    if (rst_n && plan_beat) begin
      assert (state == BUILD);
    end
  end

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
    logic                group_clk;
    logic [LINK_W-1:0]   link;
    logic [NUM_DEST-1:0] mask;

    lfe_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (plan_write && (plan_write_group == GROUP_W'(g))),
      .test_enable (scan_en),
      .gclk        (group_clk)
    );

    always_ff @(posedge group_clk) begin
      link <= plan_write_link;
      mask <= plan_write_mask;
    end

    assign group_link[g] = link;
    assign group_mask[g] = mask;
  end

  for (genvar g = 1; g < NUM_GROUPS; g++) begin : g_used
    always_ff @(posedge clk) begin
      group_used[g] <= |group_mask[g];
    end
  end

  // route beats
  lfe_clock_gate u_route_gate (
    .clk         (clk),
    .enable      (route_load),
    .test_enable (scan_en),
    .gclk        (route_clk)
  );

  always_ff @(posedge route_clk) begin
    route_link <= group_link[route_group];
    route_mask <= group_mask[route_group];
  end

endmodule
