// Grade's die tracker against the block's event stage, and the scanner's copy against the queue registers
module die_tracker_tb;
  import line_scheduler_pkg::*;

  localparam int NUM_DIES = 24;
  localparam int DIE_BITS = $clog2(NUM_DIES);
  localparam int QUEUE_BITS = DIE_BITS + PLANE_BITS;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  config_t config_values = '0;
  logic [9:0] free_entries = 10'(ENTRIES);
  logic [8:0] free_groups = 9'(GROUPS);
  logic queue_event_valid = 1'b0;
  logic queue_event_open = 1'b0;
  logic [DIE_BITS-1:0] queue_event_die = '0;
  logic [1:0] queue_event_plane = '0;
  logic [GROUP_BITS-1:0] queue_event_group = '0;
  logic queue_event_previous_valid = 1'b0;
  logic [GROUP_BITS-1:0] queue_event_previous = '0;
  logic [11:0] queue_event_deadline = '0;
  logic queue_event_late = 1'b0;
  logic pick_valid = 1'b0;
  logic [DIE_BITS-1:0] pick_die = '0;
  logic dequeue_valid = 1'b0;
  logic [DIE_BITS-1:0] dequeue_die = '0;
  logic [1:0] dequeue_plane = '0;
  logic [GROUP_BITS-1:0] dequeue_group = '0;
  logic issue_done_valid = 1'b0;
  logic [DIE_BITS-1:0] issue_done_die = '0;
  logic service_start_valid = 1'b0;
  logic [DIE_BITS-1:0] service_start_die = '0;
  logic service_done_valid = 1'b0;
  logic [DIE_BITS-1:0] service_done_die = '0;
  logic sweep_read_grant = 1'b0;
  logic [11:0] sweep_read_deadline = '0;

  always #1 clk = ~clk;

  typedef struct packed {
    logic [11:0] time_now;
    logic sweep_read_request;
    logic [GROUP_BITS-1:0] sweep_read_group;
    logic [NUM_DIES-1:0] candidate_valid;
    logic [NUM_DIES-1:0][11:0] candidate_slack;
    logic [NUM_DIES-1:0][1:0] candidate_plane;
    logic [NUM_DIES-1:0] die_idle;
    logic [NUM_DIES-1:0][3:0] queue_nonempty;
    logic [NUM_DIES-1:0][3:0][GROUP_BITS-1:0] queue_head;
    logic [NUM_DIES-1:0] die_ready;
    logic [NUM_DIES-1:0][11:0] service_slack;
    logic [NUM_DIES-1:0][3:0] joined_mask;
    logic [NUM_DIES-1:0][3:0][GROUP_BITS-1:0] joined_group;
  } pins_t;

  pins_t grade, release_pins;

