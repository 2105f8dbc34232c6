// Die states, plane queues of groups and the per-die issue candidates
// Every die-plane has a queue of groups (head and a link per group) with the deadline of its most
// urgent group and a sticky overdue flag. Queue events from the group table update that minimum in a
// two-stage pipeline, and a sweep walks one queue at a time through the group table to rebuild it after
// a dequeue and to set the sticky overdue bit of every queued group. A dequeue reads the group's link
// in its first cycle and changes the queue in its second. A scanner visits one die a cycle and
// registers its best eligible queue for the issue picker and its service key for the sequencer.
module die_tracker
  import line_scheduler_pkg::*;
#(
  parameter int NUM_DIES = 32,
  localparam int DIE_BITS = $clog2(NUM_DIES)
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_enable,
  input  config_t config_values,
  input  logic [9:0] free_entries,
  input  logic [8:0] free_groups,

  output logic [11:0] time_now,

  // Queue events from the group table
  input  logic queue_event_valid,
  input  logic queue_event_open,
  input  logic [DIE_BITS-1:0] queue_event_die,
  input  logic [1:0] queue_event_plane,
  input  logic [GROUP_BITS-1:0] queue_event_group,
  input  logic queue_event_previous_valid,
  input  logic [GROUP_BITS-1:0] queue_event_previous,
  input  logic [11:0] queue_event_deadline,
  input  logic queue_event_late,

  // Issue picker
  input  logic pick_valid,
  input  logic [DIE_BITS-1:0] pick_die,
  input  logic dequeue_valid,
  input  logic [DIE_BITS-1:0] dequeue_die,
  input  logic [1:0] dequeue_plane,
  input  logic [GROUP_BITS-1:0] dequeue_group,
  input  logic issue_done_valid,
  input  logic [DIE_BITS-1:0] issue_done_die,

  // Column sequencer
  input  logic service_start_valid,
  input  logic [DIE_BITS-1:0] service_start_die,
  input  logic service_done_valid,
  input  logic [DIE_BITS-1:0] service_done_die,

  // Sweep reads of the group table
  output logic sweep_read_request,
  output logic [GROUP_BITS-1:0] sweep_read_group,
  input  logic sweep_read_grant,
  input  logic [11:0] sweep_read_deadline,

  // To the issue picker
  output logic [NUM_DIES-1:0] candidate_valid,
  output logic [NUM_DIES-1:0][11:0] candidate_slack,
  output logic [NUM_DIES-1:0][1:0] candidate_plane,
  output logic [NUM_DIES-1:0] die_idle,
  output logic [NUM_DIES-1:0][3:0] queue_nonempty,
  output logic [NUM_DIES-1:0][3:0][GROUP_BITS-1:0] queue_head,

  // To the column sequencer
  output logic [NUM_DIES-1:0] die_ready,
  output logic [NUM_DIES-1:0][11:0] service_slack,
  output logic [NUM_DIES-1:0][3:0] joined_mask,
  output logic [NUM_DIES-1:0][3:0][GROUP_BITS-1:0] joined_group
);

  localparam int QUEUES = NUM_DIES * PLANES;
  localparam int QUEUE_BITS = DIE_BITS + PLANE_BITS;
  localparam logic [11:0] SLACK_FLOOR = 12'h800;

  typedef enum logic [2:0] {
    DIE_IDLE,
    DIE_ISSUE,
    DIE_READING,
    DIE_READY,
    DIE_SERVING
  } die_state_t;

  function automatic logic less(input logic [11:0] left, input logic [11:0] right);
    return $signed(left) < $signed(right);
  endfunction

  function automatic logic not_positive(input logic [11:0] slack);
    return slack[11] | (slack == 12'd0);
  endfunction

  // A sticky overdue flag with a positive difference means the deadline is over 2048 ticks late.
  function automatic logic wrapped(input logic [11:0] difference, input logic late);
    return late && !not_positive(difference);
  endfunction

  function automatic logic [11:0] pinned_slack(input logic [11:0] difference, input logic late);
    return wrapped(difference, late) ? SLACK_FLOOR : difference;
  endfunction

  // The difference turns negative again 4096 ticks after the deadline, so a wrap once seen is kept in a
  // sticky pin, and the slack stays at -2048 however long the group waits.
  function automatic logic [11:0] ranking_slack(input logic [11:0] difference, input logic late, input logic pinned);
    return pinned ? SLACK_FLOOR : pinned_slack(difference, late);
  endfunction

  function automatic logic [11:0] step_down(input logic [11:0] slack, input logic step);
    return (step && slack != SLACK_FLOOR) ? slack - 12'd1 : slack;
  endfunction

  // Deadline less the time base of the next cycle, as one adder with the tick in its carry
  function automatic logic [11:0] slack_ahead(input logic [11:0] deadline, input logic [11:0] base, input logic step);
    return 12'(({deadline, 1'b1} + {~base, ~step}) >> 1);
  endfunction

  config_t unused_config;

  assign unused_config = config_values;

  // Time base
  logic [15:0] tick_count;
  logic tick;
  logic [11:0] now;
  logic [15:0] cycle_count;

  assign tick = tick_count >= config_values.tick_divider;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tick_count <= '0;
      now <= '0;
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
      if (tick) begin
        tick_count <= '0;
        now <= now + 12'd1;
      end else begin
        tick_count <= tick_count + 16'd1;
      end
    end
  end

  assign time_now = now;

  // Resource state
  logic resources_low;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      resources_low <= 1'b0;
    end else begin
      resources_low <= (free_entries < config_values.low_entries) | (free_groups < config_values.low_groups);
    end
  end

  // Queue state
  logic [QUEUES-1:0] nonempty;
  logic [QUEUES-1:0] multiple;
  logic [QUEUES-1:0][GROUP_BITS-1:0] head;
  logic [QUEUES-1:0][11:0] least_deadline;
  logic [QUEUES-1:0] queue_overdue;
  logic [QUEUES-1:0] queue_pinned;
  logic [QUEUES-1:0] rebuild_pending;
  logic [QUEUES-1:0] minimum_stale;
  logic [GROUPS-1:0][GROUP_BITS-1:0] link;
  logic [GROUPS-1:0] link_valid;
  logic [GROUPS-1:0] group_overdue;
  logic [GROUPS-1:0] group_pinned;

  // Dequeue, read stage and update stage
  logic [GROUP_BITS-1:0] link_address;
  logic [GROUP_BITS-1:0] link_read;
  logic link_read_valid;
  logic [GROUP_BITS-1:0] link_forwarded;
  logic link_forwarded_valid;
  logic dequeue_pending;
  logic [QUEUE_BITS-1:0] dequeue_queue;
  logic [DIE_BITS-1:0] dequeued_die;
  logic [1:0] dequeued_plane;
  logic [GROUP_BITS-1:0] dequeued_group;
  logic [GROUP_BITS-1:0] dequeue_successor;
  logic dequeue_last;
  logic successor_linked;
  logic dequeue_linked;
  logic [QUEUE_BITS-1:0] linked_queue;

  // Event stage 1: slacks in the time frame of the next cycle
  logic [QUEUE_BITS-1:0] arriving_queue;
  logic [11:0] arriving_slack;
  logic [11:0] arriving_queue_slack;
  logic arriving_nonempty;

  // Event stage 2
  logic event_valid;
  logic event_open;
  logic event_late;
  logic [QUEUE_BITS-1:0] event_queue;
  logic [GROUP_BITS-1:0] event_group;
  logic event_previous_valid;
  logic [GROUP_BITS-1:0] event_previous;
  logic [11:0] event_deadline;
  logic [11:0] event_slack;
  logic [11:0] event_queue_slack;
  logic event_queue_pinned;
  logic event_after_event;
  logic event_after_fresh;
  logic [11:0] event_prior_slack;
  logic event_after_sweep;
  logic [11:0] event_sweep_slack;
  logic event_overdue;
  logic event_dequeued;
  logic event_keeps_queue;
  logic event_fresh;
  logic event_more_urgent;
  logic event_deadline_write;
  logic link_write;

  // Sweep
  logic sweep_active;
  logic sweep_more;
  logic sweep_data_pending;
  logic sweep_data_last;
  logic sweep_arrived;
  logic sweep_arrived_last;
  logic [GROUP_BITS-1:0] sweep_arrived_group;
  logic sweep_arrived_overdue;
  logic sweep_arrived_pinned;
  logic [11:0] sweep_arrived_deadline;
  logic [11:0] sweep_arrived_difference;
  logic sweep_use_pending;
  logic [QUEUE_BITS-1:0] sweep_queue;
  logic [QUEUE_BITS-1:0] sweep_round_robin;
  logic [GROUP_BITS-1:0] sweep_group;
  logic [GROUP_BITS-1:0] sweep_data_group;
  logic sweep_held_valid;
  logic [11:0] sweep_held_slack;
  logic sweep_held_pinned;
  logic [11:0] sweep_held_deadline;
  logic sweep_finish;
  logic take_group;
  logic take_event;
  logic event_of_sweep;
  logic [11:0] sweep_result_step;
  logic sweep_result_late;
  logic sweep_result_pinned;
  logic [11:0] sweep_result_deadline;
  logic sweep_write_valid;
  logic [QUEUE_BITS-1:0] sweep_write_queue;
  logic [11:0] sweep_write_slack;
  logic sweep_write_overdue;
  logic sweep_write_pinned;
  logic [11:0] sweep_write_deadline;
  logic sweep_write_cancel;
  logic sweep_write_effective;
  logic event_nonempty;

  assign arriving_queue = {queue_event_die, queue_event_plane};
  assign arriving_slack = slack_ahead(queue_event_deadline, now, tick);
  assign arriving_queue_slack = pinned_slack(slack_ahead(least_deadline[arriving_queue], now, tick), queue_overdue[arriving_queue]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= queue_event_valid;
    end
  end

  // A write of the same queue in this cycle is forwarded, so stage 2 compares with the newest minimum.
  always_ff @(posedge clk) begin
    event_open <= queue_event_open;
    event_late <= queue_event_late;
    event_queue <= arriving_queue;
    event_group <= queue_event_group;
    event_previous_valid <= queue_event_previous_valid;
    event_previous <= queue_event_previous;
    event_deadline <= queue_event_deadline;
    event_slack <= arriving_slack;
    event_queue_slack <= arriving_queue_slack;
    event_queue_pinned <= queue_pinned[arriving_queue];
    event_after_event <= event_valid & (event_queue == arriving_queue) & (event_fresh | (event_keeps_queue & event_more_urgent));
    event_after_fresh <= event_valid & (event_queue == arriving_queue) & event_fresh;
    event_prior_slack <= event_slack - {11'd0, tick};
    event_after_sweep <= (sweep_finish & (sweep_queue == arriving_queue))
                       | (sweep_write_effective & (sweep_write_queue == arriving_queue));
    event_sweep_slack <= sweep_finish ? sweep_result_step : step_down(sweep_write_slack, tick);
    event_nonempty <= arriving_nonempty;
    event_dequeued <= dequeue_valid & ({dequeue_die, dequeue_plane} == arriving_queue) & ~link_forwarded_valid;
  end

  // The queue's nonempty flag as it will be in stage 2, with this cycle's changes folded in. A dequeue
  // in its read stage reaches its update stage together with the event, so its check is registered too.
  always_comb begin
    arriving_nonempty = nonempty[arriving_queue];
    if (dequeue_pending && dequeue_last && dequeue_queue == arriving_queue) begin
      arriving_nonempty = 1'b0;
    end
    if (event_fresh && event_queue == arriving_queue) begin
      arriving_nonempty = 1'b1;
    end
  end

  // The group table marks a request that was late on arrival, so its group is overdue at once.
  assign event_overdue = event_late | not_positive(event_slack);
  assign event_keeps_queue = event_nonempty & ~event_dequeued;
  assign event_fresh = event_valid & event_open & ~event_keeps_queue;

  always_comb begin
    if (event_after_sweep) begin
      event_more_urgent = less(event_slack, event_sweep_slack);
    end else if (event_after_fresh) begin
      event_more_urgent = less(event_slack, event_prior_slack);
    end else begin
      event_more_urgent = less(event_slack, event_queue_slack) & ~event_queue_pinned
                        & (~event_after_event | less(event_slack, event_prior_slack));
    end
  end

  assign link_write = event_valid & event_open & event_keeps_queue;

  // The link port serves the dequeue's read stage first, then the sweep. A link written in the same
  // cycle is forwarded, so the update stage sees the successor that the event appends.
  assign link_address = dequeue_valid ? dequeue_group : sweep_group;
  assign link_read = link[link_address];
  assign link_read_valid = link_valid[link_address];
  assign link_forwarded = (link_write && event_previous == link_address) ? event_group : link_read;
  assign link_forwarded_valid = link_read_valid | (link_write & (event_previous == link_address));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dequeue_pending <= 1'b0;
    end else begin
      dequeue_pending <= dequeue_valid;
    end
  end

  always_ff @(posedge clk) begin
    dequeued_die <= dequeue_die;
    dequeued_plane <= dequeue_plane;
    dequeued_group <= dequeue_group;
    dequeue_successor <= link_forwarded;
    dequeue_last <= ~link_forwarded_valid;
  end

  assign dequeue_queue = {dequeued_die, dequeued_plane};
  assign successor_linked = link_valid[dequeue_successor] | (link_write & (event_previous == dequeue_successor));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dequeue_linked <= 1'b0;
    end else begin
      dequeue_linked <= dequeue_pending & ~dequeue_last & successor_linked;
    end
  end

  always_ff @(posedge clk) begin
    linked_queue <= dequeue_queue;
  end

  // Pending rebuilds and a round robin over all queues take turns
  logic search_found;
  logic [QUEUE_BITS-1:0] search_index;
  logic pending_found;
  logic [QUEUE_BITS-1:0] pending_index;
  logic [QUEUES-1:0] unused_pending_one_hot;
  logic sweep_start;
  logic sweep_start_pending;
  logic [QUEUE_BITS-1:0] sweep_start_queue;
  logic sweep_start_active;
  logic sweep_abort;
  logic sweep_tail_reached;
  logic [11:0] sweep_difference;
  logic [11:0] sweep_group_slack;
  logic sweep_group_late;
  logic sweep_group_wrapped;
  logic sweep_group_pinned;
  logic sweep_data_used;

  lowest_set_bit #(
    .WIDTH(QUEUES)
  ) u_pending (
    .bits(rebuild_pending),
    .found(search_found),
    .index(search_index),
    .one_hot(unused_pending_one_hot)
  );

  // The search result is a cycle old. A queue started from it has its bit cleared before the next
  // pending start, because pending and round-robin starts take turns.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_found <= 1'b0;
    end else begin
      pending_found <= search_found;
    end
  end

  always_ff @(posedge clk) begin
    pending_index <= search_index;
  end

  assign sweep_start = ~sweep_active;
  assign sweep_start_pending = sweep_use_pending & pending_found;
  assign sweep_start_queue = sweep_start_pending ? pending_index : sweep_round_robin;
  assign sweep_start_active = nonempty[sweep_start_queue] & ~(dequeue_pending & (dequeue_queue == sweep_start_queue));

  // The sweep shares the link read port and gives way to a dequeue.
  assign sweep_abort = sweep_active & dequeue_pending & (dequeue_queue == sweep_queue);
  assign sweep_tail_reached = ~link_forwarded_valid;
  assign sweep_read_request = sweep_active & sweep_more & ~dequeue_valid;
  assign sweep_read_group = sweep_group;

  // Read data is registered with its slack in the next cycle's time frame, which takes the macro and
  // the subtraction out of the compare path.
  assign sweep_difference = sweep_arrived_difference;
  assign sweep_group_late = not_positive(sweep_difference);
  assign sweep_group_wrapped = wrapped(sweep_difference, sweep_arrived_overdue);
  assign sweep_group_pinned = sweep_arrived_pinned | sweep_group_wrapped;
  assign sweep_group_slack = ranking_slack(sweep_difference, sweep_arrived_overdue, sweep_arrived_pinned);
  assign sweep_data_used = sweep_active & sweep_arrived & ~sweep_abort;
  assign sweep_finish = sweep_data_used & sweep_arrived_last;

  // Least of the held minimum, the arriving group and an event of the same queue. The three compares
  // run side by side, and the stepped slacks for the next cycle are chosen by the same selects.
  assign event_of_sweep = event_valid & (event_queue == sweep_queue);
  assign take_group = sweep_data_used & (~sweep_held_valid | less(sweep_group_slack, sweep_held_slack));
  assign take_event = event_of_sweep & (take_group ? less(event_slack, sweep_group_slack)
                                                   : (sweep_held_valid & less(event_slack, sweep_held_slack)));

  always_comb begin
    if (take_event) begin
      sweep_result_step = step_down(event_slack, tick);
      sweep_result_late = not_positive(step_down(event_slack, tick));
      sweep_result_pinned = 1'b0;
      sweep_result_deadline = event_deadline;
    end else if (take_group) begin
      sweep_result_step = step_down(sweep_group_slack, tick);
      sweep_result_late = not_positive(step_down(sweep_group_slack, tick));
      sweep_result_pinned = sweep_group_pinned;
      sweep_result_deadline = sweep_arrived_deadline;
    end else begin
      sweep_result_step = step_down(sweep_held_slack, tick);
      sweep_result_late = not_positive(step_down(sweep_held_slack, tick));
      sweep_result_pinned = sweep_held_pinned;
      sweep_result_deadline = sweep_held_deadline;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_active <= 1'b0;
      sweep_data_pending <= 1'b0;
      sweep_arrived <= 1'b0;
      sweep_use_pending <= 1'b0;
      sweep_round_robin <= '0;
    end else begin
      sweep_data_pending <= sweep_read_request & sweep_read_grant;
      sweep_arrived <= sweep_data_pending & sweep_active & ~sweep_abort;
      if (sweep_start) begin
        sweep_active <= sweep_start_active;
        sweep_use_pending <= ~sweep_use_pending;
        if (!sweep_start_pending) begin
          sweep_round_robin <= (sweep_round_robin == QUEUE_BITS'(QUEUES - 1)) ? '0 : sweep_round_robin + 1'b1;
        end
      end else if (sweep_abort || sweep_finish) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // The rebuilt minimum is written to its queue in the next cycle, from registers. A dequeue of the
  // queue in that cycle cancels it, and a more urgent event of the queue in that cycle wins over it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_write_valid <= 1'b0;
    end else begin
      sweep_write_valid <= sweep_finish;
    end
  end

  always_ff @(posedge clk) begin
    sweep_write_queue <= sweep_queue;
    sweep_write_slack <= sweep_result_step;
    sweep_write_overdue <= sweep_result_late;
    sweep_write_pinned <= sweep_result_pinned;
    sweep_write_deadline <= sweep_result_deadline;
  end

  assign sweep_write_cancel = dequeue_pending & (dequeue_queue == sweep_write_queue);
  assign sweep_write_effective = sweep_write_valid & ~sweep_write_cancel
                               & ~(event_deadline_write & (event_queue == sweep_write_queue));

  always_ff @(posedge clk) begin
    sweep_arrived_last <= sweep_data_last;
    sweep_arrived_group <= sweep_data_group;
    sweep_arrived_overdue <= group_overdue[sweep_data_group] | (event_valid & event_overdue & (event_group == sweep_data_group));
    sweep_arrived_pinned <= group_pinned[sweep_data_group];
    sweep_arrived_deadline <= sweep_read_deadline;
    sweep_arrived_difference <= slack_ahead(sweep_read_deadline, now, tick);
    if (sweep_start) begin
      sweep_queue <= sweep_start_queue;
      sweep_group <= head[sweep_start_queue];
      sweep_more <= 1'b1;
      sweep_held_valid <= 1'b0;
    end else begin
      sweep_held_valid <= sweep_held_valid | sweep_data_used;
      sweep_held_slack <= sweep_result_step;
      sweep_held_pinned <= sweep_result_pinned;
      sweep_held_deadline <= sweep_result_deadline;
      if (sweep_read_request && sweep_read_grant) begin
        sweep_data_group <= sweep_group;
        sweep_data_last <= sweep_tail_reached;
        sweep_group <= link_forwarded;
        sweep_more <= ~sweep_tail_reached;
      end
    end
  end

  // Scanner, one die a cycle
  logic [DIE_BITS-1:0] scan_die;
  logic [DIE_BITS-1:0] scan_stage_die;
  logic [3:0] scan_nonempty;
  logic [3:0] scan_multiple;
  logic [3:0][11:0] scan_deadline;
  logic [3:0][11:0] scan_difference;
  logic [3:0] scan_overdue;
  logic [3:0] scan_pinned;
  logic scan_service_overdue;
  logic scan_service_pinned;
  logic [3:0] scan_fresh;
  logic scan_service_fresh;
  logic [3:0] scan_late;
  logic [3:0] scan_wrapped;
  logic [3:0] scan_stale;
  logic [3:0][11:0] scan_slack;
  logic [3:0] scan_eligible;
  logic [DIE_BITS-1:0] rank_stage_die;
  logic [3:0] rank_eligible;
  logic [3:0][11:0] rank_slack;
  logic [3:0][11:0] rank_deadline;
  logic [3:0][13:0] rank_payload;
  logic [11:0] rank_service_key;
  logic scan_best_valid;
  logic [11:0] scan_best_slack;
  logic [1:0] scan_best_plane;
  logic [11:0] scan_best_deadline;
  logic [11:0] scan_service_difference;
  logic scan_service_late;
  logic scan_service_wrapped;
  logic [11:0] scan_service_key;
  logic last_event_write;
  logic [QUEUE_BITS-1:0] last_event_queue;
  logic last_sweep_write;
  logic [QUEUE_BITS-1:0] last_sweep_queue;
  logic last_pick;
  logic [DIE_BITS-1:0] last_pick_die;
  logic [11:0] service_deadline [NUM_DIES];
  logic [NUM_DIES-1:0] service_overdue;
  logic [NUM_DIES-1:0] service_pinned;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan_die <= '0;
    end else begin
      scan_die <= (scan_die == DIE_BITS'(NUM_DIES - 1)) ? '0 : scan_die + 1'b1;
    end
  end

  // Copy stage
  logic [DIE_BITS-1:0] copy_die;
  logic [3:0] copy_nonempty;
  logic [3:0] copy_multiple;
  logic [3:0][11:0] copy_deadline;
  logic [3:0] copy_overdue;
  logic [3:0] copy_pinned;
  logic [11:0] copy_service_deadline;
  logic copy_service_overdue;
  logic copy_service_pinned;
  logic [3:0] copy_fresh;
  logic copy_service_fresh;
  logic [3:0] scan_copy_fresh;
  logic scan_copy_service_fresh;
  logic [NUM_DIES-1:0] die_issuing;
  logic copy_issuing;
  logic scan_issuing;
  logic rank_issuing;
  logic [3:0] scan_beats_stored;
  logic scan_stored_left_out;
  logic [3:0] rank_beats_stored;
  logic rank_stored_left_out;
  logic rank_keeps_stored;

  always_ff @(posedge clk) begin
    copy_die <= scan_die;
    for (int plane = 0; plane < PLANES; plane++) begin
      copy_nonempty[plane] <= nonempty[{scan_die, 2'(plane)}];
      copy_multiple[plane] <= multiple[{scan_die, 2'(plane)}];
      copy_deadline[plane] <= least_deadline[{scan_die, 2'(plane)}];
      copy_overdue[plane] <= queue_overdue[{scan_die, 2'(plane)}];
      copy_pinned[plane] <= queue_pinned[{scan_die, 2'(plane)}];
    end
    copy_service_deadline <= service_deadline[scan_die];
    copy_service_overdue <= service_overdue[scan_die];
    copy_service_pinned <= service_pinned[scan_die];
    copy_issuing <= die_issuing[scan_die] | (pick_valid & (pick_die == scan_die));
    last_event_write <= event_fresh | (event_valid & event_keeps_queue & event_more_urgent);
    last_event_queue <= event_queue;
    last_sweep_write <= sweep_write_valid & ~sweep_write_cancel;
    last_sweep_queue <= sweep_write_queue;
    last_pick <= pick_valid;
    last_pick_die <= pick_die;
  end

  // A queue written in the cycle of its copy or in the next one is left for the next visit.
  for (genvar plane = 0; plane < PLANES; plane++) begin : copy_checks
    assign copy_fresh[plane] = ~(last_event_write & (last_event_queue == {copy_die, 2'(plane)}))
                             & ~(last_sweep_write & (last_sweep_queue == {copy_die, 2'(plane)}));
  end

  assign copy_service_fresh = ~(last_pick & (last_pick_die == copy_die));

  // Slack stage. The slacks take this cycle's time base, at most one tick older than the scan
  // stage's own, which does not matter for a scanner that is a round of the dies behind anyway.
  always_ff @(posedge clk) begin
    scan_stage_die <= copy_die;
    scan_nonempty <= copy_nonempty;
    scan_multiple <= copy_multiple;
    scan_deadline <= copy_deadline;
    scan_overdue <= copy_overdue;
    scan_pinned <= copy_pinned;
    scan_copy_fresh <= copy_fresh;
    for (int plane = 0; plane < PLANES; plane++) begin
      scan_difference[plane] <= copy_deadline[plane] - now;
    end
    scan_service_difference <= copy_service_deadline - now;
    scan_service_overdue <= copy_service_overdue;
    scan_service_pinned <= copy_service_pinned;
    scan_copy_service_fresh <= copy_service_fresh;
    scan_issuing <= copy_issuing | die_issuing[copy_die] | (pick_valid & (pick_die == copy_die));
  end

  // Scan stage
  for (genvar plane = 0; plane < PLANES; plane++) begin : scan_planes
    logic [11:0] difference;
    logic due;

    assign scan_fresh[plane] = scan_copy_fresh[plane]
                             & ~(last_event_write & (last_event_queue == {scan_stage_die, 2'(plane)}))
                             & ~(last_sweep_write & (last_sweep_queue == {scan_stage_die, 2'(plane)}));
    assign difference = scan_difference[plane];
    assign scan_late[plane] = not_positive(difference);
    assign scan_wrapped[plane] = wrapped(difference, scan_overdue[plane]);
    assign scan_slack[plane] = ranking_slack(difference, scan_overdue[plane], scan_pinned[plane]);
    // A queue whose minimum awaits its rebuild after a dequeue is not due by that stale minimum.
    assign scan_stale[plane] = minimum_stale[{scan_stage_die, 2'(plane)}];
    assign due = ~scan_stale[plane]
               & (scan_slack[plane][11] | ({1'b0, scan_slack[plane][10:0]} <= config_values.issue_margin));
    assign scan_eligible[plane] = scan_fresh[plane] & scan_nonempty[plane] & (scan_multiple[plane] | due | resources_low);
    assign scan_beats_stored[plane] = less(scan_slack[plane], candidate_slack[scan_stage_die]);
  end

  // A visit that left the stored candidate's queue out keeps that candidate unless it found a more urgent one.
  // Without this the die would lose its candidate until the next visit.
  assign scan_stored_left_out = ~scan_fresh[candidate_plane[scan_stage_die]];

  always_ff @(posedge clk) begin
    rank_stage_die <= scan_stage_die;
    rank_eligible <= scan_eligible;
    rank_slack <= scan_slack;
    rank_deadline <= scan_deadline;
    rank_service_key <= scan_service_key;
    rank_issuing <= scan_issuing | (pick_valid & (pick_die == scan_stage_die));
    rank_beats_stored <= scan_beats_stored;
    rank_stored_left_out <= scan_stored_left_out;
  end

  assign rank_keeps_stored = rank_stored_left_out & ~|(rank_eligible & rank_beats_stored);

  // Plane numbers are fixed by position, so they join the payload after the register
  for (genvar plane = 0; plane < PLANES; plane++) begin : rank_payloads
    assign rank_payload[plane] = {rank_deadline[plane], 2'(plane)};
  end

  rank_select #(
    .COUNT(PLANES),
    .KEY_BITS(12),
    .PAYLOAD_BITS(14)
  ) u_planes (
    .valid(rank_eligible),
    .key(rank_slack),
    .payload(rank_payload),
    .winner_valid(scan_best_valid),
    .winner_key(scan_best_slack),
    .winner_payload({scan_best_deadline, scan_best_plane})
  );

  assign scan_service_fresh = scan_copy_service_fresh & ~(last_pick & (last_pick_die == scan_stage_die));
  assign scan_service_late = not_positive(scan_service_difference);
  assign scan_service_wrapped = wrapped(scan_service_difference, scan_service_overdue);
  assign scan_service_key = ranking_slack(scan_service_difference, scan_service_overdue, scan_service_pinned);

  // Queue next state
  logic [QUEUES-1:0] nonempty_next;
  logic [QUEUES-1:0] multiple_next;
  logic [QUEUES-1:0] overdue_next;
  logic [QUEUES-1:0] pinned_next;
  logic [QUEUES-1:0] pending_next;
  logic [QUEUES-1:0] stale_next;

  always_comb begin
    nonempty_next = nonempty;
    multiple_next = multiple;
    overdue_next = queue_overdue;
    pinned_next = queue_pinned;
    pending_next = rebuild_pending;
    stale_next = minimum_stale;

    // Overdue and pins found by the scanner
    for (int plane = 0; plane < PLANES; plane++) begin
      if (scan_fresh[plane] && scan_late[plane] && !scan_stale[plane]) begin
        overdue_next[{scan_stage_die, 2'(plane)}] = 1'b1;
      end
      if (scan_fresh[plane] && scan_wrapped[plane] && !scan_stale[plane]) begin
        pinned_next[{scan_stage_die, 2'(plane)}] = 1'b1;
      end
    end

    if (sweep_start) begin
      pending_next[sweep_start_queue] = 1'b0;
    end

    // Dequeue. The new head's own successor is known a cycle later, and until then the queue counts as
    // holding one group, which can only delay an issue of a die that is busy anyway.
    // The held minimum, overdue flag and pin are the dequeued group's until the rebuild writes them.
    if (dequeue_pending) begin
      if (dequeue_last) begin
        nonempty_next[dequeue_queue] = 1'b0;
        stale_next[dequeue_queue] = 1'b0;
      end else begin
        pending_next[dequeue_queue] = 1'b1;
        stale_next[dequeue_queue] = 1'b1;
      end
      multiple_next[dequeue_queue] = 1'b0;
    end
    if (dequeue_linked) begin
      multiple_next[linked_queue] = 1'b1;
    end

    // Rebuilt minimum
    if (sweep_write_valid && !sweep_write_cancel) begin
      overdue_next[sweep_write_queue] = sweep_write_overdue;
      pinned_next[sweep_write_queue] = sweep_write_pinned;
      stale_next[sweep_write_queue] = 1'b0;
    end

    // Enqueue or merge. When the only group leaves in this cycle the new group becomes the head. A request
    // lies within 1024 ticks of the time base and is never more urgent than a pinned queue, so only a fresh
    // event clears the pin.
    if (event_fresh) begin
      nonempty_next[event_queue] = 1'b1;
      multiple_next[event_queue] = 1'b0;
      overdue_next[event_queue] = event_overdue;
      pinned_next[event_queue] = 1'b0;
      stale_next[event_queue] = 1'b0;
    end else if (event_valid && event_keeps_queue) begin
      if (event_open) begin
        multiple_next[event_queue] = 1'b1;
      end
      // A late request makes its queue overdue whether or not it is the most urgent. A request that
      // is more urgent than an overdue queue is late itself, so the urgency compare is not needed here.
      if (event_overdue) begin
        overdue_next[event_queue] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      nonempty <= '0;
      multiple <= '0;
      rebuild_pending <= '0;
      minimum_stale <= '0;
      queue_overdue <= '0;
      queue_pinned <= '0;
    end else begin
      nonempty <= nonempty_next;
      multiple <= multiple_next;
      rebuild_pending <= pending_next;
      minimum_stale <= stale_next;
      queue_overdue <= overdue_next;
      queue_pinned <= pinned_next;
    end
  end

  // Head and least deadline, behind a clock gate per queue
  assign event_deadline_write = event_fresh | (event_valid & event_keeps_queue & event_more_urgent);

  for (genvar queue = 0; queue < QUEUES; queue++) begin : queues
    logic fresh_here;
    logic head_write;
    logic sweep_here;
    logic event_here;
    logic deadline_write;
    logic head_clock;
    logic deadline_clock;

    assign fresh_here = event_fresh & (event_queue == QUEUE_BITS'(queue));
    assign head_write = fresh_here | (dequeue_pending & ~dequeue_last & (dequeue_queue == QUEUE_BITS'(queue)));
    assign sweep_here = sweep_write_valid & ~sweep_write_cancel & (sweep_write_queue == QUEUE_BITS'(queue));
    assign event_here = event_deadline_write & (event_queue == QUEUE_BITS'(queue));
    assign deadline_write = sweep_here | event_here;

    clock_gate u_head_gate (
      .clk(clk),
      .enable(head_write),
      .reset_n(reset_n),
      .scan_enable(scan_enable),
      .gated_clk(head_clock)
    );

    clock_gate u_deadline_gate (
      .clk(clk),
      .enable(deadline_write),
      .reset_n(reset_n),
      .scan_enable(scan_enable),
      .gated_clk(deadline_clock)
    );

    logic [GROUP_BITS-1:0] head_value;
    logic [11:0] deadline_value;

    always_ff @(posedge head_clock) begin
      head_value <= fresh_here ? event_group : dequeue_successor;
    end

    always_ff @(posedge deadline_clock) begin
      deadline_value <= event_here ? event_deadline : sweep_write_deadline;
    end

    assign head[queue] = head_value;
    assign least_deadline[queue] = deadline_value;
  end

  // Links, behind a clock gate per group
  for (genvar group = 0; group < GROUPS; group++) begin : links
    logic link_clock;

    clock_gate u_gate (
      .clk(clk),
      .enable(link_write & (event_previous == GROUP_BITS'(group))),
      .reset_n(reset_n),
      .scan_enable(scan_enable),
      .gated_clk(link_clock)
    );

    logic [GROUP_BITS-1:0] link_value;

    always_ff @(posedge link_clock) begin
      link_value <= event_group;
    end

    assign link[group] = link_value;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_valid <= '0;
    end else begin
      if (event_valid && event_open) begin
        link_valid[event_group] <= 1'b0;
      end
      if (link_write) begin
        link_valid[event_previous] <= 1'b1;
      end
    end
  end

  // Sticky overdue bits and pins of groups
  logic [GROUPS-1:0] group_overdue_next;
  logic [GROUPS-1:0] group_pinned_next;

  always_comb begin
    group_overdue_next = group_overdue;
    group_pinned_next = group_pinned;
    if (event_valid) begin
      group_overdue_next[event_group] = event_overdue | (group_overdue[event_group] & ~event_open);
      group_pinned_next[event_group] = group_pinned[event_group] & ~event_open;
    end
    if (sweep_data_used && sweep_group_late) begin
      group_overdue_next[sweep_arrived_group] = 1'b1;
    end
    if (sweep_data_used && sweep_group_wrapped) begin
      group_pinned_next[sweep_arrived_group] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      group_overdue <= '0;
      group_pinned <= '0;
    end else begin
      group_overdue <= group_overdue_next;
      group_pinned <= group_pinned_next;
    end
  end

  // Die states
  die_state_t state [NUM_DIES];
  logic [15:0] ready_time [NUM_DIES];
  logic [NUM_DIES-1:0] candidate_stored;
  logic [NUM_DIES-1:0][11:0] service_key;
  logic [NUM_DIES-1:0][3:0] joined_mask_value;
  logic [NUM_DIES-1:0][3:0][GROUP_BITS-1:0] joined_group_value;
  logic [15:0] read_time_ahead;
  logic [15:0] issue_count;
  logic [15:0] issue_ready_time;

  // The ready time of a read that completes in this cycle, computed a cycle ahead. The adder has its
  // own copy of the cycle count, because the count itself drives every die's compare. The copy is
  // deliberate and must not be merged with cycle_count, because it keeps the adder off that fan-out.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_count <= '0;
    end else begin
      issue_count <= issue_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    read_time_ahead <= config_values.read_time + 16'd1;
    issue_ready_time <= issue_count + read_time_ahead;
  end

  for (genvar die = 0; die < NUM_DIES; die++) begin : dies
    logic picked;
    logic issued;
    logic started;
    logic finished;
    logic dequeued;
    logic scanned;
    logic storing;
    logic visited;

    assign picked = pick_valid & (pick_die == DIE_BITS'(die));
    assign issued = issue_done_valid & (issue_done_die == DIE_BITS'(die));
    assign started = service_start_valid & (service_start_die == DIE_BITS'(die));
    assign finished = service_done_valid & (service_done_die == DIE_BITS'(die));
    assign dequeued = dequeue_pending & (dequeued_die == DIE_BITS'(die));
    assign scanned = rank_stage_die == DIE_BITS'(die);
    assign storing = scanned & ~(rank_keeps_stored & candidate_stored[die]);
    assign visited = scan_stage_die == DIE_BITS'(die);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        state[die] <= DIE_IDLE;
      end else begin
        case (state[die])
          DIE_IDLE: begin
            if (picked) begin
              state[die] <= DIE_ISSUE;
            end
          end
          DIE_ISSUE: begin
            if (issued) begin
              state[die] <= (config_values.read_time == 16'd0) ? DIE_READY : DIE_READING;
            end
          end
          DIE_READING: begin
            if (cycle_count == ready_time[die]) begin
              state[die] <= DIE_READY;
            end
          end
          DIE_READY: begin
            if (started) begin
              state[die] <= DIE_SERVING;
            end
          end
          DIE_SERVING: begin
            if (finished) begin
              state[die] <= DIE_IDLE;
            end
          end
          default: begin
            state[die] <= DIE_IDLE;
          end
        endcase
      end
    end

    logic issue_clock;
    logic scan_clock;
    logic candidate_clock;
    logic pick_clock;

    clock_gate u_issue_gate (
      .clk(clk),
      .enable(issued),
      .reset_n(reset_n),
      .scan_enable(scan_enable),
      .gated_clk(issue_clock)
    );

    clock_gate u_scan_gate (
      .clk(clk),
      .enable(scanned),
      .reset_n(reset_n),
      .scan_enable(scan_enable),
      .gated_clk(scan_clock)
    );

    clock_gate u_candidate_gate (
      .clk(clk),
      .enable(storing),
      .reset_n(reset_n),
      .scan_enable(scan_enable),
      .gated_clk(candidate_clock)
    );

    clock_gate u_pick_gate (
      .clk(clk),
      .enable(picked),
      .reset_n(reset_n),
      .scan_enable(scan_enable),
      .gated_clk(pick_clock)
    );

    logic [15:0] ready_time_value;
    logic [11:0] candidate_slack_value;
    logic [1:0] candidate_plane_value;
    logic [11:0] service_key_value;
    logic [11:0] candidate_deadline_value;
    logic [11:0] service_deadline_value;

    always_ff @(posedge issue_clock) begin
      ready_time_value <= issue_ready_time;
    end

    // Candidate and service key, written by the scanner
    // A pick uses the candidate up. A visit whose copy was taken from the pick to the end of the issue saw the
    // queues before their dequeues, so it stores no candidate; the next visit does.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        candidate_stored[die] <= 1'b0;
      end else if (picked) begin
        candidate_stored[die] <= 1'b0;
      end else if (storing) begin
        candidate_stored[die] <= scan_best_valid & ~rank_issuing;
      end
    end

    always_ff @(posedge candidate_clock) begin
      candidate_slack_value <= scan_best_slack;
      candidate_plane_value <= scan_best_plane;
      candidate_deadline_value <= scan_best_deadline;
    end

    always_ff @(posedge scan_clock) begin
      service_key_value <= rank_service_key;
    end

    // The service deadline is the one the candidate was ranked by
    always_ff @(posedge pick_clock) begin
      service_deadline_value <= candidate_deadline_value;
    end

    assign ready_time[die] = ready_time_value;
    assign candidate_slack[die] = candidate_slack_value;
    assign candidate_plane[die] = candidate_plane_value;
    assign service_key[die] = service_key_value;
    assign service_deadline[die] = service_deadline_value;

    always_ff @(posedge clk) begin
      if (picked) begin
        joined_mask_value[die] <= '0;
      end else if (dequeued) begin
        joined_mask_value[die][dequeued_plane] <= 1'b1;
      end
    end

    for (genvar plane = 0; plane < PLANES; plane++) begin : joined
      logic joined_clock;

      clock_gate u_gate (
        .clk(clk),
        .enable(dequeued & (dequeued_plane == 2'(plane))),
        .reset_n(reset_n),
        .scan_enable(scan_enable),
        .gated_clk(joined_clock)
      );

      logic [GROUP_BITS-1:0] group_value;

      always_ff @(posedge joined_clock) begin
        group_value <= dequeued_group;
      end

      assign joined_group_value[die][plane] = group_value;
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        service_overdue[die] <= 1'b0;
      end else if (picked) begin
        service_overdue[die] <= not_positive(candidate_slack_value);
      end else if (visited && scan_service_fresh && scan_service_late) begin
        service_overdue[die] <= 1'b1;
      end
    end

    // A candidate at -2048 is as late or later, so its service deadline is pinned from the pick on.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        service_pinned[die] <= 1'b0;
      end else if (picked) begin
        service_pinned[die] <= candidate_slack_value == SLACK_FLOOR;
      end else if (visited && scan_service_fresh && scan_service_wrapped) begin
        service_pinned[die] <= 1'b1;
      end
    end

    // A stored candidate stands only while its queue still holds a group.
    assign candidate_valid[die] = candidate_stored[die] & nonempty[{DIE_BITS'(die), candidate_plane[die]}];
    assign die_idle[die] = state[die] == DIE_IDLE;
    assign die_issuing[die] = state[die] == DIE_ISSUE;
    assign die_ready[die] = state[die] == DIE_READY;
  end

  assign queue_nonempty = nonempty;
  assign queue_head = head;
  assign service_slack = service_key;
  assign joined_mask = joined_mask_value;
  assign joined_group = joined_group_value;

  // Checks
  picked_die_idle: assert property (@(posedge clk) disable iff (!reset_n)
    pick_valid |-> state[pick_die] == DIE_IDLE);
  dequeue_matches_head: assert property (@(posedge clk) disable iff (!reset_n)
    dequeue_pending |-> nonempty[dequeue_queue] && head[dequeue_queue] == dequeued_group);
  append_names_tail: assert property (@(posedge clk) disable iff (!reset_n)
    link_write |-> event_previous_valid && !link_valid[event_previous]);
  service_of_ready_die: assert property (@(posedge clk) disable iff (!reset_n)
    service_start_valid |-> state[service_start_die] == DIE_READY);

  // Reads past the end of the 24-die and 96-queue arrays
  // Stage 2 uses a queue event's reads only with event_valid. The scanner's copies have no reset of their
  // own and follow scan_die, so they are in range after two cycles of reset.
  index_die_tracker_event: assert property (@(posedge clk) disable iff (!reset_n)
    queue_event_valid |-> queue_event_die < NUM_DIES);
  index_die_tracker_sweep: assert property (@(posedge clk) disable iff (!reset_n)
    sweep_start_queue < QUEUES);
  index_die_tracker_scan: assert property (@(posedge clk) disable iff (!reset_n)
    scan_die < NUM_DIES && copy_die < NUM_DIES && scan_stage_die < NUM_DIES);

endmodule
