module lfe_slice
  import lfe_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // scan
  input  logic                              scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0]      scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]      scan_out,

  // enqueue from the queue manager
  input  logic                              enq_valid,
  output logic                              enq_ready,
  input  logic [CELL_W-1:0]                 enq_cell,
  input  logic [NUM_DEST-1:0]               enq_mask,

  // dequeue from the queue manager
  input  logic                              deq_valid,
  output logic                              deq_ready,
  input  logic [CELL_W-1:0]                 deq_cell,
  input  logic [NUM_DEST-1:0]               deq_mask,

  // return copies to the queue manager
  output logic                              ret_valid,
  input  logic                              ret_ready,
  output logic [CELL_W-1:0]                 ret_cell,
  output logic [LINK_W-1:0]                 ret_link,
  output logic [NUM_DEST-1:0]               ret_mask,

  // plan from the top
  input  logic                              plan_write,
  input  logic [GROUP_W-1:0]                plan_write_group,
  input  logic [LINK_W-1:0]                 plan_write_link,
  input  logic [NUM_DEST-1:0]               plan_write_mask,
  input  logic                              plan_load,
  input  logic                              route_hold,
  input  logic                              plan_close,

  // status to the top
  output logic                              init_done,
  output logic                              sweep_done,
  output logic                              enq_quiet,
  output logic                              drained
);

  logic rst_n_q;
  logic reset;
  logic route_hold_q;
  logic enq_quiet_q;
  logic drained_q;

  // plan
  logic [NUM_GROUPS-1:0][LINK_W-1:0] group_link;
  logic [NUM_GROUPS-1:0][NUM_DEST-1:0] group_mask;
  logic [NUM_DEST-1:0] moved_set;
  logic window_open;

  // enqueue port
  logic enq_accept;
  logic [1:0] enq_in_ahead;
  logic enq_p_valid;
  logic enq_p_remain;
  logic [CELL_W-1:0] enq_p_cell;
  logic enq_h_valid;
  logic enq_h_remain;
  logic [CELL_W-1:0] enq_h_cell;
  logic enq_head_valid;
  logic [1:0] enq_head_ahead;
  logic [CELL_W-1:0] enq_head_cell;
  logic [NUM_DEST-1:0] enq_head_mask;
  logic enq_blocked;
  logic enq_swept;
  logic enq_wait;
  logic enq_arrival;
  logic enq_grant;

  // dequeue port
  logic deq_accept;
  logic [1:0] deq_in_ahead;
  logic deq_p_valid;
  logic deq_p_new;
  logic deq_p_remain;
  logic [CELL_W-1:0] deq_p_cell;
  logic [NUM_DEST-1:0] deq_p_mask;
  logic deq_h_valid;
  logic deq_h_remain;
  logic [CELL_W-1:0] deq_h_cell;
  logic deq_head_valid;
  logic [1:0] deq_head_ahead;
  logic [CELL_W-1:0] deq_head_cell;
  logic [NUM_DEST-1:0] deq_head_mask;
  logic deq_blocked;
  logic deq_grant;
  logic deq_merge;
  logic deq_issue;
  logic enq_cut_p;
  logic enq_cut_h;

  // dequeue read and write-back
  logic read_valid;
  logic [CELL_W-1:0] read_cell;
  logic data_valid;
  logic [CELL_W-1:0] data_cell;
  logic wb_valid;
  logic [CELL_W-1:0] wb_cell;
  logic [NUM_DEST-1:0] wb_data;

  // sweep
  logic arrival_ok;
  logic arrival_grant;
  logic arrival_wait;
  logic sweep_req;
  logic sweep_go;
  logic pointer_go;
  logic [CELL_W-1:0] sweep_cell;
  logic sw_valid;
  logic [CELL_W-1:0] sw_cell;
  logic sw_sweep;
  logic sweep_idle;

  // banks
  logic [NUM_BANKS-1:0] bank_ce;
  logic [NUM_BANKS-1:0] bank_we;
  logic [NUM_BANKS-1:0][BANK_ADDR_W-1:0] bank_addr;
  logic [NUM_BANKS-1:0][NUM_DEST-1:0] bank_wdata;
  logic [NUM_BANKS-1:0][NUM_DEST-1:0] bank_rdata;

  // R, list and O
  logic r_valid;
  logic r_stale;
  logic r_sweep;
  logic [CELL_W-1:0] r_cell;
  logic [NUM_DEST-1:0] r_mask;
  logic l_discard;
  logic list_free;
  logic list_empty;
  logic copy_valid;
  logic [CELL_W-1:0] copy_cell;
  logic [GROUP_W-1:0] copy_group;
  logic [NUM_DEST-1:0] copy_mask;
  logic o_free;
  logic o_busy;

  // partition inputs
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      route_hold_q <= 1'b0;
    end else begin
      route_hold_q <= route_hold;
    end
  end

  assign scan_out = '0;

  lfe_slice_plan u_plan (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .plan_write       (plan_write),
    .plan_write_group (plan_write_group),
    .plan_write_link  (plan_write_link),
    .plan_write_mask  (plan_write_mask),
    .plan_load        (plan_load),
    .plan_close       (plan_close),
    .group_link       (group_link),
    .group_mask       (group_mask),
    .moved_set        (moved_set),
    .window_open      (window_open)
  );

  // P: port registers
  lfe_slice_port #(
    .CUT (1'b1)
  ) u_enq_port (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .open         (init_done & ~route_hold_q),
    .in_valid     (enq_valid),
    .in_ready     (enq_ready),
    .in_cell      (enq_cell),
    .in_mask      (enq_mask),
    .in_ahead     (enq_in_ahead),
    .accept       (enq_accept),
    .issue        (enq_grant),
    .other_issue  (deq_issue),
    .cut_p        (enq_cut_p),
    .cut_h        (enq_cut_h),
    .cut_mask     (deq_head_mask),
    .p_valid      (enq_p_valid),
    .p_new        (),
    .p_remain     (enq_p_remain),
    .p_cell       (enq_p_cell),
    .p_mask       (),
    .h_valid      (enq_h_valid),
    .h_remain     (enq_h_remain),
    .h_cell       (enq_h_cell),
    .h_mask       (),
    .head_valid   (enq_head_valid),
    .head_ahead   (enq_head_ahead),
    .head_cell    (enq_head_cell),
    .head_mask    (enq_head_mask)
  );

  lfe_slice_port u_deq_port (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .open         (init_done),
    .in_valid     (deq_valid),
    .in_ready     (deq_ready),
    .in_cell      (deq_cell),
    .in_mask      (deq_mask),
    .in_ahead     (deq_in_ahead),
    .accept       (deq_accept),
    .issue        (deq_issue),
    .other_issue  (enq_grant),
    .cut_p        (1'b0),
    .cut_h        (1'b0),
    .cut_mask     ('0),
    .p_valid      (deq_p_valid),
    .p_new        (deq_p_new),
    .p_remain     (deq_p_remain),
    .p_cell       (deq_p_cell),
    .p_mask       (deq_p_mask),
    .h_valid      (deq_h_valid),
    .h_remain     (deq_h_remain),
    .h_cell       (deq_h_cell),
    .h_mask       (),
    .head_valid   (deq_head_valid),
    .head_ahead   (deq_head_ahead),
    .head_cell    (deq_head_cell),
    .head_mask    (deq_head_mask)
  );

  lfe_slice_order u_order (
    .enq_accept     (enq_accept),
    .enq_p_valid    (enq_p_valid),
    .enq_p_remain   (enq_p_remain),
    .enq_p_cell     (enq_p_cell),
    .enq_h_valid    (enq_h_valid),
    .enq_h_remain   (enq_h_remain),
    .enq_h_cell     (enq_h_cell),
    .enq_head_ahead (enq_head_ahead),
    .deq_p_valid    (deq_p_valid),
    .deq_p_remain   (deq_p_remain),
    .deq_p_cell     (deq_p_cell),
    .deq_h_valid    (deq_h_valid),
    .deq_h_remain   (deq_h_remain),
    .deq_h_cell     (deq_h_cell),
    .deq_head_ahead (deq_head_ahead),
    .read_valid     (read_valid),
    .read_cell      (read_cell),
    .data_valid     (data_valid),
    .data_cell      (data_cell),
    .wb_valid       (wb_valid),
    .wb_cell        (wb_cell),
    .enq_grant      (enq_grant),
    .enq_in_ahead   (enq_in_ahead),
    .enq_blocked    (enq_blocked),
    .deq_in_ahead   (deq_in_ahead),
    .deq_blocked    (deq_blocked),
    .enq_cut_p      (enq_cut_p),
    .enq_cut_h      (enq_cut_h),
    .deq_merge      (deq_merge)
  );

  // a dequeue leaves its port when it is granted its bank or merged into an enqueue
  assign deq_issue = deq_grant | deq_merge;

  // sweep reads, re-reads and list credits
  lfe_slice_sweep u_sweep (
    .clk           (clk),
    .reset         (reset),
    .init_done     (init_done),
    .plan_load     (plan_load),
    .window_open   (window_open),
    .deq_p_valid   (deq_p_valid),
    .deq_p_cell    (deq_p_cell),
    .deq_h_valid   (deq_h_valid),
    .deq_h_cell    (deq_h_cell),
    .read_valid    (read_valid),
    .read_cell     (read_cell),
    .data_valid    (data_valid),
    .data_cell     (data_cell),
    .wb_valid      (wb_valid),
    .wb_bank       (wb_cell[1:0]),
    .deq_accept    (deq_accept),
    .deq_in_cell   (deq_cell),
    .r_valid       (r_valid),
    .r_stale       (r_stale),
    .r_sweep       (r_sweep),
    .r_cell        (r_cell),
    .l_discard     (l_discard),
    .list_free     (list_free),
    .enq_cell      (enq_head_cell),
    .enq_grant     (enq_grant),
    .enq_swept     (enq_swept),
    .enq_wait      (enq_wait),
    .arrival_wait  (arrival_wait),
    .arrival_grant (arrival_grant),
    .arrival_ok    (arrival_ok),
    .sweep_req     (sweep_req),
    .sweep_go      (sweep_go),
    .pointer_go    (pointer_go),
    .sweep_cell    (sweep_cell),
    .sw_valid      (sw_valid),
    .sw_cell       (sw_cell),
    .sw_sweep      (sw_sweep),
    .idle          (sweep_idle),
    .sweep_done    (sweep_done)
  );

  assign enq_arrival = enq_swept & |(enq_head_mask & moved_set);

  // B: arbiter and bank-pin registers
  lfe_slice_bank u_bank_pins (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .init_done     (init_done),
    .wb_valid      (wb_valid),
    .wb_cell       (wb_cell),
    .wb_data       (wb_data),
    .sweep_req     (sweep_req),
    .sweep_go      (sweep_go),
    .sweep_cell    (sweep_cell),
    .enq_valid     (enq_head_valid & ~enq_blocked & ~enq_wait),
    .enq_arrival   (enq_arrival),
    .arrival_ok    (arrival_ok),
    .enq_cell      (enq_head_cell),
    .enq_mask      (enq_head_mask),
    .enq_grant     (enq_grant),
    .arrival_grant (arrival_grant),
    .arrival_wait  (arrival_wait),
    .pointer_go    (pointer_go),
    .deq_valid     (deq_head_valid & ~deq_blocked),
    .deq_cell      (deq_head_cell),
    .deq_grant     (deq_grant),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata)
  );

  lfe_ram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  lfe_ram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  lfe_ram_256x128 u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  lfe_ram_256x128 u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // W: dequeue read-modify-write
  lfe_slice_dequeue u_dequeue (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .issue      (deq_grant),
    .issue_cell (deq_head_cell),
    .issue_mask (deq_head_mask),
    .bank_rdata (bank_rdata),
    .read_valid (read_valid),
    .read_cell  (read_cell),
    .data_valid (data_valid),
    .data_cell  (data_cell),
    .wb_valid   (wb_valid),
    .wb_cell    (wb_cell),
    .wb_data    (wb_data)
  );

  // R: sweep read data
  lfe_slice_read u_read (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .sw_valid   (sw_valid),
    .sw_cell    (sw_cell),
    .sw_sweep   (sw_sweep),
    .bank_rdata (bank_rdata),
    .deq_new    (deq_p_new),
    .deq_cell   (deq_p_cell),
    .r_valid    (r_valid),
    .r_stale    (r_stale),
    .r_sweep    (r_sweep),
    .r_cell     (r_cell),
    .r_mask     (r_mask)
  );

  // L: in-flight list
  lfe_slice_list u_list (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .l_valid    (r_valid & ~r_stale),
    .l_cell     (r_cell),
    .l_mask     (r_mask),
    .moved_set  (moved_set),
    .group_mask (group_mask),
    .l_discard  (l_discard),
    .deq_new    (deq_p_new),
    .deq_cell   (deq_p_cell),
    .deq_mask   (deq_p_mask),
    .o_free     (o_free),
    .copy_valid (copy_valid),
    .copy_cell  (copy_cell),
    .copy_group (copy_group),
    .copy_mask  (copy_mask),
    .list_free  (list_free),
    .list_empty (list_empty)
  );

  // O: return register
  lfe_slice_return u_return (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .load        (copy_valid),
    .load_cell   (copy_cell),
    .load_link   (group_link[copy_group]),
    .load_mask   (copy_mask),
    .deq_accept  (deq_accept),
    .deq_in_cell (deq_cell),
    .deq_mask    (deq_p_mask),
    .ret_valid   (ret_valid),
    .ret_ready   (ret_ready),
    .ret_cell    (ret_cell),
    .ret_link    (ret_link),
    .ret_mask    (ret_mask),
    .free        (o_free),
    .busy        (o_busy)
  );

  // status
  logic plan_idle;

  assign plan_idle = ~window_open & list_empty & sweep_idle & ~r_valid & ~o_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      enq_quiet_q <= 1'b0;
      drained_q <= 1'b0;
    end else begin
      enq_quiet_q <= route_hold_q & ~enq_p_valid & ~enq_h_valid;
      drained_q <= ~plan_load & plan_idle;
    end
  end

  // the group registers are live until the slice has drained, so the top sends a plan only then
  always_ff @(posedge clk) begin
    if (!reset && plan_write) begin
      assert (plan_idle && !plan_load);
    end
  end

  assign enq_quiet = enq_quiet_q;
  assign drained = drained_q;

endmodule
