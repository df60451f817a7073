module lfe_slice_list
  import lfe_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,

  // entry entering L
  input  logic                                 l_valid,
  input  logic [CELL_W-1:0]                    l_cell,
  input  logic [NUM_DEST-1:0]                  l_mask,
  input  logic [NUM_DEST-1:0]                  moved_set,
  input  logic [NUM_GROUPS-1:0][NUM_DEST-1:0]  group_mask,
  output logic                                 l_discard,

  // dequeue in its L cycle
  input  logic                                 deq_new,
  input  logic [CELL_W-1:0]                    deq_cell,
  input  logic [NUM_DEST-1:0]                  deq_mask,

  // copies to the return register
  input  logic                                 o_free,
  output logic                                 copy_valid,
  output logic [CELL_W-1:0]                    copy_cell,
  output logic [GROUP_W-1:0]                   copy_group,
  output logic [NUM_DEST-1:0]                  copy_mask,

  output logic                                 list_free,
  output logic                                 list_empty
);

  localparam int DEPTH = INFLIGHT_DEPTH;
  localparam int INDEX_W = $clog2(DEPTH);

  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0][CELL_W-1:0] entry_cell;
  logic [DEPTH-1:0][NUM_DEST-1:0] entry_mask;
  logic [DEPTH-1:0] entry_same;
  logic [DEPTH-1:0] entry_hit;
  logic [DEPTH-1:0] head;
  logic [INDEX_W-1:0] tail;
  logic [NUM_GROUPS-1:0] head_taken;

  logic [NUM_DEST-1:0] listed;
  logic enter_hit;
  logic [NUM_DEST-1:0] moved;
  logic write;

  logic head_valid;
  logic head_hit;
  logic [NUM_DEST-1:0] head_mask;
  logic [NUM_GROUPS-1:0] present;
  logic [NUM_GROUPS-1:0] first;
  logic [NUM_DEST-1:0] first_mask;
  logic any;
  logic more;
  logic take;
  logic drop;

  // entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic load;
    logic gclk;
    logic [CELL_W-1:0] cell_q;
    logic [NUM_DEST-1:0] mask_q;

    assign entry_same[i] = entry_valid[i] & (cell_q == l_cell);
    assign entry_hit[i] = deq_new & entry_valid[i] & (cell_q == deq_cell);
    // the tail takes every entering entry and only becomes valid if it is
    // not empty, which keeps the emptiness test off the data path
    assign load = l_valid & (tail == INDEX_W'(i));

    lfe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load | entry_hit[i]),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      if (load) begin
        cell_q <= l_cell;
        mask_q <= moved;
      end else begin
        mask_q <= mask_q & ~deq_mask;
      end
    end

    assign entry_cell[i] = cell_q;
    assign entry_mask[i] = mask_q;
  end

  // L: the entry loses what the list already holds for its cell and what a
  // dequeue takes in this cycle
  always_comb begin
    listed = '0;
    for (int i = 0; i < DEPTH; i++) begin
      listed = listed | (entry_mask[i] & {NUM_DEST{entry_same[i]}});
    end
  end

  assign enter_hit = deq_new & (deq_cell == l_cell);
  assign moved = l_mask & moved_set & ~listed & ~(deq_mask & {NUM_DEST{enter_hit}});
  assign write = l_valid & |moved;
  assign l_discard = l_valid & ~|moved;

  // head select, one-hot so that it needs no decode
  always_comb begin
    head_valid = 1'b0;
    head_hit = 1'b0;
    head_mask = '0;
    copy_cell = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_valid = head_valid | (head[i] & entry_valid[i]);
      head_hit = head_hit | (head[i] & entry_hit[i]);
      head_mask = head_mask | (entry_mask[i] & {NUM_DEST{head[i]}});
      copy_cell = copy_cell | (entry_cell[i] & {CELL_W{head[i]}});
    end
  end

  // lowest group not yet given
  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      present[g] = |(head_mask & group_mask[g]) & ~head_taken[g];
    end
  end

  assign first = present & (~present + 1'b1);
  assign any = |present;
  assign more = |(present & ~first);

  always_comb begin
    copy_group = '0;
    first_mask = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (first[g]) begin
        copy_group = GROUP_W'(g);
      end
      first_mask = first_mask | (group_mask[g] & {NUM_DEST{first[g]}});
    end
  end

  // the head gives no copy in the L cycle of a dequeue of its cell, so that
  // a copy is never empty when it is taken
  assign copy_mask = head_mask & first_mask;
  assign take = head_valid & any & o_free & ~head_hit;
  assign drop = head_valid & ~any;
  assign copy_valid = take;
  assign list_free = drop | (take & ~more);
  assign list_empty = ~|entry_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      head <= DEPTH'(1);
      tail <= '0;
      head_taken <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (write && (tail == INDEX_W'(i))) begin
          entry_valid[i] <= 1'b1;
        end else if (list_free && head[i]) begin
          entry_valid[i] <= 1'b0;
        end
      end
      if (write) begin
        tail <= (tail == INDEX_W'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (list_free) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
        head_taken <= '0;
      end else if (take) begin
        head_taken <= head_taken | first;
      end
    end
  end

endmodule
