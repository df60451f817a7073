module lfe_top_link_capture
  import lfe_pkg::*;
(
  input  logic                 ref_clk,
  input  logic                 ref_rst_n,
  input  logic [NUM_LINKS-1:0] link_down,
  output logic [NUM_LINKS-1:0] link_down_q,
  output logic                 capture_valid
);

  // capture at the port
  always_ff @(posedge ref_clk) begin
    link_down_q <= link_down;
  end

  // the capture registers carry no reset, so the fabric side trusts them only once this is set
  always_ff @(posedge ref_clk) begin
    if (!ref_rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= 1'b1;
    end
  end

endmodule
