`timescale 1ns / 1ps

module xcheck_tb;

  import lfe_pkg::*;

  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic ref_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ref_rst_n = 1'b0;

  always #0.47059 clk = ~clk;
  always #3.2 ref_clk = ~ref_clk;

  // scan and test held off
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic [NUM_LINKS-1:0] link_down = '0;

  // queue manager ports, idle
  logic qm0_enq_valid = 1'b0, qm1_enq_valid = 1'b0, qm2_enq_valid = 1'b0, qm3_enq_valid = 1'b0;
  logic qm0_deq_valid = 1'b0, qm1_deq_valid = 1'b0, qm2_deq_valid = 1'b0, qm3_deq_valid = 1'b0;
  logic qm0_enq_ready, qm1_enq_ready, qm2_enq_ready, qm3_enq_ready;
  logic qm0_deq_ready, qm1_deq_ready, qm2_deq_ready, qm3_deq_ready;
  logic [CELL_W-1:0] qm0_enq_cell = '0, qm1_enq_cell = '0, qm2_enq_cell = '0, qm3_enq_cell = '0;
  logic [CELL_W-1:0] qm0_deq_cell = '0, qm1_deq_cell = '0, qm2_deq_cell = '0, qm3_deq_cell = '0;
  logic [NUM_DEST-1:0] qm0_enq_mask = '0, qm1_enq_mask = '0, qm2_enq_mask = '0, qm3_enq_mask = '0;
  logic [NUM_DEST-1:0] qm0_deq_mask = '0, qm1_deq_mask = '0, qm2_deq_mask = '0, qm3_deq_mask = '0;
  logic qm0_ret_valid, qm1_ret_valid, qm2_ret_valid, qm3_ret_valid;
  logic qm0_ret_ready = 1'b1, qm1_ret_ready = 1'b1, qm2_ret_ready = 1'b1, qm3_ret_ready = 1'b1;
  logic [CELL_W-1:0] qm0_ret_cell, qm1_ret_cell, qm2_ret_cell, qm3_ret_cell;
  logic [LINK_W-1:0] qm0_ret_link, qm1_ret_link, qm2_ret_link, qm3_ret_link;
  logic [NUM_DEST-1:0] qm0_ret_mask, qm1_ret_mask, qm2_ret_mask, qm3_ret_mask;

  logic qm_route_valid;
  logic qm_route_ready = 1'b1;
  logic [LINK_W-1:0] qm_route_link;
  logic [NUM_DEST-1:0] qm_route_mask;

  logic load_valid = 1'b0;
  logic [LOAD_GROUP_W-1:0] load_group = '0;
  logic [LINKS_PER_LOAD_GROUP*BUCKET_W-1:0] load_bucket = '0;

  // ahb-lite slave
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  lfe_top dut (.*);

  logic checking = 1'b0;
  int unknown = 0;

  task automatic expect_known(string name, logic [CELL_W+LINK_W+NUM_DEST-1:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) begin
        $error("%s is unknown at %0t ps", name, $time);
      end
    end
  endtask

  // controls at every edge after reset, data wherever the interface defines it
  always @(negedge clk) begin
    if (checking) begin
      expect_known("qm0_enq_ready", qm0_enq_ready);
      expect_known("qm1_enq_ready", qm1_enq_ready);
      expect_known("qm2_enq_ready", qm2_enq_ready);
      expect_known("qm3_enq_ready", qm3_enq_ready);
      expect_known("qm0_deq_ready", qm0_deq_ready);
      expect_known("qm1_deq_ready", qm1_deq_ready);
      expect_known("qm2_deq_ready", qm2_deq_ready);
      expect_known("qm3_deq_ready", qm3_deq_ready);
      expect_known("qm0_ret_valid", qm0_ret_valid);
      expect_known("qm1_ret_valid", qm1_ret_valid);
      expect_known("qm2_ret_valid", qm2_ret_valid);
      expect_known("qm3_ret_valid", qm3_ret_valid);
      expect_known("qm_route_valid", qm_route_valid);
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
      expect_known("ahb_hrdata", ahb_hrdata);
      if (qm0_ret_valid === 1'b1) expect_known("qm0_ret_*", {qm0_ret_cell, qm0_ret_link, qm0_ret_mask});
      if (qm1_ret_valid === 1'b1) expect_known("qm1_ret_*", {qm1_ret_cell, qm1_ret_link, qm1_ret_mask});
      if (qm2_ret_valid === 1'b1) expect_known("qm2_ret_*", {qm2_ret_cell, qm2_ret_link, qm2_ret_mask});
      if (qm3_ret_valid === 1'b1) expect_known("qm3_ret_*", {qm3_ret_cell, qm3_ret_link, qm3_ret_mask});
      if (qm_route_valid === 1'b1) expect_known("qm_route_*", {qm_route_link, qm_route_mask});
    end
  end

  task automatic read_register(logic [15:0] address);
    @(posedge clk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    @(posedge clk);
    ahb_htrans <= 2'b00;
    ahb_hsel <= 1'b0;
    // a bounded wait, so that an unknown ready cannot stall the run
    for (int wait_state = 0; wait_state < 16; wait_state++) begin
      @(posedge clk);
      if (ahb_hreadyout === 1'b1) break;
    end
  endtask

  int enq_open;

  initial begin
    repeat (RESET_CYCLES) @(posedge ref_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ref_rst_n = 1'b1;
    checking = 1'b1;

    // registers in the first cycles, then idle through initialisation
    read_register(16'h0004);
    read_register(16'h0000);
    read_register(16'h0008);
    repeat (RUN_CYCLES) @(posedge clk);
    read_register(16'h0004);

    enq_open = qm0_enq_ready + qm1_enq_ready + qm2_enq_ready + qm3_enq_ready;
    $display("xcheck: %0d cycles after reset, %0d unknown values, %0d enqueue ports open, STATUS %h",
             RUN_CYCLES, unknown, enq_open, ahb_hrdata);
    if (unknown != 0) begin
      $fatal(1, "xcheck: outputs unknown after reset");
    end
    $finish;
  end

endmodule
