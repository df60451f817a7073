module lfe_slice_bank
  import lfe_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  output logic                                  init_done,

  input  logic                                  wb_valid,
  input  logic [CELL_W-1:0]                     wb_cell,
  input  logic [NUM_DEST-1:0]                   wb_data,

  input  logic                                  sweep_req,
  input  logic                                  sweep_go,
  input  logic [CELL_W-1:0]                     sweep_cell,

  input  logic                                  enq_valid,
  input  logic                                  enq_arrival,
  input  logic                                  arrival_ok,
  input  logic [CELL_W-1:0]                     enq_cell,
  input  logic [NUM_DEST-1:0]                   enq_mask,
  output logic                                  enq_grant,
  output logic                                  arrival_grant,
  output logic                                  arrival_wait,
  input  logic                                  pointer_go,

  input  logic                                  deq_valid,
  input  logic [CELL_W-1:0]                     deq_cell,
  output logic                                  deq_grant,

  output logic [NUM_BANKS-1:0]                  bank_ce,
  output logic [NUM_BANKS-1:0]                  bank_we,
  output logic [NUM_BANKS-1:0][BANK_ADDR_W-1:0] bank_addr,
  output logic [NUM_BANKS-1:0][NUM_DEST-1:0]    bank_wdata
);

  logic init_active;
  logic [BANK_ADDR_W-1:0] init_row;
  logic [1:0] wb_bank;
  logic [1:0] sweep_bank;
  logic [1:0] enq_bank;
  logic [1:0] deq_bank;
  logic enq_free;
  logic deq_free;
  logic enq_want;
  logic deq_want;
  logic clash;
  logic deq_turn;
  logic arrival_turn;

  // initialisation writes zero to one row of every bank a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b1;
      init_row <= '0;
    end else if (init_active) begin
      init_active <= init_row != '1;
      init_row <= init_row + 1'b1;
    end
  end

  assign init_done = ~init_active;

  // write-back, then sweep, then enqueue and dequeue in turn on a clash. A
  // moved-on-arrival enqueue that finds no credit holds the pointer back
  // until it has one, taking turns with the pointer
  assign wb_bank = wb_cell[1:0];
  assign sweep_bank = sweep_cell[1:0];
  assign enq_bank = enq_cell[1:0];
  assign deq_bank = deq_cell[1:0];

  assign enq_free = ~(wb_valid & (wb_bank == enq_bank)) & ~(sweep_req & (sweep_bank == enq_bank));
  assign deq_free = ~(wb_valid & (wb_bank == deq_bank)) & ~(sweep_req & (sweep_bank == deq_bank));
  assign enq_want = enq_valid & enq_free & (~enq_arrival | arrival_ok);
  assign deq_want = deq_valid & deq_free;
  assign clash = enq_want & deq_want & (enq_bank == deq_bank);
  assign enq_grant = enq_want & ~(clash & deq_turn);
  assign deq_grant = deq_want & ~(clash & ~deq_turn);
  assign arrival_grant = enq_grant & enq_arrival;

  always_ff @(posedge clk) begin
    if (reset) begin
      deq_turn <= 1'b0;
      arrival_turn <= 1'b1;
      arrival_wait <= 1'b0;
    end else begin
      deq_turn <= deq_turn ^ clash;
      arrival_turn <= (arrival_turn & ~arrival_grant) | pointer_go;
      arrival_wait <= enq_valid & enq_arrival & ~arrival_ok & arrival_turn;
    end
  end

  // bank-pin registers
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_pins
    logic wb_here;
    logic sweep_here;
    logic enq_here;
    logic deq_here;
    logic write;
    logic ce;
    logic we;
    logic [BANK_ADDR_W-1:0] addr;
    logic [NUM_DEST-1:0] wdata;
    logic wdata_gclk;

    assign wb_here = wb_valid & (wb_bank == 2'(b));
    assign sweep_here = sweep_go & (sweep_bank == 2'(b));
    assign enq_here = enq_grant & (enq_bank == 2'(b));
    assign deq_here = deq_grant & (deq_bank == 2'(b));
    assign write = init_active | wb_here | enq_here;

    always_ff @(posedge clk) begin
      if (reset) begin
        ce <= 1'b0;
        we <= 1'b0;
      end else begin
        ce <= write | sweep_here | deq_here;
        we <= write;
      end
    end

    always_ff @(posedge clk) begin
      if (init_active) begin
        addr <= init_row;
      end else if (wb_here) begin
        addr <= wb_cell[CELL_W-1:2];
      end else if (sweep_here) begin
        addr <= sweep_cell[CELL_W-1:2];
      end else if (enq_here) begin
        addr <= enq_cell[CELL_W-1:2];
      end else begin
        addr <= deq_cell[CELL_W-1:2];
      end
    end

    lfe_clock_gate u_wdata_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gclk        (wdata_gclk)
    );

    always_ff @(posedge wdata_gclk) begin
      if (init_active) begin
        wdata <= '0;
      end else if (wb_here) begin
        wdata <= wb_data;
      end else begin
        wdata <= enq_mask;
      end
    end

    assign bank_ce[b] = ce;
    assign bank_we[b] = we;
    assign bank_addr[b] = addr;
    assign bank_wdata[b] = wdata;
  end

endmodule
