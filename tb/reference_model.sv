`timescale 1ns/1ps

// Reference model of the line scheduler as seen at its ports
package reference_model_pkg;
  import bench_pkg::*;

  // A read is picked some cycles before its first word leaves. Requests
  // accepted closer than this to the last idle cycle of the command channel
  // may have joined either the picked group or a new one.
  localparam int PICK_ALLOWANCE = 64;

  // The interface gives no time from a cmd_credit pulse to the word that
  // uses it, so a cycle counts as idle only once a credit has been held this
  // long, four times the four cycles that a sequencer has for a data credit.
  localparam int CREDIT_USE_CYCLES = 16;

  // Cycles after a register write frame within which either value may be used
  localparam int SETTING_MARGIN = 8;

  class model_request;
    int number;
    logic [11:0] tag;
    logic [39:0] line;
    line_fields_t fields;
    int range_state;
    logic [11:0] deadline;
    longint accepted;
    bit column_read = 1'b0;
    int transfer = -1;
    longint column_cycle = -1;
    int column_rank = -1;
    int read_planes = 0;
    longint picked = -1;
    int group = -1;
    bit ambiguous = 1'b0;
    bit completed = 1'b0;
    longint first_beat_at = -1;
    longint completed_at = -1;
    longint data_arrived_at = -1;
  endclass

  class model_group;
    int number;
    int die;
    int plane;
    logic [31:0] row;
    int members[$];
    bit open = 1'b1;
    longint created;
  endclass

  // Groups of one die-plane, oldest first. Each die-plane keeps its queue in
  // an object of its own because Verilator 5.046 drops push_back on an
  // element of a fixed array of queues inside a class.
  class plane_queue;
    int groups[$];
  endclass

  class model_read;
    int die = 0;
    logic [3:0] planes = '0;
    logic [31:0] rows[PLANES];
    int groups[PLANES];
    logic [31:0] lead_row = '0;
    longint first_word = 0;
    longint last_word = -1;
    int read_time = 0;
    int column_reads = 0;

    function new();
      for (int plane = 0; plane < PLANES; plane++) groups[plane] = -1;
    endfunction
  endclass

  // Values of one register field with the cycles in which each may be in use
  class setting_history;
    logic [31:0] values[$];
    longint from_cycle[$];
    longint until_cycle[$];

    function void reset_to(logic [31:0] value);
      values = {value};
      from_cycle = {longint'(0)};
      until_cycle = {longint'(-1)};
    endfunction

    function void update(logic [31:0] value, longint now);
      if (values.size() > 0) until_cycle[values.size() - 1] = now + config_effect_cycles + SETTING_MARGIN;
      values.push_back(value);
      from_cycle.push_back(now);
      until_cycle.push_back(-1);
      while (values.size() > 1 && until_cycle[0] >= 0 && until_cycle[0] < now) begin
        void'(values.pop_front());
        void'(from_cycle.pop_front());
        void'(until_cycle.pop_front());
      end
    endfunction

    function void in_use(longint at, ref logic [31:0] result[$]);
      result = {};
      for (int index = 0; index < values.size(); index++) begin
        if (from_cycle[index] <= at && (until_cycle[index] < 0 || until_cycle[index] >= at)) begin
          result.push_back(values[index]);
        end
      end
      if (result.size() == 0) result.push_back(values[values.size() - 1]);
    endfunction

    function logic [31:0] latest();
      return values[values.size() - 1];
    endfunction

    function logic [31:0] smallest(longint at);
      logic [31:0] options[$];
      logic [31:0] least;
      in_use(at, options);
      least = options[0];
      foreach (options[index]) if (options[index] < least) least = options[index];
      return least;
    endfunction

    function bit settled(longint at);
      logic [31:0] options[$];
      in_use(at, options);
      return options.size() == 1;
    endfunction
  endclass

  typedef struct packed {
    logic [6:0] transfer;
    logic beat;
    logic error;
    logic [255:0] payload;
    longint at;
  } arrival_t;

  class reference_model;

    // Settings in use by the core
    setting_history read_time = new();
    setting_history row_limit = new();
    setting_history plane_mask = new();
    logic [3:0] address_map;

    // Requests and groups
    model_request requests[int];
    model_request history[int];
    int tag_owner[int];
    int last_with_line[longint];
    model_group groups[int];
    plane_queue queues[int];
    int next_request = 0;
    int next_group = 0;

    // Reads in progress, one per die
    model_read reads[NUM_DIES];
    bit sequence_open = 1'b0;
    int sequence_die = 0;
    int sequence_plane = 0;

    // Transfers and the data channel
    bit transfer_busy[TRANSFERS];
    int transfer_request[TRANSFERS];
    line_fields_t transfer_fields[TRANSFERS];
    int transfer_beats[TRANSFERS];
    longint transfer_issued[TRANSFERS];
    longint transfer_freed[TRANSFERS];
    arrival_t arrivals[$];
    int last_beat_transfer = -1;

    // Completion channel
    bit in_line = 1'b0;
    logic [11:0] line_tag = '0;
    int line_request = -1;
    int line_transfer = -1;

    // Test mode. The return buffer then reads all ones, and only the beats
    // that had already passed it keep their data.
    bit read_bound = 1'b0;
    int held_beats = 0;
    longint bound_beats = 0;

    // Credits
    int block_credits = 0;
    longint credit_pulses[$];
    int data_credits = 0;
    longint last_idle = 0;

    // Counters since the last core reset
    int stray_since_reset = 0;
    int range_since_reset = 0;
    bit range_uncertain = 1'b0;

    // Totals for the run
    longint accepted_total = 0;
    longint lines_total = 0;
    longint page_words_total = 0;
    longint reads_total = 0;
    longint column_reads_total = 0;
    longint beats_total = 0;
    longint strays_total = 0;
    longint page_reads_by_row[longint];
    longint first_page_read_at[longint];
    longint last_page_read_at[longint];
    longint last_column_read_at[longint];

    function new();
      read_time.reset_to(32'(RESET_SETTINGS.read_time));
      row_limit.reset_to(RESET_SETTINGS.row_limit);
      plane_mask.reset_to(RESET_SETTINGS.plane_mask);
      address_map = RESET_SETTINGS.address_map;
      core_reset();
    endfunction

    // Settings
    function void set_settings(settings_t settings);
      read_time.reset_to(32'(settings.read_time));
      row_limit.reset_to(settings.row_limit);
      plane_mask.reset_to(settings.plane_mask);
      address_map = settings.address_map;
    endfunction

    function void register_written(logic [7:0] address, logic [15:0] value, longint at);
      logic [31:0] limit;
      logic [31:0] mask;
      limit = row_limit.latest();
      mask = plane_mask.latest();
      case (address)
        REG_READ_TIME: read_time.update(32'(value), at);
        REG_ROW_LIMIT_LOW: row_limit.update({limit[31:16], value}, at);
        REG_ROW_LIMIT_HIGH: row_limit.update({value, limit[15:0]}, at);
        REG_PLANE_MASK_LOW: plane_mask.update({mask[31:16], value}, at);
        REG_PLANE_MASK_HIGH: plane_mask.update({value, mask[15:0]}, at);
        REG_ADDRESS_MAP: address_map = value[3:0];
        default: ;
      endcase
    endfunction

    // A core reset or BIST loses every request, group, credit and transfer
    function void core_reset();
      requests.delete();
      tag_owner.delete();
      groups.delete();
      queues.delete();
      foreach (reads[die]) reads[die] = null;
      sequence_open = 1'b0;
      foreach (transfer_busy[id]) begin
        transfer_busy[id] = 1'b0;
        transfer_request[id] = -1;
        transfer_beats[id] = 0;
        transfer_freed[id] = cycle;
      end
      arrivals.delete();
      last_beat_transfer = -1;
      in_line = 1'b0;
      block_credits = 0;
      credit_pulses.delete();
      data_credits = 0;
      last_idle = cycle;
      stray_since_reset = 0;
      range_since_reset = 0;
      range_uncertain = 1'b0;
    endfunction

    // Requests
    function void accept(logic [39:0] line, logic [11:0] tag, logic [11:0] deadline);
      model_request request;
      logic [31:0] limits[$];
      int limits_met;
      request = new();
      request.number = next_request++;
      request.tag = tag;
      request.line = line;
      request.deadline = deadline;
      request.accepted = cycle;
      request.fields = split_line(line, address_map);
      row_limit.in_use(cycle, limits);
      limits_met = 0;
      foreach (limits[index]) if (line_in_range(request.fields, limits[index])) limits_met++;
      if (limits_met == limits.size()) begin
        request.range_state = 0;
      end else if (limits_met == 0) begin
        request.range_state = 1;
        range_since_reset++;
      end else begin
        request.range_state = 2;
        range_uncertain = 1'b1;
      end
      if (tag_owner.exists(int'(tag))) begin
        fail_check($sformatf("request tag 0x%03x accepted while a request with that tag is outstanding", tag));
      end
      tag_owner[int'(tag)] = request.number;
      last_with_line[longint'(line)] = request.number;
      requests[request.number] = request;
      history[request.number] = request;
      accepted_total++;
      if (request.range_state != 1) join_group(request);
    endfunction

    function plane_queue queue_of(int die, int plane);
      int key;
      key = die * PLANES + plane;
      if (!queues.exists(key)) queues[key] = new();
      return queues[key];
    endfunction

    function void join_group(model_request request);
      plane_queue plane_groups;
      model_group group;
      plane_groups = queue_of(int'(request.fields.die), int'(request.fields.plane));
      if (plane_groups.groups.size() > 0) begin
        group = groups[plane_groups.groups[plane_groups.groups.size() - 1]];
        if (group.open && group.row == request.fields.row) begin
          group.members.push_back(request.number);
          request.group = group.number;
          return;
        end
        group.open = 1'b0;
      end
      group = new();
      group.number = next_group++;
      group.die = int'(request.fields.die);
      group.plane = int'(request.fields.plane);
      group.row = request.fields.row;
      group.created = cycle;
      group.members.push_back(request.number);
      groups[group.number] = group;
      plane_groups.groups.push_back(group.number);
      request.group = group.number;
    endfunction

    // Command channel
    // Each word uses the oldest credit, so the head of credit_pulses is the
    // pulse of the oldest credit still held
    function void command_idle();
      if (credit_pulses.size() > 0 && credit_pulses[0] <= cycle - CREDIT_USE_CYCLES && !sequence_open) begin
        last_idle = cycle;
      end
    endfunction

    function void command_credit();
      block_credits++;
      credit_pulses.push_back(cycle);
    endfunction

    function void command(logic [63:0] word);
      if (block_credits <= 0) begin
        fail_check("command word sent without a command credit");
      end else begin
        pass_check();
      end
      block_credits--;
      if (credit_pulses.size() > 0) void'(credit_pulses.pop_front());
      case (word[63:60])
        OPCODE_PAGE_READ: page_read(word);
        OPCODE_COLUMN_READ: begin
          if (sequence_open) begin
            fail_check($sformatf("column read between the words of a multi-plane read of die %0d", sequence_die));
            close_sequence();
          end
          column_read(word);
        end
        default: fail_check($sformatf("command word 0x%016x has opcode %0d", word, word[63:60]));
      endcase
    endfunction

    function void page_read(logic [63:0] word);
      int die;
      int plane;
      bit last;
      logic [31:0] row;
      logic [31:0] masks[$];
      bit matched;
      model_read read;
      die = int'(word[59:54]);
      plane = int'(word[53:52]);
      last = word[48];
      row = word[31:0];
      page_words_total++;
      check((word & ~PAGE_READ_USED) == 64'd0,
            $sformatf("page read word 0x%016x has bits set outside its fields", word));
      if (die >= NUM_DIES) begin
        fail_check($sformatf("page read for die %0d", die));
        return;
      end
      if (!sequence_open) begin
        start_read(die);
        sequence_open = 1'b1;
        sequence_die = die;
        sequence_plane = plane;
        reads[die].lead_row = row;
      end else begin
        read = reads[sequence_die];
        if (die != sequence_die) begin
          fail_check($sformatf("multi-plane read words for die %0d and die %0d", sequence_die, die));
          close_sequence();
          start_read(die);
          sequence_open = 1'b1;
          sequence_die = die;
          reads[die].lead_row = row;
        end else begin
          check(plane > sequence_plane,
                $sformatf("multi-plane read of die %0d names plane %0d after plane %0d", die, plane, sequence_plane));
          plane_mask.in_use(cycle, masks);
          matched = 1'b0;
          foreach (masks[index]) if (((row ^ read.lead_row) & masks[index]) == 32'd0) matched = 1'b1;
          check(matched, $sformatf("multi-plane read of die %0d joins row 0x%0x to row 0x%0x, which differ under PLANE_MASK",
                                   die, row, read.lead_row));
        end
        sequence_plane = plane;
      end
      read = reads[die];
      if (read.planes[plane]) begin
        fail_check($sformatf("multi-plane read of die %0d names plane %0d twice", die, plane));
      end
      read.planes[plane] = 1'b1;
      read.rows[plane] = row;
      read.groups[plane] = pick_group(die, plane, row);
      if (!page_reads_by_row.exists({16'(die), 16'(plane), row})) first_page_read_at[{16'(die), 16'(plane), row}] = cycle;
      page_reads_by_row[{16'(die), 16'(plane), row}]++;
      last_page_read_at[{16'(die), 16'(plane), row}] = cycle;
      if (last) begin
        read.last_word = cycle;
        read.read_time = int'(read_time.smallest(cycle));
        sequence_open = 1'b0;
        reads_total++;
        check_joins(read);
      end
    endfunction

    function void close_sequence();
      if (reads[sequence_die] != null && reads[sequence_die].last_word < 0) begin
        reads[sequence_die].last_word = cycle;
        reads[sequence_die].read_time = int'(read_time.smallest(cycle));
      end
      sequence_open = 1'b0;
    endfunction

    // A new read of a die, whose previous read must have sent every column read
    function void start_read(int die);
      if (reads[die] != null) finish_read(die, 1'b1);
      reads[die] = new();
      reads[die].die = die;
      reads[die].first_word = cycle;
    endfunction

    function void finish_read(int die, bit check_busy);
      model_read read;
      model_group group;
      model_request member;
      int missing;
      read = reads[die];
      missing = 0;
      for (int plane = 0; plane < PLANES; plane++) begin
        if (read.groups[plane] < 0 || !groups.exists(read.groups[plane])) continue;
        group = groups[read.groups[plane]];
        foreach (group.members[index]) begin
          if (!requests.exists(group.members[index])) continue;
          member = requests[group.members[index]];
          if (member.column_read || member.group != group.number) continue;
          if (member.ambiguous || member.range_state == 2) begin
            confirm_in_newer_group(member, group);
          end else begin
            missing++;
            if (missing == 1) begin
              fail_check($sformatf("page read to die %0d while it is busy: tag 0x%03x (plane %0d row 0x%0x column 0x%02x) of its previous read has no column read",
                                   die, member.tag, plane, member.fields.row, member.fields.column));
            end
          end
        end
        groups.delete(group.number);
      end
      if (check_busy && missing == 0) pass_check();
      reads[die] = null;
    endfunction

    // Page read of one plane, which picks the plane queue's head group
    function int pick_group(int die, int plane, logic [31:0] row);
      plane_queue plane_groups;
      int position;
      model_group group;
      model_group racers;
      model_request member;
      longint horizon;
      bit was_tail;
      plane_groups = queue_of(die, plane);
      if (plane_groups.groups.size() == 0) begin
        fail_check($sformatf("page read for die %0d plane %0d row 0x%0x with no request waiting", die, plane, row));
        return -1;
      end
      position = 0;
      if (groups[plane_groups.groups[0]].row != row) begin
        position = -1;
        for (int index = 0; index < plane_groups.groups.size(); index++) begin
          if (position < 0 && groups[plane_groups.groups[index]].row == row) position = index;
        end
        fail_check($sformatf("page read for die %0d plane %0d row 0x%0x, but the plane queue's head group has row 0x%0x",
                             die, plane, row, groups[plane_groups.groups[0]].row));
        if (position < 0) return -1;
      end else begin
        pass_check();
      end
      group = groups[plane_groups.groups[position]];
      horizon = last_idle - PICK_ALLOWANCE;

      // The group may have been the open one when it was picked if the
      // group behind it opened after the horizon.
      was_tail = (position == plane_groups.groups.size() - 1) ||
                 (groups[plane_groups.groups[position + 1]].created > horizon);
      plane_groups.groups.delete(position);
      group.open = 1'b0;
      racers = null;
      foreach (group.members[index]) begin
        if (!requests.exists(group.members[index])) continue;
        member = requests[group.members[index]];
        member.picked = cycle;
        if (member.accepted > horizon && was_tail) begin
          member.ambiguous = 1'b1;
          if (racers == null) begin
            racers = new();
            racers.number = next_group++;
            racers.die = die;
            racers.plane = plane;
            racers.row = row;
            racers.created = member.accepted;
            racers.open = (plane_groups.groups.size() == 0);
            groups[racers.number] = racers;
            plane_groups.groups.push_front(racers.number);
          end
          racers.members.push_back(member.number);
        end
      end
      return group.number;
    endfunction

    // An ambiguous member without a column read joined the newer group
    function void confirm_in_newer_group(model_request member, model_group old_group);
      foreach (groups[number]) begin
        if (number == old_group.number) continue;
        foreach (groups[number].members[index]) begin
          if (groups[number].members[index] == member.number) begin
            member.group = number;
            member.ambiguous = 1'b0;
            return;
          end
        end
      end
      member.ambiguous = 1'b0;
    endfunction

    // A member resolved into the picked group leaves the newer group
    function void leave_newer_group(model_request member, int picked_group);
      plane_queue plane_groups;
      model_group group;
      int emptied[$];
      foreach (groups[number]) begin
        if (number == picked_group) continue;
        group = groups[number];
        for (int index = group.members.size() - 1; index >= 0; index--) begin
          if (group.members[index] == member.number) group.members.delete(index);
        end
        if (group.members.size() == 0) emptied.push_back(number);
      end
      foreach (emptied[index]) begin
        group = groups[emptied[index]];
        plane_groups = queue_of(group.die, group.plane);
        for (int position = plane_groups.groups.size() - 1; position >= 0; position--) begin
          if (plane_groups.groups[position] == group.number) plane_groups.groups.delete(position);
        end
        groups.delete(group.number);
      end
      member.ambiguous = 1'b0;
      member.group = picked_group;
    endfunction

    // Head groups of other planes whose rows match under PLANE_MASK must join
    function void check_joins(model_read read);
      plane_queue plane_groups;
      model_group head;
      model_request member;
      bit surely_waiting;
      if (!plane_mask.settled(read.first_word)) return;
      for (int plane = 0; plane < PLANES; plane++) begin
        if (read.planes[plane]) continue;
        plane_groups = queue_of(read.die, plane);
        if (plane_groups.groups.size() == 0) continue;
        head = groups[plane_groups.groups[0]];
        surely_waiting = 1'b0;
        foreach (head.members[index]) begin
          if (!requests.exists(head.members[index])) continue;
          member = requests[head.members[index]];
          if (!member.ambiguous && member.range_state == 0 && member.accepted <= last_idle - PICK_ALLOWANCE) begin
            surely_waiting = 1'b1;
          end
        end
        if (!surely_waiting) continue;
        check(((head.row ^ read.lead_row) & plane_mask.latest()) != 32'd0,
              $sformatf("read of die %0d row 0x%0x left out plane %0d, whose head group row 0x%0x matches under PLANE_MASK",
                        read.die, read.lead_row, plane, head.row));
      end
    endfunction

    function void column_read(logic [63:0] word);
      int die;
      int plane;
      int transfer;
      int column;
      model_read read;
      model_group group;
      model_request member;
      model_request candidate;
      logic [31:0] row;
      die = int'(word[59:54]);
      plane = int'(word[53:52]);
      transfer = int'(word[46:40]);
      column = int'(word[39:32]);
      column_reads_total++;
      check((word & ~COLUMN_READ_USED) == 64'd0,
            $sformatf("column read word 0x%016x has bits set outside its fields", word));
      if (transfer_busy[transfer]) begin
        fail_check($sformatf("column read reuses transfer id %0d, which is still outstanding", transfer));
      end else begin
        pass_check();
      end
      row = 32'd0;
      candidate = null;
      last_column_read_at[{16'(die), 16'(plane), 32'd0}] = cycle;
      if (die >= NUM_DIES || reads[die] == null) begin
        fail_check($sformatf("column read for die %0d, which has no page read", die));
      end else begin
        read = reads[die];
        if (!read.planes[plane]) begin
          fail_check($sformatf("column read for die %0d plane %0d, which its last page read did not include", die, plane));
        end else begin
          row = read.rows[plane];
          if (cycle - read.last_word < read.read_time) begin
            fail_check($sformatf("column read for die %0d %0d cycles after its last page read word, READ_TIME is %0d",
                                 die, cycle - read.last_word, read.read_time));
          end else begin
            pass_check();
          end
          if (read.groups[plane] >= 0 && groups.exists(read.groups[plane])) begin
            group = groups[read.groups[plane]];
            foreach (group.members[index]) begin
              if (!requests.exists(group.members[index])) continue;
              member = requests[group.members[index]];
              if (member.column_read || int'(member.fields.column) != column) continue;
              if (member.group != group.number && !member.ambiguous) continue;
              if (candidate == null || (candidate.ambiguous && !member.ambiguous)) candidate = member;
            end
          end
          if (candidate == null) begin
            fail_check($sformatf("column read for die %0d plane %0d row 0x%0x column 0x%02x: no request of the read waits for that line",
                                 die, plane, row, column));
          end else begin
            pass_check();
            candidate.column_read = 1'b1;
            candidate.transfer = transfer;
            candidate.column_cycle = cycle;
            candidate.column_rank = read.column_reads;
            candidate.read_planes = $countones(read.planes);
            if (candidate.ambiguous) leave_newer_group(candidate, group.number);
          end
          read.column_reads++;
        end
      end
      transfer_busy[transfer] = 1'b1;
      transfer_request[transfer] = (candidate == null) ? -1 : candidate.number;
      transfer_fields[transfer] = '{die: 6'(die), plane: 2'(plane), row: row, column: 8'(column)};
      transfer_beats[transfer] = 0;
      transfer_issued[transfer] = cycle;
    endfunction

    // Data channel
    function void data_credit();
      data_credits++;
      check(data_credits <= DATA_CREDITS,
            $sformatf("%0d data credits outstanding, more than the input buffer's %0d", data_credits, DATA_CREDITS));
    endfunction

    function void data_beat(logic [6:0] transfer, bit beat, logic [255:0] payload, bit error);
      arrival_t arrival;
      beats_total++;
      data_credits--;
      if (data_credits < 0) fail_check("bench: the channel model sent a beat without a data credit");
      if (!transfer_busy[transfer] || transfer_beats[transfer] >= 2) begin
        stray_since_reset++;
        strays_total++;
        return;
      end
      if (transfer_beats[transfer] != int'(beat)) begin
        fail_check($sformatf("bench: the channel model sent beat %0d of transfer %0d out of order", beat, transfer));
      end
      if (last_beat_transfer >= 0 && last_beat_transfer != int'(transfer)) begin
        fail_check($sformatf("bench: a beat of transfer %0d came between the beats of transfer %0d", transfer, last_beat_transfer));
      end
      last_beat_transfer = (beat == 1'b0) ? int'(transfer) : -1;
      transfer_beats[transfer]++;
      arrival.transfer = transfer;
      arrival.beat = beat;
      arrival.error = error;
      arrival.payload = payload;
      arrival.at = cycle;
      arrivals.push_back(arrival);
    endfunction

    // Completion channel
    function void completion(logic [11:0] tag, bit beat, logic [255:0] data, bit error);
      model_request request;
      if (in_line) begin
        if (beat != 1'b1 || tag != line_tag) begin
          fail_check($sformatf("completion beat %0d of tag 0x%03x where beat 1 of tag 0x%03x was due", beat, tag, line_tag));
          in_line = 1'b0;
          return;
        end
        pass_check();
        complete_beat(requests[line_request], 1'b1, data, error);
        finish_line();
        return;
      end
      if (beat != 1'b0) begin
        fail_check($sformatf("completion beat 1 of tag 0x%03x without its beat 0", tag));
        return;
      end
      if (!tag_owner.exists(int'(tag))) begin
        fail_check($sformatf("completion for tag 0x%03x, which has no outstanding request", tag));
        return;
      end
      pass_check();
      request = requests[tag_owner[int'(tag)]];
      if (request.range_state == 1 || (request.range_state == 2 && !request.column_read && error && data == '0)) begin
        line_transfer = -1;
      end else begin
        if (arrivals.size() == 0) begin
          fail_check($sformatf("completion for tag 0x%03x before any data beat for it arrived", tag));
          return;
        end
        line_transfer = int'(arrivals[0].transfer);
        request = bind_transfer(request, line_transfer);
      end
      in_line = 1'b1;
      line_tag = tag;
      line_request = request.number;
      request.first_beat_at = cycle;
      complete_beat(request, 1'b0, data, error);
    endfunction

    // The block chooses which request of a line a transfer serves
    function model_request bind_transfer(model_request request, int transfer);
      model_request bound;
      logic [11:0] tag;
      logic [11:0] deadline;
      longint accepted;
      if (request.fields != transfer_fields[transfer]) return request;
      if (transfer_request[transfer] < 0 || transfer_request[transfer] == request.number) return request;
      if (!requests.exists(transfer_request[transfer])) return request;
      bound = requests[transfer_request[transfer]];
      if (request.accepted > transfer_issued[transfer]) return request;
      tag = request.tag;
      deadline = request.deadline;
      accepted = request.accepted;
      request.tag = bound.tag;
      request.deadline = bound.deadline;
      request.accepted = bound.accepted;
      bound.tag = tag;
      bound.deadline = deadline;
      bound.accepted = accepted;
      tag_owner[int'(request.tag)] = request.number;
      tag_owner[int'(bound.tag)] = bound.number;
      return bound;
    endfunction

    function void complete_beat(model_request request, bit beat, logic [255:0] data, bit error);
      arrival_t arrival;
      logic [255:0] expected;
      if (line_transfer < 0) begin
        check(error && data == '0,
              $sformatf("out-of-range request tag 0x%03x completed on beat %0d with cpl_error %0d and %s data",
                        request.tag, beat, error, (data == '0) ? "zero" : "non-zero"));
        return;
      end
      arrival = arrivals.pop_front();
      if (int'(arrival.transfer) != line_transfer || arrival.beat != beat) begin
        fail_check($sformatf("completion of tag 0x%03x beat %0d left out of arrival order (next beat in is transfer %0d beat %0d)",
                             request.tag, beat, arrival.transfer, arrival.beat));
        return;
      end
      if (request.fields != transfer_fields[line_transfer]) begin
        fail_check($sformatf("tag 0x%03x (die %0d plane %0d row 0x%0x column 0x%02x) completed with transfer %0d of die %0d plane %0d row 0x%0x column 0x%02x",
                             request.tag, request.fields.die, request.fields.plane, request.fields.row, request.fields.column,
                             line_transfer, transfer_fields[line_transfer].die, transfer_fields[line_transfer].plane,
                             transfer_fields[line_transfer].row, transfer_fields[line_transfer].column));
        return;
      end
      pass_check();
      if (!beat) request.data_arrived_at = arrival.at;
      check(error == arrival.error,
            $sformatf("tag 0x%03x beat %0d has cpl_error %0d, its data beat had data_error %0d", request.tag, beat, error, arrival.error));
      if (read_bound && held_beats > 0) begin
        held_beats--;
      end else if (read_bound) begin
        bound_beats++;
        check(data == '1,
              $sformatf("tag 0x%03x beat %0d: cpl_data has %0d bits that are not 1, the return buffer reads all ones in test mode",
                        request.tag, beat, 256 - $countones(data)));
        return;
      end
      if (!arrival.error) begin
        expected = line_payload(int'(request.fields.die), int'(request.fields.plane), request.fields.row,
                                int'(request.fields.column), beat);
        check(data == arrival.payload,
              $sformatf("tag 0x%03x beat %0d: cpl_data differs from the beat that arrived on the data channel", request.tag, beat));
        check(data == expected,
              $sformatf("tag 0x%03x beat %0d: cpl_data is not the data of its line", request.tag, beat));
      end
    endfunction

    function void finish_line();
      model_request request;
      request = requests[line_request];
      request.completed = 1'b1;
      request.completed_at = cycle;
      tag_owner.delete(int'(request.tag));
      requests.delete(request.number);
      if (line_transfer >= 0) begin
        transfer_busy[line_transfer] = 1'b0;
        transfer_request[line_transfer] = -1;
        transfer_freed[line_transfer] = cycle;
      end
      lines_total++;
      in_line = 1'b0;
    endfunction

    // Queries for the tests
    function int outstanding();
      return requests.size();
    endfunction

    function int waiting_column_reads();
      int count;
      count = 0;
      foreach (requests[number]) begin
        if (requests[number].range_state != 1 && !requests[number].column_read) count++;
      end
      return count;
    endfunction

    function int groups_in_use();
      int count;
      bit busy;
      count = 0;
      foreach (groups[number]) begin
        busy = 1'b0;
        foreach (groups[number].members[index]) begin
          if (requests.exists(groups[number].members[index]) &&
              !requests[groups[number].members[index]].column_read &&
              requests[groups[number].members[index]].group == number) busy = 1'b1;
        end
        if (busy) count++;
      end
      return count;
    endfunction

    // Groups that no page read has named yet, so surely held by the block
    function int unpicked_groups();
      int count;
      bit real_member;
      plane_queue plane_groups;
      model_group group;
      count = 0;
      foreach (queues[key]) begin
        plane_groups = queues[key];
        foreach (plane_groups.groups[position]) begin
          group = groups[plane_groups.groups[position]];
          real_member = 1'b0;
          foreach (group.members[index]) begin
            if (requests.exists(group.members[index]) && !requests[group.members[index]].ambiguous) real_member = 1'b1;
          end
          if (real_member) count++;
        end
      end
      return count;
    endfunction

    function int unpicked_requests();
      int count;
      count = 0;
      foreach (requests[number]) begin
        if (requests[number].range_state == 0 && requests[number].picked < 0) count++;
      end
      return count;
    endfunction

    function int transfers_outstanding();
      int count;
      count = 0;
      foreach (transfer_busy[id]) if (transfer_busy[id]) count++;
      return count;
    endfunction

    function bit transfer_idle(int id, int cycles);
      return !transfer_busy[id] && (cycle - transfer_freed[id] >= cycles);
    endfunction

    function longint page_reads_of(int die, int plane, logic [31:0] row);
      longint key;
      key = {16'(die), 16'(plane), row};
      return page_reads_by_row.exists(key) ? page_reads_by_row[key] : 0;
    endfunction

    function longint first_page_read_of(int die, int plane, logic [31:0] row);
      longint key;
      key = {16'(die), 16'(plane), row};
      return first_page_read_at.exists(key) ? first_page_read_at[key] : -1;
    endfunction

    function longint last_page_read_of(int die, int plane, logic [31:0] row);
      longint key;
      key = {16'(die), 16'(plane), row};
      return last_page_read_at.exists(key) ? last_page_read_at[key] : -1;
    endfunction

    // Last column read that named a die and plane, whatever its page
    function longint last_column_read_of(int die, int plane);
      longint key;
      key = {16'(die), 16'(plane), 32'd0};
      return last_column_read_at.exists(key) ? last_column_read_at[key] : -1;
    endfunction

    // Between the parts of a run, so that a part's queries find only its own
    // requests and reads
    function void clear_lookups();
      history.delete();
      last_with_line.delete();
      page_reads_by_row.delete();
      first_page_read_at.delete();
      last_page_read_at.delete();
      last_column_read_at.delete();
    endfunction

    function model_request request_with_line(logic [39:0] line);
      if (!last_with_line.exists(longint'(line))) return null;
      return history[last_with_line[longint'(line)]];
    endfunction

  endclass

endpackage
