module lfe_slice (clk,
    a,
    y);
 input clk;
 input a;
 output y;

 wire [7:0] n;

 TAPCELL_ASAP7_75t_R tap0 ();
 TAPCELL_ASAP7_75t_R tap1 ();
 INVx1_ASAP7_75t_SL u0 (.A(a),
    .Y(n[0]));
 INVx1_ASAP7_75t_SL u1 (.A(n[0]),
    .Y(n[1]));
 INVx1_ASAP7_75t_SL u2 (.A(n[1]),
    .Y(n[2]));
 BUFx2_ASAP7_75t_L u3 (.A(n[2]),
    .Y(n[3]));
 BUFx2_ASAP7_75t_R u4 (.A(n[3]),
    .Y(n[4]));
 BUFx2_ASAP7_75t_R u5 (.A(n[4]),
    .Y(n[5]));
 BUFx2_ASAP7_75t_R u6 (.A(n[5]),
    .Y(n[6]));
 SDFHx1_ASAP7_75t_R u7 (.CLK(clk),
    .D(n[6]),
    .SE(1'b0),
    .SI(1'b0),
    .QN(n[7]));
 BUFx2_ASAP7_75t_R u8 (.A(n[7]),
    .Y(y));
endmodule
