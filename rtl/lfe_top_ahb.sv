module lfe_top_ahb
  import lfe_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // bus
  input  logic                    hsel,
  input  logic [15:0]             haddr,
  // sequential and non-sequential transfers are handled alike
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]              htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                    hwrite,
  input  logic [2:0]              hsize,
  input  logic [31:0]             hwdata,
  input  logic                    hready,
  output logic                    hreadyout,
  output logic                    hresp,
  output logic [31:0]             hrdata,

  // registers
  output logic                    enable,
  input  logic                    init_done,
  input  logic                    plan_busy,
  input  logic [31:0]             plan_count,
  input  logic [7:0]              stranded_count,
  input  logic [NUM_DEST-1:0]     stranded,
  input  logic [NUM_LINKS-1:0]    link_up,
  input  logic [NUM_LINKS-1:0]    pending,

  // table port
  output logic                    tbl_valid,
  output logic                    tbl_write,
  output logic                    tbl_region,
  output logic [TABLE_ROW_W-1:0]  tbl_row,
  output logic [TABLE_WORD_W-1:0] tbl_word,
  output logic [31:0]             tbl_wdata,
  input  logic                    tbl_done,
  input  logic [31:0]             tbl_rdata
);

  localparam logic [2:0] SIZE_WORD = 3'b010;

  logic        transfer;
  logic        word_access;
  logic [4:0]  index;
  logic        register_hit;
  logic        map_hit;
  logic        reach_hit;
  logic        mapped;
  logic        bad;
  logic        register_read;
  logic        ctrl_write_accept;
  logic        table_accept;
  logic        error_phase;
  logic        ctrl_write;
  logic        table_start;
  logic        enable_now;
  logic [31:0] register_value;

  // address phase decode
  assign transfer = hsel && htrans[1] && hready;
  assign word_access = hsize == SIZE_WORD && haddr[1:0] == 2'b00;
  assign index = haddr[6:2];
  assign register_hit = haddr[15:7] == '0 && (index < 5'd14 || (index >= 5'd16 && index < 5'd22));
  assign map_hit = haddr[15:12] == 4'h1 && haddr[11:10] != 2'b11;
  assign reach_hit = haddr[15:12] == 4'h2 && haddr[4:3] != 2'b11;
  assign mapped = word_access && (register_hit || map_hit || reach_hit);

  assign bad = transfer && !mapped;
  assign register_read = transfer && mapped && register_hit && !hwrite;
  assign ctrl_write_accept = transfer && mapped && register_hit && hwrite && index == 5'd0;
  assign table_accept = transfer && mapped && !register_hit;

  // register reads are taken in the address phase so that hrdata leaves a flop
  assign enable_now = ctrl_write ? hwdata[0] : enable;

  always_comb begin
    register_value = '0;
    case (index)
      5'd0: register_value = {31'b0, enable_now};
      5'd1: register_value = {29'b0, enable_now, plan_busy, init_done};
      5'd2: register_value = plan_count;
      5'd3: register_value = {24'b0, stranded_count};
      5'd4: register_value = stranded[31:0];
      5'd5: register_value = stranded[63:32];
      5'd6: register_value = stranded[95:64];
      5'd7: register_value = stranded[127:96];
      5'd8: register_value = ~link_up[31:0];
      5'd9: register_value = ~link_up[63:32];
      5'd10: register_value = ~link_up[95:64];
      5'd11: register_value = ~link_up[127:96];
      5'd12: register_value = ~link_up[159:128];
      5'd13: register_value = ~link_up[191:160];
      5'd16: register_value = pending[31:0];
      5'd17: register_value = pending[63:32];
      5'd18: register_value = pending[95:64];
      5'd19: register_value = pending[127:96];
      5'd20: register_value = pending[159:128];
      5'd21: register_value = pending[191:160];
      default: register_value = '0;
    endcase
  end

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      error_phase <= 1'b0;
      ctrl_write <= 1'b0;
      table_start <= 1'b0;
      tbl_valid <= 1'b0;
      enable <= 1'b0;
    end else begin
      hreadyout <= !(bad || table_accept || table_start || (tbl_valid && !tbl_done));
      hresp <= bad || error_phase;
      error_phase <= bad;
      ctrl_write <= ctrl_write_accept;
      table_start <= table_accept;
      tbl_valid <= table_start || (tbl_valid && !tbl_done);
      if (ctrl_write) begin
        enable <= hwdata[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (register_read) begin
      hrdata <= register_value;
    end else if (tbl_valid && tbl_done && !tbl_write) begin
      hrdata <= tbl_rdata;
    end else begin
      hrdata <= '0;
    end
  end

  // table request, held until the route map unit answers
  always_ff @(posedge clk) begin
    if (table_accept) begin
      tbl_write <= hwrite;
      tbl_region <= reach_hit;
      tbl_row <= map_hit ? haddr[11:4] : {1'b0, haddr[11:5]};
      tbl_word <= map_hit ? {1'b0, haddr[3:2]} : haddr[4:2];
    end
    if (table_start) begin
      tbl_wdata <= hwdata;
    end
  end

endmodule
