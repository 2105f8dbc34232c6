// Open groups by die, plane and row, and the request pipeline that merges requests into them
// In L a request reads its die-plane's open-group pointer and, unless a forward applies, the group
// record. In C it compares die, plane and row, taking the group from the two requests ahead of it
// (youngest first) when they share the die-plane, so a stream to one page merges at one request a
// cycle. In U it writes the group record and the MSHR entry of whichever request leaves the critical
// place, so a group's list never holds its critical entry. U merges only if the group has not been
// dequeued since the lookup, and otherwise opens a new group.
module group_table
  import line_scheduler_pkg::*;
#(
  parameter int NUM_DIES = 32,
  localparam int DIE_BITS = $clog2(NUM_DIES),
  localparam int ROW_BITS = 32 - PLANE_BITS - DIE_BITS
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_enable,
  input  logic [11:0] time_now,

  // Admission at the request pins
  input  logic request_accept,
  input  logic error_accept,
  output logic request_space,

  // Lookup channel from ingress
  input  logic lookup_valid,
  input  logic [DIE_BITS-1:0] lookup_die,
  input  logic [1:0] lookup_plane,
  input  logic [ROW_BITS-1:0] lookup_row,
  input  logic [7:0] lookup_column,
  input  logic [TAG_BITS-1:0] lookup_tag,
  input  logic [DEADLINE_BITS-1:0] lookup_deadline,
  output logic lookup_ready,

  // Resources
  input  logic [9:0] free_entries,
  output logic [8:0] free_groups,

  // MSHR entry of the request in U, and the entry that U writes
  output logic allocate_valid,
  input  logic [ENTRY_BITS-1:0] allocate_index,
  output logic entry_write_valid,
  output logic [ENTRY_BITS-1:0] entry_write_address,
  output logic [7:0] entry_write_column,
  output logic [TAG_BITS-1:0] entry_write_tag,
  output logic [DEADLINE_BITS-1:0] entry_write_deadline,
  output logic [ENTRY_BITS-1:0] entry_write_next,
  output logic entry_write_next_valid,

  // Queue events to the die tracker
  output logic queue_event_valid,
  output logic queue_event_open,
  output logic [DIE_BITS-1:0] queue_event_die,
  output logic [1:0] queue_event_plane,
  output logic [GROUP_BITS-1:0] queue_event_group,
  output logic queue_event_previous_valid,
  output logic [GROUP_BITS-1:0] queue_event_previous,
  output logic [DEADLINE_BITS-1:0] queue_event_deadline,
  output logic queue_event_late,

  // Dequeues from the issue picker
  input  logic dequeue_valid,
  input  logic [DIE_BITS-1:0] dequeue_die,
  input  logic [1:0] dequeue_plane,
  input  logic [GROUP_BITS-1:0] dequeue_group,

  // Issue picker reads, one request per bank
  input  logic [1:0] picker_read_request,
  input  logic [1:0][GROUP_BITS-1:0] picker_read_group,
  output logic [1:0] picker_read_grant,
  output logic [1:0][24:0] picker_read_row,

  // Column sequencer reads and frees
  input  logic sequencer_read_request,
  input  logic [GROUP_BITS-1:0] sequencer_read_group,
  output logic sequencer_read_grant,
  output logic [ENTRY_BITS-1:0] sequencer_read_head,
  output logic [ENTRY_BITS-1:0] sequencer_read_critical,
  output logic [7:0] sequencer_read_critical_column,
  output logic [TAG_BITS-1:0] sequencer_read_critical_tag,
  output logic [9:0] sequencer_read_count,
  input  logic group_free_valid,
  input  logic [GROUP_BITS-1:0] group_free_index,

  // Sweep reads
  input  logic sweep_read_request,
  input  logic [GROUP_BITS-1:0] sweep_read_group,
  output logic sweep_read_grant,
  output logic [DEADLINE_BITS-1:0] sweep_read_deadline,

  // Memory ports
  output logic [1:0] table_read_enable,
  output logic [1:0][6:0] table_read_address,
  input  logic [1:0][127:0] table_read_data,
  output logic [1:0] table_write_enable,
  output logic [1:0][6:0] table_write_address,
  output logic [1:0][127:0] table_write_data,
  output logic [1:0][127:0] table_write_mask
);

  localparam int QUEUES = NUM_DIES * PLANES;
  localparam int QUEUE_BITS = DIE_BITS + PLANE_BITS;

  typedef struct packed {
    logic [22:0] reserved;
    logic [TAG_BITS-1:0] critical_tag;
    logic [7:0] critical_column;
    logic [DEADLINE_BITS-1:0] critical_deadline;
    logic [ENTRY_BITS-1:0] critical_entry;
    logic [9:0] entry_count;
    logic [ENTRY_BITS-1:0] list_head;
    logic [DEADLINE_BITS-1:0] group_deadline;
    logic [1:0] plane;
    logic [5:0] die;
    logic [24:0] row;
  } record_t;

  function automatic logic less(input logic [11:0] left, input logic [11:0] right);
    return $signed(left) < $signed(right);
  endfunction

  function automatic logic [11:0] clamp(input logic [11:0] slack);
    return slack[11] ? 12'd0 : slack;
  endfunction

  function automatic logic not_positive(input logic [11:0] slack);
    return slack[11] | (slack == 12'd0);
  endfunction

  // Time base step since the last cycle
  logic [11:0] previous_now;
  logic ticked;

  always_ff @(posedge clk) begin
    previous_now <= time_now;
  end

  assign ticked = time_now != previous_now;

  // Open-group pointers
  logic [QUEUES-1:0] open_valid;
  logic [QUEUES-1:0][GROUP_BITS-1:0] open_group;

  // Stage registers
  logic c_valid;
  logic [QUEUE_BITS-1:0] c_queue;
  logic [ROW_BITS-1:0] c_row;
  logic [7:0] c_column;
  logic [TAG_BITS-1:0] c_tag;
  logic [DEADLINE_BITS-1:0] c_deadline;
  logic c_from_update;
  logic c_from_previous;
  logic c_from_table;
  logic c_bank;
  logic c_pointer_valid;
  logic [GROUP_BITS-1:0] c_group;

  logic u_valid;
  logic [QUEUE_BITS-1:0] u_queue;
  logic [ROW_BITS-1:0] u_row;
  logic [7:0] u_column;
  logic [TAG_BITS-1:0] u_tag;
  logic [DEADLINE_BITS-1:0] u_deadline;
  logic [11:0] u_slack;
  logic [11:0] u_slack_step;
  logic u_merge;
  logic u_follows;
  logic u_has_target;
  logic [GROUP_BITS-1:0] u_target;
  logic u_target_dequeued;
  logic [127:25] u_old_upper;
  record_t u_old;
  logic [11:0] u_old_group_slack;
  logic [11:0] u_old_critical_slack;
  logic [GROUP_BITS-1:0] update_target;
  logic do_merge;

  // The dequeue of the last cycle
  logic recent_valid;
  logic [GROUP_BITS-1:0] recent_group;

  logic w_valid;
  logic w_open;
  logic [QUEUE_BITS-1:0] w_queue;
  logic [ROW_BITS-1:0] w_row;
  logic [GROUP_BITS-1:0] w_group;
  logic w_previous_valid;
  logic [GROUP_BITS-1:0] w_previous;
  logic [DEADLINE_BITS-1:0] w_deadline;
  logic w_late;
  logic [127:25] w_record_upper;
  record_t w_record;
  logic [11:0] w_group_slack;
  logic [11:0] w_critical_slack;

  // Admission
  // Every request taken at the pins reserves an entry and a group until it reaches U or leaves as an
  // error, because ingress can hold three requests that the lookup has not seen. The spare counts use
  // the registered free counts, which lag a free by a cycle and never a use.
  logic [2:0] reserved;
  logic [9:0] spare_entries;
  logic [9:0] spare_groups;
  logic space_after_accept;
  logic space_without_accept;

  assign spare_entries = free_entries - {7'd0, reserved};
  assign spare_groups = 10'(free_groups) - {7'd0, reserved};
  assign space_without_accept = (spare_entries != 10'd0) & (spare_groups != 10'd0);
  assign space_after_accept = (spare_entries > 10'd1) & (spare_groups > 10'd1);
  assign request_space = request_accept ? space_after_accept : space_without_accept;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + {2'd0, request_accept} - {2'd0, u_valid} - {2'd0, error_accept};
    end
  end

  // A reserved request always finds its entry and group, so only a yield stops the lookup.
  logic yield;

  assign lookup_ready = ~yield;

  // Stage L
  logic accept;
  logic [QUEUE_BITS-1:0] lookup_queue;
  logic pointer_valid;
  logic [GROUP_BITS-1:0] pointer_group;
  logic ahead_in_compare;
  logic ahead_in_update;
  logic lookup_read;
  logic lookup_bank;

  assign accept = lookup_valid & lookup_ready;
  assign lookup_queue = {lookup_die, lookup_plane};
  assign pointer_valid = open_valid[lookup_queue];
  assign pointer_group = open_group[lookup_queue];
  assign ahead_in_compare = c_valid & (c_queue == lookup_queue);
  assign ahead_in_update = u_valid & (u_queue == lookup_queue);
  assign lookup_read = accept & pointer_valid & ~ahead_in_compare & ~ahead_in_update;
  assign lookup_bank = pointer_group[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    c_queue <= lookup_queue;
    c_row <= lookup_row;
    c_column <= lookup_column;
    c_tag <= lookup_tag;
    c_deadline <= lookup_deadline;
    c_from_update <= ahead_in_compare;
    c_from_previous <= ahead_in_update & ~ahead_in_compare;
    c_from_table <= lookup_read;
    c_bank <= lookup_bank;
    c_pointer_valid <= pointer_valid;
    c_group <= pointer_group;
  end

  // Stage C
  record_t table_record;
  logic table_match;
  logic c_merge;
  record_t c_old;
  logic [GROUP_BITS-1:0] c_target;
  logic [DIE_BITS-1:0] c_die;
  logic [1:0] c_plane;
  logic [11:0] c_slack;

  assign c_die = c_queue[QUEUE_BITS-1:PLANE_BITS];
  assign c_plane = c_queue[PLANE_BITS-1:0];
  assign table_record = record_t'(table_read_data[c_bank]);
  assign table_match = (table_record.row == 25'(c_row)) & (table_record.die == 6'(c_die)) & (table_record.plane == c_plane);

  always_comb begin
    c_merge = c_from_table & table_match;
    if (c_from_update) begin
      c_merge = u_row == c_row;
    end else if (c_from_previous) begin
      c_merge = w_row == c_row;
    end
  end

  assign c_old = c_from_previous ? w_record : table_record;
  assign c_target = c_from_previous ? w_group : c_group;
  assign c_slack = c_deadline - time_now;

  // Dequeues of the target in the two cycles before U, found here so that U only reads a flag. A
  // request that follows the one in U takes that request's target if it merges, which a dequeue in
  // this cycle may hit. The older dequeue was checked by that request's own U.
  logic c_target_dequeued;

  always_comb begin
    if (c_from_update) begin
      c_target_dequeued = do_merge & dequeue_valid & (dequeue_group == update_target);
    end else begin
      c_target_dequeued = (dequeue_valid & (dequeue_group == c_target))
                        | (recent_valid & (recent_group == c_target));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    u_queue <= c_queue;
    u_row <= c_row;
    u_column <= c_column;
    u_tag <= c_tag;
    u_deadline <= c_deadline;
    u_slack <= c_slack;
    u_slack_step <= c_slack - 12'd1;
    u_merge <= c_merge;
    u_follows <= c_from_update;
    u_has_target <= c_from_update | c_from_previous | c_pointer_valid;
    u_target <= c_target;
    u_target_dequeued <= c_target_dequeued;
    u_old_upper <= c_old[127:25];
    u_old_group_slack <= c_old.group_deadline - time_now;
    u_old_critical_slack <= c_old.critical_deadline - time_now;
  end

  // Stage U
  // The old record's row is read only where U merges, after a compare with U's own row, so U's row
  // stands in for it and only the fields above the row are held.
  assign u_old = {u_old_upper, 25'(u_row)};

  record_t update_old;
  logic [11:0] old_group_slack;
  logic [11:0] old_critical_slack;
  logic do_open;
  logic [GROUP_BITS-1:0] spare_group;
  logic [GROUP_BITS-1:0] final_group;
  logic earlier;
  logic keep_deadline;
  logic critical_better;
  logic keep_critical;
  record_t new_record;
  logic [11:0] new_group_slack;
  logic [11:0] new_critical_slack;

  // A request that followed the one ahead of it takes that request's group, now in W
  assign update_target = u_follows ? w_group : u_target;
  assign update_old = u_follows ? w_record : u_old;
  assign old_group_slack = u_follows ? w_group_slack : u_old_group_slack;
  assign old_critical_slack = u_follows ? w_critical_slack : u_old_critical_slack;

  assign do_merge = u_valid & u_merge & ~u_target_dequeued;
  assign do_open = u_valid & ~do_merge;
  assign final_group = do_merge ? update_target : spare_group;

  // The critical entry compares slack clamped at zero, and a tie keeps the earlier request.
  assign earlier = less(u_slack, old_group_slack);
  assign keep_deadline = do_merge & ~earlier;
  assign critical_better = less(clamp(u_slack), clamp(old_critical_slack));
  assign keep_critical = do_merge & ~critical_better;

  // A merge prepends one entry to the list: the new request, or the old critical request when the new
  // one takes its place. The old critical request is written whole from the record.
  logic list_nonempty;
  logic [ENTRY_BITS-1:0] listed_entry;

  assign list_nonempty = update_old.entry_count != 10'd1;
  assign listed_entry = keep_critical ? allocate_index : update_old.critical_entry;

  always_comb begin
    new_record = '0;
    new_record.row = 25'(u_row);
    new_record.die = 6'(u_queue[QUEUE_BITS-1:PLANE_BITS]);
    new_record.plane = u_queue[PLANE_BITS-1:0];
    new_record.list_head = do_merge ? listed_entry : '0;
    new_record.entry_count = do_merge ? update_old.entry_count + 10'd1 : 10'd1;
    new_record.group_deadline = keep_deadline ? update_old.group_deadline : u_deadline;
    if (keep_critical) begin
      new_record.critical_entry = update_old.critical_entry;
      new_record.critical_deadline = update_old.critical_deadline;
      new_record.critical_column = update_old.critical_column;
      new_record.critical_tag = update_old.critical_tag;
    end else begin
      new_record.critical_entry = allocate_index;
      new_record.critical_deadline = u_deadline;
      new_record.critical_column = u_column;
      new_record.critical_tag = u_tag;
    end
  end

  // Slacks handed to the next request move into its time frame when the time base steps.
  logic [11:0] old_group_slack_step;
  logic [11:0] old_critical_slack_step;

  assign old_group_slack_step = ticked ? old_group_slack - 12'd1 : old_group_slack;
  assign old_critical_slack_step = ticked ? old_critical_slack - 12'd1 : old_critical_slack;

  always_comb begin
    new_group_slack = ticked ? u_slack_step : u_slack;
    new_critical_slack = ticked ? u_slack_step : u_slack;
    if (keep_deadline) begin
      new_group_slack = old_group_slack_step;
    end
    if (keep_critical) begin
      new_critical_slack = old_critical_slack_step;
    end
  end

  // Group record write
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      table_write_enable[bank] = u_valid & (final_group[0] == 1'(bank));
      table_write_address[bank] = final_group[GROUP_BITS-1:1];
      table_write_data[bank] = new_record;
      table_write_mask[bank] = '1;
    end
  end

  // MSHR entry
  assign allocate_valid = u_valid;
  assign entry_write_valid = do_merge;
  assign entry_write_address = listed_entry;
  assign entry_write_column = keep_critical ? u_column : update_old.critical_column;
  assign entry_write_tag = keep_critical ? u_tag : update_old.critical_tag;
  assign entry_write_deadline = keep_critical ? u_deadline : update_old.critical_deadline;
  assign entry_write_next = update_old.list_head;
  assign entry_write_next_valid = list_nonempty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= u_valid;
    end
  end

  always_ff @(posedge clk) begin
    w_open <= do_open;
    w_queue <= u_queue;
    w_row <= u_row;
    w_group <= final_group;
    w_previous_valid <= u_has_target;
    w_previous <= update_target;
    w_deadline <= u_deadline;
    w_late <= not_positive(u_slack);
    w_record_upper <= new_record[127:25];
    w_group_slack <= new_group_slack;
    w_critical_slack <= new_critical_slack;
  end

  // W's record holds W's own row
  assign w_record = {w_record_upper, 25'(w_row)};

  assign queue_event_valid = w_valid;
  assign queue_event_open = w_open;
  assign queue_event_die = w_queue[QUEUE_BITS-1:PLANE_BITS];
  assign queue_event_plane = w_queue[PLANE_BITS-1:0];
  assign queue_event_group = w_group;
  assign queue_event_previous_valid = w_previous_valid;
  assign queue_event_previous = w_previous;
  assign queue_event_deadline = w_deadline;
  assign queue_event_late = w_late;

  // Pointer clear on a dequeue. Each pointer compares its own group, so no wide multiplexer sits in
  // the dequeue path. An open in U wins over a dequeue of the older group.
  logic [QUEUE_BITS-1:0] dequeue_queue;
  logic [QUEUES-1:0] pointer_clear;

  assign dequeue_queue = {dequeue_die, dequeue_plane};

  for (genvar queue = 0; queue < QUEUES; queue++) begin : pointer_clears
    assign pointer_clear[queue] = dequeue_valid & (dequeue_queue == QUEUE_BITS'(queue)) & (open_group[queue] == dequeue_group);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      open_valid <= '0;
    end else begin
      open_valid <= (open_valid & ~pointer_clear) | (do_open ? (QUEUES'(1) << u_queue) : '0);
    end
  end

  for (genvar queue = 0; queue < QUEUES; queue++) begin : pointers
    logic pointer_clock;
    logic [GROUP_BITS-1:0] pointer_value;

    clock_gate u_gate (
      .clk(clk),
      .enable(do_open & (u_queue == QUEUE_BITS'(queue))),
      .reset_n(reset_n),
      .scan_enable(scan_enable),
      .gated_clk(pointer_clock)
    );

    always_ff @(posedge pointer_clock) begin
      pointer_value <= spare_group;
    end

    assign open_group[queue] = pointer_value;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      recent_valid <= 1'b0;
    end else begin
      recent_valid <= dequeue_valid;
    end
  end

  always_ff @(posedge clk) begin
    recent_group <= dequeue_group;
  end

  // Free groups
  // The search result waits in a candidate register before it joins the two ready groups. The
  // candidate moves only when a ready place is free at the start of the cycle, so the open in U, which
  // is late, never reaches the 256-bit map.
  logic [GROUPS-1:0] free_map;
  logic [1:0][GROUP_BITS-1:0] ready_index;
  logic [1:0] ready_count;
  logic refill_slot;
  logic search_found;
  logic [GROUP_BITS-1:0] search_index;
  logic [GROUPS-1:0] search_one_hot;
  logic candidate_valid;
  logic [GROUP_BITS-1:0] candidate_index;
  logic candidate_moves;
  logic candidate_room;

  lowest_set_bit #(
    .WIDTH(GROUPS)
  ) u_search (
    .bits(free_map),
    .found(search_found),
    .index(search_index),
    .one_hot(search_one_hot)
  );

  // Both counts are ready before U decides, so the open only selects one.
  logic [8:0] free_groups_kept;
  logic [8:0] free_groups_after_open;

  assign free_groups_kept = free_groups + {8'd0, group_free_valid};
  assign free_groups_after_open = free_groups_kept - 9'd1;
  assign candidate_moves = candidate_valid & (ready_count != 2'd2);
  assign candidate_room = ~candidate_valid | candidate_moves;
  assign refill_slot = ready_count[0] ^ do_open;
  assign spare_group = ready_index[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_map <= '1;
      ready_count <= '0;
      candidate_valid <= 1'b0;
      free_groups <= 9'(GROUPS);
    end else begin
      free_map <= (free_map & ~(search_one_hot & {GROUPS{candidate_room}})) | (group_free_valid ? (GROUPS'(1) << group_free_index) : '0);
      ready_count <= ready_count + {1'b0, candidate_moves} - {1'b0, do_open};
      candidate_valid <= (candidate_valid & ~candidate_moves) | (search_found & candidate_room);
      free_groups <= do_open ? free_groups_after_open : free_groups_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (candidate_room) begin
      candidate_index <= search_index;
    end
    if (do_open) begin
      ready_index[0] <= ready_index[1];
    end
    if (candidate_moves) begin
      ready_index[refill_slot] <= candidate_index;
    end
  end

  // Reads by the picker, sequencer and sweep
  // None of them may read the word that U writes in this cycle. A read of U's merge target takes the
  // record that U leaves in the word instead, so it needs no bank. The lookup needs no such check,
  // because a forward replaces its read whenever U writes its group.
  logic update_writes_target;
  logic [1:0] picker_bypass;
  logic sequencer_bypass;
  logic sweep_bypass;
  logic [1:0] picker_macro;
  logic sequencer_macro;
  logic sweep_macro;
  logic sequencer_bank;
  logic sweep_bank;
  logic [1:0] lookup_uses;
  logic [1:0] picker_uses;
  record_t update_result;

  assign update_writes_target = u_valid & u_merge;
  assign update_result = do_merge ? new_record : update_old;
  assign sequencer_bank = sequencer_read_group[0];
  assign sweep_bank = sweep_read_group[0];
  assign lookup_uses[0] = lookup_read & ~lookup_bank;
  assign lookup_uses[1] = lookup_read & lookup_bank;

  for (genvar bank = 0; bank < 2; bank++) begin : picker_ports
    assign picker_bypass[bank] = picker_read_request[bank] & update_writes_target & (picker_read_group[bank] == update_target);
    assign picker_macro[bank] = picker_read_request[bank] & ~picker_bypass[bank] & ~lookup_uses[bank];
    assign picker_read_grant[bank] = picker_bypass[bank] | picker_macro[bank];
  end

  assign picker_uses = picker_macro;
  assign sequencer_bypass = sequencer_read_request & update_writes_target & (sequencer_read_group == update_target);
  assign sweep_bypass = sweep_read_request & update_writes_target & (sweep_read_group == update_target);
  assign sequencer_macro = sequencer_read_request & ~sequencer_bypass & ~lookup_uses[sequencer_bank] & ~picker_uses[sequencer_bank];
  assign sweep_macro = sweep_read_request & ~sweep_bypass & ~lookup_uses[sweep_bank] & ~picker_uses[sweep_bank] & ~(sequencer_macro & (sequencer_bank == sweep_bank));
  assign sequencer_read_grant = sequencer_bypass | sequencer_macro;
  assign sweep_read_grant = sweep_bypass | sweep_macro;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      table_read_enable[bank] = 1'b0;
      table_read_address[bank] = sweep_read_group[GROUP_BITS-1:1];
      if (sweep_macro && sweep_bank == 1'(bank)) begin
        table_read_enable[bank] = 1'b1;
      end
      if (sequencer_macro && sequencer_bank == 1'(bank)) begin
        table_read_enable[bank] = 1'b1;
        table_read_address[bank] = sequencer_read_group[GROUP_BITS-1:1];
      end
      if (picker_macro[bank]) begin
        table_read_enable[bank] = 1'b1;
        table_read_address[bank] = picker_read_group[bank][GROUP_BITS-1:1];
      end
      if (lookup_uses[bank]) begin
        table_read_enable[bank] = 1'b1;
        table_read_address[bank] = pointer_group[GROUP_BITS-1:1];
      end
    end
  end

  // A reader that has waited twice makes the lookup yield for a cycle, and the sweep does so after three.
  logic [1:0][1:0] picker_wait;
  logic [1:0] sequencer_wait;
  logic [1:0] sweep_wait;
  logic [1:0] picker_overdue;
  logic yield_next;

  for (genvar bank = 0; bank < 2; bank++) begin : picker_waits
    assign picker_overdue[bank] = picker_read_request[bank] & ~picker_read_grant[bank] & (picker_wait[bank] != 2'd0);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        picker_wait[bank] <= '0;
      end else if (picker_read_grant[bank]) begin
        picker_wait[bank] <= '0;
      end else if (picker_read_request[bank] && picker_wait[bank] != 2'd3) begin
        picker_wait[bank] <= picker_wait[bank] + 2'd1;
      end
    end
  end

  assign yield_next = (|picker_overdue)
                    | (sequencer_read_request & ~sequencer_read_grant & (sequencer_wait != 2'd0))
                    | (sweep_read_request & ~sweep_read_grant & (sweep_wait == 2'd3));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sequencer_wait <= '0;
      sweep_wait <= '0;
      yield <= 1'b0;
    end else begin
      sequencer_wait <= (sequencer_read_request && !sequencer_read_grant && sequencer_wait != 2'd3) ? sequencer_wait + 2'd1 : (sequencer_read_grant ? 2'd0 : sequencer_wait);
      sweep_wait <= (sweep_read_request && !sweep_read_grant && sweep_wait != 2'd3) ? sweep_wait + 2'd1 : (sweep_read_grant ? 2'd0 : sweep_wait);
      yield <= yield_next;
    end
  end

  // Read data, from the bank each reader used in the last cycle or from U's record
  logic sequencer_data_bank;
  logic sweep_data_bank;
  logic [1:0] picker_data_bypass;
  logic sequencer_data_bypass;
  logic sweep_data_bypass;
  record_t bypass_record;
  record_t [1:0] picker_record;
  record_t sequencer_record;
  record_t sweep_record;

  always_ff @(posedge clk) begin
    bypass_record <= update_result;
    picker_data_bypass <= picker_bypass;
    sequencer_data_bypass <= sequencer_bypass;
    sweep_data_bypass <= sweep_bypass;
    if (sequencer_read_grant) begin
      sequencer_data_bank <= sequencer_bank;
    end
    if (sweep_read_grant) begin
      sweep_data_bank <= sweep_bank;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : picker_data
    assign picker_record[bank] = picker_data_bypass[bank] ? bypass_record : record_t'(table_read_data[bank]);
    assign picker_read_row[bank] = picker_record[bank].row;
  end

  assign sequencer_record = sequencer_data_bypass ? bypass_record : record_t'(table_read_data[sequencer_data_bank]);
  assign sweep_record = sweep_data_bypass ? bypass_record : record_t'(table_read_data[sweep_data_bank]);

  assign sequencer_read_head = sequencer_record.list_head;
  assign sequencer_read_critical = sequencer_record.critical_entry;
  assign sequencer_read_critical_column = sequencer_record.critical_column;
  assign sequencer_read_critical_tag = sequencer_record.critical_tag;
  assign sequencer_read_count = sequencer_record.entry_count;
  assign sweep_read_deadline = sweep_record.group_deadline;

  logic unused_fields;

  assign unused_fields = ^{update_old.reserved, c_old.row, picker_record, sequencer_record, sweep_record};

  // Checks
  logic [1:0] read_of_written_word;

  for (genvar bank = 0; bank < 2; bank++) begin : bank_checks
    assign read_of_written_word[bank] = table_read_enable[bank] & table_write_enable[bank] & (table_read_address[bank] == table_write_address[bank]);
  end

  picker_bank_matches: assert property (@(posedge clk) disable iff (!reset_n)
    !(picker_read_request[0] && picker_read_group[0][0]) && !(picker_read_request[1] && !picker_read_group[1][0]));
  no_read_of_written_word: assert property (@(posedge clk) disable iff (!reset_n)
    read_of_written_word == 2'b00);
  open_takes_ready_group: assert property (@(posedge clk) disable iff (!reset_n)
    do_open |-> ready_count != 2'd0);
  merge_matches_group: assert property (@(posedge clk) disable iff (!reset_n)
    do_merge |-> update_old.row == 25'(u_row) && update_old.die == 6'(u_queue[QUEUE_BITS-1:PLANE_BITS]) && update_old.plane == u_queue[PLANE_BITS-1:0]);

  // Reads past the end of the 24-entry arrays
  // Ingress keeps the die of an error request with lookup_valid low, and the pointer read is used only
  // behind an accepted lookup.
  index_group_table_lookup: assert property (@(posedge clk) disable iff (!reset_n)
    lookup_valid |-> lookup_die < NUM_DIES);

endmodule
