// Life of transfer id ENTRY in the return path, and when the mutant's tag table entry may differ from it

// The bookkeeping checks are proven alone first, and the proof of the id's life then assumes them
`ifdef STRUCTURE_GIVEN
`define STRUCTURE assume
`else
`define STRUCTURE assert
`endif

module return_path_life #(
  parameter int ENTRY = 21
) (
  input logic clk,
  input logic reset_n,
  input logic scan_enable,
  input logic config_values_valid,
  input logic data_valid,
  input logic [255:0] data_payload,
  input logic [6:0] data_id,
  input logic data_beat,
  input logic data_error,
  input logic cpl_ready,
  input logic error_valid,
  input logic [11:0] error_tag,
  input logic transfer_take,
  input logic [11:0] transfer_tag,
  input logic [1023:0] buffer_read_data
);

  localparam int TRANSFERS = 128;
  localparam int SLOTS = 256;

  // The unit, with its registers as outputs
  logic transfer_available;
  logic [6:0] transfer_id;
  logic [127:0] outstanding;
  logic [127:0] allocated;
  logic [1:0] ready_count;
  logic [13:0] ready_ids;
  logic input_valid;
  logic [6:0] input_id;
  logic input_beat;
  logic commit_valid;
  logic [6:0] commit_id;
  logic commit_beat;
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic fifo_empty;
  logic same_macro;
  logic [895:0] line_id;
  logic read_in_flight;
  logic [6:0] read_id;
  logic read_beat;
  logic [1:0] queue_count;
  logic queue_read_slot;
  logic queue_write_slot;
  logic [277:0] slot_zero;
  logic [277:0] slot_one;
  logic skid_valid;
  logic [277:0] skid_beat;
  logic output_valid;
  logic [277:0] output_beat;
  logic release_valid;
  logic [6:0] release_id;
  logic [11:0] entry_tag;

  return_path u_unit (
    .clk                        (clk),
    .reset_n                    (reset_n),
    .scan_enable                (scan_enable),
    .config_values_valid        (config_values_valid),
    .data_valid                 (data_valid),
    .data_payload               (data_payload),
    .data_id                    (data_id),
    .data_beat                  (data_beat),
    .data_error                 (data_error),
    .cpl_ready                  (cpl_ready),
    .error_valid                (error_valid),
    .error_tag                  (error_tag),
    .transfer_take              (transfer_take),
    // The command port is taken to send each column word in the cycle that takes it
    .transfer_sent              (transfer_take),
    .transfer_sent_id           (transfer_id),
    .transfer_tag               (transfer_tag),
    .buffer_read_data           (buffer_read_data),
    .transfer_available         (transfer_available),
    .transfer_id                (transfer_id),
    .outstanding                (outstanding),
    .allocated                  (allocated),
    .ready_count                (ready_count),
    .ready_ids                  (ready_ids),
    .input_valid                (input_valid),
    .input_id                   (input_id),
    .input_beat                 (input_beat),
    .commit_valid               (commit_valid),
    .commit_id                  (commit_id),
    .commit_beat                (commit_beat),
    .write_pointer              (write_pointer),
    .read_pointer               (read_pointer),
    .fifo_empty                 (fifo_empty),
    .same_macro                 (same_macro),
    .line_id                    (line_id),
    .read_in_flight             (read_in_flight),
    .read_id                    (read_id),
    .read_beat                  (read_beat),
    .queue_count                (queue_count),
    .queue_read_slot            (queue_read_slot),
    .queue_write_slot           (queue_write_slot),
    .\g_queue[0].slot_beat      (slot_zero),
    .\g_queue[1].slot_beat      (slot_one),
    .skid_valid                 (skid_valid),
    .skid_beat                  (skid_beat),
    .output_valid               (output_valid),
    .output_beat                (output_beat),
    .release_valid              (release_valid),
    .release_id                 (release_id),
    .probe_entry_tag            (entry_tag)
  );

  // Entry ENTRY of the mutant, which loads on every offer of its id
  logic [11:0] mutant_tag;

  always_ff @(posedge clk) begin
`ifdef SHADOW_ON_TAKE
    if (!reset_n || scan_enable || transfer_take) begin
