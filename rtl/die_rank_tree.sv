// Pipelined tree that finds the die with the least key among available dies
// Candidates are ranked four dies at a time, then across the groups in one stage, or in two stages
// above 32 dies. The first stage drops dies that are not available. A registered winner whose die has been
// taken since stays in the later stages, because it still bounds its group's best key from below, and if it
// wins the last stage the tree gives no winner until the first stage has ranked the group again.
module die_rank_tree #(
  parameter int NUM_DIES = 32,
  parameter int KEY_BITS = 12,
  parameter int PAYLOAD_BITS = 2,
  localparam int DIE_BITS = $clog2(NUM_DIES)
) (
  input  logic clk,
  input  logic reset_n,
  input  logic [NUM_DIES-1:0] candidate_valid,
  input  logic [NUM_DIES-1:0][KEY_BITS-1:0] candidate_key,
  input  logic [NUM_DIES-1:0][PAYLOAD_BITS-1:0] candidate_payload,
  input  logic [NUM_DIES-1:0] die_available,
  output logic best_valid,
  output logic [KEY_BITS-1:0] best_key,
  output logic [DIE_BITS-1:0] best_die,
  output logic [PAYLOAD_BITS-1:0] best_payload
);

  localparam int ENTRY_BITS = DIE_BITS + PAYLOAD_BITS;
  localparam int INDEX_BITS = DIE_BITS - 2;
  localparam int LOCAL_BITS = 2 + PAYLOAD_BITS;
  localparam int FIRST_COUNT = (NUM_DIES + 3) / 4;
  localparam bit EXTRA_STAGE = FIRST_COUNT > 8;
  localparam int SECOND_COUNT = EXTRA_STAGE ? (FIRST_COUNT + 3) / 4 : 1;

  logic [NUM_DIES-1:0] die_valid;
  logic [NUM_DIES-1:0][ENTRY_BITS-1:0] die_entry;

  logic [FIRST_COUNT-1:0] first_valid;
  logic [FIRST_COUNT-1:0][KEY_BITS-1:0] first_key;
  logic [FIRST_COUNT-1:0][ENTRY_BITS-1:0] first_entry;

  logic final_valid;
  logic [KEY_BITS-1:0] final_key;
  logic [ENTRY_BITS-1:0] final_entry;
  logic final_available;

  // Per-die entries
  for (genvar die = 0; die < NUM_DIES; die++) begin : dies
    assign die_valid[die] = candidate_valid[die] & die_available[die];
    assign die_entry[die] = {DIE_BITS'(die), candidate_payload[die]};
  end

  // Four dies at a time
  // A winner's die above its lowest two bits is the group's index, so the stage registers only the
  // lower bits and the index is put back behind it. An empty group's entry is never read.
  logic [NUM_DIES-1:0][LOCAL_BITS-1:0] die_local;
  logic [FIRST_COUNT-1:0][LOCAL_BITS-1:0] first_local;

  for (genvar die = 0; die < NUM_DIES; die++) begin : locals
    assign die_local[die] = die_entry[die][LOCAL_BITS-1:0];
  end

  rank_stage #(
    .COUNT(NUM_DIES),
    .GROUP(4),
    .KEY_BITS(KEY_BITS),
    .PAYLOAD_BITS(LOCAL_BITS)
  ) u_first (
    .clk(clk),
    .reset_n(reset_n),
    .valid(die_valid),
    .key(candidate_key),
    .payload(die_local),
    .winner_valid(first_valid),
    .winner_key(first_key),
    .winner_payload(first_local)
  );

  for (genvar index = 0; index < FIRST_COUNT; index++) begin : first_check
    assign first_entry[index] = {INDEX_BITS'(index), first_local[index]};
  end

  // Across groups
  // Only the last stage looks at availability, and it takes it along as payload rather than into the compare.
  logic [ENTRY_BITS:0] final_payload;

  if (EXTRA_STAGE) begin : three_stages
    logic [SECOND_COUNT-1:0] second_valid;
    logic [SECOND_COUNT-1:0][KEY_BITS-1:0] second_key;
    logic [SECOND_COUNT-1:0][ENTRY_BITS-1:0] second_entry;
    logic [SECOND_COUNT-1:0][ENTRY_BITS:0] second_payload;

    rank_stage #(
      .COUNT(FIRST_COUNT),
      .GROUP(4),
      .KEY_BITS(KEY_BITS),
      .PAYLOAD_BITS(ENTRY_BITS)
    ) u_second (
      .clk(clk),
      .reset_n(reset_n),
      .valid(first_valid),
      .key(first_key),
      .payload(first_entry),
      .winner_valid(second_valid),
      .winner_key(second_key),
      .winner_payload(second_entry)
    );

    for (genvar index = 0; index < SECOND_COUNT; index++) begin : second_check
      assign second_payload[index] = {die_available[second_entry[index][ENTRY_BITS-1:PAYLOAD_BITS]], second_entry[index]};
    end

    rank_stage #(
      .COUNT(SECOND_COUNT),
      .GROUP(SECOND_COUNT),
      .KEY_BITS(KEY_BITS),
      .PAYLOAD_BITS(ENTRY_BITS + 1)
    ) u_final (
      .clk(clk),
      .reset_n(reset_n),
      .valid(second_valid),
      .key(second_key),
      .payload(second_payload),
      .winner_valid(final_valid),
      .winner_key(final_key),
      .winner_payload(final_payload)
    );
  end else begin : two_stages
    logic [FIRST_COUNT-1:0][ENTRY_BITS:0] first_payload;

    for (genvar index = 0; index < FIRST_COUNT; index++) begin : payloads
      assign first_payload[index] = {die_available[first_entry[index][ENTRY_BITS-1:PAYLOAD_BITS]], first_entry[index]};
    end

    rank_stage #(
      .COUNT(FIRST_COUNT),
      .GROUP(FIRST_COUNT),
      .KEY_BITS(KEY_BITS),
      .PAYLOAD_BITS(ENTRY_BITS + 1)
    ) u_final (
      .clk(clk),
      .reset_n(reset_n),
      .valid(first_valid),
      .key(first_key),
      .payload(first_payload),
      .winner_valid(final_valid),
      .winner_key(final_key),
      .winner_payload(final_payload)
    );
  end

  assign final_available = final_payload[ENTRY_BITS];
  assign final_entry = final_payload[ENTRY_BITS-1:0];
  assign best_valid = final_valid & final_available;
  assign best_key = final_key;
  assign best_die = final_entry[ENTRY_BITS-1:PAYLOAD_BITS];
  assign best_payload = final_entry[PAYLOAD_BITS-1:0];

  // Checks
  // Up to 32 dies the tree has no second stage, whose winners would need the same check.
  logic [FIRST_COUNT-1:0] first_in_range;

  for (genvar index = 0; index < FIRST_COUNT; index++) begin : first_range
    assign first_in_range[index] = first_entry[index][ENTRY_BITS-1:PAYLOAD_BITS] < NUM_DIES;
  end

  index_die_rank_tree_winner: assert property (@(posedge clk) disable iff (!reset_n)
    &first_in_range);

endmodule
