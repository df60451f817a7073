module lfe_top (
  input  logic clk,
  input  logic rst_n,
  input  logic ahb_hsel,
  output logic qm0_enq_ready,
  output logic qm1_enq_ready,
  output logic qm2_enq_ready,
  output logic qm3_enq_ready,
  output logic qm0_deq_ready,
  output logic qm1_deq_ready,
  output logic qm2_deq_ready,
  output logic qm3_deq_ready,
  output logic qm0_ret_valid,
  output logic qm1_ret_valid,
  output logic qm2_ret_valid,
  output logic qm3_ret_valid,
  output logic qm_route_valid,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata
);

  logic ready_q;

  always_ff @(posedge clk) begin
    if (ahb_hsel) begin
      ready_q <= 1'b1;
    end
  end

  assign ahb_hreadyout = ready_q;
  assign ahb_hresp = 1'b0;
  assign ahb_hrdata = '0;
  assign {qm0_enq_ready, qm1_enq_ready, qm2_enq_ready, qm3_enq_ready} = '0;
  assign {qm0_deq_ready, qm1_deq_ready, qm2_deq_ready, qm3_deq_ready} = '0;
  assign {qm0_ret_valid, qm1_ret_valid, qm2_ret_valid, qm3_ret_valid, qm_route_valid} = '0;

  logic unused;
  assign unused = rst_n;

endmodule
