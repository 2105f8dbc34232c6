// Column reads for dies whose page registers are ready
// A pipelined tree ranks the ready dies by deadline, and the fetch stage reads the chosen die's group
// records while the serve stage works on the previous die. The serve stage sends the critical line of
// every joined group first and then walks each group's list one MSHR entry a cycle, so a die costs one
// cycle per line and one between dies. Entries are freed as their words are queued, and a group once
// its last word is queued.
module column_sequencer
  import line_scheduler_pkg::*;
#(
  parameter int NUM_DIES = 32,
  localparam int DIE_BITS = $clog2(NUM_DIES)
) (
  input  logic clk,
  input  logic reset_n,

  // Die tracker
  input  logic [NUM_DIES-1:0] die_ready,
  input  logic [NUM_DIES-1:0][11:0] service_slack,
  input  logic [NUM_DIES-1:0][3:0] joined_mask,
  input  logic [NUM_DIES-1:0][3:0][GROUP_BITS-1:0] joined_group,
  output logic service_start_valid,
  output logic [DIE_BITS-1:0] service_start_die,
  output logic service_done_valid,
  output logic [DIE_BITS-1:0] service_done_die,

  // Group table reads and frees
  output logic sequencer_read_request,
  output logic [GROUP_BITS-1:0] sequencer_read_group,
  input  logic sequencer_read_grant,
  input  logic [ENTRY_BITS-1:0] sequencer_read_head,
  input  logic [ENTRY_BITS-1:0] sequencer_read_critical,
  input  logic [7:0] sequencer_read_critical_column,
  input  logic [TAG_BITS-1:0] sequencer_read_critical_tag,
  input  logic [9:0] sequencer_read_count,
  output logic group_free_valid,
  output logic [GROUP_BITS-1:0] group_free_index,

  // MSHR walk
  output logic walk_read_valid,
  output logic [ENTRY_BITS-1:0] walk_read_address,
  input  logic walk_yield,
  input  logic [7:0] walk_column,
  input  logic [TAG_BITS-1:0] walk_tag,
  input  logic [ENTRY_BITS-1:0] walk_next,
  input  logic walk_next_valid,
  output logic entry_free_valid,
  output logic [ENTRY_BITS-1:0] entry_free_index,

  // Command port and return path
  output logic column_valid,
  output logic [63:0] column_word,
  input  logic column_ready,
  input  logic transfer_available,
  input  logic [TRANSFER_BITS-1:0] transfer_id,
  output logic transfer_take,
  output logic [TAG_BITS-1:0] transfer_tag,
  input  logic column_sent,
  input  logic [DIE_BITS-1:0] column_sent_die
);

  function automatic logic [1:0] lowest_plane(input logic [3:0] planes);
    logic [1:0] result;
    result = 2'd3;
    for (int plane = 2; plane >= 0; plane--) begin
      if (planes[plane]) begin
        result = 2'(plane);
      end
    end
    return result;
  endfunction

  // Planes above a given one
  function automatic logic [3:0] above(input logic [1:0] plane);
    return 4'b1110 << plane;
  endfunction

  // Ranking tree
  logic best_valid;
  logic [11:0] unused_best_slack;
  logic [DIE_BITS-1:0] best_die;
  logic unused_best_payload;

  die_rank_tree #(
    .NUM_DIES(NUM_DIES),
    .KEY_BITS(12),
    .PAYLOAD_BITS(1)
  ) u_tree (
    .clk(clk),
    .reset_n(reset_n),
    .candidate_valid(die_ready),
    .candidate_key(service_slack),
    .candidate_payload('0),
    .die_available(die_ready),
    .best_valid(best_valid),
    .best_key(unused_best_slack),
    .best_die(best_die),
    .best_payload(unused_best_payload)
  );

  // Fetch stage
  logic fetch_busy;
  logic [DIE_BITS-1:0] fetch_die;
  logic [3:0] fetch_mask;
  logic [3:0][GROUP_BITS-1:0] fetch_groups;
  logic [3:0] fetch_sent;
  logic [3:0] fetch_have;
  logic fetch_data_pending;
  logic [1:0] fetch_data_plane;
  logic [3:0][ENTRY_BITS-1:0] fetch_head;
  logic [3:0][ENTRY_BITS-1:0] fetch_critical;
  logic [3:0][7:0] fetch_column;
  logic [3:0][TAG_BITS-1:0] fetch_tag;
  logic [3:0] fetch_listed;

  logic [3:0] fetch_unsent;
  logic [1:0] fetch_plane;
  logic [3:0] fetch_arriving;
  logic [3:0][ENTRY_BITS-1:0] fetch_head_now;
  logic [3:0][ENTRY_BITS-1:0] fetch_critical_now;
  logic [3:0][7:0] fetch_column_now;
  logic [3:0][TAG_BITS-1:0] fetch_tag_now;
  logic [3:0] fetch_listed_now;
  logic fetch_done;
  logic handoff;
  logic take_die;
  logic best_ready;
  logic last_take;
  logic [DIE_BITS-1:0] last_take_die;

  // Serve stage
  logic serve_busy;
  logic serve_end;
  logic [DIE_BITS-1:0] serve_die;
  logic [3:0] serve_critical_left;
  logic [3:0] serve_walk_left;
  logic [3:0][GROUP_BITS-1:0] serve_groups;
  logic [3:0][ENTRY_BITS-1:0] serve_head;
  logic [3:0][ENTRY_BITS-1:0] serve_critical;
  logic [3:0][7:0] serve_column;
  logic [3:0][TAG_BITS-1:0] serve_tag;

  // Output queue of column words
  logic [1:0] queue_count;
  logic [1:0][DIE_BITS-1:0] queue_die;
  logic [1:0][1:0] queue_plane;
  logic [1:0][7:0] queue_column;
  logic [1:0][TAG_BITS-1:0] queue_tag;
  logic [1:0] queue_last;
  logic queue_space;
  logic queue_push;
  logic queue_pop;
  logic [1:0] push_plane;
  logic [7:0] push_column;
  logic [TAG_BITS-1:0] push_tag;
  logic push_last;

  // The tree's last stage gives no winner whose die has stopped being ready, and only a take ends a die's
  // ready state, so the tree's winner is still ready unless it was taken in the last cycle.
  assign best_ready = ~(last_take & (last_take_die == best_die));
  assign take_die = best_valid & best_ready & ~fetch_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_take <= 1'b0;
    end else begin
      last_take <= take_die;
    end
  end

  always_ff @(posedge clk) begin
    last_take_die <= best_die;
  end
  assign service_start_valid = take_die;
  assign service_start_die = best_die;

  // Record reads
  assign fetch_unsent = fetch_mask & ~fetch_sent;
  assign fetch_plane = lowest_plane(fetch_unsent);
  assign sequencer_read_request = fetch_busy & (|fetch_unsent);
  assign sequencer_read_group = fetch_groups[fetch_plane];
  assign fetch_arriving = fetch_data_pending ? (4'b0001 << fetch_data_plane) : 4'b0000;
  assign fetch_done = fetch_busy & ((fetch_have | fetch_arriving) == fetch_mask);

  // The last record can go to the serve stage in the cycle it arrives. A count above one means that
  // the group has a list besides its critical entry.
  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      fetch_head_now[plane] = fetch_arriving[plane] ? sequencer_read_head : fetch_head[plane];
      fetch_critical_now[plane] = fetch_arriving[plane] ? sequencer_read_critical : fetch_critical[plane];
      fetch_column_now[plane] = fetch_arriving[plane] ? sequencer_read_critical_column : fetch_column[plane];
      fetch_tag_now[plane] = fetch_arriving[plane] ? sequencer_read_critical_tag : fetch_tag[plane];
      fetch_listed_now[plane] = fetch_arriving[plane] ? (sequencer_read_count != 10'd1) : fetch_listed[plane];
    end
  end

  assign handoff = fetch_done & ~serve_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_busy <= 1'b0;
      fetch_data_pending <= 1'b0;
    end else begin
      fetch_data_pending <= sequencer_read_request & sequencer_read_grant;
      if (take_die) begin
        fetch_busy <= 1'b1;
      end else if (handoff) begin
        fetch_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_die) begin
      fetch_die <= best_die;
      fetch_mask <= joined_mask[best_die];
      fetch_groups <= joined_group[best_die];
      fetch_sent <= '0;
      fetch_have <= '0;
    end else begin
      if (sequencer_read_request && sequencer_read_grant) begin
        fetch_sent[fetch_plane] <= 1'b1;
      end
      if (fetch_data_pending) begin
        fetch_have[fetch_data_plane] <= 1'b1;
      end
    end
    if (sequencer_read_request && sequencer_read_grant) begin
      fetch_data_plane <= fetch_plane;
    end
    if (fetch_data_pending) begin
      fetch_head[fetch_data_plane] <= sequencer_read_head;
      fetch_critical[fetch_data_plane] <= sequencer_read_critical;
      fetch_column[fetch_data_plane] <= sequencer_read_critical_column;
      fetch_tag[fetch_data_plane] <= sequencer_read_critical_tag;
      fetch_listed[fetch_data_plane] <= sequencer_read_count != 10'd1;
    end
  end

  // Serve stage control
  logic critical_phase;
  logic [1:0] critical_plane;
  logic critical_push;
  logic [1:0] walk_plane;
  logic [3:0] walk_later;
  logic [1:0] walk_later_plane;
  logic walk_phase;

  assign critical_phase = serve_busy & (|serve_critical_left);
  assign critical_plane = lowest_plane(serve_critical_left);
  assign critical_push = critical_phase & queue_space;
  assign walk_plane = lowest_plane(serve_walk_left);
  assign walk_later = serve_walk_left & above(walk_plane);
  assign walk_later_plane = lowest_plane(walk_later);
  assign walk_phase = serve_busy & ~(|serve_critical_left) & (|serve_walk_left);

  // List walk
  // The read data of one entry gives the next read address in the same cycle. An entry that cannot be
  // queued at once is held in flops, because the MSHR macro may be written in the next cycle. After a
  // yield the same address is read again.
  logic walk_started;
  logic walk_pending;
  logic walk_held;
  logic walk_retry;
  logic [ENTRY_BITS-1:0] walk_index;
  logic [ENTRY_BITS-1:0] walk_retry_address;
  logic [7:0] held_column;
  logic [TAG_BITS-1:0] held_tag;
  logic [ENTRY_BITS-1:0] held_next;
  logic held_next_valid;

  logic entry_present;
  logic [7:0] entry_column;
  logic [TAG_BITS-1:0] entry_tag;
  logic [ENTRY_BITS-1:0] entry_next;
  logic entry_next_valid;
  logic entry_consume;
  logic entry_hold;
  logic walk_follow;
  logic walk_jump;
  logic walk_first;
  logic walk_granted;
  logic list_end;
  logic last_list_end;

  assign entry_present = walk_pending | walk_held;
  assign entry_column = walk_pending ? walk_column : held_column;
  assign entry_tag = walk_pending ? walk_tag : held_tag;
  assign entry_next = walk_pending ? walk_next : held_next;
  assign entry_next_valid = walk_pending ? walk_next_valid : held_next_valid;
  assign entry_consume = walk_phase & entry_present & queue_space;
  assign entry_hold = walk_pending & ~entry_consume;

  assign list_end = entry_consume & ~entry_next_valid;
  assign last_list_end = list_end & (walk_later == 4'b0000);

  // The first list of a die is read while its critical words go out
  assign walk_first = serve_busy & (|serve_walk_left) & ~walk_started & ~walk_retry;
  assign walk_follow = entry_consume & entry_next_valid;
  assign walk_jump = list_end & (walk_later != 4'b0000);
  assign walk_read_valid = walk_first | walk_follow | walk_jump | walk_retry;

  always_comb begin
    if (walk_follow) begin
      walk_read_address = entry_next;
    end else if (walk_jump) begin
      walk_read_address = serve_head[walk_later_plane];
    end else if (walk_retry) begin
      walk_read_address = walk_retry_address;
    end else begin
      walk_read_address = serve_head[walk_plane];
    end
  end

  assign walk_granted = walk_read_valid & ~walk_yield;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_started <= 1'b0;
      walk_pending <= 1'b0;
      walk_held <= 1'b0;
      walk_retry <= 1'b0;
    end else begin
      walk_pending <= walk_granted;
      if (last_list_end || handoff) begin
        walk_started <= 1'b0;
      end else if (walk_first) begin
        walk_started <= 1'b1;
      end
      if (entry_consume) begin
        walk_held <= 1'b0;
      end else if (entry_hold) begin
        walk_held <= 1'b1;
      end
      walk_retry <= walk_read_valid & walk_yield;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_granted) begin
      walk_index <= walk_read_address;
    end
    if (walk_read_valid) begin
      walk_retry_address <= walk_read_address;
    end
    if (entry_hold) begin
      held_column <= walk_column;
      held_tag <= walk_tag;
      held_next <= walk_next;
      held_next_valid <= walk_next_valid;
    end
  end

  // Frees, registered. A critical entry leaves with its word, and so does a group without a list.
  logic critical_listed;

  assign critical_listed = serve_walk_left[critical_plane];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_free_valid <= 1'b0;
      group_free_valid <= 1'b0;
    end else begin
      entry_free_valid <= critical_push | entry_consume;
      group_free_valid <= (critical_push & ~critical_listed) | list_end;
    end
  end

  always_ff @(posedge clk) begin
    entry_free_index <= critical_push ? serve_critical[critical_plane] : walk_index;
    group_free_index <= critical_push ? serve_groups[critical_plane] : serve_groups[walk_plane];
  end

  // Serve stage registers
  assign serve_end = critical_push ? ((serve_critical_left == (4'b0001 << critical_plane)) & (serve_walk_left == 4'b0000))
                                   : last_list_end;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      serve_busy <= 1'b0;
    end else begin
      if (handoff) begin
        serve_busy <= 1'b1;
      end else if (serve_end) begin
        serve_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      serve_die <= fetch_die;
      serve_critical_left <= fetch_mask;
      serve_walk_left <= fetch_mask & fetch_listed_now;
      serve_groups <= fetch_groups;
      serve_head <= fetch_head_now;
      serve_critical <= fetch_critical_now;
      serve_column <= fetch_column_now;
      serve_tag <= fetch_tag_now;
    end else begin
      if (critical_push) begin
        serve_critical_left[critical_plane] <= 1'b0;
      end
      if (list_end) begin
        serve_walk_left[walk_plane] <= 1'b0;
      end
    end
  end

  // Words into the output queue
  assign queue_space = queue_count != 2'd2;
  assign queue_push = critical_push | entry_consume;
  assign push_plane = critical_phase ? critical_plane : walk_plane;
  assign push_column = critical_phase ? serve_column[critical_plane] : entry_column;
  assign push_tag = critical_phase ? serve_tag[critical_plane] : entry_tag;
  assign push_last = serve_end;

  logic [1:0] remaining_count;

  assign queue_pop = transfer_take;
  assign remaining_count = queue_count - {1'b0, queue_pop};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_die[0] <= queue_die[1];
      queue_plane[0] <= queue_plane[1];
      queue_column[0] <= queue_column[1];
      queue_tag[0] <= queue_tag[1];
      queue_last[0] <= queue_last[1];
    end
    if (queue_push) begin
      if (remaining_count == 2'd0) begin
        queue_die[0] <= serve_die;
        queue_plane[0] <= push_plane;
        queue_column[0] <= push_column;
        queue_tag[0] <= push_tag;
        queue_last[0] <= push_last;
      end else begin
        queue_die[1] <= serve_die;
        queue_plane[1] <= push_plane;
        queue_column[1] <= push_column;
        queue_tag[1] <= push_tag;
        queue_last[1] <= push_last;
      end
    end
  end

  // Column read word
  always_comb begin
    column_word = '0;
    column_word[CMD_OPCODE_LSB +: 4] = OPCODE_COLUMN_READ;
    column_word[CMD_DIE_LSB +: CMD_DIE_BITS] = CMD_DIE_BITS'(queue_die[0]);
    column_word[CMD_PLANE_LSB +: PLANE_BITS] = queue_plane[0];
    column_word[CMD_TRANSFER_LSB +: TRANSFER_BITS] = transfer_id;
    column_word[CMD_COLUMN_LSB +: OFFSET_BITS] = queue_column[0];
  end

  assign column_valid = (queue_count != 2'd0) & transfer_available;
  assign transfer_take = column_valid & column_ready;
  assign transfer_tag = queue_tag[0];

  // Die release
  // The die is idle once its last word is on cmd_data. The command port holds one column word, and a take
  // while it holds one sends that word in the same cycle, so the flag follows the word in the port.
  logic port_holds_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_holds_last <= 1'b0;
      service_done_valid <= 1'b0;
    end else begin
      if (transfer_take) begin
        port_holds_last <= queue_last[0];
      end else if (column_sent) begin
        port_holds_last <= 1'b0;
      end
      service_done_valid <= column_sent & port_holds_last;
    end
  end

  always_ff @(posedge clk) begin
    service_done_die <= column_sent_die;
  end

  // Checks
  take_of_ready_die: assert property (@(posedge clk) disable iff (!reset_n)
    take_die |-> die_ready[best_die]);
  push_has_space: assert property (@(posedge clk) disable iff (!reset_n)
    queue_push |-> queue_space);
  served_die_has_groups: assert property (@(posedge clk) disable iff (!reset_n)
    handoff |-> fetch_mask != 4'b0000);
  walk_data_used: assert property (@(posedge clk) disable iff (!reset_n)
    walk_pending |-> serve_busy);
  one_push_source: assert property (@(posedge clk) disable iff (!reset_n)
    !(critical_push && entry_consume));
  index_column_sequencer_take: assert property (@(posedge clk) disable iff (!reset_n)
    best_die < NUM_DIES);

endmodule
