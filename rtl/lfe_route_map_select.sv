module lfe_route_map_select
  import lfe_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          enable,

  input  logic                          in_valid,
  input  logic [6:0]                    in_dest,
  input  logic [NUM_LINKS-1:0]          reach,
  input  logic [NUM_LINKS-1:0]          up,
  input  logic [NUM_LINKS-1:0]          alternate,
  input  logic                          full,
  input  logic [NUM_LINKS*BUCKET_W-1:0] bucket,

  output logic                          out_valid,
  output logic [6:0]                    out_dest,
  output logic                          out_found,
  output logic                          out_reachable,
  output logic [LINK_W-1:0]             out_link,
  output logic                          busy
);

  localparam int DEST_W = 7;
  localparam int KEY_W = BUCKET_W + 1;
  localparam int OCTETS = NUM_LINKS / 8;

  // an ineligible link carries the top key bit, so it loses to every eligible one
  typedef struct packed {
    logic [KEY_W-1:0]  key;
    logic [LINK_W-1:0] link;
  } candidate_t;

  // ties keep the left side, which holds the lower link index
  function automatic candidate_t lesser(candidate_t left, candidate_t right);
    candidate_t result;
    result = left;
    if (right.key < left.key) begin
      result = right;
    end
    return result;
  endfunction

  logic gclk;

  lfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // stage a: best link of every octet
  logic [NUM_LINKS-1:0] live;
  logic [NUM_LINKS-1:0] eligible;
  candidate_t           octet_best [OCTETS];

  assign live = reach & up;
  assign eligible = full ? (live & alternate) : live;

  always_comb begin
    candidate_t level1 [4];
    candidate_t level2 [2];
    candidate_t link_candidate [8];
    for (int o = 0; o < OCTETS; o++) begin
      for (int i = 0; i < 8; i++) begin
        link_candidate[i].key = {~eligible[8*o+i], bucket[BUCKET_W*(8*o+i) +: BUCKET_W]};
        link_candidate[i].link = LINK_W'(8*o+i);
      end
      for (int i = 0; i < 4; i++) begin
        level1[i] = lesser(link_candidate[2*i], link_candidate[2*i+1]);
      end
      for (int i = 0; i < 2; i++) begin
        level2[i] = lesser(level1[2*i], level1[2*i+1]);
      end
      octet_best[o] = lesser(level2[0], level2[1]);
    end
  end

  logic                a_valid_q;
  logic [DEST_W-1:0]   a_dest_q;
  logic [KEY_W-1:0]    a_key_q [OCTETS];
  logic [2:0]          a_index_q [OCTETS];
  logic [OCTETS-1:0]   a_reachable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid_q <= 1'b0;
    end else begin
      a_valid_q <= in_valid;
    end
  end

  always_ff @(posedge gclk) begin
    a_dest_q <= in_dest;
    for (int o = 0; o < OCTETS; o++) begin
      a_key_q[o] <= octet_best[o].key;
      a_index_q[o] <= octet_best[o].link[2:0];
      a_reachable_q[o] <= |live[8*o +: 8];
    end
  end

  // stage b: best link of every bank
  candidate_t bank_best [REACH_BANKS];

  always_comb begin
    candidate_t level1 [4];
    candidate_t level2 [2];
    candidate_t octet_candidate [8];
    for (int b = 0; b < REACH_BANKS; b++) begin
      for (int i = 0; i < 8; i++) begin
        octet_candidate[i].key = a_key_q[8*b+i];
        octet_candidate[i].link = LINK_W'(64*b + 8*i) | LINK_W'(a_index_q[8*b+i]);
      end
      for (int i = 0; i < 4; i++) begin
        level1[i] = lesser(octet_candidate[2*i], octet_candidate[2*i+1]);
      end
      for (int i = 0; i < 2; i++) begin
        level2[i] = lesser(level1[2*i], level1[2*i+1]);
      end
      bank_best[b] = lesser(level2[0], level2[1]);
    end
  end

  logic                   b_valid_q;
  logic [DEST_W-1:0]      b_dest_q;
  logic [KEY_W-1:0]       b_key_q [REACH_BANKS];
  logic [5:0]             b_index_q [REACH_BANKS];
  logic [REACH_BANKS-1:0] b_reachable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid_q <= 1'b0;
    end else begin
      b_valid_q <= a_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    b_dest_q <= a_dest_q;
    for (int b = 0; b < REACH_BANKS; b++) begin
      b_key_q[b] <= bank_best[b].key;
      b_index_q[b] <= bank_best[b].link[5:0];
      b_reachable_q[b] <= |a_reachable_q[8*b +: 8];
    end
  end

  // stage c: best link overall
  candidate_t bank_candidate [REACH_BANKS];
  candidate_t low_pair;
  candidate_t best;

  always_comb begin
    for (int b = 0; b < REACH_BANKS; b++) begin
      bank_candidate[b].key = b_key_q[b];
      bank_candidate[b].link = {2'(b), b_index_q[b]};
    end
  end

  assign low_pair = lesser(bank_candidate[0], bank_candidate[1]);
  assign best = lesser(low_pair, bank_candidate[2]);

  logic                c_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid_q <= 1'b0;
    end else begin
      c_valid_q <= b_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    out_dest <= b_dest_q;
    out_found <= ~best.key[KEY_W-1];
    out_link <= best.link;
    out_reachable <= |b_reachable_q;
  end

  assign out_valid = c_valid_q;
  assign busy = a_valid_q || b_valid_q;

endmodule
