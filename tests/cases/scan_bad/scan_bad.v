module scan_bad (clk,
    scan_en,
    data,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire chain0_in;
 wire chain0_1;
 wire chain0_2;
 wire chain1_1;
 wire chain1_2;
 wire gated_clk;

 BUFx2_ASAP7_75t_R buffer0 (.A(scan_in[0]),
    .Y(chain0_in));
 ICGx1_ASAP7_75t_R gate0 (.CLK(clk),
    .ENA(1'b0),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R flop0_0 (.CLK(clk),
    .D(data),
    .SE(scan_en),
    .SI(chain0_in),
    .QN(chain0_1));
 SDFHx1_ASAP7_75t_L flop0_1 (.CLK(gated_clk),
    .D(data),
    .SE(scan_en),
    .SI(chain0_1),
    .QN(chain0_2));
 SDFHx1_ASAP7_75t_R flop0_2 (.CLK(clk),
    .D(data),
    .SE(scan_en),
    .SI(chain0_2),
    .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R flop1_0 (.CLK(clk),
    .D(data),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(chain1_1));
 SDFHx1_ASAP7_75t_R flop1_1 (.CLK(clk),
    .D(data),
    .SE(1'b0),
    .SI(chain1_1),
    .QN(chain1_2));
 SDFHx1_ASAP7_75t_R flop1_2 (.CLK(clk),
    .D(data),
    .SE(scan_en),
    .SI(chain1_2),
    .QN(scan_out[1]));
endmodule