`else
    if (!reset_n || scan_enable || transfer_id == 7'(ENTRY)) begin
`endif
      mutant_tag <= transfer_tag;
    end
  end

  // Start in reset, with every register at 0
  logic started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Sequencer and scan rules
  // The column sequencer takes an id only while one is available (its column_valid holds transfer_available),
  // and scan shift is off in function.
  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
    assume (!transfer_take || transfer_available);
    assume (!scan_enable);
  end

  // Data channel rule
  // Of the beats whose id is outstanding on arrival, no beat of another transfer comes between beat 0 and beat 1 of
  // one transfer. Beats of ids that are not outstanding are strays and may come at any time.
  logic accepted;
  logic line_open;
  logic [6:0] open_id;

  assign accepted = input_valid & outstanding[input_id];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_open <= 1'b0;
    end else if (accepted) begin
      line_open <= ~input_beat;
      open_id <= input_id;
    end
  end

`ifndef CHANNEL_FREE
  always_comb begin
    if (reset_n && accepted) begin
      assume (input_beat == line_open);
      assume (!line_open || input_id == open_id);
    end
  end
`endif

  // FIFO bound
  // Each line record in use belongs to a different taken id, counting the line that a committed beat is about
  // to open, so at most 128 are in use. This is taken as given here, because it is a count over all ids.
  logic [8:0] fifo_count;
  logic [8:0] write_next;
  logic [7:0] lines_used;

  assign fifo_count = write_pointer - read_pointer;
  assign write_next = write_pointer + 9'(commit_valid);
  assign lines_used = write_next[8:1] + 8'(write_next[0]) - read_pointer[8:1];

  always_comb begin
    assume (lines_used <= 8'd128);
  end

  // Views of the unit's state
  logic [6:0] ready_first;
  logic [6:0] ready_second;
  logic [6:0] line_of [TRANSFERS];
  logic [6:0] write_line;
  logic [SLOTS-1:0] pending;
  logic [TRANSFERS-1:0] entry_lines;
  logic [TRANSFERS-1:0] entry_even;
  logic [TRANSFERS-1:0] entry_odd;

  assign ready_first = ready_ids[13:7];
  assign ready_second = ready_ids[6:0];
  assign write_line = write_pointer[7:1];

  for (genvar line = 0; line < TRANSFERS; line++) begin : g_line
    assign line_of[line] = line_id[(TRANSFERS - 1 - line) * 7 +: 7];
    assign entry_even[line] = pending[2 * line] & (line_of[line] == 7'(ENTRY));
    assign entry_odd[line] = pending[2 * line + 1] & (line_of[line] == 7'(ENTRY));
    assign entry_lines[line] = entry_even[line] | entry_odd[line];
  end

  logic [7:0] read_slot;
  logic [7:0] write_slot;
  logic fifo_full;

  assign read_slot = read_pointer[7:0];
  assign write_slot = write_pointer[7:0];
  assign fifo_full = fifo_count == 9'(SLOTS);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign pending[slot] = fifo_full | ((read_slot <= write_slot)
        ? (read_slot <= 8'(slot) && 8'(slot) < write_slot) : (read_slot <= 8'(slot) || 8'(slot) < write_slot));
  end

  // Where the entry's id stands
  logic held;
  logic opened;
  logic offered;
  logic commit_ref;
  logic fifo_beat0;
  logic fifo_beat1;
  logic fifo_elsewhere;
  logic fifo_one_line;
  logic read_ref;
  logic [1:0] slot_valid;
  logic [4:0] frees;
  logic freeing;
  logic frees_one;
  logic in_use;
  logic tag_differs;

  assign held = outstanding[ENTRY];
  assign opened = line_open & (open_id == 7'(ENTRY));
  assign offered = ((ready_count != 2'd0) & (ready_first == 7'(ENTRY)))
      | ((ready_count == 2'd2) & (ready_second == 7'(ENTRY)));
  assign commit_ref = commit_valid & (commit_id == 7'(ENTRY));
  assign fifo_beat0 = |entry_even;
  assign fifo_beat1 = |entry_odd;
  assign fifo_elsewhere = |(entry_lines & ~(128'd1 << write_line));
  assign fifo_one_line = (entry_lines & (entry_lines - 128'd1)) == '0;
  assign read_ref = read_in_flight & (read_id == 7'(ENTRY));

  // Entries that free the id when they leave: queue slots, skid, output and the release register
  assign slot_valid[0] = (queue_count == 2'd2) | ((queue_count == 2'd1) & ~queue_read_slot);
  assign slot_valid[1] = (queue_count == 2'd2) | ((queue_count == 2'd1) & queue_read_slot);
  assign frees[0] = slot_valid[0] & slot_zero[7] & (slot_zero[6:0] == 7'(ENTRY));
  assign frees[1] = slot_valid[1] & slot_one[7] & (slot_one[6:0] == 7'(ENTRY));
  assign frees[2] = skid_valid & skid_beat[7] & (skid_beat[6:0] == 7'(ENTRY));
  assign frees[3] = output_valid & output_beat[7] & (output_beat[6:0] == 7'(ENTRY));
  assign frees[4] = release_valid & (release_id == 7'(ENTRY));
  assign freeing = |frees;
  assign frees_one = (frees & (frees - 5'd1)) == '0;

  assign in_use = held | opened | commit_ref | fifo_beat0 | fifo_beat1 | read_ref | freeing;
  assign tag_differs = entry_tag != mutant_tag;

  // Checks
  always_comb begin
    // Pipeline bookkeeping
    // The two flags reset to 1, so they hold from the first edge.
    if (started) begin
      `STRUCTURE (fifo_empty == (write_pointer == read_pointer));
      `STRUCTURE (same_macro == (write_pointer[1:0] == read_pointer[1:0]));
    end
    `STRUCTURE (fifo_count <= 9'(SLOTS));
    `STRUCTURE (ready_count != 2'd3);
    `STRUCTURE (queue_count != 2'd3);
    `STRUCTURE ({1'b0, queue_count} + {2'd0, read_in_flight} <= 3'd2);
    `STRUCTURE ((queue_write_slot ^ queue_read_slot) == queue_count[0]);
    `STRUCTURE (!skid_valid || output_valid);

    // Slot parity follows the beat number
    `STRUCTURE ((write_pointer[0] ^ commit_valid) == line_open);
    `STRUCTURE (!commit_valid || commit_beat == write_pointer[0]);
    `STRUCTURE (!line_open || outstanding[open_id]);
    `STRUCTURE (!line_open || commit_valid || line_of[write_line] == open_id);
    `STRUCTURE (!line_open || !commit_valid || commit_id == open_id);
    `STRUCTURE (line_open || !commit_valid || !commit_beat || commit_id == line_of[write_line]);

`ifndef STRUCTURE_ONLY
    // The id's life: free, ready, taken, beat 0 in, beat 1 in, released
    assert (allocated[ENTRY] || (!in_use && !offered));
    assert (!offered || (allocated[ENTRY] && !in_use));
    assert (ready_count != 2'd0 || ready_first != 7'(ENTRY) || !allocated[ENTRY]);
    assert (ready_count != 2'd2 || ready_first != 7'(ENTRY) || ready_second != 7'(ENTRY));
    assert (fifo_one_line);
    assert (frees_one);
    assert (!freeing || !(held || opened || commit_ref || fifo_beat0 || fifo_beat1 || read_ref));
    assert (!(read_ref && read_beat) || !(held || opened || commit_ref || fifo_beat0 || fifo_beat1));
    assert (!(read_ref && !read_beat) || (!freeing && !fifo_beat0
        && ((held && opened) || (commit_ref && commit_beat) || fifo_beat1)));
    assert (!fifo_beat1 || !(held || opened || commit_ref || freeing || (read_ref && read_beat)));
    assert (!fifo_beat0 || (!freeing && !read_ref && (fifo_beat1 || (commit_ref && commit_beat) || (held && opened))));
    assert (!(commit_ref && commit_beat) || !(held || opened || freeing || (read_ref && read_beat) || fifo_beat1
        || fifo_elsewhere));
    assert (!(commit_ref && !commit_beat) || (held && opened && !freeing && !read_ref && !fifo_beat0 && !fifo_beat1));
    assert (!held || !(freeing || fifo_beat1 || (read_ref && read_beat) || (commit_ref && commit_beat)));
    assert (!held || opened || !(commit_ref || fifo_beat0 || read_ref));
    assert (!(held && opened) || !fifo_elsewhere);

    // The entries differ only while the id is not taken
    assert (!tag_differs || !in_use);

    // Reach: the entries differ on an offer, and the id is released after its line
    cover (started && tag_differs);
    cover (started && frees[4]);
`endif
  end

endmodule
