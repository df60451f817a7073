module lfe_route_map_planner
  import lfe_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // request from the top
  input  logic                           plan_start,
  input  logic [NUM_LINKS-1:0]           plan_links,
  input  logic                           plan_replan,

  // bank ownership
  input  logic                           table_busy,
  output logic                           idle,

  // map bank
  output logic                           map_ce,
  output logic                           map_we,
  output logic [7:0]                     map_addr,
  output logic [NUM_DEST-1:0]            map_wdata,
  input  logic [NUM_DEST-1:0]            map_rdata,
  input  logic                           map_rdata_new,

  // reachability banks
  output logic                           reach_ce,
  output logic [6:0]                     reach_addr,

  // selection tree
  output logic                           select_enable,
  output logic                           select_valid,
  output logic [6:0]                     select_dest,
  output logic [NUM_LINKS-1:0]           alternate,
  output logic                           full,
  input  logic                           chosen_valid,
  input  logic [6:0]                     chosen_dest,
  input  logic                           chosen_found,
  input  logic                           chosen_reachable,
  input  logic [LINK_W-1:0]              chosen_link,
  input  logic                           select_busy,

  // plan
  output logic                           plan_beat,
  output logic [GROUP_W-1:0]             plan_beat_group,
  output logic [LINK_W-1:0]              plan_beat_link,
  output logic [NUM_DEST-1:0]            plan_beat_mask,
  output logic                           plan_valid,
  output logic                           plan_more,
  output logic [NUM_DEST-1:0]            stranded
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    MAP,
    ITER,
    REWRITE,
    SEND,
    DONE
  } state_t;

  state_t state_q;
  state_t state_d;

  logic                      start_q;
  logic                      replan_q;
  logic [NUM_LINKS-1:0]      links_q;
  logic                      clear_next_q;
  logic                      map_read_q;
  logic [NUM_DEST-1:0]       pending_q;
  logic [NUM_DEST-1:0]       deferred_q;
  logic [NUM_DEST-1:0]       stranded_q;
  logic [NUM_LINKS-1:0]      alternate_q;
  logic [NUM_GROUPS-1:0]     used_q;
  logic [1:0]                rewrite_pair_q;
  logic [2:0]                rewrite_step_q;
  logic                      send_q;
  logic [GROUP_W-1:0]        send_group_q;
  logic                      issue_valid_q;
  logic [6:0]                issue_dest_q;
  logic                      read_valid_q;
  logic [6:0]                read_dest_q;
  logic                      data_valid_q;
  logic [6:0]                data_dest_q;
  logic                      plan_valid_q;
  logic                      plan_more_q;

  logic [LINK_W-1:0]         group_link [NUM_GROUPS];
  logic [NUM_DEST-1:0]       group_mask [NUM_GROUPS];

  // request capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= plan_start;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_start) begin
      replan_q <= plan_replan;
    end
  end

  logic begin_plan;
  logic init;

  assign begin_plan = (state_q == WAIT) || ((state_q == IDLE) && start_q);
  assign init = begin_plan && !table_busy;
  assign idle = (state_q == IDLE) && !start_q;

  // failed links, lowest first
  logic              link_found;
  logic [LINK_W-1:0] link_index;

  lfe_route_map_first #(
    .WIDTH   (NUM_LINKS),
    .INDEX_W (LINK_W)
  ) u_link_first (
    .bits  (links_q),
    .found (link_found),
    .index (link_index)
  );

  logic map_read;
  logic map_clear;

  assign map_read = (state_q == MAP) && link_found && !clear_next_q;
  assign map_clear = (state_q == MAP) && clear_next_q;

  // the load enable goes to a clock gate, so plan_links passes a single
  // multiplexer and keeps within its port budget
  logic links_gclk;

  lfe_clock_gate u_links_gate (
    .clk         (clk),
    .enable      (plan_start || map_clear),
    .test_enable (scan_en),
    .gclk        (links_gclk)
  );

  always_ff @(posedge links_gclk) begin
    links_q <= plan_start ? plan_links : (links_q & ~(NUM_LINKS'(1) << link_index));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_next_q <= 1'b0;
      map_read_q <= 1'b0;
    end else begin
      clear_next_q <= map_read;
      map_read_q <= clear_next_q;
    end
  end

  logic map_done;

  assign map_done = !link_found && !clear_next_q && !map_read_q;

  // destinations still to plan, lowest first
  logic       dest_found;
  logic [6:0] dest_index;

  lfe_route_map_first #(
    .WIDTH   (NUM_DEST),
    .INDEX_W (7)
  ) u_dest_first (
    .bits  (pending_q),
    .found (dest_found),
    .index (dest_index)
  );

  logic issue;

  assign issue = (state_q == ITER) && dest_found;

  // reachability read tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue;
      read_valid_q <= issue_valid_q;
      data_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    issue_dest_q <= dest_index;
    read_dest_q <= issue_dest_q;
    data_dest_q <= read_dest_q;
  end

  assign reach_ce = issue;
  assign reach_addr = dest_index;

  assign select_enable = (state_q == ITER);
  assign select_valid = data_valid_q;
  assign select_dest = data_dest_q;

  logic iter_done;

  assign iter_done = !dest_found && !issue_valid_q && !read_valid_q && !data_valid_q && !chosen_valid && !select_busy;

  // decision on the least-loaded link
  // a destination that entered the tree before the eighth group was formed may
  // come out with a link outside the groups: it is sent back through the tree
  logic [NUM_GROUPS-1:0] hit_group;
  logic [NUM_GROUPS-1:0] new_group;
  logic [NUM_GROUPS-1:0] assign_group;
  logic                  hit;
  logic                  create;
  logic                  replay;
  logic                  place;
  logic                  defer;
  logic [NUM_DEST-1:0]   chosen_bit;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      hit_group[g] = used_q[g] && (group_link[g] == chosen_link);
    end
  end

  assign new_group = ~used_q & {used_q[NUM_GROUPS-2:0], 1'b1};
  assign full = used_q[NUM_GROUPS-1];
  assign hit = |hit_group;
  assign create = chosen_valid && chosen_found && !hit && !full;
  assign replay = chosen_valid && chosen_found && !hit && full;
  assign place = chosen_valid && chosen_found && (hit || !full);
  assign defer = chosen_valid && chosen_reachable && !chosen_found;
  assign assign_group = hit ? hit_group : new_group;
  assign chosen_bit = NUM_DEST'(1) << chosen_dest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
    end else if (init) begin
      used_q <= '0;
    end else if (create) begin
      used_q <= {used_q[NUM_GROUPS-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (init) begin
      alternate_q <= '0;
    end else if (create) begin
      alternate_q[chosen_link] <= 1'b1;
    end
  end

  assign alternate = alternate_q;

  always_ff @(posedge clk) begin
    if (init) begin
      pending_q <= deferred_q | (replan_q ? stranded_q : '0);
    end else if ((state_q == MAP) && map_rdata_new) begin
      pending_q <= pending_q | map_rdata;
    end else begin
      pending_q <= (pending_q & ~(issue ? NUM_DEST'(1) << dest_index : '0)) | (replay ? chosen_bit : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred_q <= '0;
    end else if (init) begin
      deferred_q <= '0;
    end else if (defer) begin
      deferred_q <= deferred_q | chosen_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stranded_q <= '0;
    end else if (chosen_valid) begin
      stranded_q <= chosen_reachable ? (stranded_q & ~chosen_bit) : (stranded_q | chosen_bit);
    end
  end

  // groups
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_group
    logic                write;
    logic                gclk;
    logic [LINK_W-1:0]   link_q;
    logic [NUM_DEST-1:0] mask_q;

    assign write = init || !rst_n || (place && assign_group[g]);

    lfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (init || !rst_n) begin
        link_q <= '0;
        mask_q <= '0;
      end else begin
        if (!hit) begin
          link_q <= chosen_link;
        end
        mask_q <= mask_q | chosen_bit;
      end
    end

    assign group_link[g] = link_q;
    assign group_mask[g] = mask_q;
  end

  // map rewrite, groups in pairs: read, read, wait, write, write
  logic [GROUP_W-1:0] rewrite_group;
  logic               rewrite_second;
  logic               second_used;
  logic               pair_done;
  logic               rewrite_last;
  logic               rewrite_read;
  logic               rewrite_write;

  assign rewrite_second = (rewrite_step_q == 3'd1) || (rewrite_step_q == 3'd4);
  assign rewrite_group = {rewrite_pair_q, rewrite_second};
  assign second_used = used_q[{rewrite_pair_q, 1'b1}];
  assign rewrite_read = (state_q == REWRITE) && ((rewrite_step_q == 3'd0) || ((rewrite_step_q == 3'd1) && second_used));
  assign rewrite_write = (state_q == REWRITE) && ((rewrite_step_q == 3'd3) || ((rewrite_step_q == 3'd4) && second_used));
  assign pair_done = (state_q == REWRITE) && ((rewrite_step_q == 3'd4) || ((rewrite_step_q == 3'd3) && !second_used));
  assign rewrite_last = (rewrite_pair_q == 2'd3) || !used_q[{rewrite_pair_q + 2'd1, 1'b0}];

  always_ff @(posedge clk) begin
    if (state_q != REWRITE) begin
      rewrite_step_q <= 3'd0;
      rewrite_pair_q <= 2'd0;
    end else if (pair_done) begin
      rewrite_step_q <= 3'd0;
      rewrite_pair_q <= rewrite_pair_q + 2'd1;
    end else begin
      rewrite_step_q <= rewrite_step_q + 3'd1;
    end
  end

  assign map_ce = map_read || map_clear || rewrite_read || rewrite_write;
  assign map_we = map_clear || rewrite_write;
  assign map_addr = (state_q == MAP) ? link_index : group_link[rewrite_group];
  assign map_wdata = (state_q == MAP) ? '0 : (map_rdata | group_mask[rewrite_group]);

  // plan beats, every group in order, unused ones with an empty mask
  // the groups are final when the iteration ends, so the beats run beside the map rewrite
  logic send_first;
  logic send_last;
  logic beat_gclk;
  logic plan_beat_q;
  logic [GROUP_W-1:0] plan_beat_group_q;
  logic [LINK_W-1:0] plan_beat_link_q;
  logic [NUM_DEST-1:0] plan_beat_mask_q;

  assign send_first = (state_q == ITER) && iter_done;
  assign send_last = send_q && (send_group_q == GROUP_W'(NUM_GROUPS - 1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_q <= 1'b0;
    end else if (send_first) begin
      send_q <= 1'b1;
    end else if (send_last) begin
      send_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!send_q) begin
      send_group_q <= '0;
    end else begin
      send_group_q <= send_group_q + 1'b1;
    end
  end

  lfe_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (send_q || !rst_n),
    .test_enable (scan_en),
    .gclk        (beat_gclk)
  );

  always_ff @(posedge beat_gclk) begin
    if (!rst_n) begin
      plan_beat_group_q <= '0;
      plan_beat_link_q <= '0;
      plan_beat_mask_q <= '0;
    end else begin
      plan_beat_group_q <= send_group_q;
      plan_beat_link_q <= group_link[send_group_q];
      plan_beat_mask_q <= group_mask[send_group_q];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_beat_q <= 1'b0;
    end else begin
      plan_beat_q <= send_q;
    end
  end

  assign plan_beat = plan_beat_q;
  assign plan_beat_group = plan_beat_group_q;
  assign plan_beat_link = plan_beat_link_q;
  assign plan_beat_mask = plan_beat_mask_q;

  // sequence
  always_comb begin
    state_d = state_q;
    case (state_q)
      IDLE: begin
        if (start_q) begin
          state_d = table_busy ? WAIT : MAP;
        end
      end
      WAIT: begin
        if (!table_busy) begin
          state_d = MAP;
        end
      end
      MAP: begin
        if (map_done) begin
          state_d = ITER;
        end
      end
      ITER: begin
        if (iter_done) begin
          state_d = used_q[0] ? REWRITE : SEND;
        end
      end
      REWRITE: begin
        if (pair_done && rewrite_last) begin
          state_d = (send_q && !send_last) ? SEND : DONE;
        end
      end
      SEND: begin
        if (send_last) begin
          state_d = DONE;
        end
      end
      default: begin
        state_d = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_d;
    end
  end

  // result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_valid_q <= 1'b0;
      plan_more_q <= 1'b0;
    end else begin
      plan_valid_q <= (state_q == DONE);
      if (state_q == DONE) begin
        plan_more_q <= |deferred_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && start_q) begin
      assert (state_q == IDLE);
    end
  end

  assign plan_valid = plan_valid_q;
  assign plan_more = plan_more_q;
  assign stranded = stranded_q;

endmodule
