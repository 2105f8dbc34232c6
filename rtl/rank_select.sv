// Least signed key among valid candidates, ties to the lower index
module rank_select #(
  parameter int COUNT = 4,
  parameter int KEY_BITS = 12,
  parameter int PAYLOAD_BITS = 2
) (
  input  logic [COUNT-1:0] valid,
  input  logic [COUNT-1:0][KEY_BITS-1:0] key,
  input  logic [COUNT-1:0][PAYLOAD_BITS-1:0] payload,
  output logic winner_valid,
  output logic [KEY_BITS-1:0] winner_key,
  output logic [PAYLOAD_BITS-1:0] winner_payload
);

  // Every pair is compared once, so the depth is one comparator and one wide AND
  logic [COUNT-1:0][COUNT-1:0] beats;
  logic [COUNT-1:0] winner;

  for (genvar row = 0; row < COUNT; row++) begin : rows
    for (genvar column = 0; column < COUNT; column++) begin : columns
      if (row == column) begin : self
        assign beats[row][column] = 1'b1;
      end else if (row < column) begin : earlier
        assign beats[row][column] = ~valid[column] | ~($signed(key[column]) < $signed(key[row]));
      end else begin : later
        assign beats[row][column] = ~valid[column] | ($signed(key[row]) < $signed(key[column]));
      end
    end
    assign winner[row] = valid[row] & (&beats[row]);
  end

  always_comb begin
    winner_key = '0;
    winner_payload = '0;
    for (int index = 0; index < COUNT; index++) begin
      if (winner[index]) begin
        winner_key = winner_key | key[index];
        winner_payload = winner_payload | payload[index];
      end
    end
  end

  assign winner_valid = |valid;

endmodule
