module lfe_route_map_first #(
  parameter int WIDTH = 128,
  parameter int INDEX_W = 7
) (
  input  logic [WIDTH-1:0]   bits,
  output logic               found,
  output logic [INDEX_W-1:0] index
);

  localparam int CHUNKS = WIDTH / 8;
  localparam int CHUNK_W = INDEX_W - 3;

  logic [CHUNKS-1:0] chunk_any;
  logic [2:0]        chunk_low [CHUNKS];
  logic [CHUNK_W-1:0] chunk;

  // lowest set bit of every byte
  always_comb begin
    for (int c = 0; c < CHUNKS; c++) begin
      chunk_any[c] = |bits[8*c +: 8];
      chunk_low[c] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (bits[8*c+i]) begin
          chunk_low[c] = 3'(i);
        end
      end
    end
  end

  // lowest byte with a set bit
  always_comb begin
    chunk = '0;
    for (int c = CHUNKS - 1; c >= 0; c--) begin
      if (chunk_any[c]) begin
        chunk = CHUNK_W'(c);
      end
    end
  end

  assign found = |chunk_any;
  assign index = {chunk, chunk_low[chunk]};

endmodule
