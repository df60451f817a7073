module lfe_slice_sweep
  import lfe_pkg::*;
#(
  parameter int SLOTS = 4
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              init_done,
  input  logic              plan_load,
  input  logic              window_open,

  // dequeues that own a cell until their write-back lands
  input  logic              deq_p_valid,
  input  logic [CELL_W-1:0] deq_p_cell,
  input  logic              deq_h_valid,
  input  logic [CELL_W-1:0] deq_h_cell,
  input  logic              read_valid,
  input  logic [CELL_W-1:0] read_cell,
  input  logic              data_valid,
  input  logic [CELL_W-1:0] data_cell,
  input  logic              wb_valid,
  input  logic [1:0]        wb_bank,
  input  logic              deq_accept,
  input  logic [CELL_W-1:0] deq_in_cell,

  // the read at L
  input  logic              r_valid,
  input  logic              r_stale,
  input  logic              r_sweep,
  input  logic [CELL_W-1:0] r_cell,
  input  logic              l_discard,
  input  logic              list_free,

  // enqueue classification
  input  logic [CELL_W-1:0] enq_cell,
  input  logic              enq_grant,
  output logic              enq_swept,
  output logic              enq_wait,
  input  logic              arrival_wait,
  input  logic              arrival_grant,
  output logic              arrival_ok,

  // read issue
  output logic              sweep_req,
  output logic              sweep_go,
  output logic              pointer_go,
  output logic [CELL_W-1:0] sweep_cell,
  output logic              sw_valid,
  output logic [CELL_W-1:0] sw_cell,
  output logic              sw_sweep,

  output logic              idle,
  output logic              sweep_done
);

  localparam int DEPTH = INFLIGHT_DEPTH;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int SLOT_W = $clog2(SLOTS);
  localparam int DEMAND_W = $clog2(SLOTS + 4);

  logic [CELL_W:0] pointer;
  logic running;

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_sweep;
  logic [SLOTS-1:0][CELL_W-1:0] slot_cell;

  logic issue_valid;
  logic [CELL_W-1:0] issue_cell;
  logic issue_sweep;

  logic [COUNT_W-1:0] used;
  logic [COUNT_W-1:0] used_now;
  logic [1:0] taken_q;
  logic discard_q;
  logic drop_q;
  logic [DEMAND_W-1:0] demand;

  logic [SLOTS:0][CELL_W-1:0] cand_cell;
  logic [SLOTS:0] cand_blocked;
  logic [SLOTS-1:0] slot_ready;
  logic slot_any;
  logic [SLOT_W-1:0] slot_pick;
  logic pointer_ready;
  logic pointer_take;
  logic slot_go;

  logic stale_in;
  logic [SLOTS-1:0] stale_match;
  logic stale_merge;
  logic stale_alloc;
  logic [SLOT_W-1:0] stale_index;
  logic [SLOT_W-1:0] arrival_index;
  logic [SLOTS-1:0] enq_match;
  logic stale_hit;
  logic pending;
  logic in_flight;
  logic drop;
  logic finished;

  assign running = ~pointer[CELL_W];

  // candidates: the re-read slots, then the pointer
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      cand_cell[i] = slot_cell[i];
    end
    cand_cell[SLOTS] = pointer[CELL_W-1:0];
  end

  // a cell is not read while a dequeue owns it or its bank takes a write-back
  always_comb begin
    for (int i = 0; i <= SLOTS; i++) begin
      cand_blocked[i] = (deq_p_valid & (deq_p_cell == cand_cell[i]))
                      | (deq_h_valid & (deq_h_cell == cand_cell[i]))
                      | (read_valid & (read_cell == cand_cell[i]))
                      | (data_valid & (data_cell == cand_cell[i]))
                      | (wb_valid & (wb_bank == cand_cell[i][1:0]));
    end
  end

  always_comb begin
    demand = DEMAND_W'(issue_valid) + DEMAND_W'(sw_valid) + DEMAND_W'(r_valid & r_stale);
    for (int j = 0; j < SLOTS; j++) begin
      demand = demand + DEMAND_W'(slot_valid[j]);
    end
  end

  // re-reads first, lowest slot
  assign slot_ready = slot_valid & ~cand_blocked[SLOTS-1:0];
  assign slot_any = |slot_ready;

  always_comb begin
    slot_pick = '0;
    for (int j = SLOTS - 1; j >= 0; j--) begin
      if (slot_ready[j]) begin
        slot_pick = SLOT_W'(j);
      end
    end
  end

  // every read in flight may come back stale, so each keeps a slot in reserve
  assign pointer_ready = running
                       & init_done
                       & ~cand_blocked[SLOTS]
                       & (used_now < COUNT_W'(DEPTH))
                       & (demand < DEMAND_W'(SLOTS))
                       & ~arrival_wait;
  assign pointer_take = pointer_ready & ~slot_any;

  assign sweep_req = slot_any | pointer_ready;
  assign sweep_cell = slot_any ? slot_cell[slot_pick] : pointer[CELL_W-1:0];

  // a dequeue of the cell taken at the port in this cycle would make the
  // read stale after its list update, so the read waits
  assign sweep_go = sweep_req & ~(deq_accept & (deq_in_cell == sweep_cell));
  assign pointer_go = sweep_go & ~slot_any;
  assign slot_go = sweep_go & slot_any;

  assign arrival_ok = (({1'b0, used_now} + (COUNT_W + 1)'(pointer_take)) < (COUNT_W + 1)'(DEPTH))
                    & (({1'b0, demand} + (DEMAND_W + 1)'(pointer_take)) < (DEMAND_W + 1)'(SLOTS));

  // stale reads return to a slot, one slot a cell
  assign stale_in = r_valid & r_stale;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      stale_match[j] = slot_valid[j] & (slot_cell[j] == r_cell);
    end
  end

  assign stale_merge = stale_in & |stale_match;
  assign stale_alloc = stale_in & ~|stale_match;

  always_comb begin
    stale_index = '0;
    for (int j = SLOTS - 1; j >= 0; j--) begin
      if (!slot_valid[j]) begin
        stale_index = SLOT_W'(j);
      end
    end
  end

  always_comb begin
    arrival_index = '0;
    for (int j = 0; j < SLOTS; j++) begin
      if (!slot_valid[j]) begin
        arrival_index = SLOT_W'(j);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
    end else begin
      for (int j = 0; j < SLOTS; j++) begin
        if ((stale_alloc && (stale_index == SLOT_W'(j))) || (arrival_grant && (arrival_index == SLOT_W'(j)))) begin
          slot_valid[j] <= 1'b1;
        end else if ((slot_go && (slot_pick == SLOT_W'(j))) || (drop && enq_match[j])) begin
          slot_valid[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      if (stale_alloc && (stale_index == SLOT_W'(j))) begin
        slot_cell[j] <= r_cell;
        slot_sweep[j] <= r_sweep;
      end else if (arrival_grant && (arrival_index == SLOT_W'(j))) begin
        slot_cell[j] <= enq_cell;
        slot_sweep[j] <= 1'b0;
      end else if (stale_merge && stale_match[j]) begin
        slot_sweep[j] <= slot_sweep[j] | r_sweep;
      end
    end
  end

  // pointer and list credits
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= (CELL_W + 1)'(NUM_CELLS);
    end else if (plan_load) begin
      pointer <= '0;
    end else if (pointer_go) begin
      pointer <= pointer + 1'b1;
    end
  end

  // credits taken are added and an empty entry at L returns its credit a
  // cycle late, which keeps the issue and L paths off the counter
  assign used_now = used + COUNT_W'(taken_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      taken_q <= '0;
      discard_q <= 1'b0;
      drop_q <= 1'b0;
      used <= '0;
    end else begin
      taken_q <= 2'(pointer_go) + 2'(arrival_grant);
      discard_q <= l_discard;
      drop_q <= drop & |enq_match;
      used <= used_now
            - COUNT_W'(discard_q)
            - COUNT_W'(drop_q)
            - COUNT_W'(stale_merge)
            - COUNT_W'(list_free);
    end
  end

  // reads in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      sw_valid <= 1'b0;
    end else begin
      issue_valid <= sweep_go;
      sw_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_cell <= sweep_cell;
    issue_sweep <= slot_any ? slot_sweep[slot_pick] : 1'b1;
    sw_cell <= issue_cell;
    sw_sweep <= issue_sweep;
  end

  // an enqueue is moved on arrival once the sweep has passed its cell and
  // no re-read of the cell is pending
  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      enq_match[j] = slot_valid[j] & (slot_cell[j] == enq_cell);
    end
  end

  assign stale_hit = stale_in & (r_cell == enq_cell);
  assign pending = |enq_match | stale_hit;
  assign enq_swept = window_open & ({1'b0, enq_cell} < pointer) & ~pending;

  // after plan_close an enqueue waits for the reads of its cell at the bank
  // and the stale one in R, and its write clears the slot of the cell (MC9)
  assign in_flight = (issue_valid & (issue_cell == enq_cell))
                   | (sw_valid & (sw_cell == enq_cell))
                   | stale_hit;
  assign enq_wait = ~window_open & in_flight;
  assign drop = ~window_open & enq_grant;

  // status
  assign idle = ~issue_valid & ~sw_valid & ~|slot_valid;
  assign finished = ~running
                  & ~(issue_valid & issue_sweep)
                  & ~(sw_valid & sw_sweep)
                  & ~(r_valid & r_sweep)
                  & ~|(slot_valid & slot_sweep);

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_done <= 1'b0;
    end else if (plan_load) begin
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= sweep_done | finished;
    end
  end

endmodule
