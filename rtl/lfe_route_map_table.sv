module lfe_route_map_table
  import lfe_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      tbl_valid,
  input  logic                      tbl_write,
  input  logic                      tbl_region,
  input  logic [TABLE_ROW_W-1:0]    tbl_row,
  input  logic [TABLE_WORD_W-1:0]   tbl_word,
  input  logic [31:0]               tbl_wdata,
  output logic                      tbl_done,
  output logic [31:0]               tbl_rdata,

  // bank ownership
  input  logic                      planner_idle,
  output logic                      busy,

  // map bank
  output logic                      map_ce,
  output logic                      map_we,
  output logic [7:0]                map_addr,
  output logic [NUM_DEST-1:0]       map_wdata,
  input  logic [NUM_DEST-1:0]       map_rdata,

  // reachability banks
  output logic [REACH_BANKS-1:0]    reach_ce,
  output logic                      reach_we,
  output logic [6:0]                reach_addr,
  output logic [REACH_LINKS-1:0]    reach_wdata,
  input  logic [NUM_LINKS-1:0]      reach_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    ADDRESS,
    READ,
    DATA
  } state_t;

  state_t                    state_q;
  logic                      valid_q;
  logic                      armed_q;
  logic                      write_q;
  logic                      region_q;
  logic [TABLE_ROW_W-1:0]    row_q;
  logic [TABLE_WORD_W-1:0]   word_q;
  logic [31:0]               wdata_q;
  logic                      done_q;
  logic [31:0]               rdata_q;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= tbl_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= tbl_write;
    region_q <= tbl_region;
    row_q <= tbl_row;
    word_q <= tbl_word;
    wdata_q <= tbl_wdata;
  end

  // tbl_valid is still high for a few cycles after tbl_done, because both ends
  // register it, so a new access is taken only after it has been seen low
  logic accept;

  assign accept = (state_q == IDLE) && valid_q && armed_q && planner_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b1;
    end else if (accept) begin
      armed_q <= 1'b0;
    end else if (!valid_q) begin
      armed_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (accept) begin
            state_q <= ADDRESS;
          end
        end
        ADDRESS: begin
          state_q <= READ;
        end
        READ: begin
          state_q <= DATA;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  assign busy = (state_q != IDLE);

  // read the row, then write it back with one word replaced
  logic       issue;
  logic       store;
  logic [1:0] bank;

  assign issue = accept || ((state_q == DATA) && write_q);
  assign store = (state_q == DATA) && write_q;
  assign bank = word_q[2:1];

  assign map_ce = issue && !region_q;
  assign map_we = store;
  assign map_addr = row_q;

  always_comb begin
    for (int w = 0; w < NUM_DEST / 32; w++) begin
      map_wdata[32*w +: 32] = (word_q[1:0] == 2'(w)) ? wdata_q : map_rdata[32*w +: 32];
    end
  end

  always_comb begin
    for (int b = 0; b < REACH_BANKS; b++) begin
      reach_ce[b] = issue && region_q && (bank == 2'(b));
    end
  end

  assign reach_we = store;
  assign reach_addr = row_q[6:0];

  always_comb begin
    reach_wdata = '0;
    for (int b = 0; b < REACH_BANKS; b++) begin
      if (bank == 2'(b)) begin
        reach_wdata = reach_rdata[REACH_LINKS*b +: REACH_LINKS];
      end
    end
    for (int w = 0; w < REACH_LINKS / 32; w++) begin
      if (word_q[0] == 1'(w)) begin
        reach_wdata[32*w +: 32] = wdata_q;
      end
    end
  end

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= (state_q == DATA);
    end
  end

  logic [31:0] reach_word;

  always_comb begin
    reach_word = '0;
    for (int w = 0; w < NUM_LINKS / 32; w++) begin
      if (word_q == TABLE_WORD_W'(w)) begin
        reach_word = reach_rdata[32*w +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == DATA) begin
      rdata_q <= region_q ? reach_word : map_rdata[32*word_q[1:0] +: 32];
    end
  end

  assign tbl_done = done_q;
  assign tbl_rdata = rdata_q;

endmodule
