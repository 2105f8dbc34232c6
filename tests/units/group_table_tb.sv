// Grade's group table against the block's (group_table_release), cycle for cycle
module group_table_tb;
  import line_scheduler_pkg::*;

  localparam int NUM_DIES = 24;
  localparam int DIE_BITS = $clog2(NUM_DIES);
  localparam int ROW_BITS = 32 - PLANE_BITS - DIE_BITS;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic [11:0] time_now = '0;
  logic request_accept = 1'b0;
  logic error_accept = 1'b0;
  logic lookup_valid = 1'b0;
  logic [DIE_BITS-1:0] lookup_die = '0;
  logic [1:0] lookup_plane = '0;
  logic [ROW_BITS-1:0] lookup_row = '0;
  logic [7:0] lookup_column = '0;
  logic [TAG_BITS-1:0] lookup_tag = '0;
  logic [DEADLINE_BITS-1:0] lookup_deadline = '0;
  logic [9:0] free_entries = 10'(ENTRIES);
  logic [ENTRY_BITS-1:0] allocate_index = '0;
  logic dequeue_valid = 1'b0;
  logic [DIE_BITS-1:0] dequeue_die = '0;
  logic [1:0] dequeue_plane = '0;
  logic [GROUP_BITS-1:0] dequeue_group = '0;
  logic [1:0] picker_read_request = '0;
  logic [1:0][GROUP_BITS-1:0] picker_read_group = '0;
  logic sequencer_read_request = 1'b0;
  logic [GROUP_BITS-1:0] sequencer_read_group = '0;
  logic group_free_valid = 1'b0;
  logic [GROUP_BITS-1:0] group_free_index = '0;
  logic sweep_read_request = 1'b0;
  logic [GROUP_BITS-1:0] sweep_read_group = '0;

  always #1 clk = ~clk;

  typedef struct packed {
    logic request_space;
    logic lookup_ready;
    logic [8:0] free_groups;
    logic allocate_valid;
    logic entry_write_valid;
    logic [ENTRY_BITS-1:0] entry_write_address;
    logic [7:0] entry_write_column;
    logic [TAG_BITS-1:0] entry_write_tag;
    logic [DEADLINE_BITS-1:0] entry_write_deadline;
    logic [ENTRY_BITS-1:0] entry_write_next;
    logic entry_write_next_valid;
    logic queue_event_valid;
    logic queue_event_open;
    logic [DIE_BITS-1:0] queue_event_die;
    logic [1:0] queue_event_plane;
    logic [GROUP_BITS-1:0] queue_event_group;
    logic queue_event_previous_valid;
    logic [GROUP_BITS-1:0] queue_event_previous;
    logic [DEADLINE_BITS-1:0] queue_event_deadline;
    logic queue_event_late;
    logic [1:0] picker_read_grant;
    logic [1:0][24:0] picker_read_row;
    logic sequencer_read_grant;
    logic [ENTRY_BITS-1:0] sequencer_read_head;
    logic [ENTRY_BITS-1:0] sequencer_read_critical;
    logic [7:0] sequencer_read_critical_column;
    logic [TAG_BITS-1:0] sequencer_read_critical_tag;
    logic [9:0] sequencer_read_count;
    logic sweep_read_grant;
    logic [DEADLINE_BITS-1:0] sweep_read_deadline;
    logic [1:0] table_read_enable;
    logic [1:0][6:0] table_read_address;
    logic [1:0] table_write_enable;
    logic [1:0][6:0] table_write_address;
    logic [1:0][127:0] table_write_data;
    logic [1:0][127:0] table_write_mask;
  } pins_t;

  pins_t grade, release_pins;
  logic [1:0][127:0] grade_read_data, release_read_data;

