// Return path from the channel data pins to the completion pins. A beat is
// registered at the east edge, checked against the outstanding transfer ids
// on its way into the commit register, and then either bypasses to a two-beat
// completion queue in mid-die or is written to the 256-beat FIFO in the four
// buffer macros, from which it is read back in arrival order. Error
// completions from ingress join the queue between lines. The west output
// register has a skid register behind it, so nothing upstream of the queue
// ever waits on cpl_ready.
module return_path
  import line_scheduler_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic scan_enable,
  input  logic config_values_valid,

  input  logic data_valid,
  input  logic [255:0] data_payload,
  input  logic [TRANSFER_BITS-1:0] data_id,
  input  logic data_beat,
  input  logic data_error,
  output logic data_credit,

  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [255:0] cpl_data,
  output logic [TAG_BITS-1:0] cpl_tag,
  output logic cpl_beat,
  output logic cpl_error,

  input  logic error_valid,
  input  logic [TAG_BITS-1:0] error_tag,
  output logic error_ready,

  output logic transfer_available,
  output logic [TRANSFER_BITS-1:0] transfer_id,
  input  logic transfer_take,
  input  logic [TAG_BITS-1:0] transfer_tag,
  input  logic transfer_sent,
  input  logic [TRANSFER_BITS-1:0] transfer_sent_id,

  output logic [15:0] stray_beats,

  output logic [3:0] buffer_enable,
  output logic [3:0] buffer_write_enable,
  output logic [3:0][5:0] buffer_address,
  output logic [3:0][255:0] buffer_write_data,
  input  logic [3:0][255:0] buffer_read_data
);

  localparam int BEAT_BITS = 256;
  localparam int FIFO_BEATS = 2 * TRANSFERS;
  localparam int POINTER_BITS = $clog2(FIFO_BEATS) + 1;

  typedef struct packed {
    logic [BEAT_BITS-1:0] data;
    logic [TAG_BITS-1:0] tag;
    logic beat;
    logic error;
    logic frees_id;
    logic [TRANSFER_BITS-1:0] id;
  } completion_t;

  // Input register at the east pins
  logic input_valid;
  logic input_clk;
  logic [BEAT_BITS-1:0] input_payload;
  logic [TRANSFER_BITS-1:0] input_id;
  logic input_beat;
  logic input_error;

  clock_gate u_input_gate (
    .clk        (clk),
    .enable     (data_valid),
    .reset_n    (reset_n),
    .scan_enable(scan_enable),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_payload <= data_payload;
    input_id <= data_id;
    input_beat <= data_beat;
    input_error <= data_error;
  end

  // Data credits
  // The first credits wait for the configuration, which comes many cycles
  // after the reset ends, so a sequencer whose reset releases a cycle later
  // still sees every pulse.
  logic [3:0] credits_owed;
  logic credit_due;

  assign credit_due = config_values_valid & (credits_owed != 4'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      credits_owed <= 4'(INPUT_BEATS);
      data_credit <= 1'b0;
    end else begin
      input_valid <= data_valid;
      credits_owed <= credits_owed - {3'd0, credit_due} + {3'd0, input_valid};
      data_credit <= credit_due;
    end
  end

  // Outstanding check and commit register
  // A bypassed beat passes four registers from the data pins to the completion
  // pins (input, commit, queue and output), which is the latency that the
  // interface states, so no stage may be added on that path.
  logic [TRANSFERS-1:0] outstanding;
  logic input_accepted;
  logic commit_valid;
  logic commit_clk;
  logic [BEAT_BITS-1:0] commit_payload;
  logic [TRANSFER_BITS-1:0] commit_id;
  logic commit_beat;
  logic commit_error;
  logic stray_arrived;

  assign input_accepted = input_valid & outstanding[input_id];

  clock_gate u_commit_gate (
    .clk        (clk),
    .enable     (input_accepted),
    .reset_n    (reset_n),
    .scan_enable(scan_enable),
    .gated_clk  (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_payload <= input_payload;
    commit_id <= input_id;
    commit_beat <= input_beat;
    commit_error <= input_error;
  end

  // An id is outstanding from the edge that puts its column read on cmd_data until its beat 1 arrives, so
  // a beat for an id whose word still waits in the command port is a stray.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= '0;
      commit_valid <= 1'b0;
      stray_arrived <= 1'b0;
    end else begin
      if (transfer_sent) begin
        outstanding[transfer_sent_id] <= 1'b1;
      end
      if (input_accepted & input_beat) begin
        outstanding[input_id] <= 1'b0;
      end
      commit_valid <= input_accepted;
      stray_arrived <= input_valid & ~outstanding[input_id];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stray_beats <= '0;
    end else if (stray_arrived & (stray_beats != '1)) begin
      stray_beats <= stray_beats + 16'd1;
    end
  end

  // Buffer FIFO pointers. Every accepted beat takes the next slot, also when
  // it bypasses, so the two beats of a line always share one line record.
  // The empty and same-macro flags are registered from the next pointers, so that the commit choice and the
  // 256-bit queue input select behind it start from flops and not from a pointer compare.
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer_next;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic fifo_empty;
  logic same_macro;
  logic write_read_conflict;

  assign write_read_conflict = commit_valid & same_macro;

  // Line records
  logic [TRANSFER_BITS-1:0] line_id [TRANSFERS];
  logic [1:0] line_error [TRANSFERS];
  logic [TRANSFER_BITS-1:0] write_line;
  logic [TRANSFER_BITS-1:0] read_line;

  assign write_line = write_pointer[POINTER_BITS-2:1];
  assign read_line = read_pointer[POINTER_BITS-2:1];

  always_ff @(posedge clk) begin
    if (commit_valid) begin
      line_id[write_line] <= commit_id;
      line_error[write_line][write_pointer[0]] <= commit_error;
    end
  end

  // Completion queue occupancy
  logic [1:0] queue_count;
  logic read_in_flight;
  logic skid_valid;
  logic queue_depart;
  logic room_next;
  logic room_after_next;

  assign queue_depart = (queue_count != 2'd0) & ~skid_valid;
  assign room_next = (queue_count != 2'd2) | queue_depart;
  assign room_after_next = ({1'b0, queue_count} + {2'd0, read_in_flight} - {2'd0, queue_depart}) <= 3'd1;

  // Line ownership of the queue input
  typedef enum logic [1:0] {
    OWNER_FREE,
    OWNER_DATA,
    OWNER_ERROR
  } owner_t;

  owner_t owner;
  logic last_line_error;
  logic error_pending;
  logic [TAG_BITS-1:0] error_pending_tag;
  logic data_available;
  logic error_first;
  logic data_allowed;
  logic error_allowed;

  assign data_available = ~fifo_empty | commit_valid;
  assign error_first = error_pending & (~last_line_error | ~data_available);
  assign data_allowed = (owner == OWNER_DATA) | ((owner == OWNER_FREE) & ~error_first);
  assign error_allowed = (owner == OWNER_ERROR) | ((owner == OWNER_FREE) & error_first);

  // Commit choice, at most one beat a cycle
  logic commit_read;
  logic commit_bypass;
  logic commit_error_beat;
  logic commit_write;
  logic committed_beat;
  logic committed_data;

  assign commit_read = ~fifo_empty & ~write_read_conflict & room_after_next & data_allowed;
  assign commit_bypass = fifo_empty & commit_valid & ~read_in_flight & room_next & data_allowed;
  assign commit_error_beat = error_pending & ~read_in_flight & room_next & error_allowed;
  assign commit_write = commit_valid & ~commit_bypass;
  assign committed_data = commit_read | commit_bypass;
  assign committed_beat = commit_read ? read_pointer[0] : commit_beat;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      owner <= OWNER_FREE;
      last_line_error <= 1'b0;
    end else if (committed_data) begin
      owner <= committed_beat ? OWNER_FREE : OWNER_DATA;
      if (committed_beat) begin
        last_line_error <= 1'b0;
      end
    end else if (commit_error_beat) begin
      owner <= (owner == OWNER_ERROR) ? OWNER_FREE : OWNER_ERROR;
      if (owner == OWNER_ERROR) begin
        last_line_error <= 1'b1;
      end
    end
  end

  // Error completions
  assign error_ready = ~error_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      error_pending <= 1'b0;
    end else if (error_valid & error_ready) begin
      error_pending <= 1'b1;
    end else if (commit_error_beat & (owner == OWNER_ERROR)) begin
      error_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (error_valid & error_ready) begin
      error_pending_tag <= error_tag;
    end
  end

  // Beat n goes to macro n mod 4, row n / 4
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      buffer_write_enable[macro] = commit_write & (write_pointer[1:0] == 2'(macro));
      buffer_enable[macro] = buffer_write_enable[macro] | (commit_read & (read_pointer[1:0] == 2'(macro)));
      buffer_address[macro] = buffer_write_enable[macro] ? write_pointer[7:2] : read_pointer[7:2];
      buffer_write_data[macro] = commit_payload;
    end
  end

  assign write_pointer_next = write_pointer + POINTER_BITS'(commit_valid);
  assign read_pointer_next = read_pointer + POINTER_BITS'(committed_data);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_empty <= 1'b1;
      same_macro <= 1'b1;
      read_in_flight <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      read_pointer <= read_pointer_next;
      fifo_empty <= write_pointer_next == read_pointer_next;
      same_macro <= write_pointer_next[1:0] == read_pointer_next[1:0];
      read_in_flight <= commit_read;
    end
  end

  // Read in flight, with the macro that it reads as a one-hot select
  logic [3:0] read_select;
  logic read_beat;
  logic read_error;
  logic [TRANSFER_BITS-1:0] read_id;
  logic [BEAT_BITS-1:0] read_data;

  always_ff @(posedge clk) begin
    if (commit_read) begin
      read_select <= 4'b0001 << read_pointer[1:0];
      read_beat <= read_pointer[0];
      read_error <= line_error[read_line][read_pointer[0]];
      read_id <= line_id[read_line];
    end
  end

  // Tag table
  logic [TAG_BITS-1:0] tag_table [TRANSFERS];

  for (genvar entry = 0; entry < TRANSFERS; entry++) begin : g_tag
    logic entry_write;
    logic entry_clk;

    assign entry_write = transfer_take & (transfer_id == TRANSFER_BITS'(entry));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_write),
      .reset_n    (reset_n),
      .scan_enable(scan_enable),
      .gated_clk  (entry_clk)
    );

    logic [TAG_BITS-1:0] entry_tag;

    always_ff @(posedge entry_clk) begin
      entry_tag <= transfer_tag;
    end

    assign tag_table[entry] = entry_tag;
  end

  always_comb begin
    read_data = '0;
    for (int macro = 0; macro < 4; macro++) begin
      read_data |= buffer_read_data[macro] & {BEAT_BITS{read_select[macro]}};
    end
  end

  // Queue entry
  completion_t arriving;
  logic arrive;
  logic [TRANSFER_BITS-1:0] lookup_id;

  assign arrive = read_in_flight | commit_bypass | commit_error_beat;
  assign lookup_id = read_in_flight ? read_id : commit_id;

  always_comb begin
    arriving.id = lookup_id;
    arriving.tag = tag_table[lookup_id];
    if (read_in_flight) begin
      arriving.data = read_data;
      arriving.beat = read_beat;
      arriving.error = read_error;
      arriving.frees_id = read_beat;
    end else if (commit_bypass) begin
      arriving.data = commit_payload;
      arriving.beat = commit_beat;
      arriving.error = commit_error;
      arriving.frees_id = commit_beat;
    end else begin
      arriving.data = '0;
      arriving.tag = error_pending_tag;
      arriving.beat = owner == OWNER_ERROR;
      arriving.error = 1'b1;
      arriving.frees_id = 1'b0;
    end
  end

  // Completion queue, two entries
  completion_t queue_entry [2];
  logic queue_write_slot;
  logic queue_read_slot;
  completion_t queue_head;

  for (genvar slot = 0; slot < 2; slot++) begin : g_queue
    logic slot_write;
    logic slot_clk;

    assign slot_write = arrive & (queue_write_slot == 1'(slot));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (slot_write),
      .reset_n    (reset_n),
      .scan_enable(scan_enable),
      .gated_clk  (slot_clk)
    );

    completion_t slot_beat;

    always_ff @(posedge slot_clk) begin
      slot_beat <= arriving;
    end

    assign queue_entry[slot] = slot_beat;
  end

  assign queue_head = queue_entry[queue_read_slot];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_count <= '0;
      queue_write_slot <= 1'b0;
      queue_read_slot <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, arrive} - {1'b0, queue_depart};
      if (arrive) begin
        queue_write_slot <= ~queue_write_slot;
      end
      if (queue_depart) begin
        queue_read_slot <= ~queue_read_slot;
      end
    end
  end

  // West output register and skid
  logic output_valid;
  logic output_open;
  logic output_load;
  logic skid_load;
  logic output_clk;
  logic skid_clk;
  completion_t output_beat;
  completion_t skid_beat;

  assign output_open = ~output_valid | cpl_ready;
  assign output_load = output_open & (skid_valid | queue_depart);
  assign skid_load = queue_depart & ~output_open;

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_load),
    .reset_n    (reset_n),
    .scan_enable(scan_enable),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_beat <= skid_valid ? skid_beat : queue_head;
  end

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .reset_n    (reset_n),
    .scan_enable(scan_enable),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= queue_head;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_open) begin
        output_valid <= skid_valid | queue_depart;
        skid_valid <= 1'b0;
      end else if (skid_load) begin
        skid_valid <= 1'b1;
      end
    end
  end

  assign cpl_valid = output_valid;
  assign cpl_data = output_beat.data;
  assign cpl_tag = output_beat.tag;
  assign cpl_beat = output_beat.beat;
  assign cpl_error = output_beat.error;

  // Transfer id release after beat 1 has left
  logic release_valid;
  logic [TRANSFER_BITS-1:0] release_id;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= output_valid & cpl_ready & output_beat.frees_id;
    end
  end

  always_ff @(posedge clk) begin
    release_id <= output_beat.id;
  end

  // Free id pool. The lowest free id is found in two levels of sixteen and
  // eight, and two ids are kept ready so that one can be taken every cycle.
  logic [TRANSFERS-1:0] allocated;
  logic [TRANSFERS-1:0] free_ids;
  logic [15:0] group_free;
  logic [2:0] group_first [16];
  logic [3:0] first_group;
  logic [TRANSFER_BITS-1:0] first_free;
  logic any_free;

  assign free_ids = ~allocated;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_free[group] = |free_ids[group*8 +: 8];
      group_first[group] = '0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (free_ids[group*8 + bit_index]) begin
          group_first[group] = 3'(bit_index);
        end
      end
    end
    first_group = '0;
    for (int group = 15; group >= 0; group--) begin
      if (group_free[group]) begin
        first_group = 4'(group);
      end
    end
    first_free = {first_group, group_first[first_group]};
    any_free = |group_free;
  end

  logic [1:0] ready_count;
  logic [TRANSFER_BITS-1:0] ready_ids [2];
  logic ready_push;

  assign ready_push = any_free & ((ready_count != 2'd2) | transfer_take);
  assign transfer_available = ready_count != 2'd0;
  assign transfer_id = ready_ids[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      allocated <= '0;
      ready_count <= '0;
    end else begin
      if (ready_push) begin
        allocated[first_free] <= 1'b1;
      end
      if (release_valid) begin
        allocated[release_id] <= 1'b0;
      end
      ready_count <= ready_count + {1'b0, ready_push} - {1'b0, transfer_take};
    end
  end

  always_ff @(posedge clk) begin
    if (transfer_take) begin
      ready_ids[0] <= (ready_count == 2'd2) ? ready_ids[1] : first_free;
      if (ready_count == 2'd2) begin
        ready_ids[1] <= first_free;
      end
    end else if (ready_push) begin
      if (ready_count == 2'd0) begin
        ready_ids[0] <= first_free;
      end else begin
        ready_ids[1] <= first_free;
      end
    end
  end

  // Invariants
  assert property (@(posedge clk) disable iff (!reset_n) transfer_take |-> transfer_available);
  assert property (@(posedge clk) disable iff (!reset_n) (write_pointer - read_pointer) <= POINTER_BITS'(FIFO_BEATS));
  assert property (@(posedge clk) disable iff (!reset_n) ({1'b0, queue_count} + {2'd0, arrive} - {2'd0, queue_depart}) <= 3'd2);
  assert property (@(posedge clk) disable iff (!reset_n) credits_owed <= 4'(INPUT_BEATS));
  assert property (@(posedge clk) disable iff (!reset_n) (32'(commit_read) + 32'(commit_bypass) + 32'(commit_error_beat)) <= 1);
  assert property (@(posedge clk) disable iff (!reset_n) release_valid |-> allocated[release_id]);

endmodule
