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
  logic        bad;
  logic        register_write;
  logic        phase_transfer;
  logic [15:0] phase_addr;
  logic        phase_write;
  logic [2:0]  phase_size;
  logic [4:0]  index;
  logic        word_access;
  logic        register_hit;
  logic        map_hit;
  logic        register_read;
  logic        ctrl_write;
  logic        table_start;
  logic [31:0] register_value;

  function automatic logic is_register(logic [15:2] address);
    return address[15:7] == '0 && (address[6:2] < 5'd14 || (address[6:2] >= 5'd16 && address[6:2] < 5'd22));
  endfunction

  function automatic logic is_table(logic [15:10] block, logic [4:3] word);
    return (block[15:12] == 4'h1 && block[11:10] != 2'b11) || (block[15:12] == 4'h2 && word != 2'b11);
  endfunction

  function automatic logic is_word(logic [2:0] size, logic [1:0] offset);
    return size == SIZE_WORD && offset == 2'b00;
  endfunction

  // address phase, decoded only as far as the first data phase cycle needs it
  // A register write must end without a wait state and an error must answer at once, so these two are decoded
  // from the bus. Everything else is decoded from the registered address phase in the next cycle.
  assign transfer = hsel && htrans[1] && hready;
  assign bad = transfer && !(is_word(hsize, haddr[1:0]) && (is_register(haddr[15:2]) || is_table(haddr[15:10], haddr[4:3])));
  assign register_write = transfer && hwrite && is_word(hsize, haddr[1:0]) && is_register(haddr[15:2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_transfer <= 1'b0;
    end else begin
      phase_transfer <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    phase_addr <= haddr;
    phase_write <= hwrite;
    phase_size <= hsize;
  end

  // first data phase cycle
  assign index = phase_addr[6:2];
  assign word_access = is_word(phase_size, phase_addr[1:0]);
  assign register_hit = word_access && is_register(phase_addr[15:2]);
  assign map_hit = phase_addr[15:12] == 4'h1;
  assign register_read = phase_transfer && register_hit && !phase_write;
  assign ctrl_write = phase_transfer && register_hit && phase_write && index == 5'd0;
  assign table_start = phase_transfer && word_access && is_table(phase_addr[15:10], phase_addr[4:3]);

  // register reads take this cycle as a wait state, so the read mux has a whole cycle to reach hrdata
  always_comb begin
    register_value = '0;
    case (index)
      5'd0: register_value = {31'b0, enable};
      5'd1: register_value = {29'b0, enable, plan_busy, init_done};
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
      tbl_valid <= 1'b0;
      enable <= 1'b0;
    end else begin
      hreadyout <= !((transfer && !register_write) || table_start || (tbl_valid && !tbl_done));
      hresp <= bad || (hresp && !hreadyout);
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
    if (table_start) begin
      tbl_write <= phase_write;
      tbl_region <= !map_hit;
      tbl_row <= map_hit ? phase_addr[11:4] : {1'b0, phase_addr[11:5]};
      tbl_word <= map_hit ? {1'b0, phase_addr[3:2]} : phase_addr[4:2];
      tbl_wdata <= hwdata;
    end
  end

endmodule
