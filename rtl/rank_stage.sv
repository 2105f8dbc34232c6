// One registered stage of a ranking tree: the best candidate of each group
module rank_stage #(
  parameter int COUNT = 32,
  parameter int GROUP = 4,
  parameter int KEY_BITS = 12,
  parameter int PAYLOAD_BITS = 7,
  localparam int OUTPUTS = (COUNT + GROUP - 1) / GROUP
) (
  input  logic clk,
  input  logic reset_n,
  input  logic [COUNT-1:0] valid,
  input  logic [COUNT-1:0][KEY_BITS-1:0] key,
  input  logic [COUNT-1:0][PAYLOAD_BITS-1:0] payload,
  output logic [OUTPUTS-1:0] winner_valid,
  output logic [OUTPUTS-1:0][KEY_BITS-1:0] winner_key,
  output logic [OUTPUTS-1:0][PAYLOAD_BITS-1:0] winner_payload
);

  localparam int PADDED = OUTPUTS * GROUP;

  logic [PADDED-1:0] padded_valid;
  logic [PADDED-1:0][KEY_BITS-1:0] padded_key;
  logic [PADDED-1:0][PAYLOAD_BITS-1:0] padded_payload;

  always_comb begin
    padded_valid = '0;
    padded_key = '0;
    padded_payload = '0;
    padded_valid[COUNT-1:0] = valid;
    padded_key[COUNT-1:0] = key;
    padded_payload[COUNT-1:0] = payload;
  end

  for (genvar output_index = 0; output_index < OUTPUTS; output_index++) begin : groups
    logic group_valid;
    logic [KEY_BITS-1:0] group_key;
    logic [PAYLOAD_BITS-1:0] group_payload;

    rank_select #(
      .COUNT(GROUP),
      .KEY_BITS(KEY_BITS),
      .PAYLOAD_BITS(PAYLOAD_BITS)
    ) u_select (
      .valid(padded_valid[output_index*GROUP +: GROUP]),
      .key(padded_key[output_index*GROUP +: GROUP]),
      .payload(padded_payload[output_index*GROUP +: GROUP]),
      .winner_valid(group_valid),
      .winner_key(group_key),
      .winner_payload(group_payload)
    );

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        winner_valid[output_index] <= 1'b0;
      end else begin
        winner_valid[output_index] <= group_valid;
      end
    end

    always_ff @(posedge clk) begin
      winner_key[output_index] <= group_key;
      winner_payload[output_index] <= group_payload;
    end
  end

endmodule
