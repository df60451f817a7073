module lfe_slice_order
  import lfe_pkg::*;
(
  // enqueue port
  input  logic              enq_accept,
  input  logic              enq_p_valid,
  input  logic              enq_p_remain,
  input  logic [CELL_W-1:0] enq_p_cell,
  input  logic              enq_h_valid,
  input  logic              enq_h_remain,
  input  logic [CELL_W-1:0] enq_h_cell,
  input  logic [1:0]        enq_head_ahead,

  // dequeue port
  input  logic              deq_p_valid,
  input  logic              deq_p_remain,
  input  logic [CELL_W-1:0] deq_p_cell,
  input  logic              deq_h_valid,
  input  logic              deq_h_remain,
  input  logic [CELL_W-1:0] deq_h_cell,
  input  logic [1:0]        deq_head_ahead,

  // dequeues between issue and write-back
  input  logic              read_valid,
  input  logic [CELL_W-1:0] read_cell,
  input  logic              data_valid,
  input  logic [CELL_W-1:0] data_cell,
  input  logic              wb_valid,
  input  logic [CELL_W-1:0] wb_cell,

  input  logic              enq_grant,

  output logic [1:0]        enq_in_ahead,
  output logic              enq_blocked,
  output logic [1:0]        deq_in_ahead,
  output logic              deq_blocked,

  // a dequeue behind a waiting enqueue of its cell
  output logic              enq_cut_p,
  output logic              enq_cut_h,
  output logic              deq_merge
);

  logic ep_dp;
  logic ep_dh;
  logic eh_dp;
  logic eh_dh;
  logic [CELL_W-1:0] enq_head_cell;
  logic [CELL_W-1:0] deq_head_cell;
  logic enq_first_match;
  logic enq_second_match;
  logic deq_first_match;
  logic deq_second_match;
  logic enq_behind_deq;
  logic deq_behind_enq;
  logic enq_wb_open;
  logic deq_wb_open;
  logic deq_head_valid;
  logic cut_latest_p;
  logic cut_head;

  // a new request counts the requests of the other port still waiting ahead
  // of it, and an enqueue goes ahead of a dequeue taken in its cycle
  assign enq_in_ahead = 2'(deq_p_remain) + 2'(deq_h_remain);
  assign deq_in_ahead = 2'(enq_p_remain) + 2'(enq_h_remain) + 2'(enq_accept);

  // same cell in both ports
  assign ep_dp = enq_p_cell == deq_p_cell;
  assign ep_dh = enq_p_cell == deq_h_cell;
  assign eh_dp = enq_h_cell == deq_p_cell;
  assign eh_dh = enq_h_cell == deq_h_cell;

  // each port is in order, its hold register older than P
  assign enq_head_cell = enq_h_valid ? enq_h_cell : enq_p_cell;
  assign deq_head_cell = deq_h_valid ? deq_h_cell : deq_p_cell;

  assign enq_first_match = enq_h_valid ? (deq_h_valid ? eh_dh : eh_dp) : (deq_h_valid ? ep_dh : ep_dp);
  assign enq_second_match = deq_h_valid & deq_p_valid & (enq_h_valid ? eh_dp : ep_dp);
  assign deq_first_match = deq_h_valid ? (enq_h_valid ? eh_dh : ep_dh) : (enq_h_valid ? eh_dp : ep_dp);
  assign deq_second_match = enq_h_valid & enq_p_valid & (deq_h_valid ? ep_dh : ep_dp);

  assign enq_behind_deq = ((enq_head_ahead != 2'd0) & enq_first_match)
                        | ((enq_head_ahead == 2'd2) & enq_second_match);
  assign deq_behind_enq = ((deq_head_ahead != 2'd0) & deq_first_match)
                        | ((deq_head_ahead == 2'd2) & deq_second_match);

  // write-back of the cell still in flight
  assign enq_wb_open = (read_valid & (read_cell == enq_head_cell))
                     | (data_valid & (data_cell == enq_head_cell))
                     | (wb_valid & (wb_cell == enq_head_cell));
  assign deq_wb_open = (read_valid & (read_cell == deq_head_cell))
                     | (data_valid & (data_cell == deq_head_cell))
                     | (wb_valid & (wb_cell == deq_head_cell));

  assign enq_blocked = enq_behind_deq | enq_wb_open;
  assign deq_blocked = deq_behind_enq | deq_wb_open;

  // The dequeue at the head of its port takes its destinations out of the youngest older
  // enqueue of its cell and leaves the port, unless that enqueue is granted its bank in this
  // cycle, when the dequeue waits one cycle as before. An enqueue that waits for a list credit
  // therefore never holds a dequeue back.
  assign deq_head_valid = deq_h_valid | deq_p_valid;
  assign cut_latest_p = (deq_head_ahead == 2'd2) & deq_second_match;
  assign enq_cut_p = deq_head_valid
                   & ((enq_h_valid & cut_latest_p)
                    | (~enq_h_valid & enq_p_valid & (deq_head_ahead != 2'd0) & deq_first_match));
  assign enq_cut_h = deq_head_valid & enq_h_valid & (deq_head_ahead != 2'd0) & deq_first_match & ~cut_latest_p;
  assign cut_head = enq_cut_h | (enq_cut_p & ~enq_h_valid);
  assign deq_merge = (enq_cut_p & enq_h_valid) | (cut_head & ~enq_grant);

endmodule
