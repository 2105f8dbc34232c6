// Lowest set bit of a wide vector, found through 16-bit chunks
module lowest_set_bit #(
  parameter int WIDTH = 256,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] bits,
  output logic found,
  output logic [INDEX_BITS-1:0] index,
  output logic [WIDTH-1:0] one_hot
);

  localparam int CHUNK = 16;
  localparam int CHUNKS = (WIDTH + CHUNK - 1) / CHUNK;
  localparam int PADDED = CHUNKS * CHUNK;
  localparam int CHUNK_INDEX_BITS = $clog2(CHUNKS);

  logic [PADDED-1:0] padded;
  logic [CHUNKS-1:0][CHUNK-1:0] chunk_bits;
  logic [CHUNKS-1:0] chunk_any;
  logic [CHUNKS-1:0] chunk_first;
  logic [CHUNKS-1:0][CHUNK-1:0] local_first;
  logic [CHUNKS-1:0][3:0] local_index;
  logic [CHUNK_INDEX_BITS-1:0] chunk_index;
  logic [3:0] selected_local;
  logic [PADDED-1:0] padded_one_hot;

  always_comb begin
    padded = '0;
    padded[WIDTH-1:0] = bits;
  end

  assign chunk_bits = padded;

  // First bit inside each chunk
  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : chunks
    assign chunk_any[chunk] = |chunk_bits[chunk];
    assign local_first[chunk] = chunk_bits[chunk] & (~chunk_bits[chunk] + 16'd1);

    always_comb begin
      local_index[chunk] = '0;
      for (int bit_index = 0; bit_index < CHUNK; bit_index++) begin
        if (local_first[chunk][bit_index]) begin
          local_index[chunk] = local_index[chunk] | 4'(bit_index);
        end
      end
    end
  end

  // First chunk
  assign chunk_first = chunk_any & (~chunk_any + CHUNKS'(1));

  always_comb begin
    chunk_index = '0;
    selected_local = '0;
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      if (chunk_first[chunk]) begin
        chunk_index = chunk_index | CHUNK_INDEX_BITS'(chunk);
        selected_local = selected_local | local_index[chunk];
      end
    end
  end

  always_comb begin
    for (int position = 0; position < PADDED; position++) begin
      padded_one_hot[position] = chunk_first[position / CHUNK] & local_first[position / CHUNK][position % CHUNK];
    end
  end

  assign found = |chunk_any;
  assign index = {chunk_index, selected_local};
  assign one_hot = padded_one_hot[WIDTH-1:0];

endmodule
