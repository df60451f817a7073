module lfe_part (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;

 wire captured;

 DFFHQNx1_ASAP7_75t_R capture (.CLK(clk),
    .D(data_in),
    .QN(captured));
 BUFx2_ASAP7_75t_R driver (.A(captured),
    .Y(data_out));
endmodule