`define GROUP_TABLE_PINS(pins, read_data) \
    .clk, .reset_n, .scan_enable(1'b0), .time_now, \
    .request_accept, .error_accept, .request_space(pins.request_space), \
    .lookup_valid, .lookup_die, .lookup_plane, .lookup_row, .lookup_column, .lookup_tag, .lookup_deadline, \
    .lookup_ready(pins.lookup_ready), .free_entries, .free_groups(pins.free_groups), \
    .allocate_valid(pins.allocate_valid), .allocate_index, .entry_write_valid(pins.entry_write_valid), \
    .entry_write_address(pins.entry_write_address), .entry_write_column(pins.entry_write_column), \
    .entry_write_tag(pins.entry_write_tag), .entry_write_deadline(pins.entry_write_deadline), \
    .entry_write_next(pins.entry_write_next), .entry_write_next_valid(pins.entry_write_next_valid), \
    .queue_event_valid(pins.queue_event_valid), .queue_event_open(pins.queue_event_open), \
    .queue_event_die(pins.queue_event_die), .queue_event_plane(pins.queue_event_plane), \
    .queue_event_group(pins.queue_event_group), .queue_event_previous_valid(pins.queue_event_previous_valid), \
    .queue_event_previous(pins.queue_event_previous), .queue_event_deadline(pins.queue_event_deadline), \
    .queue_event_late(pins.queue_event_late), \
    .dequeue_valid, .dequeue_die, .dequeue_plane, .dequeue_group, \
    .picker_read_request, .picker_read_group, .picker_read_grant(pins.picker_read_grant), \
    .picker_read_row(pins.picker_read_row), \
    .sequencer_read_request, .sequencer_read_group, .sequencer_read_grant(pins.sequencer_read_grant), \
    .sequencer_read_head(pins.sequencer_read_head), .sequencer_read_critical(pins.sequencer_read_critical), \
    .sequencer_read_critical_column(pins.sequencer_read_critical_column), \
    .sequencer_read_critical_tag(pins.sequencer_read_critical_tag), .sequencer_read_count(pins.sequencer_read_count), \
    .group_free_valid, .group_free_index, \
    .sweep_read_request, .sweep_read_group, .sweep_read_grant(pins.sweep_read_grant), \
    .sweep_read_deadline(pins.sweep_read_deadline), \
    .table_read_enable(pins.table_read_enable), .table_read_address(pins.table_read_address), \
    .table_read_data(read_data), .table_write_enable(pins.table_write_enable), \
    .table_write_address(pins.table_write_address), .table_write_data(pins.table_write_data), \
    .table_write_mask(pins.table_write_mask)

  group_table #(.NUM_DIES(NUM_DIES)) u_grade (`GROUP_TABLE_PINS(grade, grade_read_data));
  group_table_release #(.NUM_DIES(NUM_DIES)) u_release (`GROUP_TABLE_PINS(release_pins, release_read_data));

  // Record banks
  // As in the register file model, a read of the word written in the same cycle returns it inverted.
  // Both start with the same random contents.
  logic [127:0] grade_memory [2][128];
  logic [127:0] release_memory [2][128];

  always @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (grade.table_read_enable[bank]) begin
        grade_read_data[bank] <= (grade.table_write_enable[bank]
                                  && grade.table_write_address[bank] == grade.table_read_address[bank])
                               ? ~grade_memory[bank][grade.table_read_address[bank]]
                               : grade_memory[bank][grade.table_read_address[bank]];
      end
      if (grade.table_write_enable[bank]) begin
        grade_memory[bank][grade.table_write_address[bank]] <=
            (grade_memory[bank][grade.table_write_address[bank]] & ~grade.table_write_mask[bank])
          | (grade.table_write_data[bank] & grade.table_write_mask[bank]);
      end
      if (release_pins.table_read_enable[bank]) begin
        release_read_data[bank] <= (release_pins.table_write_enable[bank]
                                    && release_pins.table_write_address[bank] == release_pins.table_read_address[bank])
                                 ? ~release_memory[bank][release_pins.table_read_address[bank]]
                                 : release_memory[bank][release_pins.table_read_address[bank]];
      end
      if (release_pins.table_write_enable[bank]) begin
        release_memory[bank][release_pins.table_write_address[bank]] <=
            (release_memory[bank][release_pins.table_write_address[bank]] & ~release_pins.table_write_mask[bank])
          | (release_pins.table_write_data[bank] & release_pins.table_write_mask[bank]);
      end
    end
  end

  // Pin compare, before each rising edge from the end of the first reset
  int unsigned cycle = 0;
  int unsigned mismatches = 0;
  logic compared = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (compared && grade !== release_pins) begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("ERROR cycle %0d: pins differ, grade %s, block %s", cycle, describe(grade),
                 describe(release_pins));
      end
    end
  end

  function automatic string describe(input pins_t pins);
    return $sformatf("event %b open %b group %h previous %b/%h deadline %h late %b, entry write %b address %h deadline %h next %b/%h, table write %b %h, free %0d, space %b ready %b",
                     pins.queue_event_valid, pins.queue_event_open, pins.queue_event_group,
                     pins.queue_event_previous_valid, pins.queue_event_previous, pins.queue_event_deadline,
                     pins.queue_event_late, pins.entry_write_valid, pins.entry_write_address,
                     pins.entry_write_deadline, pins.entry_write_next_valid, pins.entry_write_next,
                     pins.table_write_enable, pins.table_write_data[pins.table_write_enable[1]][63:0],
                     pins.free_groups, pins.request_space, pins.lookup_ready);
  endfunction

  // Event counts, from the block's stage U
  int unsigned merges = 0;
  int unsigned opens = 0;
  int unsigned followers = 0;
  int unsigned forwards_from_w = 0;
  int unsigned ticked_updates = 0;
  int unsigned late_requests = 0;
  int unsigned clamped_ties = 0;
  int unsigned equal_slacks = 0;
  int unsigned kept_deadlines = 0;
  int unsigned kept_criticals = 0;
  int unsigned dequeued_targets = 0;
  int unsigned wide_critical_followers = 0;
  int unsigned time_jumps = 0;
  int unsigned resets = 0;
  logic c_from_w = 1'b0;
  logic wide_critical_kept = 1'b0;
  logic [11:0] kept_critical_slack;

  function automatic logic not_positive(input logic [11:0] slack);
    return slack[11] | (slack == 12'd0);
  endfunction

  function automatic logic less(input logic [11:0] left, input logic [11:0] right);
    return $signed(left) < $signed(right);
  endfunction

  always @(posedge clk) begin
    if (reset_n) begin
      c_from_w <= u_release.c_valid & u_release.c_from_previous;
      merges += int'(u_release.do_merge);
      opens += int'(u_release.do_open);
      followers += int'(u_release.do_merge & u_release.u_follows);
      forwards_from_w += int'(u_release.do_merge & c_from_w);
      ticked_updates += int'(u_release.do_merge & u_release.ticked);
      late_requests += int'(u_release.do_merge & not_positive(u_release.u_slack));
      clamped_ties += int'(u_release.do_merge & not_positive(u_release.u_slack)
                           & not_positive(u_release.old_critical_slack));
      equal_slacks += int'(u_release.do_merge & (u_release.u_slack == u_release.old_group_slack));
      kept_deadlines += int'(u_release.keep_deadline);
      kept_criticals += int'(u_release.keep_critical);
      dequeued_targets += int'(u_release.u_valid & u_release.u_merge & u_release.u_target_dequeued);

      // A critical slack of 1024 to 2047 kept without a tick, then a follower that is below it by less
      // than 1024. Only then does its compare read bit 10 of the slack that U handed to W.
      wide_critical_kept <= u_release.keep_critical & ~u_release.ticked & ~u_release.old_critical_slack[11]
                          & u_release.old_critical_slack[10];
      kept_critical_slack <= u_release.old_critical_slack;
      wide_critical_followers += int'(u_release.do_merge & u_release.u_follows & wide_critical_kept
                                      & less(u_release.u_slack, kept_critical_slack)
                                      & !less(u_release.u_slack, kept_critical_slack - 12'd1024));
    end
  end

  // Ingress, MSHR, picker, sequencer and sweep models
  // A request is taken at the pins only with request_space and later either looks up or leaves as an
  // error. A looked-up request holds its lookup until it is ready. Groups are freed only after they were
  // opened, and the picker reads each bank's own groups. The time base steps by one at a tick. In a
  // streaming phase most lookups go to the page of the one before, which makes followers.
  int unsigned seed;
  int unsigned cycles;
  int unsigned admitted;
  int unsigned entries_used;
  typedef struct {
    logic [GROUP_BITS-1:0] group;
    logic [DIE_BITS-1:0] die;
    logic [1:0] plane;
    int unsigned cycle;
  } group_use_t;

  group_use_t opened [$];
  group_use_t dequeued [$];
  logic [11:0] recent_deadlines [8];
  int tick_period;
  int tick_left;
  int phase_left;
  int die_span;
  logic far_slacks;
  logic streaming;
  int reset_left;
  logic jumps_allowed;

  always @(posedge clk) begin
    if (reset_n) begin
      admitted = admitted + int'(request_accept) - int'(lookup_valid & release_pins.lookup_ready)
               - int'(error_accept);
      entries_used += int'(release_pins.allocate_valid);
      if (release_pins.queue_event_valid && release_pins.queue_event_open) begin
        opened.push_back('{release_pins.queue_event_group, release_pins.queue_event_die,
                           release_pins.queue_event_plane, cycle});
      end
      if (release_pins.queue_event_valid) begin
        recent_deadlines[$urandom_range(0, 7)] = release_pins.queue_event_deadline;
      end
    end
  end

  // In a phase of far slacks most requests lie 0 to 2047 ticks ahead, so that groups keep critical slacks
  // of 1024 and more and the requests that follow fall on either side of them.
  function automatic logic [11:0] random_deadline();
    if (far_slacks && $urandom_range(0, 2) != 0) begin
      return time_now + 12'($urandom_range(0, 2047));
    end
    case ($urandom_range(0, 9))
      0, 1, 2: return time_now + 12'($urandom_range(0, 40)) - 12'd10;
      3: return time_now - 12'($urandom_range(0, 3));
      4: return time_now + 12'd2047 - 12'($urandom_range(0, 4));
      5: return time_now + 12'd2048 + 12'($urandom_range(0, 4));
      6, 7: return recent_deadlines[$urandom_range(0, 7)];
      default: return 12'($urandom);
    endcase
  endfunction

  task automatic new_phase();
    phase_left = $urandom_range(500, 5000);
    tick_period = $urandom_range(0, 3) == 0 ? $urandom_range(20, 200) : $urandom_range(1, 4);
    die_span = $urandom_range(0, 2) == 0 ? NUM_DIES : $urandom_range(1, 3);
    far_slacks = $urandom_range(0, 2) == 0;
    streaming = $urandom_range(0, 2) == 0;
  endtask

  task automatic clear_models();
    admitted = 0;
    entries_used = 0;
    opened.delete();
    dequeued.delete();
  endtask

  // An open group of the given bank, preferably the newest
  function automatic logic pick_open(input int bank, output logic [GROUP_BITS-1:0] group);
    for (int attempt = 0; attempt < 4; attempt++) begin
      int index = attempt == 0 ? opened.size() - 1 : $urandom_range(0, opened.size() - 1);
      if (opened.size() > 0 && opened[index].group[0] == 1'(bank)) begin
        group = opened[index].group;
        return 1'b1;
      end
    end
    group = '0;
    return 1'b0;
  endfunction

  task automatic drive();
    if (reset_left > 0) begin
      reset_left--;
      reset_n = (reset_left == 0);
      return;
    end
    if ($urandom_range(0, 14999) == 0) begin
      reset_left = $urandom_range(1, 4);
      resets++;
      reset_n = 1'b0;
      time_now = '0;
      request_accept = 1'b0;
      error_accept = 1'b0;
      lookup_valid = 1'b0;
      dequeue_valid = 1'b0;
      group_free_valid = 1'b0;
      clear_models();
      return;
    end
    if (phase_left == 0) begin
      new_phase();
    end
    phase_left--;

    // Time base
    if (tick_left == 0) begin
      time_now = time_now + 12'd1;
      tick_left = tick_period;
    end
    tick_left--;
    if (jumps_allowed && $urandom_range(0, 9999) == 0) begin
      time_now = 12'($urandom);
      time_jumps++;
    end

    // Admission and errors
    error_accept = (admitted > 0) && !(lookup_valid && !release_pins.lookup_ready) && $urandom_range(0, 49) == 0;
    request_accept = release_pins.request_space & (admitted < 3) & ($urandom_range(0, 3) != 0);

    // Lookup, held until taken
    if (!(lookup_valid && !release_pins.lookup_ready)) begin
      lookup_valid = (admitted > int'(error_accept)) && $urandom_range(0, 4) != 0;
      if (!streaming || $urandom_range(0, 3) == 0) begin
        lookup_die = DIE_BITS'($urandom_range(0, die_span - 1));
        lookup_plane = 2'($urandom_range(0, 1));
        lookup_row = ROW_BITS'($urandom_range(0, 2));
      end
      lookup_column = 8'($urandom);
      lookup_tag = TAG_BITS'($urandom);
      lookup_deadline = random_deadline();
    end

    // Entries
    if (entries_used > 0 && $urandom_range(0, 2) == 0) begin
      entries_used--;
    end
    free_entries = 10'(ENTRIES - entries_used);
    if ($urandom_range(0, 3) == 0) begin
      free_entries = 10'($urandom_range(0, 6));
    end
    allocate_index = ENTRY_BITS'($urandom);

    // Dequeues of open groups, mostly of the newest. A dequeued group is freed a few cycles later.
    dequeue_valid = 1'b0;
    if (opened.size() > 0 && $urandom_range(0, 5) == 0) begin
      int pick = $urandom_range(0, 1) == 0 ? opened.size() - 1 : $urandom_range(0, opened.size() - 1);
      dequeue_valid = 1'b1;
      dequeue_die = opened[pick].die;
      dequeue_plane = opened[pick].plane;
      dequeue_group = opened[pick].group;
      dequeued.push_back('{opened[pick].group, opened[pick].die, opened[pick].plane, cycle});
      opened.delete(pick);
    end
    group_free_valid = 1'b0;
    if (dequeued.size() > 0 && cycle - dequeued[0].cycle > 4 && $urandom_range(0, 2) == 0) begin
      group_free_valid = 1'b1;
      group_free_index = dequeued[0].group;
      void'(dequeued.pop_front());
    end

    // Readers, of open groups only
    for (int bank = 0; bank < 2; bank++) begin
      picker_read_request[bank] = 1'b0;
      if ($urandom_range(0, 3) == 0) begin
        picker_read_request[bank] = pick_open(bank, picker_read_group[bank]);
      end
    end
    sequencer_read_request = 1'b0;
    if ($urandom_range(0, 3) == 0) begin
      sequencer_read_request = pick_open($urandom_range(0, 1), sequencer_read_group);
    end
    sweep_read_request = 1'b0;
    if ($urandom_range(0, 3) == 0) begin
      sweep_read_request = pick_open($urandom_range(0, 1), sweep_read_group);
    end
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
    jumps_allowed = $test$plusargs("time_jumps");
    void'($urandom(seed));
    for (int word = 0; word < 128; word++) begin
      for (int bank = 0; bank < 2; bank++) begin
        logic [127:0] value;
        value = {$urandom, $urandom, $urandom, $urandom};
        grade_memory[bank][word] = value;
        release_memory[bank][word] = value;
      end
    end
    foreach (recent_deadlines[index]) begin
      recent_deadlines[index] = 12'($urandom);
    end
    clear_models();
    new_phase();
    tick_left = 0;
    reset_left = 0;
    repeat (3) @(negedge clk);
    compared = 1'b1;
    reset_n = 1'b1;
    repeat (cycles) begin
      @(negedge clk);
      drive();
    end
    @(negedge clk);
    $display("SUMMARY group_table seed %0d cycles %0d opens %0d merges %0d followers %0d forwards_from_w %0d ticked_updates %0d late_requests %0d clamped_ties %0d equal_slacks %0d kept_deadlines %0d kept_criticals %0d dequeued_targets %0d wide_critical_followers %0d resets %0d time_jumps %0d mismatches %0d",
             seed, cycles, opens, merges, followers, forwards_from_w, ticked_updates, late_requests, clamped_ties,
             equal_slacks, kept_deadlines, kept_criticals, dequeued_targets, wide_critical_followers, resets,
             time_jumps, mismatches);
    check_count("opens", opens);
    check_count("merges", merges);
    check_count("followers", followers);
    check_count("forwards_from_w", forwards_from_w);
    check_count("ticked_updates", ticked_updates);
    check_count("late_requests", late_requests);
    check_count("clamped_ties", clamped_ties);
    check_count("equal_slacks", equal_slacks);
    check_count("kept_deadlines", kept_deadlines);
    check_count("kept_criticals", kept_criticals);
    check_count("dequeued_targets", dequeued_targets);
    check_count("wide_critical_followers", wide_critical_followers);
    check_count("resets", resets);
    if (mismatches != 0 || failed_counts != 0) begin
      $display("UNIT FAIL group_table");
      $fatal(1, "group_table: %0d mismatches, %0d events never seen", mismatches, failed_counts);
    end
    $display("UNIT PASS group_table");
    $finish;
  end

endmodule
