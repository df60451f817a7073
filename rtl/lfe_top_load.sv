module lfe_top_load
  import lfe_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      load_valid,
  input  logic [LOAD_GROUP_W-1:0]                   load_group,
  input  logic [LINKS_PER_LOAD_GROUP*BUCKET_W-1:0]  load_bucket,
  output logic                                      load_valid_q,
  output logic [LOAD_GROUP_W-1:0]                   load_group_q,
  output logic [LINKS_PER_LOAD_GROUP*BUCKET_W-1:0]  load_bucket_q
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid_q <= 1'b0;
    end else begin
      load_valid_q <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_group_q <= load_group;
    load_bucket_q <= load_bucket;
  end

endmodule
