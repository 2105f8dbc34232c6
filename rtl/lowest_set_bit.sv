// Lowest set bit of a vector of up to 256 bits, found through 16-bit chunks with prefix-OR trees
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
  localparam int CHUNK_INDEX_BITS = (CHUNKS > 1) ? $clog2(CHUNKS) : 1;

  // First set bit of a vector of up to 16 bits, by a prefix OR of four levels
  function automatic logic [CHUNK-1:0] first_of(input logic [CHUNK-1:0] value);
    logic [CHUNK-1:0] prefix;
    logic [CHUNK-1:0] below;
    prefix = value;
    for (int step = 1; step < CHUNK; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    below = prefix << 1;
    return value & ~below;
  endfunction

  function automatic logic [3:0] position_of(input logic [CHUNK-1:0] one_hot_value);
    logic [3:0] result;
    result = '0;
    for (int bit_index = 0; bit_index < CHUNK; bit_index++) begin
      if (one_hot_value[bit_index]) begin
        result = result | 4'(bit_index);
      end
    end
    return result;
  endfunction

  logic [PADDED-1:0] padded;
  logic [CHUNKS-1:0][CHUNK-1:0] chunk_bits;
  logic [CHUNK-1:0] chunk_any;
  logic [CHUNK-1:0] chunk_first;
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
  always_comb begin
    chunk_any = '0;
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      chunk_any[chunk] = |chunk_bits[chunk];
      local_first[chunk] = first_of(chunk_bits[chunk]);
      local_index[chunk] = position_of(local_first[chunk]);
    end
  end

  // First chunk
  assign chunk_first = first_of(chunk_any);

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
