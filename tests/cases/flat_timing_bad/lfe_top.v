module lfe_top (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;

 wire launch;
 wire stage1;
 wire stage2;
 wire stage3;
 wire stage4;
 wire returned;

 DFFHQNx1_ASAP7_75t_R start (.CLK(clk),
    .D(data_in),
    .QN(launch));
 INVx1_ASAP7_75t_R inverter1 (.A(launch),
    .Y(stage1));
 INVx1_ASAP7_75t_R inverter2 (.A(stage1),
    .Y(stage2));
 INVx1_ASAP7_75t_R inverter3 (.A(stage2),
    .Y(stage3));
 INVx1_ASAP7_75t_R inverter4 (.A(stage3),
    .Y(stage4));
 lfe_part u_part (.clk(clk),
    .data_in(stage4),
    .data_out(returned));
 DFFHQNx1_ASAP7_75t_R finish (.CLK(clk),
    .D(returned),
    .QN(data_out));
endmodule
