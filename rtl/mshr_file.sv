// MSHR entries in two SRAM banks, with a free map and a short queue of free entries per bank
// Each bank keeps two entries ready, refilled one a cycle from its free map, so a request can take an
// entry in every cycle. A new entry goes into the bank that the list walk does not read in that cycle.
// When that bank has no free entry the walk yields for one cycle instead.
module mshr_file
  import line_scheduler_pkg::*;
(
  input  logic clk,
  input  logic reset_n,

  // Allocation from the group table
  input  logic allocate_valid,
  input  logic [7:0] allocate_column,
  input  logic [TAG_BITS-1:0] allocate_tag,
  input  logic [DEADLINE_BITS-1:0] allocate_deadline,
  input  logic [ENTRY_BITS-1:0] allocate_next,
  input  logic allocate_next_valid,
  output logic [ENTRY_BITS-1:0] allocate_index,

  // List walk from the column sequencer
  input  logic walk_read_valid,
  input  logic [ENTRY_BITS-1:0] walk_read_address,
  output logic walk_yield,
  output logic [7:0] walk_column,
  output logic [TAG_BITS-1:0] walk_tag,
  output logic [ENTRY_BITS-1:0] walk_next,
  output logic walk_next_valid,
  input  logic entry_free_valid,
  input  logic [ENTRY_BITS-1:0] entry_free_index,

  output logic [9:0] free_entries,

  // Memory ports
  output logic [1:0] entry_enable,
  output logic [1:0] entry_write_enable,
  output logic [1:0][7:0] entry_address,
  output logic [1:0][63:0] entry_write_data,
  input  logic [1:0][63:0] entry_read_data
);

  typedef struct packed {
    logic [21:0] reserved;
    logic next_valid;
    logic [ENTRY_BITS-1:0] next;
    logic [DEADLINE_BITS-1:0] deadline;
    logic [TAG_BITS-1:0] tag;
    logic [7:0] column;
  } entry_t;

  // Free maps and ready entries per bank
  logic [1:0][255:0] free_map;
  logic [1:0][1:0][7:0] ready_index;
  logic [1:0][1:0] ready_count;
  logic [1:0] ready_any;
  logic [1:0] take;
  logic [1:0] refill;
  logic [1:0] search_found;
  logic [1:0][7:0] search_index;
  logic [1:0][255:0] search_one_hot;

  for (genvar bank = 0; bank < 2; bank++) begin : banks
    lowest_set_bit #(
      .WIDTH(256)
    ) u_search (
      .bits(free_map[bank]),
      .found(search_found[bank]),
      .index(search_index[bank]),
      .one_hot(search_one_hot[bank])
    );

    assign ready_any[bank] = ready_count[bank] != 2'd0;
    assign refill[bank] = search_found[bank] & (ready_count[bank] != 2'd2);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        free_map[bank] <= '1;
        ready_count[bank] <= '0;
      end else begin
        free_map[bank] <= (free_map[bank] & ~(refill[bank] ? search_one_hot[bank] : 256'd0))
                        | ((entry_free_valid && entry_free_index[8] == 1'(bank)) ? (256'd1 << entry_free_index[7:0]) : 256'd0);
        ready_count[bank] <= ready_count[bank] + {1'b0, refill[bank]} - {1'b0, take[bank]};
      end
    end

    // Ready entries: slot 0 is taken first
    logic refill_slot;

    assign refill_slot = ready_count[bank][0] ^ take[bank];

    always_ff @(posedge clk) begin
      if (take[bank]) begin
        ready_index[bank][0] <= ready_index[bank][1];
      end
      if (refill[bank]) begin
        ready_index[bank][refill_slot] <= search_index[bank];
      end
    end
  end

  // Bank choice
  logic walk_bank;
  logic preferred_bank;
  logic allocate_bank;

  assign walk_bank = walk_read_address[8];

  always_comb begin
    allocate_bank = preferred_bank;
    if (walk_read_valid) begin
      allocate_bank = ready_any[~walk_bank] ? ~walk_bank : walk_bank;
    end else if (!ready_any[preferred_bank]) begin
      allocate_bank = ~preferred_bank;
    end
  end

  assign walk_yield = walk_read_valid & allocate_valid & (allocate_bank == walk_bank);
  assign take[0] = allocate_valid & (allocate_bank == 1'b0);
  assign take[1] = allocate_valid & (allocate_bank == 1'b1);
  assign allocate_index = {allocate_bank, ready_index[allocate_bank][0]};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      preferred_bank <= 1'b0;
    end else if (allocate_valid) begin
      preferred_bank <= ~allocate_bank;
    end
  end

  // Free count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_entries <= 10'(ENTRIES);
    end else begin
      free_entries <= free_entries + {9'd0, entry_free_valid} - {9'd0, allocate_valid};
    end
  end

  // Memory ports
  entry_t new_entry;

  always_comb begin
    new_entry = '0;
    new_entry.column = allocate_column;
    new_entry.tag = allocate_tag;
    new_entry.deadline = allocate_deadline;
    new_entry.next = allocate_next;
    new_entry.next_valid = allocate_next_valid;
  end

  logic walk_granted;

  assign walk_granted = walk_read_valid & ~walk_yield;

  for (genvar bank = 0; bank < 2; bank++) begin : ports
    logic writing;

    assign writing = take[bank];
    assign entry_enable[bank] = writing | (walk_granted & (walk_bank == 1'(bank)));
    assign entry_write_enable[bank] = writing;
    assign entry_address[bank] = writing ? ready_index[bank][0] : walk_read_address[7:0];
    assign entry_write_data[bank] = new_entry;
  end

  // Walk data from the bank read in the last cycle
  logic read_bank;
  entry_t read_entry;

  always_ff @(posedge clk) begin
    if (walk_granted) begin
      read_bank <= walk_bank;
    end
  end

  assign read_entry = entry_t'(entry_read_data[read_bank]);
  assign walk_column = read_entry.column;
  assign walk_tag = read_entry.tag;
  assign walk_next = read_entry.next;
  assign walk_next_valid = read_entry.next_valid;

  logic [21:0] unused_reserved;
  logic [DEADLINE_BITS-1:0] unused_deadline;

  assign unused_reserved = read_entry.reserved;
  assign unused_deadline = read_entry.deadline;

  // Checks
  take_from_ready: assert property (@(posedge clk) disable iff (!reset_n)
    allocate_valid |-> ready_any[allocate_bank]);
  free_of_used_entry: assert property (@(posedge clk) disable iff (!reset_n)
    entry_free_valid |-> !free_map[entry_free_index[8]][entry_free_index[7:0]]);

endmodule