`define DIE_TRACKER_PINS(pins) \
    .clk, .reset_n, .scan_enable(1'b0), .config_values, .free_entries, .free_groups, \
    .time_now(pins.time_now), \
    .queue_event_valid, .queue_event_open, .queue_event_die, .queue_event_plane, .queue_event_group, \
    .queue_event_previous_valid, .queue_event_previous, .queue_event_deadline, .queue_event_late, \
    .pick_valid, .pick_die, .dequeue_valid, .dequeue_die, .dequeue_plane, .dequeue_group, \
    .issue_done_valid, .issue_done_die, .service_start_valid, .service_start_die, \
    .service_done_valid, .service_done_die, \
    .sweep_read_request(pins.sweep_read_request), .sweep_read_group(pins.sweep_read_group), \
    .sweep_read_grant, .sweep_read_deadline, \
    .candidate_valid(pins.candidate_valid), .candidate_slack(pins.candidate_slack), \
    .candidate_plane(pins.candidate_plane), .die_idle(pins.die_idle), .queue_nonempty(pins.queue_nonempty), \
    .queue_head(pins.queue_head), .die_ready(pins.die_ready), .service_slack(pins.service_slack), \
    .joined_mask(pins.joined_mask), .joined_group(pins.joined_group)

  // die_tracker_release is the block's die tracker with only the grade's scanner hunks applied, so the two
  // differ in the event stage alone and must agree at every pin and queue register.
  die_tracker #(.NUM_DIES(NUM_DIES)) u_grade (`DIE_TRACKER_PINS(grade));
  die_tracker_release #(.NUM_DIES(NUM_DIES)) u_release (`DIE_TRACKER_PINS(release_pins));

  // Checks before each rising edge
  // The copy is checked from the fourth cycle after a reset on. Only scan_die has a reset, so die 0 stays
  // in the copy, slack and scan stages for three cycles after it, and the scan stage's own overdue flag of
  // the first is missing from the copy in the second.
  int unsigned cycle = 0;
  int unsigned mismatches = 0;
  int unsigned stale_copies = 0;
  int unsigned settled = 0;
  logic compared = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    settled <= reset_n ? settled + 1 : 0;
    if (compared && (grade !== release_pins || u_grade.least_deadline !== u_release.least_deadline
                     || u_grade.queue_overdue !== u_release.queue_overdue || u_grade.nonempty !== u_release.nonempty
                     || u_grade.multiple !== u_release.multiple || u_grade.group_overdue !== u_release.group_overdue)) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("ERROR cycle %0d: grade's and the block's event stage differ, time %h/%h, sweep %b/%h against %b/%h, candidates %h against %h, queues %h against %h, overdue %h against %h",
                 cycle, grade.time_now, release_pins.time_now, grade.sweep_read_request, grade.sweep_read_group,
                 release_pins.sweep_read_request, release_pins.sweep_read_group, grade.candidate_valid,
                 release_pins.candidate_valid, grade.queue_nonempty, release_pins.queue_nonempty,
                 u_grade.queue_overdue, u_release.queue_overdue);
      end
    end
    if (settled >= 3 && reset_n) begin
      for (int plane = 0; plane < PLANES; plane++) begin
        automatic logic [QUEUE_BITS-1:0] queue = {u_grade.scan_stage_die, 2'(plane)};
        if (u_grade.scan_deadline[plane] !== u_grade.least_deadline[queue]
            || u_grade.scan_overdue[plane] !== u_grade.queue_overdue[queue]) begin
          stale_copies++;
          if (stale_copies <= 10) begin
            $display("ERROR cycle %0d: scan copy of die %0d plane %0d is stale: deadline %h overdue %b, queue holds %h %b",
                     cycle, u_grade.scan_stage_die, plane, u_grade.scan_deadline[plane],
                     u_grade.scan_overdue[plane], u_grade.least_deadline[queue], u_grade.queue_overdue[queue]);
          end
        end
      end
    end
  end

  // Event counts, from the grade
  int unsigned events = 0;
  int unsigned fresh_events = 0;
  int unsigned urgent_merges = 0;
  int unsigned queue_compares = 0;
  int unsigned pinned_queues = 0;
  int unsigned opposite_signs = 0;
  int unsigned same_signs = 0;
  int unsigned sweep_writes = 0;
  int unsigned cancelled_sweep_writes = 0;
  int unsigned copy_event_writes = 0;
  int unsigned copy_sweep_writes = 0;
  int unsigned slack_event_writes = 0;
  int unsigned slack_sweep_writes = 0;
  int unsigned overdue_folds = 0;
  int unsigned cancels_in_scan = 0;
  int unsigned dequeues_in_scan = 0;
  int unsigned scanner_overdue = 0;
  int unsigned stale_due_visits = 0;
  int unsigned stale_sole_visits = 0;
  logic [NUM_DIES-1:0] stale_due_dies = '0;
  int unsigned resets = 0;

  // A visit of a queue that counts as holding one group and awaits its rebuild after a dequeue, with a
  // stale minimum that would make it due. Only the stale flag keeps the scanner from offering the queue or
  // marking it overdue. When no other plane of the die is eligible and the die is not issuing, the flag
  // also decides whether the die has a candidate at all.
  function automatic logic stale_due(input int plane);
    logic [11:0] slack;
    slack = u_grade.scan_slack[plane];
    return u_grade.scan_stale[plane] & u_grade.scan_nonempty[plane] & ~u_grade.scan_multiple[plane]
         & (slack[11] | ({1'b0, slack[10:0]} <= config_values.issue_margin));
  endfunction

  function automatic logic written(input logic [QUEUE_BITS-1:0] queue, output logic by_event, output logic by_sweep,
                                   output logic cancelled);
    by_event = u_grade.event_deadline_write & (u_grade.event_queue == queue);
    by_sweep = u_grade.sweep_write_valid & ~u_grade.sweep_write_cancel & (u_grade.sweep_write_queue == queue);
    cancelled = u_grade.sweep_write_valid & u_grade.sweep_write_cancel & (u_grade.sweep_write_queue == queue);
    return by_event | by_sweep;
  endfunction

  always @(posedge clk) begin
    if (reset_n && settled >= 3) begin
      events += int'(u_grade.event_valid);
      fresh_events += int'(u_grade.event_fresh);
      urgent_merges += int'(u_grade.event_valid & u_grade.event_keeps_queue & u_grade.event_more_urgent);
      if (u_grade.event_valid && u_grade.event_keeps_queue && !u_grade.event_after_sweep && !u_grade.event_after_fresh) begin
        automatic logic [11:0] queue_difference = u_grade.event_queue_deadline - u_grade.now;
        queue_compares++;
        if (u_grade.event_queue_overdue && !queue_difference[11] && queue_difference != 12'd0) begin
          pinned_queues++;
        end else if (u_grade.event_slack[11] != queue_difference[11]) begin
          opposite_signs++;
        end else begin
          same_signs++;
        end
      end
      sweep_writes += int'(u_grade.sweep_write_valid & ~u_grade.sweep_write_cancel);
      cancelled_sweep_writes += int'(u_grade.sweep_write_valid & u_grade.sweep_write_cancel);
      for (int plane = 0; plane < PLANES; plane++) begin
        automatic logic [QUEUE_BITS-1:0] copy_queue = {u_grade.scan_die, 2'(plane)};
        automatic logic [QUEUE_BITS-1:0] slack_queue = {u_grade.copy_die, 2'(plane)};
        automatic logic [QUEUE_BITS-1:0] scan_queue = {u_grade.scan_stage_die, 2'(plane)};
        logic by_event, by_sweep, cancelled;
        void'(written(copy_queue, by_event, by_sweep, cancelled));
        copy_event_writes += int'(by_event);
        copy_sweep_writes += int'(by_sweep);
        cancels_in_scan += int'(cancelled);
        overdue_folds += int'(u_grade.written_overdue(copy_queue, u_grade.queue_overdue[copy_queue],
                                                      u_grade.sweep_write_taken, u_grade.sweep_write_queue,
                                                      u_grade.sweep_write_overdue, u_grade.event_valid,
                                                      u_grade.event_queue, u_grade.event_fresh,
                                                      u_grade.event_overdue, u_grade.event_overdue_set)
                              != u_grade.queue_overdue[copy_queue]);
        void'(written(slack_queue, by_event, by_sweep, cancelled));
        slack_event_writes += int'(by_event);
        slack_sweep_writes += int'(by_sweep);
        cancels_in_scan += int'(cancelled);
        overdue_folds += int'(u_grade.copy_current_overdue[plane] != u_grade.copy_overdue[plane]);
        dequeues_in_scan += int'(u_grade.dequeue_pending
                                 & (u_grade.dequeue_queue == copy_queue || u_grade.dequeue_queue == slack_queue
                                    || u_grade.dequeue_queue == scan_queue));
        scanner_overdue += int'(u_grade.scan_late[plane] & ~u_grade.scan_stale[plane] & ~u_grade.scan_overdue[plane]);
        if (stale_due(plane)) begin
          stale_due_visits++;
          stale_due_dies[u_grade.scan_stage_die] = 1'b1;
          stale_sole_visits += int'(!(|(u_grade.scan_eligible & ~(4'b1 << plane))) & ~u_grade.scan_issuing);
        end
      end
    end
  end

  // Group table, picker and sequencer models
  // Each die-plane queue is a list of groups. An open appends a free group behind the queue's tail, a
  // merge goes to the tail, and a dequeue takes the head of a queue whose die saw no dequeue in the last
  // few cycles. A dequeued group returns to the pool later. Deadlines lie mostly near the time base,
  // at the 2048 boundary or on a queue's own minimum. The sweep reads deadlines from the group records.
  int unsigned seed;
  int unsigned cycles;
  int dies_used;
  int active_dies [4];
  int unused_dies [$];
  int reset_left;
  int phase_left;
  int event_percent;
  int plane_span;
  logic dies_change;
  logic [GROUP_BITS-1:0] queues [NUM_DIES * PLANES][$];
  int unsigned enqueued_at [GROUPS];
  logic [11:0] group_deadline [GROUPS];
  logic [GROUP_BITS-1:0] free_pool [$];
  logic [GROUP_BITS-1:0] returning [$];
  int unsigned returning_at [$];
  int unsigned last_dequeue [NUM_DIES];
  int die_phase [NUM_DIES];
  logic [GROUP_BITS-1:0] last_dequeued_group;
  logic [GROUP_BITS-1:0] granted_group;
  logic granted;

  function automatic logic slack_less(input logic [11:0] left, input logic [11:0] right, input logic [11:0] now);
    return $signed(left - now) < $signed(right - now);
  endfunction

  task automatic clear_models();
    foreach (queues[queue]) begin
      queues[queue].delete();
    end
    free_pool.delete();
    returning.delete();
    returning_at.delete();
    for (int group = 0; group < GROUPS; group++) begin
      free_pool.push_back(GROUP_BITS'(group));
      group_deadline[group] = '0;
    end
    foreach (last_dequeue[die]) begin
      last_dequeue[die] = 0;
      die_phase[die] = 0;
    end
    granted = 1'b0;
  endtask

  // The dies in use change at every reset, taken in turn from a shuffle of all dies, so that every queue
  // of the tracker sees traffic in a run. The dies before a reset hold no groups after it.
  task automatic choose_dies();
    for (int index = 0; index < dies_used; index++) begin
      if (unused_dies.size() == 0) begin
        for (int die = 0; die < NUM_DIES; die++) begin
          unused_dies.push_back(die);
        end
        unused_dies.shuffle();
      end
      active_dies[index] = unused_dies.pop_front();
    end
  endtask

  function automatic logic [11:0] random_deadline(input logic [11:0] now, input int queue);
    case ($urandom_range(0, 9))
      0, 1, 2, 3: return now + 12'($urandom_range(0, 60)) - 12'd20;
      4: return now + 12'd2047 - 12'($urandom_range(0, 3));
      5: return now + 12'd2048 + 12'($urandom_range(0, 3));
      6, 7: return queues[queue].size() > 0 ? group_deadline[queues[queue][$urandom_range(0, queues[queue].size() - 1)]]
                                            : now;
      8: return now - 12'($urandom_range(100, 2100));
      default: return 12'($urandom);
    endcase
  endfunction

  task automatic drive();
    logic [11:0] now;

    if (reset_left > 0) begin
      reset_left--;
      reset_n = (reset_left == 0);
      return;
    end

    // A phase sets the rate of queue events and the planes they go to. Half the phases also begin with a
    // reset that moves to the next dies.
    if (phase_left == 0) begin
      phase_left = $urandom_range(2000, 6000);
      event_percent = $urandom_range(0, 1) == 0 ? $urandom_range(5, 20) : 45;
      plane_span = $urandom_range(0, 1) == 0 ? $urandom_range(1, 2) : PLANES;
      dies_change = $urandom_range(0, 1) == 0;
    end
    phase_left--;
    if (dies_change || $urandom_range(0, 14999) == 0) begin
      dies_change = 1'b0;
      reset_left = $urandom_range(1, 4);
      resets++;
      reset_n = 1'b0;
      queue_event_valid = 1'b0;
      dequeue_valid = 1'b0;
      pick_valid = 1'b0;
      issue_done_valid = 1'b0;
      service_start_valid = 1'b0;
      service_done_valid = 1'b0;
      clear_models();
      choose_dies();
      return;
    end
    now = release_pins.time_now;

    // Sweep reads, data in the cycle after the grant
    sweep_read_deadline = granted ? group_deadline[granted_group] : 12'($urandom);
    granted = release_pins.sweep_read_request & sweep_read_grant;
    granted_group = release_pins.sweep_read_group;
    sweep_read_grant = $urandom_range(0, 3) != 0;

    // Groups back to the pool
    while (returning.size() > 0 && cycle - returning_at[0] > 8) begin
      free_pool.push_back(returning.pop_front());
      void'(returning_at.pop_front());
    end

    // Queue event
    queue_event_valid = 1'b0;
    if ($urandom_range(0, 99) < event_percent) begin
      int die = active_dies[$urandom_range(0, dies_used - 1)];
      int plane = $urandom_range(0, plane_span - 1);
      int queue = die * PLANES + plane;
      logic [11:0] deadline = random_deadline(now, queue);
      queue_event_die = DIE_BITS'(die);
      queue_event_plane = 2'(plane);
      queue_event_deadline = deadline;
      queue_event_late = ($signed(deadline - now) <= 0) ^ ($urandom_range(0, 49) == 0);
      if (queues[queue].size() > 0 && $urandom_range(0, 1) == 0) begin
        logic [GROUP_BITS-1:0] tail = queues[queue][$];
        queue_event_valid = 1'b1;
        queue_event_open = 1'b0;
        queue_event_group = tail;
        queue_event_previous_valid = 1'b1;
        queue_event_previous = tail;
        if (slack_less(deadline, group_deadline[tail], now)) begin
          group_deadline[tail] = deadline;
        end
      end else if (free_pool.size() > 0) begin
        int pick = $urandom_range(0, free_pool.size() - 1);
        logic [GROUP_BITS-1:0] group = free_pool[pick];
        free_pool.delete(pick);
        queue_event_valid = 1'b1;
        queue_event_open = 1'b1;
        queue_event_group = group;
        queue_event_previous_valid = queues[queue].size() > 0;
        queue_event_previous = queues[queue].size() > 0 ? queues[queue][$] : last_dequeued_group;
        group_deadline[group] = deadline;
        enqueued_at[group] = cycle;
        queues[queue].push_back(group);
      end
    end

    // Dequeue of a head
    dequeue_valid = 1'b0;
    if ($urandom_range(0, 99) < 30) begin
      int die = active_dies[$urandom_range(0, dies_used - 1)];
      int plane = $urandom_range(0, PLANES - 1);
      int queue = die * PLANES + plane;
      if (queues[queue].size() > 0 && cycle - last_dequeue[die] > 3 && cycle - enqueued_at[queues[queue][0]] > 3
          && !(queue_event_valid && queue_event_die == DIE_BITS'(die) && queue_event_plane == 2'(plane)
               && queues[queue].size() == 1)) begin
        dequeue_valid = 1'b1;
        dequeue_die = DIE_BITS'(die);
        dequeue_plane = 2'(plane);
        dequeue_group = queues[queue].pop_front();
        last_dequeued_group = dequeue_group;
        last_dequeue[die] = cycle;
        returning.push_back(dequeue_group);
        returning_at.push_back(cycle);
      end
    end

    // Picks, issues and services
    pick_valid = 1'b0;
    issue_done_valid = 1'b0;
    service_start_valid = 1'b0;
    service_done_valid = 1'b0;
    for (int attempt = 0; attempt < 3; attempt++) begin
      int die = active_dies[$urandom_range(0, dies_used - 1)];
      case (die_phase[die])
        0: begin
          if (!pick_valid && release_pins.candidate_valid[die] && release_pins.die_idle[die]
              && $urandom_range(0, 3) == 0) begin
            pick_valid = 1'b1;
            pick_die = DIE_BITS'(die);
            die_phase[die] = 1;
          end
        end
        1: begin
          if (!issue_done_valid && $urandom_range(0, 3) == 0) begin
            issue_done_valid = 1'b1;
            issue_done_die = DIE_BITS'(die);
            die_phase[die] = 2;
          end
        end
        2: begin
          if (!service_start_valid && release_pins.die_ready[die] && $urandom_range(0, 1) == 0) begin
            service_start_valid = 1'b1;
            service_start_die = DIE_BITS'(die);
            die_phase[die] = 3;
          end
        end
        default: begin
          if (!service_done_valid && $urandom_range(0, 7) == 0) begin
            service_done_valid = 1'b1;
            service_done_die = DIE_BITS'(die);
            die_phase[die] = 0;
          end
        end
      endcase
    end

    // Resources
    free_entries = $urandom_range(0, 9) == 0 ? 10'($urandom_range(0, 40)) : 10'($urandom_range(100, ENTRIES));
    free_groups = $urandom_range(0, 9) == 0 ? 9'($urandom_range(0, 20)) : 9'(free_pool.size());
  endtask

  // Every counted event must have been seen
  int unsigned failed_counts = 0;

  function automatic void check_count(input string name, input int unsigned count);
    if (count == 0) begin
      $display("ERROR no %s seen", name);
      failed_counts++;
    end
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 200000;
    end
    void'($urandom(seed));
    dies_used = $urandom_range(2, 4);
    config_values.tick_divider = 16'($urandom_range(0, 3));
    config_values.read_time = 16'($urandom_range(0, 30));
    config_values.issue_margin = 12'($urandom_range(0, 300));
    config_values.low_entries = 10'd8;
    config_values.low_groups = 9'd4;
    clear_models();
    choose_dies();
    last_dequeued_group = '0;
    reset_left = 0;
    phase_left = 0;
    dies_change = 1'b0;
    repeat (3) @(negedge clk);
    compared = 1'b1;
    reset_n = 1'b1;
    repeat (cycles) begin
      @(negedge clk);
      drive();
    end
    @(negedge clk);
    $display("SUMMARY die_tracker seed %0d cycles %0d dies %0d events %0d fresh_events %0d urgent_merges %0d queue_compares %0d pinned_queues %0d opposite_signs %0d same_signs %0d sweep_writes %0d cancelled_sweep_writes %0d copy_event_writes %0d copy_sweep_writes %0d slack_event_writes %0d slack_sweep_writes %0d overdue_folds %0d cancels_in_scan %0d dequeues_in_scan %0d scanner_overdue %0d stale_due_visits %0d stale_sole_visits %0d stale_due_dies %0d resets %0d mismatches %0d stale_copies %0d",
             seed, cycles, dies_used, events, fresh_events, urgent_merges, queue_compares, pinned_queues,
             opposite_signs, same_signs, sweep_writes, cancelled_sweep_writes, copy_event_writes,
             copy_sweep_writes, slack_event_writes, slack_sweep_writes, overdue_folds, cancels_in_scan,
             dequeues_in_scan, scanner_overdue, stale_due_visits, stale_sole_visits,
             $countones(stale_due_dies), resets, mismatches, stale_copies);
    check_count("events", events);
    check_count("fresh_events", fresh_events);
    check_count("urgent_merges", urgent_merges);
    check_count("pinned_queues", pinned_queues);
    check_count("opposite_signs", opposite_signs);
    check_count("same_signs", same_signs);
    check_count("sweep_writes", sweep_writes);
    check_count("cancelled_sweep_writes", cancelled_sweep_writes);
    check_count("copy_event_writes", copy_event_writes);
    check_count("copy_sweep_writes", copy_sweep_writes);
    check_count("slack_event_writes", slack_event_writes);
    check_count("slack_sweep_writes", slack_sweep_writes);
    check_count("overdue_folds", overdue_folds);
    check_count("cancels_in_scan", cancels_in_scan);
    check_count("dequeues_in_scan", dequeues_in_scan);
    check_count("scanner_overdue", scanner_overdue);
    check_count("stale_due_visits", stale_due_visits);
    check_count("stale_sole_visits", stale_sole_visits);
    if (stale_due_visits != 0 && stale_due_dies != '1) begin
      $display("ERROR only %0d of %0d dies saw stale_due_visits", $countones(stale_due_dies), NUM_DIES);
      failed_counts++;
    end
    check_count("resets", resets);
    if (mismatches != 0 || stale_copies != 0 || failed_counts != 0) begin
      $display("UNIT FAIL die_tracker");
      $fatal(1, "die_tracker: %0d mismatches, %0d stale copies, %0d events never seen", mismatches, stale_copies,
             failed_counts);
    end
    $display("UNIT PASS die_tracker");
    $finish;
  end

endmodule
