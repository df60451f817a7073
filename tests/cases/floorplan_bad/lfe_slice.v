module lfe_slice (clk, enq_valid, scan_in, scan_out);
  input clk;
  input enq_valid;
  input [0:0] scan_in;
  output [0:0] scan_out;
  fakeram_256x128 \u_bank0.u_macro  ();
  DFFHQNx1_ASAP7_75t_R \u_read.r_mask_0  (.CLK(clk));
endmodule
