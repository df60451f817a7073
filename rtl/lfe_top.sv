module lfe_top
  import lfe_pkg::*;
(
  // clocks and resets
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              ref_clk,
  input  logic                              ref_rst_n,

  // scan and test
  input  logic                              scan_en,
  input  logic                              test_mode,
  input  logic [SCAN_CHAINS-1:0]            scan_in,
  output logic [SCAN_CHAINS-1:0]            scan_out,

  // link-down inputs on ref_clk
  input  logic [NUM_LINKS-1:0]              link_down,

  // queue manager 0
  input  logic                              qm0_enq_valid,
  output logic                              qm0_enq_ready,
  input  logic [CELL_W-1:0]                 qm0_enq_cell,
  input  logic [NUM_DEST-1:0]               qm0_enq_mask,
  input  logic                              qm0_deq_valid,
  output logic                              qm0_deq_ready,
  input  logic [CELL_W-1:0]                 qm0_deq_cell,
  input  logic [NUM_DEST-1:0]               qm0_deq_mask,
  output logic                              qm0_ret_valid,
  input  logic                              qm0_ret_ready,
  output logic [CELL_W-1:0]                 qm0_ret_cell,
  output logic [LINK_W-1:0]                 qm0_ret_link,
  output logic [NUM_DEST-1:0]               qm0_ret_mask,

  // queue manager 1
  input  logic                              qm1_enq_valid,
  output logic                              qm1_enq_ready,
  input  logic [CELL_W-1:0]                 qm1_enq_cell,
  input  logic [NUM_DEST-1:0]               qm1_enq_mask,
  input  logic                              qm1_deq_valid,
  output logic                              qm1_deq_ready,
  input  logic [CELL_W-1:0]                 qm1_deq_cell,
  input  logic [NUM_DEST-1:0]               qm1_deq_mask,
  output logic                              qm1_ret_valid,
  input  logic                              qm1_ret_ready,
  output logic [CELL_W-1:0]                 qm1_ret_cell,
  output logic [LINK_W-1:0]                 qm1_ret_link,
  output logic [NUM_DEST-1:0]               qm1_ret_mask,

  // queue manager 2
  input  logic                              qm2_enq_valid,
  output logic                              qm2_enq_ready,
  input  logic [CELL_W-1:0]                 qm2_enq_cell,
  input  logic [NUM_DEST-1:0]               qm2_enq_mask,
  input  logic                              qm2_deq_valid,
  output logic                              qm2_deq_ready,
  input  logic [CELL_W-1:0]                 qm2_deq_cell,
  input  logic [NUM_DEST-1:0]               qm2_deq_mask,
  output logic                              qm2_ret_valid,
  input  logic                              qm2_ret_ready,
  output logic [CELL_W-1:0]                 qm2_ret_cell,
  output logic [LINK_W-1:0]                 qm2_ret_link,
  output logic [NUM_DEST-1:0]               qm2_ret_mask,

  // queue manager 3
  input  logic                              qm3_enq_valid,
  output logic                              qm3_enq_ready,
  input  logic [CELL_W-1:0]                 qm3_enq_cell,
  input  logic [NUM_DEST-1:0]               qm3_enq_mask,
  input  logic                              qm3_deq_valid,
  output logic                              qm3_deq_ready,
  input  logic [CELL_W-1:0]                 qm3_deq_cell,
  input  logic [NUM_DEST-1:0]               qm3_deq_mask,
  output logic                              qm3_ret_valid,
  input  logic                              qm3_ret_ready,
  output logic [CELL_W-1:0]                 qm3_ret_cell,
  output logic [LINK_W-1:0]                 qm3_ret_link,
  output logic [NUM_DEST-1:0]               qm3_ret_mask,

  // route update to the queue manager
  output logic                              qm_route_valid,
  input  logic                              qm_route_ready,
  output logic [LINK_W-1:0]                 qm_route_link,
  output logic [NUM_DEST-1:0]               qm_route_mask,

  // load stream
  input  logic                              load_valid,
  input  logic [LOAD_GROUP_W-1:0]           load_group,
  input  logic [LINKS_PER_LOAD_GROUP*BUCKET_W-1:0] load_bucket,

  // AHB-Lite slave
  input  logic                              ahb_hsel,
  input  logic [15:0]                       ahb_haddr,
  input  logic [1:0]                        ahb_htrans,
  input  logic                              ahb_hwrite,
  input  logic [2:0]                        ahb_hsize,
  input  logic [31:0]                       ahb_hwdata,
  input  logic                              ahb_hready,
  output logic                              ahb_hreadyout,
  output logic                              ahb_hresp,
  output logic [31:0]                       ahb_hrdata
);

  logic                           fabric_rst_n;
  logic [NUM_SLICES-1:0]          slice_enq_ready;
  logic [NUM_SLICES-1:0]          slice_deq_ready;
  logic [NUM_SLICES-1:0]          slice_ret_valid;
  logic                           route_valid;
  logic                           ref_domain_rst_n;
  logic [NUM_LINKS-1:0]           link_down_q;
  logic                           capture_valid;
  logic [NUM_LINKS-1:0]           link_up;
  logic [NUM_LINKS-1:0]           pending;
  logic                           replan_wanted;
  logic                           enable;
  logic                           start;
  logic                           plan_busy;
  logic                           init_done_all;
  logic [31:0]                    plan_count;
  logic [NUM_DEST-1:0]            stranded_in;
  logic [NUM_DEST-1:0]            stranded;
  logic                           stranded_any;
  logic [7:0]                     stranded_count;

  logic                           load_valid_q;
  logic [LOAD_GROUP_W-1:0]        load_group_q;
  logic [LINKS_PER_LOAD_GROUP*BUCKET_W-1:0] load_bucket_q;

  logic                           plan_start;
  logic [NUM_LINKS-1:0]           plan_links;
  logic                           plan_replan;
  logic                           plan_beat;
  logic [GROUP_W-1:0]             plan_beat_group;
  logic [LINK_W-1:0]              plan_beat_link;
  logic [NUM_DEST-1:0]            plan_beat_mask;
  logic                           plan_valid;
  logic                           plan_more;

  logic                           plan_write;
  logic [GROUP_W-1:0]             plan_write_group;
  logic [LINK_W-1:0]              plan_write_link;
  logic [NUM_DEST-1:0]            plan_write_mask;
  logic                           plan_load;
  logic                           route_hold;
  logic                           plan_close;
  logic [NUM_SLICES-1:0]          init_done;
  logic [NUM_SLICES-1:0]          sweep_done;
  logic [NUM_SLICES-1:0]          enq_quiet;
  logic [NUM_SLICES-1:0]          drained;

  logic                           tbl_valid;
  logic                           tbl_write;
  logic                           tbl_region;
  logic [TABLE_ROW_W-1:0]         tbl_row;
  logic [TABLE_WORD_W-1:0]        tbl_word;
  logic [31:0]                    tbl_wdata;
  logic                           tbl_done;
  logic [31:0]                    tbl_rdata;

  // reset synchronizers
  lfe_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n)
  );

  lfe_reset_sync u_ref_rst_sync (
    .clk       (ref_clk),
    .rst_n_in  (ref_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ref_domain_rst_n)
  );

  // handshakes held off in reset
  // the synchronizer asserts with rst_n but the partitions see it an edge later, so the handshakes are gated here
  assign qm0_enq_ready = slice_enq_ready[0] & fabric_rst_n;
  assign qm1_enq_ready = slice_enq_ready[1] & fabric_rst_n;
  assign qm2_enq_ready = slice_enq_ready[2] & fabric_rst_n;
  assign qm3_enq_ready = slice_enq_ready[3] & fabric_rst_n;
  assign qm0_deq_ready = slice_deq_ready[0] & fabric_rst_n;
  assign qm1_deq_ready = slice_deq_ready[1] & fabric_rst_n;
  assign qm2_deq_ready = slice_deq_ready[2] & fabric_rst_n;
  assign qm3_deq_ready = slice_deq_ready[3] & fabric_rst_n;
  assign qm0_ret_valid = slice_ret_valid[0] & fabric_rst_n;
  assign qm1_ret_valid = slice_ret_valid[1] & fabric_rst_n;
  assign qm2_ret_valid = slice_ret_valid[2] & fabric_rst_n;
  assign qm3_ret_valid = slice_ret_valid[3] & fabric_rst_n;
  assign qm_route_valid = route_valid & fabric_rst_n;

  // link-down path
  lfe_top_link_capture u_link_capture (
    .ref_clk       (ref_clk),
    .ref_rst_n     (ref_domain_rst_n),
    .link_down     (link_down),
    .link_down_q   (link_down_q),
    .capture_valid (capture_valid)
  );

  lfe_top_link_state u_link_state (
    .clk           (clk),
    .rst_n         (fabric_rst_n),
    .ref_rst_n     (ref_rst_n),
    .test_mode     (test_mode),
    .link_down_q   (link_down_q),
    .capture_valid (capture_valid),
    .enable        (enable),
    .start         (start),
    .link_up       (link_up),
    .pending       (pending),
    .replan_wanted (replan_wanted)
  );

  // fault sequencer
  lfe_top_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (fabric_rst_n),
    .scan_en          (scan_en),
    .enable           (enable),
    .pending          (pending),
    .replan_wanted    (replan_wanted),
    .stranded_any     (stranded_any),
    .start            (start),
    .busy             (plan_busy),
    .init_done_all    (init_done_all),
    .plan_count       (plan_count),
    .plan_start       (plan_start),
    .plan_links       (plan_links),
    .plan_replan      (plan_replan),
    .plan_beat        (plan_beat),
    .plan_beat_group  (plan_beat_group),
    .plan_beat_link   (plan_beat_link),
    .plan_beat_mask   (plan_beat_mask),
    .plan_valid       (plan_valid),
    .plan_more        (plan_more),
    .plan_write       (plan_write),
    .plan_write_group (plan_write_group),
    .plan_write_link  (plan_write_link),
    .plan_write_mask  (plan_write_mask),
    .plan_load        (plan_load),
    .route_hold       (route_hold),
    .plan_close       (plan_close),
    .init_done        (init_done),
    .sweep_done       (sweep_done),
    .enq_quiet        (enq_quiet),
    .drained          (drained),
    .route_valid      (route_valid),
    .route_ready      (qm_route_ready),
    .route_link       (qm_route_link),
    .route_mask       (qm_route_mask)
  );

  lfe_top_stranded u_stranded (
    .clk            (clk),
    .stranded_in    (stranded_in),
    .stranded       (stranded),
    .stranded_any   (stranded_any),
    .stranded_count (stranded_count)
  );

  // register slave
  lfe_top_ahb u_ahb (
    .clk            (clk),
    .rst_n          (fabric_rst_n),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hreadyout      (ahb_hreadyout),
    .hresp          (ahb_hresp),
    .hrdata         (ahb_hrdata),
    .enable         (enable),
    .init_done      (init_done_all),
    .plan_busy      (plan_busy),
    .plan_count     (plan_count),
    .stranded_count (stranded_count),
    .stranded       (stranded),
    .link_up        (link_up),
    .pending        (pending),
    .tbl_valid      (tbl_valid),
    .tbl_write      (tbl_write),
    .tbl_region     (tbl_region),
    .tbl_row        (tbl_row),
    .tbl_word       (tbl_word),
    .tbl_wdata      (tbl_wdata),
    .tbl_done       (tbl_done),
    .tbl_rdata      (tbl_rdata)
  );

  // load stream
  lfe_top_load u_load (
    .clk           (clk),
    .rst_n         (fabric_rst_n),
    .load_valid    (load_valid),
    .load_group    (load_group),
    .load_bucket   (load_bucket),
    .load_valid_q  (load_valid_q),
    .load_group_q  (load_group_q),
    .load_bucket_q (load_bucket_q)
  );

  // route map unit
  lfe_route_map u_route_map (
    .clk             (clk),
    .rst_n           (fabric_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[55:48]),
    .scan_out        (scan_out[55:48]),
    .load_valid      (load_valid_q),
    .load_group      (load_group_q),
    .load_bucket     (load_bucket_q),
    .link_up         (link_up),
    .plan_start      (plan_start),
    .plan_links      (plan_links),
    .plan_replan     (plan_replan),
    .plan_beat       (plan_beat),
    .plan_beat_group (plan_beat_group),
    .plan_beat_link  (plan_beat_link),
    .plan_beat_mask  (plan_beat_mask),
    .plan_valid      (plan_valid),
    .plan_more       (plan_more),
    .stranded        (stranded_in),
    .tbl_valid       (tbl_valid),
    .tbl_write       (tbl_write),
    .tbl_region      (tbl_region),
    .tbl_row         (tbl_row),
    .tbl_word        (tbl_word),
    .tbl_wdata       (tbl_wdata),
    .tbl_done        (tbl_done),
    .tbl_rdata       (tbl_rdata)
  );

  // slices, with the queue manager ports passed straight through

  lfe_slice u_slice0 (
    .clk              (clk),
    .rst_n            (fabric_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:0]),
    .scan_out         (scan_out[11:0]),
    .enq_valid        (qm0_enq_valid),
    .enq_ready        (slice_enq_ready[0]),
    .enq_cell         (qm0_enq_cell),
    .enq_mask         (qm0_enq_mask),
    .deq_valid        (qm0_deq_valid),
    .deq_ready        (slice_deq_ready[0]),
    .deq_cell         (qm0_deq_cell),
    .deq_mask         (qm0_deq_mask),
    .ret_valid        (slice_ret_valid[0]),
    .ret_ready        (qm0_ret_ready),
    .ret_cell         (qm0_ret_cell),
    .ret_link         (qm0_ret_link),
    .ret_mask         (qm0_ret_mask),
    .plan_write       (plan_write),
    .plan_write_group (plan_write_group),
    .plan_write_link  (plan_write_link),
    .plan_write_mask  (plan_write_mask),
    .plan_load        (plan_load),
    .route_hold       (route_hold),
    .plan_close       (plan_close),
    .init_done        (init_done[0]),
    .sweep_done       (sweep_done[0]),
    .enq_quiet        (enq_quiet[0]),
    .drained          (drained[0])
  );

  lfe_slice u_slice1 (
    .clk              (clk),
    .rst_n            (fabric_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:12]),
    .scan_out         (scan_out[23:12]),
    .enq_valid        (qm1_enq_valid),
    .enq_ready        (slice_enq_ready[1]),
    .enq_cell         (qm1_enq_cell),
    .enq_mask         (qm1_enq_mask),
    .deq_valid        (qm1_deq_valid),
    .deq_ready        (slice_deq_ready[1]),
    .deq_cell         (qm1_deq_cell),
    .deq_mask         (qm1_deq_mask),
    .ret_valid        (slice_ret_valid[1]),
    .ret_ready        (qm1_ret_ready),
    .ret_cell         (qm1_ret_cell),
    .ret_link         (qm1_ret_link),
    .ret_mask         (qm1_ret_mask),
    .plan_write       (plan_write),
    .plan_write_group (plan_write_group),
    .plan_write_link  (plan_write_link),
    .plan_write_mask  (plan_write_mask),
    .plan_load        (plan_load),
    .route_hold       (route_hold),
    .plan_close       (plan_close),
    .init_done        (init_done[1]),
    .sweep_done       (sweep_done[1]),
    .enq_quiet        (enq_quiet[1]),
    .drained          (drained[1])
  );

  lfe_slice u_slice2 (
    .clk              (clk),
    .rst_n            (fabric_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[35:24]),
    .scan_out         (scan_out[35:24]),
    .enq_valid        (qm2_enq_valid),
    .enq_ready        (slice_enq_ready[2]),
    .enq_cell         (qm2_enq_cell),
    .enq_mask         (qm2_enq_mask),
    .deq_valid        (qm2_deq_valid),
    .deq_ready        (slice_deq_ready[2]),
    .deq_cell         (qm2_deq_cell),
    .deq_mask         (qm2_deq_mask),
    .ret_valid        (slice_ret_valid[2]),
    .ret_ready        (qm2_ret_ready),
    .ret_cell         (qm2_ret_cell),
    .ret_link         (qm2_ret_link),
    .ret_mask         (qm2_ret_mask),
    .plan_write       (plan_write),
    .plan_write_group (plan_write_group),
    .plan_write_link  (plan_write_link),
    .plan_write_mask  (plan_write_mask),
    .plan_load        (plan_load),
    .route_hold       (route_hold),
    .plan_close       (plan_close),
    .init_done        (init_done[2]),
    .sweep_done       (sweep_done[2]),
    .enq_quiet        (enq_quiet[2]),
    .drained          (drained[2])
  );

  lfe_slice u_slice3 (
    .clk              (clk),
    .rst_n            (fabric_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[47:36]),
    .scan_out         (scan_out[47:36]),
    .enq_valid        (qm3_enq_valid),
    .enq_ready        (slice_enq_ready[3]),
    .enq_cell         (qm3_enq_cell),
    .enq_mask         (qm3_enq_mask),
    .deq_valid        (qm3_deq_valid),
    .deq_ready        (slice_deq_ready[3]),
    .deq_cell         (qm3_deq_cell),
    .deq_mask         (qm3_deq_mask),
    .ret_valid        (slice_ret_valid[3]),
    .ret_ready        (qm3_ret_ready),
    .ret_cell         (qm3_ret_cell),
    .ret_link         (qm3_ret_link),
    .ret_mask         (qm3_ret_mask),
    .plan_write       (plan_write),
    .plan_write_group (plan_write_group),
    .plan_write_link  (plan_write_link),
    .plan_write_mask  (plan_write_mask),
    .plan_load        (plan_load),
    .route_hold       (route_hold),
    .plan_close       (plan_close),
    .init_done        (init_done[3]),
    .sweep_done       (sweep_done[3]),
    .enq_quiet        (enq_quiet[3]),
    .drained          (drained[3])
  );

  // the top's own chains are stitched by the flow
  assign scan_out[63:56] = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic unused_scan;
  assign unused_scan = ^scan_in[63:56];
  // verilator lint_on UNUSEDSIGNAL

endmodule
