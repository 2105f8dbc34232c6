// MSHR entries in two SRAM banks, with a free map and a short queue of free entries per bank
// Each bank keeps two entries ready, refilled one a cycle from its free map, so a request can take an
// entry in every cycle. Entry writes are registered and go to their bank in a cycle when the list walk
// does not read it. A write that finds the walk on its bank waits in a slot of that bank, and the walk
// yields only to a slot that has already waited a cycle or when a second write for that bank arrives.
module mshr_file
  import line_scheduler_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_enable,

  // Allocation and entry writes from the group table
  input  logic allocate_valid,
  output logic [ENTRY_BITS-1:0] allocate_index,
  input  logic write_valid,
  input  logic [ENTRY_BITS-1:0] write_address,
  input  logic [7:0] write_column,
  input  logic [TAG_BITS-1:0] write_tag,
  input  logic [DEADLINE_BITS-1:0] write_deadline,
  input  logic [ENTRY_BITS-1:0] write_next,
  input  logic write_next_valid,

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

  // The entry's deadline is never read back, so writes carry none and leave those bits zero
  typedef struct packed {
    logic [ENTRY_BITS-1:0] address;
    logic next_valid;
    logic [ENTRY_BITS-1:0] next;
    logic [TAG_BITS-1:0] tag;
    logic [7:0] column;
  } write_t;

  // Free maps and ready entries per bank
  // The search result waits in a candidate register before it joins the two ready entries, which
  // keeps the 256-bit search apart from the ready entries' multiplexers. The candidate moves only when a
  // ready place is free at the start of the cycle, so the map's clear depends on registers alone.
  logic [1:0][255:0] free_map;
  logic [1:0][1:0][7:0] ready_index;
  logic [1:0][1:0] ready_count;
  logic [1:0] ready_any;
  logic [1:0] take;
  logic [1:0] candidate_valid;
  logic [1:0][7:0] candidate_index;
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

    // The search's one-hot is zero when nothing is free, so only the room gates the clear.
    logic candidate_moves;
    logic candidate_room;

    assign ready_any[bank] = ready_count[bank] != 2'd0;
    assign candidate_moves = candidate_valid[bank] & (ready_count[bank] != 2'd2);
    assign candidate_room = ~candidate_valid[bank] | candidate_moves;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        free_map[bank] <= '1;
        ready_count[bank] <= '0;
        candidate_valid[bank] <= 1'b0;
      end else begin
        free_map[bank] <= (free_map[bank] & ~(search_one_hot[bank] & {256{candidate_room}}))
                        | ((entry_free_valid && entry_free_index[8] == 1'(bank)) ? (256'd1 << entry_free_index[7:0]) : 256'd0);
        ready_count[bank] <= ready_count[bank] + {1'b0, candidate_moves} - {1'b0, take[bank]};
        candidate_valid[bank] <= (candidate_valid[bank] & ~candidate_moves) | (search_found[bank] & candidate_room);
      end
    end

    always_ff @(posedge clk) begin
      if (candidate_room) begin
        candidate_index[bank] <= search_index[bank];
      end
    end

    // Ready entries: slot 0 is taken first
    logic refill_slot;

    assign refill_slot = ready_count[bank][0] ^ take[bank];

    always_ff @(posedge clk) begin
      if (take[bank]) begin
        ready_index[bank][0] <= ready_index[bank][1];
      end
      if (candidate_moves) begin
        ready_index[bank][refill_slot] <= candidate_index[bank];
      end
    end
  end

  // Bank choice alternates while both banks have a ready entry
  logic preferred_bank;
  logic allocate_bank;

  assign allocate_bank = ready_any[preferred_bank] ? preferred_bank : ~preferred_bank;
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

  // Write register
  logic incoming_valid;
  logic incoming_clk;
  write_t incoming;
  write_t request;

  assign request.address = write_address;
  assign request.next_valid = write_next_valid;
  assign request.next = write_next;
  assign request.tag = write_tag;
  assign request.column = write_column;

  clock_gate u_incoming_gate (
    .clk(clk),
    .enable(write_valid),
    .reset_n(reset_n),
    .scan_enable(scan_enable),
    .gated_clk(incoming_clk)
  );

  always_ff @(posedge incoming_clk) begin
    incoming <= request;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      incoming_valid <= 1'b0;
    end else begin
      incoming_valid <= write_valid;
    end
  end

  // Walk and write slots
  logic walk_bank;
  logic incoming_bank;
  logic [1:0] walk_wants;
  logic [1:0] walk_reads;
  logic [1:0] slot_valid;
  logic [1:0] slot_waited;
  write_t [1:0] slot;
  logic [1:0] slot_drain;
  logic [1:0] incoming_direct;
  logic [1:0] incoming_parks;
  logic [1:0] slot_clk;

  assign walk_bank = walk_read_address[8];
  assign incoming_bank = incoming.address[8];

  // A slot that has already waited a cycle, or a second write for its bank, takes the port from the walk.
  always_comb begin
    walk_yield = 1'b0;
    for (int bank = 0; bank < 2; bank++) begin
      if (walk_read_valid && walk_bank == 1'(bank) && slot_valid[bank]
          && (slot_waited[bank] || (incoming_valid && incoming_bank == 1'(bank)))) begin
        walk_yield = 1'b1;
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : ports
    logic incoming_here;

    assign walk_wants[bank] = walk_read_valid & (walk_bank == 1'(bank));
    assign walk_reads[bank] = walk_wants[bank] & ~walk_yield;
    assign incoming_here = incoming_valid & (incoming_bank == 1'(bank));
    assign slot_drain[bank] = slot_valid[bank] & ~walk_reads[bank];
    assign incoming_direct[bank] = incoming_here & ~slot_valid[bank] & ~walk_reads[bank];
    assign incoming_parks[bank] = incoming_here & ~incoming_direct[bank];

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(incoming_parks[bank]),
      .reset_n(reset_n),
      .scan_enable(scan_enable),
      .gated_clk(slot_clk[bank])
    );

    write_t slot_value;

    always_ff @(posedge slot_clk[bank]) begin
      slot_value <= incoming;
    end

    assign slot[bank] = slot_value;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_valid[bank] <= 1'b0;
        slot_waited[bank] <= 1'b0;
      end else begin
        slot_valid[bank] <= incoming_parks[bank] | (slot_valid[bank] & ~slot_drain[bank]);
        slot_waited[bank] <= slot_valid[bank] & ~slot_drain[bank] & ~incoming_parks[bank];
      end
    end

    // Port use: the walk, else the waiting slot, else the new write. The data select needs only the
    // slot's valid bit, which keeps the walk address out of the write data path.
    write_t port_write;
    entry_t port_entry;

    assign port_write = slot_valid[bank] ? slot[bank] : incoming;

    always_comb begin
      port_entry = '0;
      port_entry.next_valid = port_write.next_valid;
      port_entry.next = port_write.next;
      port_entry.tag = port_write.tag;
      port_entry.column = port_write.column;
    end

    assign entry_enable[bank] = walk_reads[bank] | slot_drain[bank] | incoming_direct[bank];
    assign entry_write_enable[bank] = slot_drain[bank] | incoming_direct[bank];
    assign entry_address[bank] = walk_reads[bank] ? walk_read_address[7:0] : port_write.address[7:0];
    assign entry_write_data[bank] = port_entry;
  end

  // Walk data from the bank read in the last cycle
  logic read_bank;
  entry_t read_entry;

  always_ff @(posedge clk) begin
    if (walk_read_valid && !walk_yield) begin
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
  logic [DEADLINE_BITS-1:0] unused_write_deadline;

  assign unused_reserved = read_entry.reserved;
  assign unused_deadline = read_entry.deadline;
  assign unused_write_deadline = write_deadline;

  // Checks
  logic [1:0] walk_hits_pending;

  for (genvar bank = 0; bank < 2; bank++) begin : pending_checks
    assign walk_hits_pending[bank] = walk_reads[bank]
                                   & ((slot_valid[bank] & (slot[bank].address == walk_read_address))
                                      | (incoming_valid & (incoming.address == walk_read_address)));
  end

  take_from_ready: assert property (@(posedge clk) disable iff (!reset_n)
    allocate_valid |-> ready_any[allocate_bank]);
  free_of_used_entry: assert property (@(posedge clk) disable iff (!reset_n)
    entry_free_valid |-> !free_map[entry_free_index[8]][entry_free_index[7:0]]);
  walk_reads_written_entry: assert property (@(posedge clk) disable iff (!reset_n)
    walk_hits_pending == 2'b00);
  write_finds_port: assert property (@(posedge clk) disable iff (!reset_n)
    !(incoming_parks[0] && slot_valid[0] && !slot_drain[0]) && !(incoming_parks[1] && slot_valid[1] && !slot_drain[1]));

endmodule
