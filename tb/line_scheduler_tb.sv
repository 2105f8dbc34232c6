`timescale 1ns/1ps

// Top-level testbench of the line scheduler
module line_scheduler_tb;
  import bench_pkg::*;
  import reference_model_pkg::*;

  // Clocks and resets
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  // Request and completion channels
  logic         req_valid;
  logic         req_ready;
  logic [39:0]  req_line;
  logic [11:0]  req_tag;
  logic [11:0]  req_deadline;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [255:0] cpl_data;
  logic [11:0]  cpl_tag;
  logic         cpl_beat;
  logic         cpl_error;

  // Command and data channels
  logic         cmd_valid;
  logic [63:0]  cmd_data;
  logic         cmd_credit;
  logic         data_valid;
  logic [255:0] data_payload;
  logic [6:0]   data_id;
  logic         data_beat;
  logic         data_error;
  logic         data_credit;

  // Ring and test
  logic         ring_in_valid;
  logic [15:0]  ring_in_data;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         mbist_start;
  logic         mbist_done;
  logic [9:0]   mbist_fail;

  logic bist_closed = 1'b0;

`ifdef BENCH_NUM_DIES
  line_scheduler #(.NUM_DIES(NUM_DIES)) dut (
`else
  line_scheduler dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_line(req_line),
    .req_tag(req_tag),
    .req_deadline(req_deadline),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .cpl_tag(cpl_tag),
    .cpl_beat(cpl_beat),
    .cpl_error(cpl_error),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_credit(cmd_credit),
    .data_valid(data_valid),
    .data_payload(data_payload),
    .data_id(data_id),
    .data_beat(data_beat),
    .data_error(data_error),
    .data_credit(data_credit),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  host_agent u_host (
    .clk(clk),
    .closed(!rst_n || bist_closed),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_line(req_line),
    .req_tag(req_tag),
    .req_deadline(req_deadline),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .cpl_tag(cpl_tag),
    .cpl_beat(cpl_beat),
    .cpl_error(cpl_error)
  );

  channel_model u_channel (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_credit(cmd_credit),
    .data_valid(data_valid),
    .data_payload(data_payload),
    .data_id(data_id),
    .data_beat(data_beat),
    .data_error(data_error),
    .data_credit(data_credit)
  );

  ring_master u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  scoreboard u_scoreboard (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_line(req_line),
    .req_tag(req_tag),
    .req_deadline(req_deadline),
    .cpl_valid(cpl_valid),
    .cpl_ready(cpl_ready),
    .cpl_data(cpl_data),
    .cpl_tag(cpl_tag),
    .cpl_beat(cpl_beat),
    .cpl_error(cpl_error),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_credit(cmd_credit),
    .data_valid(data_valid),
    .data_payload(data_payload),
    .data_id(data_id),
    .data_beat(data_beat),
    .data_error(data_error),
    .data_credit(data_credit),
    .mbist_start(mbist_start)
  );

  // Run state
  string test_name;
  reference_model model;
  settings_t programmed;
  random_source random;
  longint cycle_limit = 40000;
  bit finishing = 1'b0;

  // The ring clock's phase to clk follows the seed
  initial begin
    clk = 1'b0;
    if (read_clk_period()) begin
      forever begin
        #(real'(clk_low_ps) / 1000.0) clk = 1'b1;
        #(real'(clk_high_ps) / 1000.0) clk = 1'b0;
      end
    end
  end

  initial begin
    int phase_seed;
    real phase;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    phase = 0.3 + real'(mix32(32'(phase_seed)) % 32'd900) / 100.0;
    ring_clk = 1'b0;
    #(phase);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > cycle_limit && !finishing) begin
      fail_check($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle_limit));
      finish_run();
    end
    if (error_count > max_errors && !finishing) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  end

  // Core reset and BIST both lose the block's requests, and the channel
  // model shares the core reset
  always @(negedge rst_n) begin
    u_host.drop_outstanding();
  end

  always @(posedge rst_n) begin
    bist_closed = 1'b0;
    time_base_start = cycle + 2;
    time_base_offset = 0;
    time_base_divider = int'(programmed.tick_divider);
  end

  always @(posedge mbist_start) begin
    if (rst_n) bist_closed = 1'b1;
  end

  // Ring access
  function automatic void note_write(logic [7:0] address, logic [15:0] value);
    case (address)
      REG_TICK_DIVIDER: begin
        time_base_offset = now_ticks();
        time_base_start = cycle;
        time_base_divider = int'(value);
        programmed.tick_divider = value;
      end
      REG_READ_TIME: programmed.read_time = value;
      REG_ISSUE_MARGIN: programmed.issue_margin = value[11:0];
      REG_ADDRESS_MAP: programmed.address_map = value[3:0];
      REG_ROW_LIMIT_LOW: programmed.row_limit[15:0] = value;
      REG_ROW_LIMIT_HIGH: programmed.row_limit[31:16] = value;
      REG_PLANE_MASK_LOW: programmed.plane_mask[15:0] = value;
      REG_PLANE_MASK_HIGH: programmed.plane_mask[31:16] = value;
      REG_LOW_ENTRIES: programmed.low_entries = value[9:0];
      REG_LOW_GROUPS: programmed.low_groups = value[8:0];
      default: ;
    endcase
    model.register_written(address, value, u_ring.last_word_core_cycle);
  endfunction

  task automatic ring_write(logic [7:0] address, logic [15:0] value);
    logic [15:0] reply;
    bit lost;
    u_ring.transact(RING_WRITE, 6'd0, address, value, reply, lost);
    check(!lost, $sformatf("ring write of register 0x%02x was lost", address));
    note_write(address, value);
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] value);
    bit lost;
    u_ring.transact(RING_READ, 6'd0, address, 16'h0000, value, lost);
    check(!lost, $sformatf("ring read of register 0x%02x was lost", address));
  endtask

  task automatic ring_expect(logic [7:0] address, logic [15:0] expected, string what);
    logic [15:0] value;
    ring_read(address, value);
    check(value === expected, $sformatf("%s: register 0x%02x reads 0x%04x, 0x%04x expected", what, address, value, expected));
  endtask

  function automatic logic [15:0] register_of(settings_t settings, logic [7:0] address);
    case (address)
      REG_TICK_DIVIDER: return settings.tick_divider;
      REG_READ_TIME: return settings.read_time;
      REG_ISSUE_MARGIN: return 16'(settings.issue_margin);
      REG_ADDRESS_MAP: return 16'(settings.address_map);
      REG_ROW_LIMIT_LOW: return settings.row_limit[15:0];
      REG_ROW_LIMIT_HIGH: return settings.row_limit[31:16];
      REG_PLANE_MASK_LOW: return settings.plane_mask[15:0];
      REG_PLANE_MASK_HIGH: return settings.plane_mask[31:16];
      REG_LOW_ENTRIES: return 16'(settings.low_entries);
      REG_LOW_GROUPS: return 16'(settings.low_groups);
      default: return 16'h0000;
    endcase
  endfunction

  localparam logic [7:0] SETTING_REGISTERS[10] = '{
    REG_TICK_DIVIDER, REG_READ_TIME, REG_ISSUE_MARGIN, REG_ADDRESS_MAP, REG_ROW_LIMIT_LOW,
    REG_ROW_LIMIT_HIGH, REG_PLANE_MASK_LOW, REG_PLANE_MASK_HIGH, REG_LOW_ENTRIES, REG_LOW_GROUPS
  };

  task automatic program_settings(settings_t settings);
    foreach (SETTING_REGISTERS[index]) begin
      if (register_of(settings, SETTING_REGISTERS[index]) != register_of(programmed, SETTING_REGISTERS[index])) begin
        ring_write(SETTING_REGISTERS[index], register_of(settings, SETTING_REGISTERS[index]));
      end
    end
  endtask

  task automatic check_settings(settings_t settings, string what);
    foreach (SETTING_REGISTERS[index]) begin
      ring_expect(SETTING_REGISTERS[index], register_of(settings, SETTING_REGISTERS[index]), what);
    end
  endtask

  // Register monitor
  // Every write and read that the node takes is judged here, in every run. A read-write register reads the
  // value last written, or its reset value after both resets. A ring reset alone restores the value in use,
  // which is the older one if the last write came less than 16 ring cycles before the reset or its frame was
  // lost, and the first read after the reset settles which. A read-only register read 16 ring cycles or more
  // into a core reset returns its reset value.
  localparam realtime WRITE_IN_CORE_NS = (CONFIG_EFFECT_RING_CYCLES + 1) * RING_PERIOD;
  localparam realtime READ_ONLY_AGE_NS = CONFIG_EFFECT_RING_CYCLES * RING_PERIOD;

  logic [15:0] register_value[logic [7:0]];
  logic [15:0] register_older[logic [7:0]];
  bit register_either[logic [7:0]];
  string register_source[logic [7:0]];
  realtime register_written_at[logic [7:0]];
  realtime core_reset_fell_at = 0.0;
  realtime core_reset_rose_at = -1.0;
  bit core_configured = 1'b0;
  int reset_reads_judged = 0;

  function automatic bit read_write_register(logic [7:0] address);
    foreach (SETTING_REGISTERS[index]) if (SETTING_REGISTERS[index] == address) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void registers_to_reset_values();
    foreach (SETTING_REGISTERS[index]) begin
      register_value[SETTING_REGISTERS[index]] = register_of(RESET_SETTINGS, SETTING_REGISTERS[index]) &
                                                 register_mask(SETTING_REGISTERS[index]);
      register_either[SETTING_REGISTERS[index]] = 1'b0;
      register_source[SETTING_REGISTERS[index]] = "its reset value is";
      register_written_at[SETTING_REGISTERS[index]] = -1.0e9;
    end
  endfunction

  function automatic void judge_ring_access(ring_access_t access);
    logic [7:0] address;
    logic [15:0] value;
    logic [15:0] reset_value;
    address = access.address;
    value = access.value;
    if (access.kind == RING_WRITE && read_write_register(address)) begin
      register_older[address] = register_value[address];
      register_either[address] = access.lost;
      register_value[address] = value & register_mask(address);
      register_source[address] = "the value written last is";
      register_written_at[address] = access.sampled_at;
    end else if (access.kind == RING_READ && !access.lost && read_write_register(address)) begin
      if (value == register_value[address] || (register_either[address] && value == register_older[address])) begin
        pass_check();
      end else if (register_either[address]) begin
        fail_check($sformatf("register monitor: register 0x%02x reads 0x%04x, the value in use is 0x%04x or 0x%04x",
                             address, value, register_older[address], register_value[address]));
      end else begin
        fail_check($sformatf("register monitor: register 0x%02x reads 0x%04x, %s 0x%04x", address, value,
                             register_source[address], register_value[address]));
      end
      register_value[address] = value;
      register_either[address] = 1'b0;
      register_source[address] = "with no write since it read";
    end else if (access.kind == RING_READ && !access.lost && read_only_reset_value(address, reset_value)) begin
      if (core_reset_fell_at <= access.sampled_at - READ_ONLY_AGE_NS &&
          (core_reset_rose_at < core_reset_fell_at || core_reset_rose_at > access.sampled_at)) begin
        reset_reads_judged++;
        check(access.value === reset_value,
              $sformatf("register monitor: read-only register 0x%02x reads 0x%04x %0d ring cycles into a core reset, its reset value 0x%04x is due from %0d",
                        address, access.value, int'((access.sampled_at - core_reset_fell_at) / RING_PERIOD),
                        reset_value, CONFIG_EFFECT_RING_CYCLES));
      end
    end
  endfunction

  function automatic void judge_ring_log();
    while (u_ring.taken_log.size() > 0) judge_ring_access(u_ring.taken_log.pop_front());
  endfunction

  // Both resets at once give every register its reset value. A ring reset
  // while the core's copy is not valid yet may do the same.
  function automatic void ring_reset_rule(bit core_in_reset);
    if (core_in_reset) begin
      registers_to_reset_values();
      return;
    end
    foreach (SETTING_REGISTERS[index]) begin
      if (!core_configured) begin
        register_older[SETTING_REGISTERS[index]] = register_value[SETTING_REGISTERS[index]];
        register_value[SETTING_REGISTERS[index]] = register_of(RESET_SETTINGS, SETTING_REGISTERS[index]) &
                                                   register_mask(SETTING_REGISTERS[index]);
        register_either[SETTING_REGISTERS[index]] = 1'b1;
      end else if ($realtime - register_written_at[SETTING_REGISTERS[index]] < WRITE_IN_CORE_NS) begin
        register_either[SETTING_REGISTERS[index]] = 1'b1;
      end
    end
  endfunction

  initial begin
    registers_to_reset_values();
    u_ring.log_taken = 1'b1;
  end

  always @(posedge ring_clk) begin
    #(SETTLE_NS);
    judge_ring_log();
  end

  // The ring master logs the frames that a ring reset loses at the same time
  always @(negedge ring_rst_n) begin
    #(SETTLE_NS / 10.0);
    judge_ring_log();
    ring_reset_rule(!rst_n);
  end

  always @(negedge rst_n) begin
    core_reset_fell_at = $realtime;
    core_configured = 1'b0;
    #(SETTLE_NS / 10.0);
    judge_ring_log();
    if (!ring_rst_n) ring_reset_rule(1'b1);
  end

  always @(posedge rst_n) core_reset_rose_at = $realtime;

  always @(posedge clk) begin
    if (!rst_n || bist_closed) begin
      core_configured = 1'b0;
    end else if (req_ready === 1'b1) begin
      core_configured = 1'b1;
    end
  end

  // Waiting. Test processes resume a little after each edge, so that they
  // see what the edge changed and their own changes reach the next edge,
  // whichever order the simulator runs the edge's processes in.
  task automatic next_cycle(real settle = SETTLE_NS);
    @(posedge clk);
    #(settle);
  endtask

  task automatic wait_cycles(int count, real settle = SETTLE_NS);
    repeat (count) next_cycle(settle);
  endtask

  task automatic next_ring_cycle();
    @(posedge ring_clk);
    #(SETTLE_NS);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) next_ring_cycle();
  endtask

  task automatic wait_ready(int limit, string what);
    int waited;
    waited = 0;
    while (req_ready !== 1'b1 && waited < limit) begin
      next_cycle();
      waited++;
    end
    check(req_ready === 1'b1, $sformatf("%s: req_ready still low %0d cycles after the reset ended", what, limit));
  endtask

  task automatic wait_accepted(longint count, int limit, string what);
    int waited;
    waited = 0;
    while (u_host.accepted < count && waited < limit) begin
      next_cycle();
      waited++;
    end
    check(u_host.accepted >= count, $sformatf("%s: %0d of %0d requests accepted after %0d cycles",
                                              what, u_host.accepted, count, limit));
  endtask

  // Every queued request offered and taken
  task automatic wait_drained_offers(int limit, string what);
    int waited;
    waited = 0;
    while (!u_host.idle() && waited < limit) begin
      next_cycle();
      waited++;
    end
    check(u_host.idle(), $sformatf("%s: %0d requests still queued after %0d cycles", what, u_host.queue.size(), limit));
  endtask

  task automatic wait_drained(int limit, string what);
    int waited;
    waited = 0;
    while ((model.outstanding() > 0 || !u_host.idle()) && waited < limit) begin
      next_cycle();
      waited++;
    end
    check(model.outstanding() == 0 && u_host.idle(),
          $sformatf("%s: %0d requests still outstanding after %0d cycles", what, model.outstanding(), limit));
  endtask

  // Groups that are neither due nor closed issue once free entries are low
  task automatic drain(int limit, string what);
    logic [9:0] low_entries;
    low_entries = programmed.low_entries;
    ring_write(REG_LOW_ENTRIES, 16'd512);
    wait_drained(limit, what);
    ring_write(REG_LOW_ENTRIES, 16'(low_entries));
  endtask

  // Bring-up
  function automatic settings_t test_settings();
    settings_t settings;
    settings = RESET_SETTINGS;
    settings.read_time = 16'd64;
    return settings;
  endfunction

  task automatic start_block(settings_t settings);
    real release_phase;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_start = 1'b0;
    bist_closed = 1'b0;
    programmed = RESET_SETTINGS;
    model.set_settings(RESET_SETTINGS);
    wait_ring_cycles(6);
    #(1.3);
    ring_rst_n = 1'b1;
    wait_ring_cycles(2);
    program_settings(settings);
    wait_ring_cycles(2);
    release_phase = 0.1 + real'(random.below(100)) / 100.0;
    next_cycle();
    #(release_phase);
    rst_n = 1'b1;
    model.set_settings(programmed);
    wait_ready(config_after_reset_cycles, "first reset");
  endtask

  // Requests
  function automatic logic [39:0] line_of(int die, int plane, logic [31:0] row, int column);
    return join_line(die, plane, row, column, programmed.address_map);
  endfunction

  function automatic logic [31:0] random_row();
    logic [31:0] row;
    row = random.next() & ((32'd1 << ROW_BITS) - 1);
    if (programmed.row_limit != 32'hFFFF_FFFF) row = row % programmed.row_limit;
    return row;
  endfunction

  // Streams of requests, each walking the lines of one page
  task automatic offer_streams(int total, int stream_count, int lines_low, int lines_high,
                               int distance_low, int distance_high, int shared_row_per_thousand,
                               longint stop_cycle = -1, bit follow_traffic_flag = 1'b0);
    int stream_die[$];
    int stream_plane[$];
    logic [31:0] stream_row[$];
    int stream_column[$];
    int stream_left[$];
    logic [31:0] die_row[NUM_DIES];
    int pick;
    int pushed;
    foreach (die_row[die]) die_row[die] = random_row();
    for (int stream = 0; stream < stream_count; stream++) begin
      stream_die.push_back(0);
      stream_plane.push_back(0);
      stream_row.push_back(0);
      stream_column.push_back(0);
      stream_left.push_back(0);
    end
    pushed = 0;
    while (pushed < total && (stop_cycle < 0 || cycle < stop_cycle) && (traffic_on || !follow_traffic_flag)) begin
      while (u_host.queue.size() >= 2 && (traffic_on || !follow_traffic_flag)) begin
        next_cycle(follow_traffic_flag ? BACKGROUND_SETTLE_NS : SETTLE_NS);
      end
      if (follow_traffic_flag && !traffic_on) break;
      pick = random.below(stream_count);
      if (stream_left[pick] == 0) begin
        stream_die[pick] = random.below(NUM_DIES);
        stream_plane[pick] = random.below(PLANES);
        if (!random.chance(shared_row_per_thousand)) die_row[stream_die[pick]] = random_row();
        stream_row[pick] = die_row[stream_die[pick]];
        stream_column[pick] = random.below(256);
        stream_left[pick] = random.between(lines_low, lines_high);
      end
      u_host.push(line_of(stream_die[pick], stream_plane[pick], stream_row[pick], stream_column[pick]),
                  random.between(distance_low, distance_high));
      stream_column[pick] = (stream_column[pick] + 1) % 256;
      stream_left[pick]--;
      pushed++;
    end
  endtask

  // Counters and free resources at the end of every run
  task automatic final_checks();
    logic [15:0] value;
    logic [15:0] status;
    wait_ring_cycles(24);
    check(model.transfers_outstanding() == 0,
          $sformatf("%0d transfer ids outstanding with no request left", model.transfers_outstanding()));
    check(u_channel.columns_waiting() == 0,
          $sformatf("the channel still holds %0d column reads with no request left", u_channel.columns_waiting()));
    ring_expect(REG_FREE_ENTRIES, 16'd512, "end of run");
    ring_expect(REG_FREE_GROUPS, 16'd256, "end of run");
    ring_expect(REG_STRAY_BEATS, 16'((model.stray_since_reset > 65535) ? 65535 : model.stray_since_reset), "end of run");
    if (!model.range_uncertain) begin
      ring_expect(REG_RANGE_ERRORS, 16'((model.range_since_reset > 65535) ? 65535 : model.range_since_reset), "end of run");
    end
    ring_read(REG_STATUS, status);
    check(status[0] == 1'b1, "STATUS bit 0 (configuration valid) is clear at the end of the run");
    check(status[1] == (model.stray_since_reset > 0),
          $sformatf("STATUS bit 1 (stray beat) is %0d after %0d stray beats", status[1], model.stray_since_reset));
    if (!model.range_uncertain) begin
      check(status[2] == (model.range_since_reset > 0),
            $sformatf("STATUS bit 2 (out-of-range request) is %0d after %0d such requests", status[2], model.range_since_reset));
    end
    check(status[4:3] == {mbist_done === 1'b1 && mbist_fail !== 10'd0, mbist_done === 1'b1},
          $sformatf("STATUS bits 4:3 are %b with mbist_done %b and mbist_fail %b", status[4:3], mbist_done, mbist_fail));
    check(status[15:5] == '0, $sformatf("STATUS reads 0x%04x, bits 15:5 must be 0", status));
  endtask

  // Directed cases named after the protocol models' counterexamples
  string cases = "";
  string order_findings = "";

  function automatic void note_case(string name);
    string listed;
    listed = {" ", cases, " "};
    for (int index = 0; index + name.len() + 2 <= listed.len(); index++) begin
      if (listed.substr(index, index + name.len() + 1) == {" ", name, " "}) return;
    end
    cases = (cases == "") ? name : {cases, " ", name};
  endfunction

  function automatic void summary();
    $display("SUMMARY test %s seed %0d: %0d requests, %0d completions, %0d page reads, %0d column reads, %0d data beats, %0d stray beats, %0d ring frames, %0d cycles, %0d checks, %0d errors%s%s%s",
             test_name, seed, model.accepted_total, model.lines_total, model.reads_total, model.column_reads_total,
             model.beats_total, model.strays_total, u_ring.frames_sent, cycle, check_count, error_count,
             (cases == "") ? "" : {", cases ", cases}, (order_findings == "") ? "" : {", ", order_findings},
             part_results());
  endfunction

  task automatic finish_run();
    finishing = 1'b1;
    summary();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0 && check_count > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Runs

  // Background traffic that the reset and ring runs interrupt
  bit traffic_on = 1'b0;
  int traffic_running = 0;

  task automatic background_traffic(int distance_low, int distance_high, int shared_row_per_thousand);
    traffic_running++;
    traffic_on = 1'b1;
    while (traffic_on) begin
      offer_streams(16, 12, 1, 6, distance_low, distance_high, shared_row_per_thousand, -1, 1'b1);
    end
    traffic_running--;
  endtask

  task automatic wait_traffic_stopped();
    while (traffic_running > 0) next_cycle();
  endtask

  // Ring reads beside the core traffic, which a ring reset may lose
  bit ring_traffic_on = 1'b0;
  int ring_traffic_running = 0;

  task automatic background_ring_reads(bit loss_allowed);
    logic [15:0] reply;
    bit lost;
    ring_traffic_running++;
    ring_traffic_on = 1'b1;
    while (ring_traffic_on) begin
      u_ring.transact(RING_READ, 6'd0, REG_ID, 16'h0000, reply, lost);
      if (!lost) begin
        check(reply == BLOCK_ID, $sformatf("ID reads 0x%04x beside the traffic", reply));
      end else begin
        check(loss_allowed, "a ring read was lost while the ring was not in reset");
      end
    end
    ring_traffic_running--;
  endtask

  task automatic wait_ring_traffic_stopped();
    while (ring_traffic_running > 0) next_ring_cycle();
  endtask

  // Return latency monitor, for one line in flight at a time
  bit measure_latency = 1'b0;
  longint beat_arrival[2] = '{0, 0};
  int latency_worst = -1;
  int latency_best = 1000;
  bit completion_shown = 1'b0;

  always @(posedge clk) begin
    if (measure_latency && rst_n) begin
      if (data_valid) beat_arrival[data_beat] = cycle;
      if (cpl_valid === 1'b1 && !completion_shown) begin
        if (cycle - beat_arrival[cpl_beat] > latency_worst) latency_worst = int'(cycle - beat_arrival[cpl_beat]);
        if (cycle - beat_arrival[cpl_beat] < latency_best) latency_best = int'(cycle - beat_arrival[cpl_beat]);
      end
      completion_shown = cpl_valid === 1'b1 && !cpl_ready;
    end
  end

  // Waits for the next page read of a die, plane and row
  task automatic wait_page_read(int die, int plane, logic [31:0] row, int limit, output longint at);
    int waited;
    longint reads_seen;
    reads_seen = model.page_reads_of(die, plane, row);
    waited = 0;
    at = -1;
    while (model.page_reads_of(die, plane, row) == reads_seen && waited < limit) begin
      next_cycle();
      waited++;
    end
    if (model.page_reads_of(die, plane, row) > reads_seen) at = model.last_page_read_of(die, plane, row);
  endtask

  // Peak workload, for the throughput figures and the activity for power
  task automatic run_workload();
    logic [31:0] burst_row[NUM_DIES * PLANES];
    longint burst_accepted;
    longint sustained_start;
    longint lines_at_start;
    int burst_cycles;
    int die_plane;
    cycle_limit = 24000;
    start_block(test_settings());

    // 256 requests back to back into the idle block, two or three lines on
    // every die-plane, none of them due
    foreach (burst_row[index]) burst_row[index] = random_row();
    u_host.first_offer_cycle = -1;
    burst_accepted = u_host.accepted;
    for (int index = 0; index < 256; index++) begin
      die_plane = index % (NUM_DIES * PLANES);
      u_host.push(line_of(die_plane % NUM_DIES, die_plane / NUM_DIES, burst_row[die_plane],
                          16 + 2 * (index / (NUM_DIES * PLANES))),
                  int'(programmed.issue_margin) + 444);
    end
    wait_accepted(burst_accepted + 256, 4000, "burst");
    burst_cycles = int'(u_host.last_accept_cycle - u_host.first_offer_cycle + 1);
    $display("FIGURE requests_per_kcycle %0d", 1000 * 256 / burst_cycles);
    check(burst_cycles == 256, $sformatf("the 256-request burst into the idle block took %0d cycles", burst_cycles));

    // A request is offered every cycle, in streams of 8 to 16 lines per
    // page. Lines are counted over cycles 2000 to 12000 of this run, after
    // the start-up.
    sustained_start = cycle;
    fork
      begin
        traffic_running++;
        offer_streams(1000000, 48, 8, 16, 32, 400, 600, sustained_start + 12000);
        traffic_running--;
      end
    join_none
    wait_cycles(2000);
    lines_at_start = u_host.lines_received;
    $display("FIGURE steady_start_ns %0d", longint'($realtime));
    wait_cycles(10000);
    $display("FIGURE steady_end_ns %0d", longint'($realtime));
    $display("FIGURE lines_per_kcycle %0d", (u_host.lines_received - lines_at_start) * 1000 / 10000);
    wait_traffic_stopped();
    drain(8000, "workload");
    final_checks();
  endtask

  // CEX-M2: the channel's array read outlasts READ_TIME less the command
  // latency, so column reads reach a die that is still reading its page.
  // They wait in the channel model, and every line still completes.
  task automatic latency_cex_m2();
    u_channel.array_read_cycles = int'(programmed.read_time) + 40;
    offer_streams(48, 8, 1, 6, 20, 200, 300);
    wait_drained(6000, "CEX-M2");
    check(u_channel.columns_in_array_read > 0, "CEX-M2: no column read met a die in its array read");
    u_channel.array_read_cycles = 0;
    note_case("CEX-M2");
  endtask

  // CEX-M4: two requests for one line join one group, and each takes a
  // column read and a transfer id of its own. The channel model asserts
  // that the two beats of a line come back to back, and the model checks
  // that each completion carries its own tag and the line's data.
  task automatic latency_cex_m4();
    logic [31:0] row;
    longint column_reads;
    longint lines;
    for (int pair = 0; pair < 4; pair++) begin
      row = random_row();
      column_reads = model.column_reads_total;
      lines = model.lines_total;
      u_host.push(line_of(pair * 5, pair % PLANES, row, 33), 20);
      u_host.push(line_of(pair * 5, pair % PLANES, row, 33), 20);
      wait_drained(2000, "CEX-M4");
      check(model.page_reads_of(pair * 5, pair % PLANES, row) == 1 && model.column_reads_total == column_reads + 2 &&
            model.lines_total == lines + 2,
            $sformatf("CEX-M4: two requests for one line gave %0d page reads, %0d column reads and %0d completions",
                      model.page_reads_of(pair * 5, pair % PLANES, row), model.column_reads_total - column_reads,
                      model.lines_total - lines));
    end
    note_case("CEX-M4");
  endtask

  // One line at a time from the data pins to the completion pins
  task automatic run_latency();
    cycle_limit = 30000;
    start_block(test_settings());
    measure_latency = 1'b1;
    for (int trial = 0; trial < 6; trial++) begin
      u_host.push(line_of((trial * 5) % NUM_DIES, trial % PLANES, random_row(), trial * 9), 40);
      wait_drained(2000, "latency trial");
      wait_cycles(40);
    end
    measure_latency = 1'b0;
    $display("FIGURE return_latency_cycles %0d", latency_worst);
    $display("return latency %0d to %0d cycles", latency_best, latency_worst);
    check(latency_worst >= 1 && latency_worst <= RETURN_LATENCY,
          $sformatf("return latency is %0d cycles, the interface states %0d", latency_worst, RETURN_LATENCY));

    // Completion back-pressure and gaps between channel beats
    u_host.ready_mode = READY_RANDOM;
    u_host.ready_per_thousand = 300;
    u_channel.gap_per_thousand = 200;
    offer_streams(300, 16, 1, 6, 20, 200, 300);
    wait_drained(20000, "random cpl_ready");
    u_host.ready_mode = READY_BURSTS;
    u_host.burst_on = 3;
    u_host.burst_off = 7;
    u_host.gap_per_thousand = 300;
    offer_streams(200, 16, 1, 6, 20, 200, 300);
    wait_drained(20000, "cpl_ready bursts");
    u_host.ready_mode = READY_ALWAYS;
    u_host.gap_per_thousand = 0;
    u_channel.gap_per_thousand = 0;
    latency_cex_m2();
    latency_cex_m4();
    latency_read_time_zero();
    final_checks();
  endtask

  // With READ_TIME at 0 a die's page registers are ready as soon as its last
  // page read word has left, and every die still serves its own lines
  task automatic latency_read_time_zero();
    logic [15:0] read_time;
    logic [31:0] row;
    read_time = programmed.read_time;
    ring_write(REG_READ_TIME, 16'd0);
    wait_ring_cycles(20);
    for (int die = 0; die < NUM_DIES; die++) begin
      row = random_row();
      for (int line = 0; line < 3; line++) u_host.push(line_of(die, die % PLANES, row, 40 + 7 * line), 20);
    end
    wait_drained(4000, "READ_TIME 0");
    ring_write(REG_READ_TIME, read_time);
    wait_ring_cycles(20);
  endtask

  // Merges and races

  // A same-page stream at one request per cycle opens exactly one group
  task automatic merge_one_group();
    logic [31:0] row;
    longint start;
    int stream_cycles;
    row = random_row();
    u_host.first_offer_cycle = -1;
    start = u_host.accepted;
    for (int column = 0; column < 64; column++) u_host.push(line_of(3, 1, row, column), 1500);
    wait_accepted(start + 64, 1000, "same-page stream");
    stream_cycles = int'(u_host.last_accept_cycle - u_host.first_offer_cycle + 1);
    check(stream_cycles == 64, $sformatf("a same-page stream of 64 requests took %0d cycles", stream_cycles));
    wait_ring_cycles(24);
    ring_expect(REG_FREE_GROUPS, 16'd255, "one same-page stream of 64 requests");
    ring_expect(REG_FREE_ENTRIES, 16'(ENTRIES - 64), "one same-page stream of 64 requests");
    check(model.page_reads_of(3, 1, row) == 0, "a group that is neither due nor closed was read");

    // A request for another row closes the group, which then issues
    u_host.push(line_of(3, 1, row ^ 32'h100, 0), 1500);
    wait_accepted(start + 65, 100, "closing request");
    for (int waited = 0; waited < 3000 && model.outstanding() > 1; waited++) next_cycle();
    check(model.outstanding() == 1, $sformatf("%0d requests of the closed group are still outstanding", model.outstanding() - 1));
    check(model.page_reads_of(3, 1, row) == 1,
          $sformatf("the same-page stream gave %0d page reads, one expected", model.page_reads_of(3, 1, row)));
    drain(3000, "same-page stream");
  endtask

  // Groups picked while their stream goes on. A racing request joins the
  // picked group or opens a new one, and completes once either way.
  task automatic merge_pick_races();
    logic [31:0] row;
    logic [31:0] other_row;
    int die;
    int plane;
    longint start;
    for (int trial = 0; trial < 8; trial++) begin
      die = 8 + trial;
      plane = trial % PLANES;
      row = random_row();
      other_row = row ^ 32'h40;
      start = u_host.accepted;
      wait_cycles(trial * 11);
      for (int column = 0; column < 120; column++) begin
        if (trial % 2 == 1 && column >= 60 && column < 80) begin
          u_host.push(line_of(die, plane, other_row, column), int'(programmed.issue_margin) + 1);
        end else begin
          u_host.push(line_of(die, plane, row, column), int'(programmed.issue_margin) + 1 + trial % 2);
        end
      end
      wait_accepted(start + 120, 2000, "pick race stream");
    end
    drain(8000, "pick races");
  endtask

  // A freed group index reused for another die-plane with the same row
  task automatic merge_index_reuse();
    logic [31:0] row;
    int die;
    int plane;
    int previous_die;
    int previous_plane;
    row = random_row();
    previous_die = 0;
    previous_plane = 0;
    for (int step = 0; step < 16; step++) begin
      die = (step * 5 + 1) % NUM_DIES;
      plane = step % PLANES;
      u_host.push(line_of(die, plane, row, step), 20);
      wait_drained(1500, "index reuse");
      u_host.push(line_of((die + 7) % NUM_DIES, (plane + 1) % PLANES, row, 100 + step), 20);
      u_host.push(line_of(die, plane, row, 150 + step), 20);
      u_host.push(line_of(previous_die, previous_plane, row, 200 + step), 20);
      wait_drained(1500, "index reuse");
      previous_die = die;
      previous_plane = plane;
    end
  endtask

  // One page read at a time for a single eligible die, and the joins that
  // PLANE_MASK allows
  task automatic merge_single_die();
    logic [31:0] row;
    longint reads_before;
    longint start;
    int die;
    die = NUM_DIES - 4;
    row = random_row() & ~32'hF;
    start = u_host.accepted;
    for (int plane = 0; plane < PLANES; plane++) begin
      for (int column = 0; column < 3; column++) u_host.push(line_of(die, plane, row + 32'(plane), column), 1500);
    end
    wait_accepted(start + 12, 200, "single eligible die");
    drain(4000, "single eligible die");
    for (int plane = 0; plane < PLANES; plane++) begin
      check(model.page_reads_of(die, plane, row + 32'(plane)) == 1,
            $sformatf("die %0d plane %0d got %0d page reads, one expected", die, plane,
                      model.page_reads_of(die, plane, row + 32'(plane))));
    end

    // Rows that differ only in bit 0 join once PLANE_MASK clears it
    ring_write(REG_PLANE_MASK_LOW, 16'hFFFE);
    wait_ring_cycles(20);
    die = NUM_DIES - 3;
    row = random_row() & ~32'hF;
    reads_before = model.reads_total;
    u_host.push(line_of(die, 0, row, 1), 1500);
    u_host.push(line_of(die, 0, row, 2), 1500);
    u_host.push(line_of(die, 1, row | 32'd1, 3), 1500);
    u_host.push(line_of(die, 2, row | 32'd2, 4), 1500);
    u_host.push(line_of(die, 3, row, 5), 1500);
    wait_cycles(100);
    drain(3000, "plane joins");
    check(model.reads_total - reads_before == 2,
          $sformatf("die %0d took %0d reads for planes 0, 1 and 3 (one row under PLANE_MASK) and plane 2, two expected",
                    die, model.reads_total - reads_before));
    ring_write(REG_PLANE_MASK_LOW, 16'hFFFF);
    wait_ring_cycles(20);
  endtask

  // A long same-page stream while other dies stream their groups back
  task automatic merge_bank_stream();
    logic [31:0] row;
    longint start;
    longint lines_before;
    longint window;
    longint rate;
    for (int die = 0; die < 4; die++) begin
      row = random_row();
      for (int column = 0; column < 48; column++) u_host.push(line_of(NUM_DIES - 8 + die, die, row, column), 10);
    end
    lines_before = model.lines_total;
    for (int waited = 0; waited < 3000 && model.lines_total < lines_before + 20; waited++) next_cycle();
    row = random_row();
    start = cycle;
    lines_before = u_host.lines_received;
    for (int column = 0; column < 256; column++) u_host.push(line_of(NUM_DIES - 2, 2, row, column), 1500);
    for (int waited = 0; waited < 1000 && !u_host.idle(); waited++) next_cycle();
    window = cycle - start;
    rate = (u_host.lines_received - lines_before) * 1000 / window;
    $display("merge: %0d lines per 1000 cycles over %0d cycles of a same-page stream", rate, window);
    check(window <= 300, $sformatf("the same-page stream of 256 requests took %0d cycles", window));
    check(rate >= 450, $sformatf("only %0d lines per 1000 cycles returned while a same-page stream merged", rate));
    drain(4000, "bank stream");
  endtask

  // Protocol model cases at the pins. The models' cycles are abstract, so
  // each case offers a lead request and, some cycles later, a racing one,
  // and moves the racer one cycle a trial across a window around the first
  // page read word of the lead's group. While LOW_ENTRIES is 512 every
  // group is eligible at once, so an idle die picks the lead's group soon
  // after the lead is accepted. How soon depends on where the block's own
  // scan of the dies stands, so each trial starts a fixed number of cycles
  // after the last trial's page read word, which keeps that delay nearly
  // the same from trial to trial. A racer that takes a group-table bank can
  // still hold the pick for a cycle.
  localparam int RACE_SPACING = 120;
  typedef enum int {
    RACE_P2,
    RACE_P3,
    RACE_P4,
    RACE_P5,
    RACE_P7,
    RACE_P8
  } race_case_t;

  task automatic set_register(logic [7:0] address, int value);
    ring_write(address, 16'(value));
    wait_ring_cycles(20);
  endtask

  // One trial on a fresh row. The racer is offered the given number of
  // cycles after the lead, and its acceptance is returned relative to the
  // lead group's first page read word.
  task automatic race_trial(race_case_t which, int die, int plane, int offset, longint start,
                            output int delay, output int racer_at, output longint word_at, output int racer_reads);
    logic [31:0] row;
    logic [31:0] new_row;
    int other_plane;
    logic [39:0] lead_line;
    logic [39:0] racer_line;
    model_request lead;
    model_request racer;
    longint reads;
    string name;
    while (cycle < start) next_cycle();
    row = random_row();
    new_row = row ^ 32'h55;
    other_plane = (plane + 1) % PLANES;
    lead_line = line_of(die, plane, row, 0);
    name = which.name();
    name = {"CEX-", name.substr(5, name.len() - 1)};
    u_host.push(lead_line, 1500);
    case (which)
      RACE_P2: begin
        u_host.push(line_of(die, plane, row, 1), 1500);
        u_host.push_gap(offset - 2);
        racer_line = line_of(die, plane, row, 2);
        u_host.push(racer_line, 1500);
        u_host.push(line_of(die, plane, row, 3), 1500);
      end
      RACE_P3: begin
        u_host.push(line_of(die, other_plane, row, 1), 1500);
        u_host.push_gap(offset - 2);
        racer_line = line_of(die, plane, row, 2);
        u_host.push(racer_line, 1500);
      end
      RACE_P4: begin
        u_host.push(line_of(die, plane, row, 1), 1500);
        u_host.push_gap(offset - 2);
        racer_line = line_of(die, plane, row, 2);
        u_host.push(racer_line, 1500);
      end
      RACE_P5: begin
        u_host.push(line_of(die, other_plane, row, 1), 1500);
        u_host.push_gap(offset - 2);
        racer_line = line_of(die, plane, new_row, 2);
        u_host.push(racer_line, 1500);
        u_host.push_gap(3);
        u_host.push(line_of(die, plane, new_row, 3), 1500);
      end
      RACE_P7: begin
        u_host.push(line_of(die, other_plane, row, 1), 1500);
        u_host.push_gap(offset - 2);
        racer_line = line_of(die, other_plane, row, 2);
        u_host.push(racer_line, 1500);
      end
      RACE_P8: begin
        u_host.push_gap(offset - 1);
        racer_line = line_of(die, plane, new_row, 1);
        u_host.push(racer_line, 1500);
      end
    endcase
    wait_drained(2000, name);
    lead = model.request_with_line(lead_line);
    racer = model.request_with_line(racer_line);
    word_at = model.first_page_read_of(die, plane, row);
    delay = 0;
    racer_at = 0;
    racer_reads = 0;
    if (lead == null || racer == null || word_at < 0) begin
      fail_check($sformatf("%s: the lead or the racing request was not served", name));
      return;
    end
    delay = int'(word_at - lead.accepted);
    racer_at = int'(racer.accepted - word_at);

    // Outcomes. The lead's page has one page read, and a racer that missed
    // the pick adds one more for its own page.
    reads = model.page_reads_of(die, plane, row);
    racer_reads = int'((which == RACE_P7) ? model.page_reads_of(die, other_plane, row) : reads);
    case (which)
      RACE_P2, RACE_P4: begin
        check(reads == 1 || reads == 2,
              $sformatf("%s: a same-page racer %0d cycles from the page read word gave %0d page reads, one or two expected",
                        name, racer_at, reads));
      end
      RACE_P3, RACE_P7: begin
        check(lead.read_planes == 2,
              $sformatf("%s: the groups of planes %0d and %0d on one row were not read together", name, plane, other_plane));
        check(reads == 1 || reads == 2,
              $sformatf("%s: the lead page gave %0d page reads with a racer %0d cycles from its page read word",
                        name, reads, racer_at));
        reads = model.page_reads_of(die, other_plane, row);
        check(reads == 1 || reads == 2,
              $sformatf("%s: the joined page gave %0d page reads with a racer %0d cycles from its page read word",
                        name, reads, racer_at));
      end
      default: begin
        check(reads == 1, $sformatf("%s: the lead page gave %0d page reads, one expected", name, reads));
        reads = model.page_reads_of(die, plane, new_row);
        check(reads == 1,
              $sformatf("%s: the page opened %0d cycles from the lead's page read word gave %0d page reads, one expected",
                        name, racer_at, reads));
      end
    endcase
  endtask

  // Moves the racer from the first to the last cycle relative to the page
  // read word, after two trials that measure the delay. A racer can itself
  // move the pick by a cycle, so a cycle that was missed is tried again
  // from later starts and nearby offsets. A later start leaves the lead's
  // pick at the same scan of its die, so the aim moves back by the shift.
  // At most two cycles of the window may stay unmet. The trials share one
  // call of race_trial, which keeps the compiled bench small.
  localparam int RACE_RETRIES = 9;

  task automatic race_sweep(race_case_t which, int die, int plane, int first, int last);
    int delay;
    int settled;
    int offset;
    int shift;
    int racer_at;
    int racer_reads;
    int sweep_target;
    int retry_target;
    int retry;
    int missed;
    bit met[int];
    bit reads_seen[int];
    longint word_at;
    string name;
    name = which.name();
    name = {"CEX-", name.substr(5, name.len() - 1)};
    settled = 0;
    sweep_target = first - 2;
    retry_target = first;
    retry = 0;
    word_at = cycle - RACE_SPACING;
    for (int trial = 0; ; trial++) begin
      if (trial < 2) begin
        offset = 16;
        shift = 0;
      end else if (sweep_target <= last + 2) begin
        offset = sweep_target + settled;
        shift = 0;
        sweep_target++;
      end else begin
        while (retry_target <= last && (met.exists(retry_target) || retry == RACE_RETRIES)) begin
          retry_target++;
          retry = 0;
        end
        if (retry_target > last) break;
        shift = 1 + retry / 3;
        offset = retry_target + settled - shift + ((retry % 3 == 2) ? -1 : retry % 3);
        retry++;
      end
      race_trial(which, die, plane, offset, word_at + RACE_SPACING + shift, delay, racer_at, word_at, racer_reads);
      if (trial == 1) settled = delay;
      if (trial >= 2) begin
        met[racer_at] = 1'b1;
        reads_seen[racer_reads] = 1'b1;
      end
    end
    missed = 0;
    for (int target = first; target <= last; target++) missed += met.exists(target) ? 0 : 1;
    $display("%s: racers met %0d of the %0d cycles from %0d to %0d of the page read word", name,
             last - first + 1 - missed, last - first + 1, first, last);
    check(missed <= 2, $sformatf("%s: the racers missed %0d of the cycles from %0d to %0d of the page read word",
                                 name, missed, first, last));
    if (which inside {RACE_P2, RACE_P3, RACE_P4} || (which == RACE_P7 && first < 0)) begin
      check(reads_seen.exists(1) && reads_seen.exists(2),
            $sformatf("%s: no racer both joined the picked group and missed it", name));
    end
    note_case(name);
    if (which == RACE_P5) note_case("CEX-P6");
  endtask

  typedef struct {
    race_case_t which;
    int die;
    int plane;
    int first;
    int last;
  } race_plan_t;

  task automatic merge_pick_cases();
    logic [9:0] low_entries;
    logic [15:0] read_time;
    race_plan_t plans[$];
    low_entries = programmed.low_entries;
    read_time = programmed.read_time;
    set_register(REG_LOW_ENTRIES, ENTRIES);
    set_register(REG_READ_TIME, 16);

    // Most windows run from the picker's read of the lead group, about ten
    // cycles before its page read word, to the word itself.

    // CEX-P2: a same-page pair races the pick of the first pair's group,
    // and the second of them must follow the first into the same group
    plans.push_back('{RACE_P2, 2, 1, -12, 0});

    // CEX-P3 and CEX-P4: a request merges while the picker reads the
    // group's word, with a group of the other plane joined or not
    plans.push_back('{RACE_P3, 4, 0, -12, 0});
    plans.push_back('{RACE_P4, 5, 3, -12, 0});

    // CEX-P5 and CEX-P6: a request for a new row of the lead plane opens
    // its group while the pick dequeues the plane's only group. The new
    // group must stay queued and open, so a second request joins it.
    plans.push_back('{RACE_P5, 6, 2, -12, 0});

    // CEX-P7: a group joined into another plane's read is closed with it,
    // so a later request for its page opens a new group. The second window
    // runs past the walk's read of the joined group, READ_TIME after the
    // word.
    plans.push_back('{RACE_P7, 9, 1, -12, 0});
    plans.push_back('{RACE_P7, 9, 1, int'(programmed.read_time) - 2, int'(programmed.read_time) + 8});

    // CEX-P8: a second group of the die becomes eligible while the first
    // pick is in flight. The model fails a page read to a busy die.
    plans.push_back('{RACE_P8, 11, 3, -16, -4});

    foreach (plans[index]) begin
      race_sweep(plans[index].which, plans[index].die, plans[index].plane, plans[index].first, plans[index].last);
    end
    set_register(REG_READ_TIME, int'(read_time));
    set_register(REG_LOW_ENTRIES, int'(low_entries));
  endtask

  // CEX-P1: requests that alternate between two rows of one die-plane open
  // a group each. With three groups free the first three are taken in
  // consecutive cycles, and the fourth must wait until a group is freed.
  // Command credits are withheld, so no group can issue and free one.
  task automatic merge_cex_p1();
    logic [15:0] free_groups;
    logic [31:0] base_row;
    logic [39:0] lines[4];
    model_request taken[4];
    int fill;
    int die_plane;
    u_channel.credit_hold = 1'b1;
    for (int die = 0; die < NUM_DIES && model.block_credits > 0; die++) begin
      u_host.push(line_of(die, PLANES - 1, random_row(), 2), 10);
      wait_cycles(20);
    end
    for (int waited = 0; waited < 1000 && model.block_credits > 0; waited++) next_cycle();
    check(model.block_credits == 0, $sformatf("CEX-P1: the block still holds %0d command credits", model.block_credits));
    wait_cycles(200);
    wait_ring_cycles(24);
    ring_read(REG_FREE_GROUPS, free_groups);

    // Fill the table to three free groups, several groups to a die-plane
    base_row = random_row() & ~32'hFF;
    fill = int'(free_groups) - 3;
    for (int group = 0; group < fill; group++) begin
      die_plane = group % (NUM_DIES * PLANES);
      u_host.push(line_of(die_plane % NUM_DIES, die_plane / NUM_DIES, base_row + 32'(group / (NUM_DIES * PLANES)), 1),
                  1500);
    end
    wait_drained_offers(2000, "CEX-P1 fill");
    wait_ring_cycles(24);
    ring_expect(REG_FREE_GROUPS, 16'd3, "CEX-P1 fill");

    // B, A, B and A on one die-plane in consecutive cycles
    for (int index = 0; index < 4; index++) begin
      lines[index] = line_of(0, 0, base_row + 32'h80 + 32'(index % 2), 8 + index);
      u_host.push(lines[index], 1500);
    end
    wait_cycles(300);
    foreach (lines[index]) taken[index] = model.request_with_line(lines[index]);
    check(taken[0] != null && taken[1] != null && taken[2] != null &&
          taken[1].accepted == taken[0].accepted + 1 && taken[2].accepted == taken[1].accepted + 1,
          "CEX-P1: the first three requests were not taken in consecutive cycles with three groups free");
    check(taken[3] == null, "CEX-P1: a fourth group's request was taken with no group free");
    u_channel.credit_hold = 1'b0;
    drain(8000, "CEX-P1");
    check(model.request_with_line(lines[3]) != null, "CEX-P1: the fourth request was never taken");
    note_case("CEX-P1");
  endtask

  task automatic run_merge();
    cycle_limit = 80000;
    start_block(test_settings());
    merge_pick_cases();
    merge_cex_p1();
    merge_one_group();
    merge_pick_races();
    merge_index_reuse();
    merge_single_die();
    merge_bank_stream();
    final_checks();
  endtask

  // Deadlines

  // Learns the block's time base from the cycle in which a probe becomes
  // due. The probe is set far enough ahead that it is never due at once.
  task automatic calibrate_time_base(int die);
    logic [31:0] row;
    logic [11:0] deadline;
    longint at;
    row = random_row();
    deadline = 12'(now_ticks() + int'(programmed.issue_margin) + 300);
    u_host.push_deadline(line_of(die, 0, row, 0), deadline);
    wait_page_read(die, 0, row, 8000, at);
    check(at >= 0, "the time base probe was never read");
    if (at >= 0) begin
      time_base_offset = (int'(deadline) - int'(programmed.issue_margin) + 4096) % 4096;
      time_base_start = at - 4;
      time_base_divider = int'(programmed.tick_divider);
    end
    wait_drained(2000, "time base probe");
  endtask

  function automatic longint ticks_to_cycles(int ticks);
    return longint'(ticks) * (programmed.tick_divider + 1);
  endfunction

  // Ticks from one time base value to another, across the wrap
  function automatic int tick_distance(int from, int to);
    int delta;
    delta = ((to - from) % 4096 + 4096) % 4096;
    return (delta >= 2048) ? delta - 4096 : delta;
  endfunction

  // Cycle at which the block's time base is expected to reach a tick
  function automatic longint cycle_of_tick(int tick);
    longint elapsed;
    longint tick_start;
    elapsed = cycle - time_base_start;
    if (elapsed < 0) elapsed = 0;
    tick_start = time_base_start + elapsed / (time_base_divider + 1) * (time_base_divider + 1);
    return tick_start + longint'(tick_distance(now_ticks(), tick)) * (time_base_divider + 1);
  endfunction

  // Every die-plane's group is read once its least slack reaches
  // ISSUE_MARGIN, and not before. The groups fall due ten ticks apart in a
  // shuffled order of the die-planes. A quarter of them wait behind an urgent
  // group of their own die-plane, which is read at once, and half of them take
  // a second request shortly before they are due, with a later or an earlier
  // deadline. The window allows for the time base estimate and for the
  // block's scan of the dies, which may take a second round after a change.
  localparam int DUE_SPACING = 10;
  localparam int DUE_LEAD = 200;
  localparam int MERGE_AHEAD = 40;
  localparam int DUE_EARLY = PICK_ALLOWANCE;
  localparam int DUE_LATE = 2 * PICK_ALLOWANCE;

  task automatic deadline_queue_windows();
    int order[NUM_DIES * PLANES];
    int die_order[NUM_DIES];
    int plane_order[NUM_DIES][PLANES];
    logic [31:0] rows[NUM_DIES * PLANES];
    int due[NUM_DIES * PLANES];
    longint due_cycle[NUM_DIES * PLANES];
    int merge_tick[NUM_DIES * PLANES];
    int merge_deadline[NUM_DIES * PLANES];
    bit merge_waiting[NUM_DIES * PLANES];
    int margin;
    int base;
    int pick;
    int swap;
    int queue;
    int merges_left;
    int unread;
    int misses;
    longint at;
    longint offset;
    longint earliest;
    longint latest;
    margin = int'(programmed.issue_margin);

    // Each round takes one plane of every die, so a die's own groups fall due
    // NUM_DIES slots apart and never wait for each other
    foreach (plane_order[die]) begin
      foreach (plane_order[die][plane]) plane_order[die][plane] = plane;
      for (int plane = PLANES - 1; plane > 0; plane--) begin
        pick = random.below(plane + 1);
        swap = plane_order[die][plane];
        plane_order[die][plane] = plane_order[die][pick];
        plane_order[die][pick] = swap;
      end
    end
    for (int round = 0; round < PLANES; round++) begin
      foreach (die_order[position]) die_order[position] = position;
      for (int position = NUM_DIES - 1; position > 0; position--) begin
        pick = random.below(position + 1);
        swap = die_order[position];
        die_order[position] = die_order[pick];
        die_order[pick] = swap;
      end
      foreach (die_order[position]) begin
        order[round * NUM_DIES + position] = die_order[position] * PLANES + plane_order[die_order[position]][round];
      end
    end

    base = now_ticks() + DUE_LEAD;
    merges_left = 0;
    foreach (order[slot]) begin
      queue = order[slot];
      rows[queue] = random_row() & ~32'd1;
      due[queue] = base + DUE_SPACING * slot;
      merge_tick[queue] = due[queue] - MERGE_AHEAD;
      merge_waiting[queue] = 1'b0;
      if (slot % 4 == 1) u_host.push(line_of(queue / PLANES, queue % PLANES, rows[queue] | 32'd1, 0), 5);
      u_host.push_deadline(line_of(queue / PLANES, queue % PLANES, rows[queue], 1), 12'(due[queue] + margin));
      if (slot % 4 == 2) begin
        merge_deadline[queue] = due[queue] + margin + 150;
        merge_waiting[queue] = 1'b1;
        merges_left++;
      end else if (slot % 4 == 3) begin
        merge_deadline[queue] = due[queue] + margin - 25;
        due[queue] -= 25;
        merge_waiting[queue] = 1'b1;
        merges_left++;
      end
      due_cycle[queue] = cycle_of_tick(due[queue] % 4096);
    end

    // Second requests, each offered MERGE_AHEAD ticks before its group is due
    for (int waited = 0; waited < 4000 && merges_left > 0; waited++) begin
      next_cycle();
      foreach (merge_waiting[index]) begin
        if (merge_waiting[index] && tick_distance(now_ticks(), merge_tick[index] % 4096) <= 0) begin
          u_host.push_deadline(line_of(index / PLANES, index % PLANES, rows[index], 2), 12'(merge_deadline[index]));
          merge_waiting[index] = 1'b0;
          merges_left--;
        end
      end
    end
    check(merges_left == 0, $sformatf("due windows: %0d second requests were never offered", merges_left));

    unread = NUM_DIES * PLANES;
    for (int waited = 0; waited < 4000 && unread > 0; waited++) begin
      next_cycle();
      unread = 0;
      foreach (rows[index]) unread += (model.first_page_read_of(index / PLANES, index % PLANES, rows[index]) < 0) ? 1 : 0;
    end

    misses = 0;
    earliest = 0;
    latest = 0;
    foreach (rows[index]) begin
      at = model.first_page_read_of(index / PLANES, index % PLANES, rows[index]);
      offset = at - due_cycle[index];
      if (at >= 0 && offset < earliest) earliest = offset;
      if (at >= 0 && offset > latest) latest = offset;
      if (at < 0 || offset < -DUE_EARLY || offset > DUE_LATE) begin
        misses++;
        if (misses <= 4) begin
          fail_check($sformatf("die %0d plane %0d: the group due at tick %0d (cycle %0d) was read at cycle %0d",
                               index / PLANES, index % PLANES, due[index] % 4096, due_cycle[index], at));
        end
      end else begin
        pass_check();
      end
    end
    $display("due windows: %0d of %0d groups read from %0d to %0d cycles around the estimate of their due cycle",
             NUM_DIES * PLANES - misses, NUM_DIES * PLANES, earliest, latest);
    wait_drained(4000, "due windows");
  endtask

  // A relaxed group left alone behind a read overdue head must wait until it
  // is due. The block updates a queue's minimum some time after the dequeue,
  // lowest queue number first, so we make the die idle again as early as
  // possible (READ_TIME 0) while die 0 keeps its own queues ahead in that
  // order by reading a stack of closed groups. A blocker read holds each die
  // busy while its queues fill.
  localparam int STALE_BLOCKER_READ_TIME = 800;
  localparam int STALE_RELAXED_LEAD = 800;
  localparam int STALE_LEVELS = 16;

  task automatic stale_minimum_round(int first_die, int last_die);
    logic [31:0] blocker_rows[NUM_DIES];
    logic [31:0] head_rows[NUM_DIES];
    logic [31:0] relaxed_rows[NUM_DIES * PLANES];
    logic [31:0] level_rows[STALE_LEVELS];
    model_request relaxed;
    logic [11:0] relaxed_deadline;
    longint due_cycle;
    longint at;
    int relaxed_tick;
    int unread;
    int early;
    int die;
    int plane;

    // Blocker reads on die 0 and on the dies under test
    ring_write(REG_READ_TIME, 16'(STALE_BLOCKER_READ_TIME));
    wait_ring_cycles(20);
    foreach (blocker_rows[index]) begin
      blocker_rows[index] = random_row();
      if (index == 0 || (index >= first_die && index <= last_die)) begin
        u_host.push(line_of(index, 0, blocker_rows[index], 0), -20);
      end
    end
    unread = last_die - first_die + 2;
    for (int waited = 0; waited < 2000 && unread > 0; waited++) begin
      next_cycle();
      unread = 0;
      foreach (blocker_rows[index]) begin
        if (index == 0 || (index >= first_die && index <= last_die)) begin
          unread += (model.page_reads_of(index, 0, blocker_rows[index]) == 0) ? 1 : 0;
        end
      end
    end
    check(unread == 0, $sformatf("stale minimum: %0d blocker reads never left", unread));
    ring_write(REG_READ_TIME, 16'd0);
    wait_ring_cycles(20);
    relaxed_tick = now_ticks() + STALE_RELAXED_LEAD;
    relaxed_deadline = 12'(relaxed_tick + int'(programmed.issue_margin));
    due_cycle = cycle_of_tick(relaxed_tick % 4096);

    // Stacked groups of die 0, one row per level on all four planes. Only
    // the top level stays open.
    foreach (level_rows[level]) begin
      level_rows[level] = (random_row() & ~32'h7F) | 32'(level << 1);
      for (plane = 0; plane < PLANES; plane++) begin
        u_host.push_deadline(line_of(0, plane, level_rows[level], 5), relaxed_deadline);
      end
    end

    // Overdue head and relaxed group on every die-plane under test. The head
    // row is even and the relaxed row odd, so they are always two groups.
    for (die = first_die; die <= last_die; die++) begin
      head_rows[die] = random_row() & ~32'd1;
      for (plane = 0; plane < PLANES; plane++) begin
        relaxed_rows[die * PLANES + plane] = random_row() | 32'd1;
        u_host.push(line_of(die, plane, head_rows[die], 3), -20);
        u_host.push_deadline(line_of(die, plane, relaxed_rows[die * PLANES + plane], 4), relaxed_deadline);
      end
    end
    wait_drained_offers(1000, "stale minimum");

    // The heads must leave after their relaxed groups were queued behind them
    unread = (last_die - first_die + 1) * PLANES;
    for (int waited = 0; waited < 3000 && unread > 0; waited++) begin
      next_cycle();
      unread = 0;
      for (int queue = first_die * PLANES; queue < (last_die + 1) * PLANES; queue++) begin
        unread += (model.first_page_read_of(queue / PLANES, queue % PLANES, head_rows[queue / PLANES]) < 0) ? 1 : 0;
      end
    end
    check(unread == 0, $sformatf("stale minimum: %0d overdue heads were never read", unread));
    for (int queue = first_die * PLANES; queue < (last_die + 1) * PLANES; queue++) begin
      at = model.first_page_read_of(queue / PLANES, queue % PLANES, head_rows[queue / PLANES]);
      relaxed = model.request_with_line(line_of(queue / PLANES, queue % PLANES, relaxed_rows[queue], 4));
      check(at >= 0 && relaxed != null && relaxed.accepted < at,
            $sformatf("stale minimum: die %0d plane %0d read its overdue head at cycle %0d, before its relaxed group was queued",
                      queue / PLANES, queue % PLANES, at));
    end

    // Nothing relaxed is read before it is due, the top level of die 0 included
    while (cycle < due_cycle - DUE_EARLY) next_cycle();
    early = 0;
    for (int queue = first_die * PLANES; queue < (last_die + 1) * PLANES; queue++) begin
      at = model.first_page_read_of(queue / PLANES, queue % PLANES, relaxed_rows[queue]);
      if (at >= 0 && at < due_cycle - DUE_EARLY) begin
        early++;
        fail_check($sformatf("die %0d plane %0d: the relaxed group behind a read overdue head was read at cycle %0d, %0d cycles before it was due",
                             queue / PLANES, queue % PLANES, at, due_cycle - at));
      end else begin
        pass_check();
      end
    end
    for (plane = 0; plane < PLANES; plane++) begin
      at = model.first_page_read_of(0, plane, level_rows[STALE_LEVELS - 1]);
      check(at < 0 || at >= due_cycle - DUE_EARLY,
            $sformatf("die 0 plane %0d: the open top group was read at cycle %0d, %0d cycles before it was due",
                      plane, at, due_cycle - at));
    end
    $display("stale minimum, dies %0d to %0d: %0d of %0d relaxed groups waited for their due cycle %0d behind a read overdue head",
             first_die, last_die, (last_die - first_die + 1) * PLANES - early, (last_die - first_die + 1) * PLANES, due_cycle);
    drain(6000, "stale minimum");
  endtask

  // Die 0 drives the rebuild queue, so its own queues cannot be tested this way
  task automatic deadline_stale_minimum();
    logic [15:0] read_time;
    read_time = programmed.read_time;
    stale_minimum_round(1, NUM_DIES / 2 - 1);
    stale_minimum_round(NUM_DIES / 2, NUM_DIES - 1);
    ring_write(REG_READ_TIME, read_time);
    wait_ring_cycles(20);
  endtask

  // Completions held past 2048 ticks: the overdue group still issues
  // ahead of a group that is only due
  task automatic deadline_wrap();
    logic [31:0] row[3];
    longint first;
    longint second;
    foreach (row[index]) row[index] = random_row();
    u_host.ready_mode = READY_HELD;
    for (int column = 0; column < 160; column++) u_host.push(line_of(5, 0, row[0], column), 5);
    for (int waited = 0; waited < 4000 && model.transfers_outstanding() < TRANSFERS; waited++) next_cycle();
    check(model.transfers_outstanding() == TRANSFERS,
          $sformatf("%0d transfer ids in use with completions held back, %0d expected", model.transfers_outstanding(), TRANSFERS));
    u_host.push(line_of(5, 1, row[1], 7), 10);
    wait_cycles(ticks_to_cycles(10 + 2200 - 500));
    u_host.push(line_of(5, 2, row[2], 9), 540);
    wait_cycles(ticks_to_cycles(500));
    check(model.page_reads_of(5, 1, row[1]) == 0 && model.page_reads_of(5, 2, row[2]) == 0,
          "die 5 issued a read while its column reads waited for transfer ids");
    u_host.ready_mode = READY_ALWAYS;
    wait_page_read(5, 1, row[1], 4000, first);
    for (int waited = 0; waited < 4000 && model.page_reads_of(5, 2, row[2]) == 0; waited++) next_cycle();
    first = model.first_page_read_of(5, 1, row[1]);
    second = model.first_page_read_of(5, 2, row[2]);
    check(first >= 0 && second >= 0 && first < second,
          $sformatf("the group overdue for 2200 ticks was read at cycle %0d, the due group at %0d; overdue must go first",
                    first, second));
    wait_drained(6000, "deadline wrap");
  endtask

  // A deadline 2048 to 3071 ticks ahead is far in the future, and one
  // 3072 or more ahead is already late
  task automatic deadline_arrival();
    logic [31:0] row[4];
    longint at;
    foreach (row[index]) row[index] = random_row();
    u_host.push(line_of(6, 0, row[0], 1), 2500);
    u_host.push(line_of(7, 0, row[1], 1), 3040);
    u_host.push(line_of(9, 1, row[2], 3), -200);
    wait_page_read(9, 1, row[2], 300, at);
    check(at >= 0, "a request that arrived 200 ticks late was not read within 300 cycles");
    u_host.push(line_of(10, 2, row[3], 3), 3100);
    wait_page_read(10, 2, row[3], 300, at);
    check(at >= 0, "a request that arrived 996 ticks late was not read within 300 cycles");
    wait_cycles(1500);
    check(model.page_reads_of(6, 0, row[0]) == 0,
          "a request with a deadline 2500 ticks ahead was read as late or due");
    check(model.page_reads_of(7, 0, row[1]) == 0,
          "a request with a deadline 3040 ticks ahead was read as late or due");
    drain(3000, "arrival window");
  endtask

  // The critical request of a group (least slack, late counted as zero,
  // ties to the earliest accepted) has the first column read
  task automatic deadline_critical_first();
    logic [31:0] row;
    logic [31:0] blocker_row;
    longint at;
    model_request critical;
    int distances[3][3] = '{'{300, 90, 200}, '{-50, -80, -20}, '{100, -30, 80}};
    int expected_first[3] = '{1, 0, 1};
    for (int group = 0; group < 3; group++) begin
      row = random_row();

      // A read of plane 3 keeps the die busy while the members arrive
      blocker_row = random_row();
      u_host.push(line_of(12 + group, 3, blocker_row, 0), 5);
      wait_page_read(12 + group, 3, blocker_row, 1000, at);
      for (int member = 0; member < 3; member++) begin
        u_host.push(line_of(12 + group, group, row, 10 + member), distances[group][member]);
      end
      u_host.push(line_of(12 + group, group, row ^ 32'h1000, 0), 1500);
      for (int waited = 0; waited < 3000 && model.page_reads_of(12 + group, group, row) == 0; waited++) next_cycle();
      wait_cycles(int'(programmed.read_time) + 64);
      critical = model.request_with_line(line_of(12 + group, group, row, 10 + expected_first[group]));
      check(critical != null && critical.column_read && critical.column_rank == 0,
            $sformatf("group %0d: the critical request was not the first column read of its read", group));
    end
    drain(4000, "critical first");
  endtask

  // An urgent group behind a relaxed head pulls its die forward. The bound
  // is three reads of the die, each READ_TIME plus its lines plus the pick
  // allowance: the read in progress, the head's and the urgent group's own.
  task automatic deadline_urgent_behind_relaxed();
    logic [31:0] relaxed_row;
    logic [31:0] urgent_row;
    longint accepted_at;
    longint at;
    longint bound;
    int plane;
    int die;
    die = NUM_DIES - 1;
    ring_write(REG_ISSUE_MARGIN, 16'd256);
    wait_ring_cycles(20);
    traffic_on = 1'b1;
    fork
      begin
        traffic_running++;
        plane = 1;
        while (traffic_on) begin
          u_host.push(line_of(die, plane, random_row(), 0), 200);
          plane = (plane == 3) ? 1 : plane + 1;
          wait_cycles(60, BACKGROUND_SETTLE_NS);
        end
        traffic_running--;
      end
    join_none
    wait_cycles(300);
    relaxed_row = random_row();
    urgent_row = random_row();
    u_host.push(line_of(die, 0, relaxed_row, 0), 1500);
    u_host.push(line_of(die, 0, relaxed_row, 1), 1500);
    u_host.push(line_of(die, 0, urgent_row, 5), 30);
    for (int waited = 0; waited < 500 && model.request_with_line(line_of(die, 0, urgent_row, 5)) == null; waited++) begin
      next_cycle();
    end
    accepted_at = cycle;
    bound = 3 * (longint'(programmed.read_time) + 4 + PICK_ALLOWANCE);
    wait_page_read(die, 0, urgent_row, 3000, at);
    check(at >= 0 && at - accepted_at <= bound,
          $sformatf("the urgent group behind a relaxed head was read %0d cycles after it arrived, bound %0d",
                    (at < 0) ? -1 : at - accepted_at, bound));
    check(model.page_reads_of(die, 0, relaxed_row) == 1, "the relaxed head was not read before the urgent group");
    traffic_on = 1'b0;
    wait_traffic_stopped();
    drain(6000, "urgent behind relaxed");
  endtask

  task automatic run_deadline();
    settings_t settings;
    cycle_limit = 60000;
    settings = test_settings();
    settings.tick_divider = 16'd1;
    settings.issue_margin = 12'd64;
    start_block(settings);
    calibrate_time_base(0);
    deadline_queue_windows();
    deadline_stale_minimum();
    deadline_wrap();
    deadline_arrival();
    deadline_critical_first();
    deadline_urgent_behind_relaxed();
    final_checks();
  endtask

  // Resources

  task automatic wait_stuck(int cycles, int limit, string what);
    int stuck;
    int waited;
    stuck = 0;
    waited = 0;
    while (stuck < cycles && waited < limit) begin
      next_cycle();
      waited++;
      stuck = (req_valid && req_ready !== 1'b1) ? stuck + 1 : 0;
    end
    check(stuck >= cycles, $sformatf("%s: req_ready did not stay low", what));
  endtask

  // No group issues while exactly LOW_GROUPS groups are free, and one more
  // group makes them eligible
  task automatic resources_low_groups();
    logic [31:0] row;
    longint reads_before;
    longint start;
    ring_write(REG_LOW_ENTRIES, 16'd0);
    ring_write(REG_LOW_GROUPS, 16'd200);
    wait_ring_cycles(20);
    start = u_host.accepted;
    reads_before = model.reads_total;
    for (int group = 0; group < GROUPS - 200; group++) begin
      u_host.push(line_of(group % NUM_DIES, group / NUM_DIES, random_row(), 0), 1500);
    end
    wait_accepted(start + GROUPS - 200, 500, "low groups");
    wait_cycles(400);
    check(model.reads_total == reads_before, "a group issued while LOW_GROUPS groups were still free");
    u_host.push(line_of((GROUPS - 200) % NUM_DIES, (GROUPS - 200) / NUM_DIES, random_row(), 0), 1500);
    for (int waited = 0; waited < 300 && model.reads_total == reads_before; waited++) next_cycle();
    check(model.reads_total > reads_before, "no group issued once fewer than LOW_GROUPS groups were free");
    drain(4000, "low groups");
    ring_write(REG_LOW_GROUPS, 16'd0);
  endtask

  // The same for LOW_ENTRIES, then the MSHR file filled to its 512 entries.
  // The last die-plane is kept for the request that crosses the threshold.
  task automatic resources_entries();
    logic [31:0] rows[NUM_DIES * PLANES];
    longint reads_before;
    longint start;
    int die_plane;
    int spread;
    spread = NUM_DIES * PLANES - 1;
    foreach (rows[index]) rows[index] = random_row();
    ring_write(REG_LOW_ENTRIES, 16'd64);
    wait_ring_cycles(20);
    start = u_host.accepted;
    reads_before = model.reads_total;
    for (int entry = 0; entry < ENTRIES - 64; entry++) begin
      die_plane = entry % spread;
      u_host.push(line_of(die_plane % NUM_DIES, die_plane / NUM_DIES, rows[die_plane], entry / spread), 1500);
    end
    wait_accepted(start + ENTRIES - 64, 1000, "low entries");
    wait_cycles(400);
    check(model.reads_total == reads_before, "a group issued while LOW_ENTRIES entries were still free");
    u_host.push(line_of(spread % NUM_DIES, spread / NUM_DIES, rows[spread], 0), 1500);
    for (int waited = 0; waited < 300 && model.reads_total == reads_before; waited++) next_cycle();
    check(model.reads_total > reads_before, "no group issued once fewer than LOW_ENTRIES entries were free");
    wait_cycles(300);

    // Fill every entry with requests that join the open groups
    ring_write(REG_LOW_ENTRIES, 16'd0);
    wait_ring_cycles(20);
    for (int entry = 0; entry < 640; entry++) begin
      die_plane = entry % spread;
      u_host.push(line_of(die_plane % NUM_DIES, die_plane / NUM_DIES, rows[die_plane], 8 + entry / spread), 1500);
    end
    wait_stuck(300, 3000, "full MSHR file");
    check(model.unpicked_requests() <= ENTRIES && model.waiting_column_reads() >= ENTRIES,
          $sformatf("req_ready stayed low with %0d to %0d MSHR entries in use, %0d expected",
                    model.unpicked_requests(), model.waiting_column_reads(), ENTRIES));
    wait_ring_cycles(24);
    ring_expect(REG_FREE_ENTRIES, 16'd0, "full MSHR file");
    ring_write(REG_LOW_ENTRIES, 16'd32);
    drain(8000, "full MSHR file");
    ring_write(REG_LOW_ENTRIES, 16'd0);
  endtask

  // Every group in use while no command credit is left. Plane 3 takes the
  // credits first, and planes 0 to 2 then hold several groups each, on
  // successive rows.
  task automatic resources_groups();
    logic [31:0] base_row;
    int die_planes;
    die_planes = NUM_DIES * (PLANES - 1);
    base_row = random_row() & ~32'h3FF;
    u_channel.credit_hold = 1'b1;
    for (int die = 0; die < 16; die++) u_host.push(line_of(die, PLANES - 1, random_row(), 1), 10);
    for (int waited = 0; waited < 1000 && model.block_credits > 0; waited++) next_cycle();
    check(model.block_credits == 0, $sformatf("the block still holds %0d command credits", model.block_credits));
    for (int group = 0; group < 300; group++) begin
      u_host.push(line_of(group % NUM_DIES, (group / NUM_DIES) % (PLANES - 1), base_row + 32'(group / die_planes),
                          group % 256), 1500);
    end
    wait_stuck(300, 3000, "full group table");

    // Groups walked inside the block may wait for a credit there, so the
    // pins give only bounds on the groups in use
    check(model.unpicked_groups() <= GROUPS && model.groups_in_use() >= GROUPS,
          $sformatf("req_ready stayed low with %0d to %0d groups in use, %0d expected",
                    model.unpicked_groups(), model.groups_in_use(), GROUPS));
    wait_ring_cycles(24);
    ring_expect(REG_FREE_GROUPS, 16'd0, "full group table");
    u_channel.credit_hold = 1'b0;
    drain(8000, "full group table");
  endtask

  // Completions held for thousands of cycles, with 128 transfers in use and no more
  task automatic resources_transfers();
    longint column_reads;
    u_host.ready_mode = READY_HELD;
    for (int request = 0; request < 200; request++) begin
      u_host.push(line_of(request % NUM_DIES, (request / NUM_DIES) % PLANES, random_row(), request), 10);
    end
    for (int waited = 0; waited < 4000 && model.transfers_outstanding() < TRANSFERS; waited++) next_cycle();
    check(model.transfers_outstanding() == TRANSFERS,
          $sformatf("%0d transfer ids in use with completions held back, %0d expected", model.transfers_outstanding(), TRANSFERS));
    column_reads = model.column_reads_total;
    wait_cycles(3000);
    check(model.column_reads_total == column_reads, "a column read left while every transfer id was in use");
    check(model.arrivals.size() == 2 * TRANSFERS,
          $sformatf("%0d beats held in the return path, %0d expected", model.arrivals.size(), 2 * TRANSFERS));
    u_host.ready_mode = READY_RANDOM;
    u_host.ready_per_thousand = 400;
    wait_drained(8000, "held completions");
    u_host.ready_mode = READY_ALWAYS;
  endtask

  // The free pool hands out the lowest free id, so with every completion held
  // after a core reset, ids 0 to 20 go to the first 21 column reads. Id 21
  // then waits at the head of the pool while the column queue is empty, and
  // must carry the tag of the request that takes it.
  task automatic resources_waiting_id();
    longint first;
    int transfer;
    pulse_core_reset(min_reset_cycles);
    wait_ready(config_after_reset_cycles, "waiting transfer id");
    first = model.column_reads_total;
    u_host.ready_mode = READY_HELD;
    for (int request = 0; request < 21; request++) begin
      u_host.push(line_of(request, request % PLANES, random_row(), 3 * request), 10);
    end
    for (int waited = 0; waited < 3000 && model.column_reads_total < first + 21; waited++) next_cycle();
    check(model.column_reads_total == first + 21,
          $sformatf("%0d of 21 column reads sent with completions held", model.column_reads_total - first));
    wait_cycles(300);
    u_host.push(line_of(21, 2, random_row(), 77), 10);
    transfer = -1;
    for (int waited = 0; waited < 2000 && model.column_reads_total < first + 22; waited++) begin
      next_cycle();
      if (cmd_valid === 1'b1 && cmd_data[63:60] == OPCODE_COLUMN_READ) transfer = int'(cmd_data[46:40]);
    end
    check(transfer == 21, $sformatf("the 22nd column read after the reset took transfer id %0d, 21 expected", transfer));
    wait_cycles(300);
    u_host.ready_mode = READY_RANDOM;
    u_host.ready_per_thousand = 300;
    wait_drained(4000, "waiting transfer id");
    u_host.ready_mode = READY_ALWAYS;
  endtask

  // Two and three requests for one line: own completions and tags
  task automatic resources_same_line();
    logic [39:0] line;
    for (int pair = 0; pair < 8; pair++) begin
      line = line_of(pair * 3, pair % PLANES, random_row(), pair * 17);
      for (int copy = 0; copy < 2 + pair % 2; copy++) u_host.push(line, 10 + 40 * copy);
      u_host.push(line_of(pair * 3 + 1, 0, random_row(), 0), 10);
    end
    wait_drained(4000, "same line");
  endtask

  // Among eligible dies the least ranking slack issues first. In each trial
  // the block first spends its command credits, so that one read waits for
  // a credit and the next pick waits behind it. The two trial dies queue
  // their groups meanwhile and are ranked when credits return. The dies'
  // candidates are refreshed every NUM_DIES cycles, which is far less than a
  // tick at this TICK_DIVIDER, so a spread of two ticks stands.
  localparam int ORDER_DIES[4] = '{3, 6, 7, 9};

  function automatic bit order_die(int die);
    foreach (ORDER_DIES[index]) if (ORDER_DIES[index] == die) return 1'b1;
    return 1'b0;
  endfunction

  int spare_die = 0;

  task automatic die_order_trial(int first_die, int first_plane, int second_die, int second_plane, int spread,
                                 int fillers);
    logic [39:0] first_line;
    logic [39:0] second_line;
    model_request first_request;
    model_request second_request;
    int base;
    longint first_at;
    longint second_at;
    longint released;
    string what;
    what = $sformatf("die %0d plane %0d against die %0d plane %0d, %0d ticks later", first_die, first_plane,
                     second_die, second_plane, spread);

    // Spend every command credit, then fill the picker's read stage
    u_channel.credit_hold = 1'b1;
    for (int step = 0; step < 2 * NUM_DIES && model.block_credits > 0; step++) begin
      while (order_die(spare_die)) spare_die = (spare_die + 1) % NUM_DIES;
      u_host.push(line_of(spare_die, PLANES - 1, random_row(), 2), 10);
      spare_die = (spare_die + 1) % NUM_DIES;
      wait_cycles(20);
    end
    for (int waited = 0; waited < 1000 && model.block_credits > 0; waited++) next_cycle();
    check(model.block_credits == 0, $sformatf("die order: the block still holds %0d command credits", model.block_credits));

    // A credit pulse may still be on its way, so three reads wait
    for (int read = 0; read < 3; read++) begin
      while (order_die(spare_die)) spare_die = (spare_die + 1) % NUM_DIES;
      u_host.push(line_of(spare_die, PLANES - 1, random_row(), 2), 10);
      spare_die = (spare_die + 1) % NUM_DIES;
    end
    wait_cycles(100);

    base = (now_ticks() + 160) & ~7;
    first_line = line_of(first_die, first_plane, random_row(), 5);
    second_line = line_of(second_die, second_plane, random_row(), 6);
    u_host.push_deadline(first_line, 12'(base));
    u_host.push_deadline(second_line, 12'(base + spread));
    for (int waited = 0; waited < 200 && model.request_with_line(second_line) == null; waited++) next_cycle();
    wait_cycles(2 * NUM_DIES + 16);
    released = cycle;
    u_channel.credit_hold = 1'b0;

    for (int waited = 0; waited < 2000 && model.outstanding() > fillers; waited++) next_cycle();
    check(model.outstanding() == fillers, $sformatf("die order, %s: %0d requests still outstanding", what,
                                                    model.outstanding() - fillers));
    first_request = model.request_with_line(first_line);
    second_request = model.request_with_line(second_line);
    first_at = (first_request == null) ? -1 : first_request.picked;
    second_at = (second_request == null) ? -1 : second_request.picked;
    check(first_at < 0 || second_at < 0 || (first_at > released && second_at > released),
          $sformatf("die order, %s: a trial die was read before command credits returned", what));
    check(first_at >= 0 && second_at >= 0 && first_at < second_at,
          $sformatf("die order, %s: the page reads left at cycles %0d and %0d, the earlier deadline must go first",
                    what, first_at, second_at));
  endtask

  task automatic resources_die_order();
    logic [11:0] margin;
    int fillers;
    margin = programmed.issue_margin;
    ring_write(REG_ISSUE_MARGIN, 16'd1024);
    wait_ring_cycles(20);

    // Groups that are not due on most other die-planes
    fillers = 0;
    for (int die = 0; die < NUM_DIES; die++) begin
      if (order_die(die)) continue;
      for (int plane = 0; plane < PLANES - 1; plane++) begin
        u_host.push(line_of(die, plane, random_row(), 1), 1800);
        fillers++;
      end
    end
    wait_drained_offers(1000, "die order fillers");

    die_order_trial(6, 2, 7, 1, 2, fillers);
    die_order_trial(9, 3, 3, 1, 240, fillers);
    die_order_trial(6, 2, 9, 1, 2, fillers);
    ring_write(REG_ISSUE_MARGIN, 16'(margin));
    drain(4000, "die order");
  endtask

  task automatic run_resources();
    cycle_limit = 60000;
    u_channel.credit_pool = 16;
    start_block(test_settings());
    resources_low_groups();
    resources_entries();
    resources_groups();
    resources_transfers();
    resources_same_line();
    resources_die_order();
    ring_write(REG_LOW_ENTRIES, 16'd32);
    ring_write(REG_LOW_GROUPS, 16'd16);
    resources_waiting_id();
    final_checks();
  endtask

  // Errors

  // CEX-M1: an error completion becomes ready while a line is half out.
  // Beat 1 of each line comes a dozen cycles after beat 0, and the
  // out-of-range request is accepted at every cycle from before the line's
  // beat 0 reaches the data pins to after its beat 1. The model fails a
  // completion that separates the two beats of a line, and the sweep must
  // see the error completion wait behind the line at least once.
  task automatic errors_cex_m1();
    logic [31:0] limit;
    logic [39:0] line;
    logic [39:0] bad_line;
    model_request data_request;
    model_request error_request;
    int ahead;
    int behind;
    int held;
    limit = programmed.row_limit;
    ahead = 0;
    behind = 0;
    held = 0;
    u_channel.beat_one_gap = 12;
    for (int offset = -6; offset <= 16; offset++) begin
      line = line_of(3, offset & 3, random.next() % limit, 40 + offset);
      bad_line = line_of(7, 1, limit + 32'(offset + 6), 90 + offset);
      u_channel.hold_data = 1'b1;
      u_host.push(line, 5);
      for (int waited = 0; waited < 1000 && !u_channel.column_ready(); waited++) next_cycle();

      // The channel drives beat 0 at the next edge, so the data pins
      // sample it one cycle later
      if (offset < 0) begin
        u_host.push(bad_line, 20);
        wait_cycles(-offset);
        u_channel.hold_data = 1'b0;
      end else begin
        u_channel.hold_data = 1'b0;
        wait_cycles(offset);
        u_host.push(bad_line, 20);
      end
      wait_drained(1000, "CEX-M1");
      data_request = model.request_with_line(line);
      error_request = model.request_with_line(bad_line);
      if (data_request == null || error_request == null) begin
        fail_check("CEX-M1: a request of the sweep was not taken");
        continue;
      end
      if (error_request.completed_at < data_request.first_beat_at) ahead++;
      if (error_request.first_beat_at > data_request.completed_at) behind++;
      if (error_request.first_beat_at == data_request.completed_at + 1 &&
          error_request.accepted < data_request.completed_at - 12) held++;
    end
    u_channel.beat_one_gap = 0;
    check(ahead > 0 && behind > 0 && held > 0,
          $sformatf("CEX-M1: of the error completions %0d came ahead of the line, %0d behind it and %0d waited for its beat 1",
                    ahead, behind, held));
    note_case("CEX-M1");
  endtask

  // CEX-M3: as many stray beats as there are data credits, then ordinary
  // traffic. Each stray returns its credit, or the channel stops for good.
  task automatic errors_cex_m3();
    int injected;
    longint strays_before;
    wait_drained(4000, "CEX-M3");
    wait_cycles(20);
    strays_before = u_channel.strays_sent;
    injected = 0;
    for (int id = 0; id < TRANSFERS && injected < DATA_CREDITS; id++) begin
      if (model.transfer_idle(id, 16)) begin
        u_channel.inject_stray(id, 1'(injected % 2));
        injected++;
      end
    end
    for (int waited = 0; waited < 200 && u_channel.strays_sent < strays_before + injected; waited++) next_cycle();
    wait_cycles(20);
    check(injected == DATA_CREDITS && u_channel.strays_sent == strays_before + injected,
          $sformatf("CEX-M3: %0d of %0d stray beats sent", u_channel.strays_sent - strays_before, DATA_CREDITS));
    check(u_channel.credits_held() == DATA_CREDITS,
          $sformatf("CEX-M3: the channel holds %0d of %0d data credits after the stray beats",
                    u_channel.credits_held(), DATA_CREDITS));
    offer_streams(40, 8, 1, 4, 20, 200, 300);
    wait_drained(4000, "CEX-M3 traffic");
    note_case("CEX-M3");
  endtask

  // Error completions against a data backlog. The interface lets an error
  // completion start at most 16 cycles after its acceptance.
  localparam int ERROR_START_CYCLES = 16;
  localparam int BACKLOG_LINES = 96;
  localparam int ERROR_BURST = 16;

  // Four lines on each page, so the buffer fills from page reads on every
  // die while cpl_ready is held low. Every group issues at once with the
  // low-entries threshold at 512. Lines beyond the backlog wait for transfer
  // ids and keep data arriving while the backlog drains.
  task automatic build_backlog(int lines, string what, output int first_number);
    logic [9:0] low_entries;
    logic [31:0] row;
    int waited;
    wait_drained(4000, what);
    first_number = model.next_request;
    low_entries = programmed.low_entries;
    u_host.ready_mode = READY_HELD;
    ring_write(REG_LOW_ENTRIES, 16'd512);
    for (int index = 0; index < lines; index++) begin
      if (index % 4 == 0) row = random_row();
      u_host.push(line_of((index / 4) % NUM_DIES, (index / 4) % PLANES, row, 16 + index % 4), 20);
    end

    waited = 0;
    while (model.arrivals.size() < 2 * BACKLOG_LINES && waited < 4000 &&
           (!u_host.idle() || model.waiting_column_reads() > 0 || u_channel.columns_waiting() > 0)) begin
      next_cycle();
      waited++;
    end
    wait_cycles(20);
    ring_write(REG_LOW_ENTRIES, 16'(low_entries));
    check(model.arrivals.size() >= 2 * BACKLOG_LINES,
          $sformatf("%s: %0d beats in the block with cpl_ready held low, at least %0d expected", what,
                    model.arrivals.size(), 2 * BACKLOG_LINES));
  endtask

  // One out-of-range request accepted while the backlog drains
  task automatic errors_start_bound();
    model_request request;
    int first_number;
    int number;
    int backlog;
    int waiting;
    longint start;
    build_backlog(BACKLOG_LINES, "error start", first_number);
    u_host.ready_mode = READY_ALWAYS;
    wait_cycles(20);

    number = model.next_request;
    u_host.push(line_of(9, 2, programmed.row_limit + 32'd77, 33), 20);
    for (int waited = 0; waited < 100 && !model.history.exists(number); waited++) next_cycle();
    if (!model.history.exists(number)) begin
      fail_check("error start: the out-of-range request was not accepted within 100 cycles");
      return;
    end
    request = model.history[number];
    backlog = model.arrivals.size() / 2;
    for (int waited = 0; waited < 1000 && request.first_beat_at < 0; waited++) next_cycle();
    waiting = model.arrivals.size() / 2;
    start = request.first_beat_at - request.accepted;

    check(request.range_state == 1, "error start: the request was not taken as out of range");
    check(request.first_beat_at >= 0 && start <= ERROR_START_CYCLES,
          $sformatf("error start: tag 0x%03x accepted at cycle %0d with %0d lines waiting, completion started %0d cycles later, at most %0d allowed",
                    request.tag, request.accepted, backlog, start, ERROR_START_CYCLES));
    check(waiting > 0, "error start: the backlog drained before the error completion started");
    wait_drained(2000, "error start");
    order_findings = $sformatf("error start %0d cycles after acceptance with %0d lines waiting", start, backlog);
  endtask

  // Out-of-range requests back to back while the backlog drains, then the
  // line order at the completion pins. The choice between lines is made a
  // few registers before the pins, so both checks leave a margin of the
  // 16-cycle start bound. A data line counts as waiting behind an error
  // completion only if its beat 0 reached the data pins 16 cycles before
  // the error line before it started at the completion pins. An error
  // completion counts as waiting from 16 cycles after the later of its
  // acceptance and the end of the error completion before it, and two data
  // lines only break the rule if the first of them started after that.
  task automatic errors_alternation();
    model_request order[$];
    model_request request;
    longint next_data_arrival[$];
    longint waiting_from;
    longint previous_error_end;
    int first_number;
    int errors;
    int separated;
    int adjacent_errors;
    int adjacent_data;
    int last_error;
    string first_adjacent_errors;
    string first_adjacent_data;
    build_backlog(2 * BACKLOG_LINES, "error alternation", first_number);
    u_host.ready_mode = READY_ALWAYS;
    wait_cycles(20);

    for (int index = 0; index < ERROR_BURST; index++) begin
      u_host.push(line_of(index % NUM_DIES, index % PLANES, programmed.row_limit + 32'(200 + index), 60 + index), 20);
    end
    wait_drained(4000, "error alternation");

    // Lines in the order they left
    for (int number = first_number; number < model.next_request; number++) begin
      if (model.history.exists(number) && model.history[number].first_beat_at >= 0) order.push_back(model.history[number]);
    end
    order.sort(entry) with (entry.first_beat_at);
    next_data_arrival = {};
    for (int index = 0; index < order.size(); index++) next_data_arrival.push_back(-1);
    for (int index = order.size() - 2; index >= 0; index--) begin
      if (order[index + 1].range_state != 1) begin
        next_data_arrival[index] = order[index + 1].data_arrived_at;
      end else begin
        next_data_arrival[index] = next_data_arrival[index + 1];
      end
    end

    // Two error completions in a row with a data line waiting
    errors = 0;
    separated = 0;
    adjacent_errors = 0;
    last_error = -1;
    for (int index = 0; index < order.size(); index++) begin
      if (order[index].range_state != 1) continue;
      errors++;
      if (last_error >= 0 && last_error < index - 1) separated++;
      if (last_error == index - 1 && next_data_arrival[index] >= 0 &&
          next_data_arrival[index] <= order[last_error].first_beat_at - ERROR_START_CYCLES) begin
        adjacent_errors++;
        if (adjacent_errors == 1) begin
          first_adjacent_errors = $sformatf("tags 0x%03x and 0x%03x left at cycles %0d and %0d while a data line waited from cycle %0d",
                                            order[last_error].tag, order[index].tag, order[last_error].first_beat_at,
                                            order[index].first_beat_at, next_data_arrival[index]);
        end
      end
      last_error = index;
    end

    // Two data lines in a row with an error completion waiting
    adjacent_data = 0;
    previous_error_end = -1;
    for (int index = 0; index + 1 < order.size(); index++) begin
      if (order[index].range_state == 1) begin
        previous_error_end = order[index].completed_at;
        continue;
      end
      if (order[index + 1].range_state == 1) continue;
      request = null;
      for (int later = index + 2; later < order.size() && request == null; later++) begin
        if (order[later].range_state == 1) request = order[later];
      end
      if (request == null) continue;
      waiting_from = ((request.accepted > previous_error_end) ? request.accepted : previous_error_end) + ERROR_START_CYCLES;
      if (order[index].first_beat_at >= waiting_from) begin
        adjacent_data++;
        if (adjacent_data == 1) begin
          first_adjacent_data = $sformatf("tags 0x%03x and 0x%03x left at cycles %0d and %0d while tag 0x%03x waited from cycle %0d",
                                          order[index].tag, order[index + 1].tag, order[index].first_beat_at,
                                          order[index + 1].first_beat_at, request.tag, waiting_from);
        end
      end
    end

    check(adjacent_errors == 0,
          $sformatf("error alternation: %0d pairs of error completions back to back with a data line waiting, first %s",
                    adjacent_errors, first_adjacent_errors));
    check(adjacent_data == 0,
          $sformatf("error alternation: %0d pairs of data lines back to back with an error completion waiting, first %s",
                    adjacent_data, first_adjacent_data));
    check(errors == ERROR_BURST, $sformatf("error alternation: %0d of %0d error completions seen", errors, ERROR_BURST));
    check(last_error >= 0 && next_data_arrival[last_error] >= 0 &&
          next_data_arrival[last_error] <= order[last_error].first_beat_at - ERROR_START_CYCLES,
          "error alternation: the backlog drained before the last error completion, so the order was not tested");
    order_findings = $sformatf("%s, %0d burst errors with %0d data gaps, %0d adjacent errors and %0d adjacent data lines against the order rule",
                               order_findings, errors, separated, adjacent_errors, adjacent_data);
  endtask

  task automatic run_errors();
    settings_t settings;
    logic [31:0] limit;
    logic [31:0] row;
    int injected;
    int id;
    int die;
    int plane;
    int column;
    cycle_limit = 40000;
    settings = test_settings();
    settings.row_limit = 32'h0010_0000;
    start_block(settings);
    u_channel.error_per_thousand = 50;
    u_host.ready_mode = READY_RANDOM;
    u_host.ready_per_thousand = 700;
    limit = programmed.row_limit;
    for (int batch = 0; batch < 6; batch++) begin
      // Both edges of the row limit, and every die number that the die
      // field can carry beyond the last die
      if (batch == 0) begin
        u_host.push(line_of(1, 1, limit - 1, 1), 20);
        u_host.push(line_of(2, 2, limit, 2), 20);
        for (int die = NUM_DIES; die < (1 << DIE_BITS); die++) u_host.push(line_of(die, die % PLANES, 32'd5, die), 20);
      end
      for (int request = 0; request < 40; request++) begin
        if (random.chance(200)) begin
          row = limit + (random.next() % ((32'd1 << ROW_BITS) - limit));
        end else begin
          row = random.next() % limit;
        end
        if (random.chance(100) && NUM_DIES < (1 << DIE_BITS)) begin
          die = random.between(NUM_DIES, (1 << DIE_BITS) - 1);
        end else begin
          die = random.below(NUM_DIES);
        end
        plane = random.below(PLANES);
        column = random.below(256);
        u_host.push(line_of(die, plane, row, column), random.between(20, 200));
      end

      // With every column read sent and no request waiting, an idle
      // transfer id can only be a stray
      for (int waited = 0; waited < 4000 && (!u_host.idle() || model.waiting_column_reads() > 0); waited++) next_cycle();
      check(u_host.idle() && model.waiting_column_reads() == 0, "errors: column reads still due after 4000 cycles");
      injected = 0;
      id = random.below(TRANSFERS);
      for (int step = 0; step < TRANSFERS && injected < 3; step++) begin
        id = (id + 1) % TRANSFERS;
        if (model.transfer_idle(id, 16)) begin
          if (injected == 1) begin
            u_channel.inject_stray(id, 1'b1);
          end else begin
            u_channel.inject_stray(id, 1'b0);
            if (injected == 2) u_channel.inject_stray(id, 1'b1);
          end
          injected++;
        end
      end
      wait_drained(6000, "errors batch");
    end

    u_host.ready_mode = READY_ALWAYS;
    u_channel.error_per_thousand = 0;
    errors_cex_m1();
    errors_cex_m3();
    errors_start_bound();
    errors_alternation();
    u_host.ready_mode = READY_RANDOM;
    u_channel.error_per_thousand = 50;

    // A limit that needs both halves of ROW_LIMIT
    ring_write(REG_ROW_LIMIT_HIGH, 16'h0001);
    ring_write(REG_ROW_LIMIT_LOW, 16'h2345);
    wait_ring_cycles(20);
    u_host.push(line_of(4, 0, 32'h0001_2344, 7), 20);
    u_host.push(line_of(5, 1, 32'h0001_2345, 8), 20);
    u_host.push(line_of(6, 2, 32'h0001_FFFF, 9), 20);
    u_host.push(line_of(7, 3, 32'h0000_FFFF, 10), 20);
    wait_drained(4000, "two-half row limit");
    u_host.ready_mode = READY_ALWAYS;
    u_channel.error_per_thousand = 0;
    wait_cycles(100);
    check(u_channel.strays_sent > 0, "errors: no stray beat was sent");
    check(u_channel.errors_sent > 0, "errors: no data_error beat was sent");
    final_checks();
  endtask

  // Register ring

  localparam logic [7:0] MISSING_REGISTERS[9] = '{8'h01, 8'h02, 8'h03, 8'h0E, 8'h0F, 8'h16, 8'h20, 8'h80, 8'hFF};

  function automatic logic [15:0] register_mask(logic [7:0] address);
    case (address)
      REG_ISSUE_MARGIN: return 16'h0FFF;
      REG_ADDRESS_MAP: return 16'h000F;
      REG_LOW_ENTRIES: return 16'h03FF;
      REG_LOW_GROUPS: return 16'h01FF;
      default: return 16'hFFFF;
    endcase
  endfunction

  task automatic ring_reset_values();
    check_settings(RESET_SETTINGS, "reset value");
    ring_expect(REG_ID, BLOCK_ID, "reset value");
    wait_ring_cycles(24);
    ring_expect(REG_STATUS, 16'h0001, "reset value");
    ring_expect(REG_FREE_ENTRIES, 16'd512, "reset value");
    ring_expect(REG_FREE_GROUPS, 16'd256, "reset value");
    ring_expect(REG_MBIST_FAIL, 16'h0000, "reset value");
    ring_expect(REG_STRAY_BEATS, 16'h0000, "reset value");
    ring_expect(REG_RANGE_ERRORS, 16'h0000, "reset value");
    foreach (MISSING_REGISTERS[index]) ring_expect(MISSING_REGISTERS[index], 16'h0000, "missing register");
  endtask

  task automatic ring_patterns(settings_t settings);
    logic [7:0] address;
    foreach (SETTING_REGISTERS[index]) begin
      address = SETTING_REGISTERS[index];
      ring_write(address, 16'hFFFF);
      ring_expect(address, register_mask(address), "all ones written");
      ring_write(address, 16'hA5A5);
      ring_expect(address, 16'hA5A5 & register_mask(address), "0xA5A5 written");
      ring_write(address, register_of(settings, address));
    end
    check_settings(settings, "restored");
  endtask

  task automatic ring_read_only();
    logic [15:0] reply;
    bit lost;
    logic [7:0] read_only[7] = '{REG_ID, REG_STATUS, REG_FREE_ENTRIES, REG_FREE_GROUPS, REG_MBIST_FAIL,
                                 REG_STRAY_BEATS, REG_RANGE_ERRORS};
    foreach (read_only[index]) ring_write(read_only[index], 16'h1234);
    foreach (MISSING_REGISTERS[index]) ring_write(MISSING_REGISTERS[index], 16'h5678);
    wait_ring_cycles(24);
    ring_expect(REG_ID, BLOCK_ID, "read-only after a write");
    ring_expect(REG_STATUS, 16'h0001, "read-only after a write");
    ring_expect(REG_FREE_ENTRIES, 16'd512, "read-only after a write");
    ring_expect(REG_FREE_GROUPS, 16'd256, "read-only after a write");
    ring_expect(REG_MBIST_FAIL, 16'h0000, "read-only after a write");
    ring_expect(REG_STRAY_BEATS, 16'h0000, "read-only after a write");
    ring_expect(REG_RANGE_ERRORS, 16'h0000, "read-only after a write");
    foreach (MISSING_REGISTERS[index]) ring_expect(MISSING_REGISTERS[index], 16'h0000, "missing register after a write");
  endtask

  // Frames for other nodes leave with the hop count less one, and replies pass unchanged
  task automatic ring_hops();
    logic [15:0] reply;
    bit lost;
    logic [15:0] margin;
    margin = 16'(programmed.issue_margin);
    u_ring.transact(RING_WRITE, 6'd1, REG_ISSUE_MARGIN, 16'h0123, reply, lost);
    check(!lost, "hop frame lost");
    u_ring.transact(RING_WRITE, 6'd63, REG_READ_TIME, 16'h0007, reply, lost);
    check(!lost, "hop frame lost");
    u_ring.transact(RING_READ, 6'd5, REG_ID, 16'hBEEF, reply, lost);
    check(!lost, "hop frame lost");
    u_ring.transact(RING_WRITE_ACK, 6'd0, REG_ISSUE_MARGIN, 16'h0456, reply, lost);
    check(!lost, "acknowledge frame lost");
    u_ring.transact(RING_READ_DATA, 6'd9, REG_TICK_DIVIDER, 16'h0789, reply, lost);
    check(!lost, "read data frame lost");
    ring_expect(REG_ISSUE_MARGIN, margin, "after frames for other nodes");
    ring_expect(REG_READ_TIME, programmed.read_time, "after frames for other nodes");
  endtask

  task automatic ring_during_traffic();
    logic [15:0] value;
    longint stop;
    fork
      background_traffic(20, 200, 300);
    join_none
    stop = cycle + 4000;
    while (cycle < stop) begin
      foreach (SETTING_REGISTERS[index]) begin
        ring_expect(SETTING_REGISTERS[index], register_of(programmed, SETTING_REGISTERS[index]), "during traffic");
      end
      ring_expect(REG_ID, BLOCK_ID, "during traffic");
      ring_read(REG_STATUS, value);
      check(value == 16'h0001, $sformatf("STATUS reads 0x%04x during traffic", value));
      ring_read(REG_FREE_ENTRIES, value);
      check(value <= 16'd512, $sformatf("FREE_ENTRIES reads %0d during traffic", value));
      ring_read(REG_FREE_GROUPS, value);
      check(value <= 16'd256, $sformatf("FREE_GROUPS reads %0d during traffic", value));
      if (cycle > stop - 3000 && programmed.read_time == 16'd64) ring_write(REG_READ_TIME, 16'd300);
      if (cycle > stop - 1500 && programmed.read_time == 16'd300) ring_write(REG_READ_TIME, 16'd64);
    end
    traffic_on = 1'b0;
    wait_traffic_stopped();
    wait_drained(6000, "ring during traffic");
  endtask

  // A larger ISSUE_MARGIN makes waiting groups due
  task automatic ring_issue_margin();
    logic [31:0] rows[8];
    longint reads_before;
    foreach (rows[index]) rows[index] = random_row();
    reads_before = model.reads_total;
    foreach (rows[index]) u_host.push(line_of(index, index % PLANES, rows[index], 3), 500);
    wait_cycles(600);
    check(model.reads_total == reads_before, "a group 500 ticks from its deadline issued with ISSUE_MARGIN 256");
    ring_write(REG_ISSUE_MARGIN, 16'd1024);
    for (int waited = 0; waited < config_effect_cycles + 300 && model.reads_total < reads_before + 8; waited++) begin
      next_cycle();
    end
    check(model.reads_total == reads_before + 8,
          $sformatf("%0d of 8 groups issued after ISSUE_MARGIN rose to 1024", model.reads_total - reads_before));
    wait_drained(3000, "issue margin");
    ring_write(REG_ISSUE_MARGIN, 16'd256);
  endtask

  task automatic run_ring();
    cycle_limit = 60000;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_start = 1'b0;
    programmed = RESET_SETTINGS;
    model.set_settings(RESET_SETTINGS);
    wait_ring_cycles(6);
    ring_rst_n = 1'b1;
    wait_ring_cycles(2);
    #(0.4);
    rst_n = 1'b1;
    wait_ready(config_after_reset_cycles, "first reset");
    ring_reset_values();
    ring_patterns(test_settings());
    ring_read_only();
    ring_hops();
    ring_during_traffic();
    ring_issue_margin();
    final_checks();
  endtask

  // Resets

  function automatic settings_t unusual_settings();
    settings_t settings;
    settings.tick_divider = 16'd39;
    settings.read_time = 16'd48;
    settings.issue_margin = 12'd300;
    settings.address_map = 4'd5;
    settings.row_limit = 32'h0100_0000;
    settings.plane_mask = 32'hFFFF_FFF0;
    settings.low_entries = 10'd40;
    settings.low_groups = 9'd20;
    return settings;
  endfunction

  typedef enum int {
    AT_REQUEST_TRANSFER,
    AT_REQUEST_WAITING,
    AT_COMPLETION_WAITING,
    AT_COMPLETION_BEATS,
    AT_PAGE_WORDS,
    AT_COMMAND_CREDIT,
    AT_DATA_BEATS,
    AT_DATA_CREDIT,
    AT_ANY_CYCLE
  } reset_point_t;

  function automatic bit reset_point_reached(reset_point_t point);
    case (point)
      AT_REQUEST_TRANSFER: return req_valid && req_ready === 1'b1;
      AT_REQUEST_WAITING: return req_valid && req_ready === 1'b0;
      AT_COMPLETION_WAITING: return cpl_valid === 1'b1 && !cpl_ready;
      AT_COMPLETION_BEATS: return cpl_valid === 1'b1 && cpl_ready && cpl_beat === 1'b0;
      AT_PAGE_WORDS: return cmd_valid === 1'b1 && cmd_data[63:60] == OPCODE_PAGE_READ && !cmd_data[48];
      AT_COMMAND_CREDIT: return cmd_credit;
      AT_DATA_BEATS: return data_valid && !data_beat;
      AT_DATA_CREDIT: return data_credit === 1'b1;
      default: return random.chance(5);
    endcase
  endfunction

  // Asserts rst_n between edges and holds it for the given cycles
  task automatic pulse_core_reset(int length);
    #(0.1 + real'(random.below(100)) / 100.0);
    rst_n = 1'b0;
    wait_cycles(length);
    #(0.1 + real'(random.below(100)) / 100.0);
    rst_n = 1'b1;
    model.set_settings(programmed);
  endtask

  // The first request that req_ready allows is taken in that cycle
  task automatic check_first_access(string what);
    longint ready_at;
    wait_ready(config_after_reset_cycles, what);

    // req_ready has just risen, so the next edge is its first cycle
    ready_at = cycle;
    next_cycle();
    check(u_host.last_accept_cycle == ready_at,
          $sformatf("%s: the request held across the reset was not taken in the first cycle of req_ready", what));
    wait_cycles(16);
    check(u_channel.credits_since_reset == DATA_CREDITS,
          $sformatf("%s: %0d data credits granted after the reset, %0d expected", what,
                    u_channel.credits_since_reset, DATA_CREDITS));
  endtask

  task automatic run_reset_core();
    reset_point_t point;
    int reached;
    int die;
    int plane;
    cycle_limit = 60000;
    start_block(unusual_settings());
    u_host.ready_mode = READY_RANDOM;
    u_host.ready_per_thousand = 500;
    for (int trial = 0; trial < 9; trial++) begin
      point = reset_point_t'(trial);
      fork
        background_traffic(20, 250, 800);
      join_none
      wait_cycles(200 + random.below(300));
      reached = 0;
      for (int waited = 0; waited < 4000 && !reached; waited++) begin
        next_cycle();
        reached = reset_point_reached(point);
      end
      check(reached, $sformatf("reset point %s never came", point.name()));
      traffic_on = 1'b0;
      fork
        background_ring_reads(1'b0);
      join_none
      pulse_core_reset((trial % 2 == 0) ? min_reset_cycles : min_reset_cycles + random.below(40));
      if (!req_valid && u_host.queue.size() == 0) begin
        die = random.below(NUM_DIES);
        plane = random.below(PLANES);
        u_host.push(line_of(die, plane, random_row(), 5), 100);
      end
      check_first_access($sformatf("core reset at %s", point.name()));
      ring_traffic_on = 1'b0;
      wait_ring_traffic_stopped();
      wait_traffic_stopped();
      fork
        background_traffic(20, 250, 800);
      join_none
      wait_cycles(300);
      traffic_on = 1'b0;
      wait_traffic_stopped();
      wait_drained(6000, "after core reset");
    end
    u_host.ready_mode = READY_ALWAYS;
    final_checks();
  endtask

  task automatic run_reset_ring();
    logic [15:0] reply;
    bit lost;
    longint accepted_before;
    cycle_limit = 40000;
    start_block(unusual_settings());
    u_host.ready_mode = READY_RANDOM;
    u_host.ready_per_thousand = 600;
    fork
      background_traffic(20, 250, 800);
    join_none
    for (int trial = 0; trial < 4; trial++) begin
      fork
        background_ring_reads(1'b1);
      join_none
      wait_cycles(300 + random.below(500));
      next_ring_cycle();
      #(0.5 + real'(random.below(800)) / 100.0);
      ring_traffic_on = 1'b0;
      ring_rst_n = 1'b0;
      accepted_before = u_host.accepted;
      wait_ring_cycles((trial % 2 == 0) ? 4 : 4 + random.below(6));
      #(0.5 + real'(random.below(800)) / 100.0);
      check(u_host.accepted > accepted_before, "no request was accepted while the ring alone was in reset");
      wait_ring_traffic_stopped();
      ring_rst_n = 1'b1;

      // The node leaves its reset two ring edges after the pin rises, and the
      // first frame's header is driven after the second so that the third
      // edge samples it. It reads the value in use or writes a new one.
      next_ring_cycle();
      next_ring_cycle();
      if (trial % 2 == 0) begin
        u_ring.transact(RING_READ, 6'd0, REG_ADDRESS_MAP, 16'h0000, reply, lost, 1'b1);
        check(!lost && reply == 16'(programmed.address_map),
              $sformatf("first ring read after the ring reset returned ADDRESS_MAP 0x%04x, 0x%04x is in use",
                        reply, programmed.address_map));
      end else begin
        u_ring.transact(RING_WRITE, 6'd0, REG_ISSUE_MARGIN, 16'(programmed.issue_margin) + 16'd10, reply, lost, 1'b1);
        check(!lost, "first ring write after the ring reset was lost");
        note_write(REG_ISSUE_MARGIN, 16'(programmed.issue_margin) + 16'd10);
      end
      check_settings(programmed, "after a ring reset");
    end
    traffic_on = 1'b0;
    wait_traffic_stopped();
    wait_drained(6000, "ring reset");
    u_host.ready_mode = READY_ALWAYS;
    reset_ring_test_mode();
    final_checks();
  endtask

  // Test mode bypasses the reset synchronizers, so the node takes a frame
  // whose header is sampled at the first ring edge after ring_rst_n rises
  task automatic reset_ring_test_mode();
    logic [15:0] reply;
    bit lost;
    test_mode = 1'b1;
    u_ring.release_delay = 0;
    next_ring_cycle();
    #(0.5 + real'(random.below(800)) / 100.0);
    ring_rst_n = 1'b0;
    wait_ring_cycles(4);
    ring_rst_n = 1'b1;
    u_ring.transact(RING_READ, 6'd0, REG_ADDRESS_MAP, 16'h0000, reply, lost, 1'b1);
    check(!lost && reply == 16'(programmed.address_map),
          $sformatf("test mode: the first ring read after the ring reset returned ADDRESS_MAP 0x%04x, lost %0d, 0x%04x is in use",
                    reply, lost, programmed.address_map));
    next_ring_cycle();
    ring_rst_n = 1'b0;
    wait_ring_cycles(4);
    ring_rst_n = 1'b1;
    u_ring.transact(RING_WRITE, 6'd0, REG_LOW_GROUPS, 16'(programmed.low_groups) + 16'd1, reply, lost, 1'b1);
    check(!lost, "test mode: the first ring write after the ring reset was lost");
    note_write(REG_LOW_GROUPS, 16'(programmed.low_groups) + 16'd1);
    test_mode = 1'b0;
    u_ring.release_delay = 2;
    check_settings(programmed, "after a ring reset in test mode");
  endtask

  // Each reset at its minimum length, swept over a ring-to-core transfer
  task automatic run_reset_random();
    settings_t settings;
    logic [15:0] old_limit;
    logic [15:0] new_limit;
    logic [15:0] in_use;
    int frame;
    int kind;
    int order;
    real gap;
    cycle_limit = 60000;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_start = 1'b0;
    programmed = RESET_SETTINGS;
    model.set_settings(RESET_SETTINGS);

    // Random bench state during the first reset
    u_host.junk_mode = 1'b1;
    u_ring.junk_mode = 1'b1;
    wait_ring_cycles(4 + random.below(8));
    u_host.junk_mode = 1'b0;
    u_ring.junk_mode = 1'b0;
    wait_ring_cycles(1);
    order = random.below(3);
    #(0.2 + real'(random.below(900)) / 100.0);
    if (order != 1) ring_rst_n = 1'b1;
    if (order != 0) rst_n = 1'b1;
    wait_ring_cycles(random.below(8));
    ring_rst_n = 1'b1;
    #(0.3);
    rst_n = 1'b1;
    wait_ready(config_after_reset_cycles, "first reset from a random state");
    settings = test_settings();
    settings.row_limit = 32'h0000_8000;
    program_settings(settings);
    wait_ring_cycles(20);
    model.set_settings(programmed);

    for (int point = 0; point < 24; point++) begin
      kind = point % 3;
      old_limit = programmed.row_limit[15:0];
      new_limit = (old_limit == 16'h8000) ? 16'h9000 : 16'h8000;

      // The reset starts some ring cycles after the write frame's last word
      frame = u_ring.post(RING_WRITE, 6'd0, REG_ROW_LIMIT_LOW, new_limit);
      while (u_ring.send_queue.size() > 0) next_ring_cycle();
      wait_ring_cycles(point / 3 * 3 + kind);
      #(0.2 + real'(random.below(900)) / 100.0);
      if (kind != 1) rst_n = 1'b0;
      if (kind != 0) ring_rst_n = 1'b0;
      #(MIN_RESET_NS);
      if (kind != 1) rst_n = 1'b1;
      if (kind != 0) ring_rst_n = 1'b1;
      for (int waited = 0; waited < 64 && !u_ring.settled(frame); waited++) next_ring_cycle();
      check(u_ring.settled(frame), "the write frame of the reset sweep never settled");

      // The value in use after the reset
      if (kind == 2) begin
        programmed = RESET_SETTINGS;
        model.set_settings(RESET_SETTINGS);
        wait_ready(config_after_reset_cycles, "both resets");
        wait_ring_cycles(2);
        check_settings(RESET_SETTINGS, "after both resets");
        settings.row_limit[15:0] = old_limit;
        program_settings(settings);
      end else begin
        if (kind == 0) wait_ready(config_after_reset_cycles, "core reset alone");
        wait_ring_cycles(20);
        ring_read(REG_ROW_LIMIT_LOW, in_use);
        if (kind == 0) begin
          check(in_use == new_limit, $sformatf("after a core reset ROW_LIMIT_LOW reads 0x%04x, 0x%04x was written", in_use, new_limit));
        end else begin
          check(in_use == old_limit || in_use == new_limit,
                $sformatf("after a ring reset ROW_LIMIT_LOW reads 0x%04x, neither 0x%04x nor 0x%04x", in_use, old_limit, new_limit));
        end
        programmed.row_limit[15:0] = in_use;
        check_settings(programmed, "after a reset in a configuration transfer");
      end
      wait_ring_cycles(20);
      model.set_settings(programmed);

      // Requests between the two limits follow the value in use
      u_host.push(line_of(point % NUM_DIES, point % PLANES, 32'h0000_8800, point), 20);
      u_host.push(line_of((point + 9) % NUM_DIES, (point + 1) % PLANES, 32'h0000_0100, point), 20);
      u_host.push(line_of((point + 17) % NUM_DIES, (point + 2) % PLANES, 32'h0000_9100, point), 20);
      wait_drained(3000, "after a reset in a configuration transfer");
    end
    offer_streams(200, 12, 1, 6, 20, 200, 500);
    wait_drained(6000, "traffic after the reset sweep");
    final_checks();
  endtask

  // Memory BIST

  function automatic logic [9:0] expected_bist_fail();
    string name;
    if (!$value$plusargs("mem_fault=%s", name)) return 10'h000;
    case (name)
      "fakeregfile_128x64": return 10'h00F;
      "fakeram_256x64": return 10'h030;
      "fakeram7_64x256": return 10'h3C0;
      default: begin
        fail_check($sformatf("no macro named %s", name));
        return 10'h000;
      end
    endcase
  endfunction

  task automatic bist_pass(logic [9:0] expected, string what);
    longint start;
    int waited;
    next_cycle();
    #(0.2 + real'(random.below(80)) / 100.0);
    mbist_start = 1'b1;
    start = cycle;
    wait_cycles(8);
    mbist_start = 1'b0;
    check(mbist_done !== 1'b1, $sformatf("%s: mbist_done still high after a new start", what));
    waited = 8;
    while (mbist_done !== 1'b1 && waited < MBIST_CYCLES + 100) begin
      next_cycle();
      waited++;
    end
    $display("%s: BIST finished after %0d cycles", what, cycle - start);
    check(mbist_done === 1'b1 && cycle - start <= MBIST_CYCLES,
          $sformatf("%s: mbist_done not high %0d cycles after the start", what, MBIST_CYCLES));
    check(mbist_fail === expected, $sformatf("%s: mbist_fail is %b, %b expected", what, mbist_fail, expected));
  endtask

  // Every pass after the first starts again without an rst_n pulse
  task automatic run_bist(logic [9:0] expected, string what, int passes = 1);
    logic [15:0] status;
    bist_pass(expected, what);
    for (int pass = 1; pass < passes; pass++) begin
      wait_cycles(20 + random.below(40));
      bist_pass(expected, $sformatf("%s, pass %0d without rst_n", what, pass + 1));
    end
    u_host.drop_outstanding();
    u_host.clear_queue();

    // Results are read before the rst_n pulse that ends the BIST hold
    wait_ring_cycles(24);
    ring_expect(REG_MBIST_FAIL, 16'(expected), what);
    ring_read(REG_STATUS, status);
    check(status[4:3] == {|expected, 1'b1} && status[15:5] == '0,
          $sformatf("%s: STATUS reads 0x%04x after BIST, bits 4:3 must be %b", what, status, {|expected, 1'b1}));
    wait_cycles(200);
    check(req_ready === 1'b0, $sformatf("%s: req_ready rose after BIST without an rst_n pulse", what));
    check(mbist_done === 1'b1 && mbist_fail === expected,
          $sformatf("%s: mbist_done %b and mbist_fail %b did not hold until rst_n", what, mbist_done, mbist_fail));
    pulse_core_reset(min_reset_cycles);
    wait_ready(config_after_reset_cycles, what);
    check(mbist_done === 1'b0 && mbist_fail === 10'd0,
          $sformatf("%s: mbist_done %b and mbist_fail %b still held after rst_n", what, mbist_done, mbist_fail));
  endtask

  // A run cut short by rst_n while it tests the MSHR SRAMs, before it reaches
  // the buffer SRAMs, leaves no result and no hold. The return buffer then
  // fills with a hundred lines whose completions wait.
  task automatic bist_cut_short();
    next_cycle();
    #(0.2 + real'(random.below(80)) / 100.0);
    mbist_start = 1'b1;
    wait_cycles(8);
    mbist_start = 1'b0;
    wait_cycles(1800 + random.below(1500));
    check(mbist_done === 1'b0, "BIST cut short: mbist_done rose before the run could end");
    u_host.drop_outstanding();
    u_host.clear_queue();
    pulse_core_reset(min_reset_cycles);
    wait_ready(config_after_reset_cycles, "BIST cut short");
    check(mbist_done === 1'b0 && mbist_fail === 10'd0,
          $sformatf("BIST cut short: mbist_done %b and mbist_fail %b after rst_n", mbist_done, mbist_fail));
    u_host.ready_mode = READY_HELD;
    offer_streams(100, 12, 1, 6, 20, 200, 500);
    wait_cycles(1500);
    u_host.ready_mode = READY_RANDOM;
    u_host.ready_per_thousand = 500;
    wait_drained(8000, "after BIST cut short");
    u_host.ready_mode = READY_ALWAYS;
  endtask

  task automatic run_mbist(bit with_fault);
    logic [9:0] expected;
    cycle_limit = 4 * MBIST_CYCLES + 32000;
    start_block(test_settings());
    expected = expected_bist_fail();
    if (!with_fault) begin
      offer_streams(100, 12, 1, 6, 20, 200, 500);
      wait_drained(4000, "before BIST");
    end
    if (with_fault) begin
      run_bist(expected, "BIST with a fault");
      final_checks();
      return;
    end
    run_bist(expected, "BIST at idle", 2);

    // BIST started in mid-traffic
    offer_streams(100, 12, 1, 6, 20, 200, 500);
    wait_drained(4000, "after BIST");
    u_host.ready_mode = READY_RANDOM;
    u_host.ready_per_thousand = 500;
    fork
      background_traffic(20, 200, 500);
    join_none
    wait_cycles(600);
    traffic_on = 1'b0;
    run_bist(expected, "BIST in mid-traffic");
    wait_traffic_stopped();
    u_host.ready_mode = READY_ALWAYS;
    offer_streams(200, 12, 1, 6, 20, 200, 500);
    wait_drained(6000, "after BIST in mid-traffic");
    check_read_bound();
    bist_cut_short();
    final_checks();
  endtask

  // Test mode

  // With cpl_ready held low the output register, its skid and the two queue
  // slots hold four beats, and every later beat waits in the return buffer.
  localparam int HELD_BEATS = 4;
  localparam int HELD_LINES = 24;
  localparam logic [9:0] ALL_MACROS = 10'h3FF;

  // Lines returned while cpl_ready is held low. test_mode takes one value
  // while the beats arrive and another before the completions leave. Every
  // column read has left before test mode is set, because the group table
  // and MSHR reads then read all ones too and would steer the requests.
  task automatic return_held_lines(logic arrival_mode, logic departure_mode, string what);
    longint bound_before;
    int waited;
    int bound_expected;
    u_host.ready_mode = READY_HELD;
    u_channel.hold_data = 1'b1;
    for (int index = 0; index < HELD_LINES; index++) begin
      u_host.push(line_of(index % NUM_DIES, index % PLANES, random_row(), 7 * index + 3), 20);
    end
    waited = 0;
    while ((u_channel.columns_waiting() < HELD_LINES || !u_host.idle()) && waited < 3000) begin
      next_cycle();
      waited++;
    end
    check(u_channel.columns_waiting() == HELD_LINES && model.waiting_column_reads() == 0,
          $sformatf("%s: %0d of %0d column reads reached the channel", what, u_channel.columns_waiting(), HELD_LINES));

    // Beats arrive
    test_mode = arrival_mode;
    wait_cycles(4);
    u_channel.hold_data = 1'b0;
    waited = 0;
    while (u_channel.columns_waiting() > 0 && waited < 1000) begin
      next_cycle();
      waited++;
    end
    wait_cycles(16);
    check(model.arrivals.size() == 2 * HELD_LINES && cpl_valid === 1'b1,
          $sformatf("%s: %0d of %0d beats arrived, cpl_valid %b", what, model.arrivals.size(), 2 * HELD_LINES, cpl_valid));

    // Completions leave
    test_mode = departure_mode;
    model.read_bound = departure_mode;
    model.held_beats = HELD_BEATS;
    bound_before = model.bound_beats;
    wait_cycles(4);
    u_host.ready_mode = READY_ALWAYS;
    wait_drained(2000, what);
    bound_expected = departure_mode ? 2 * HELD_LINES - HELD_BEATS : 0;
    check(model.bound_beats - bound_before == bound_expected,
          $sformatf("%s: %0d beats left through the return buffer in test mode, %0d expected", what,
                    model.bound_beats - bound_before, bound_expected));
    model.read_bound = 1'b0;
    test_mode = 1'b0;
    wait_cycles(4);
  endtask

  // Read bound at the ports, from an idle block
  task automatic check_read_bound();
    // Return lane
    return_held_lines(1'b0, 1'b1, "test mode set before the return buffer reads");
    return_held_lines(1'b1, 1'b0, "test mode cleared before the return buffer reads");

    // March C- reads zeros in every macro, so each one fails in test mode
    test_mode = 1'b1;
    run_bist(ALL_MACROS, "BIST in test mode");
    test_mode = 1'b0;
    run_bist(10'h000, "BIST after test mode");

    offer_streams(100, 12, 1, 6, 20, 200, 500);
    wait_drained(4000, "after test mode");
  endtask

  task automatic run_test_mode_bound();
    cycle_limit = 2 * MBIST_CYCLES + 12000;
    start_block(test_settings());
    offer_streams(60, 12, 1, 6, 20, 200, 500);
    wait_drained(4000, "before test mode");
    check_read_bound();
    final_checks();
  endtask

  // Interface rules at their corner cases

  // With no command credit the first reads wait in the command port and the
  // picker's own stages, and every later pick waits until credits come. The
  // blockers are more urgent than any group of the trials, so any of them
  // that is still queued goes first.
  localparam int PICKER_BLOCKERS = 4;
  localparam int BLOCKER_DISTANCE = -1000;

  task automatic hold_picker();
    longint accepted_before;
    accepted_before = u_host.accepted;
    for (int die = 0; die < PICKER_BLOCKERS; die++) begin
      u_host.push(line_of(die, PLANES - 1, random_row(), 2), BLOCKER_DISTANCE);
    end
    wait_accepted(accepted_before + PICKER_BLOCKERS, 200, "blockers of the picker");
    wait_cycles(100);
  endtask

  // Back to the channel's own credit pool, less the credits that the block
  // still holds
  function automatic void resume_credits();
    u_channel.credit_manual = 1'b0;
    u_channel.grantable = (model.block_credits < u_channel.credit_pool) ?
                          u_channel.credit_pool - model.block_credits : 0;
  endfunction

  // The order of the first page reads of the given dies after a cycle, as text
  function automatic string read_order(int dies[$], logic [31:0] rows[$], int planes[$], longint after,
                                       output bit complete);
    longint at[$];
    int order[$];
    string text;
    complete = 1'b1;
    foreach (dies[index]) begin
      at.push_back(model.first_page_read_of(dies[index], planes[index], rows[index]));
      if (at[index] <= after) complete = 1'b0;
      order.push_back(index);
    end
    order.sort(entry) with (at[entry]);
    text = "";
    foreach (order[index]) text = {text, (index == 0) ? "" : " ", $sformatf("%0d", dies[order[index]])};
    return text;
  endfunction

  // A die's next page read waits until its last column read has left on
  // cmd_data. Credits come one at a time, far apart, so a die's page read
  // waits in the command port behind another die's column reads while
  // requests for the die's other planes arrive.
  localparam int SPARSE_CREDIT_CYCLES = 200;

  task automatic scarce_credit_traffic(int requests);
    int waited;
    offer_streams(requests, 10, 1, 4, -40, -5, 700);
    waited = 0;
    while ((model.outstanding() > 0 || !u_host.idle()) && waited < 12000) begin
      u_channel.grant_credits(1);
      for (int gap = random.between(8, 60); gap > 0; gap--) begin
        next_cycle();
        waited++;
      end
    end
    check(model.outstanding() == 0, $sformatf("scarce credits: %0d requests still outstanding after %0d cycles",
                                              model.outstanding(), waited));
  endtask

  task automatic run_scarce_credits();
    settings_t settings;
    logic [39:0] first_line;
    logic [39:0] second_line;
    logic [39:0] held_line;
    logic [39:0] next_line;
    longint held_column_at;
    longint next_read_at;
    cycle_limit = cycle + 40000;
    settings = test_settings();
    settings.read_time = 16'd4;
    settings.low_entries = 10'd1023;
    u_channel.credit_manual = 1'b1;
    start_block(settings);

    // Two lines of one page of die 19, then a line of die 1
    first_line = line_of(19, 0, 32'd9, 40);
    second_line = line_of(19, 0, 32'd9, 41);
    held_line = line_of(1, 1, 32'd5, 50);
    next_line = line_of(1, 2, 32'd6, 60);
    u_host.push(first_line, -20);
    u_host.push(second_line, -20);
    wait_cycles(SPARSE_CREDIT_CYCLES);
    u_host.push(held_line, -20);
    wait_cycles(SPARSE_CREDIT_CYCLES);

    // The page read of die 19 leaves. Die 1's read and its plane 2 request
    // then wait for the next credits.
    u_channel.grant_credits(1);
    wait_cycles(SPARSE_CREDIT_CYCLES);
    u_host.push(next_line, -20);
    for (int credit = 1; credit < 6; credit++) begin
      wait_cycles(SPARSE_CREDIT_CYCLES);
      u_channel.grant_credits(1);
    end
    wait_cycles(SPARSE_CREDIT_CYCLES);
    u_channel.grant_credits(8);
    wait_drained(2000, "scarce credits");
    held_column_at = model.last_column_read_of(1, 1);
    next_read_at = model.first_page_read_of(1, 2, 32'd6);
    check(held_column_at >= 0 && next_read_at >= 0 && held_column_at < next_read_at,
          $sformatf("scarce credits: die 1's page read of plane 2 left at cycle %0d and the column read of its previous read (plane 1) at cycle %0d; the die is idle only once its last column read has left",
                    next_read_at, held_column_at));

    // Streams with late deadlines, several planes of a die on one row, one
    // credit every few dozen cycles
    for (int round = 0; round < 3; round++) scarce_credit_traffic(40);
    resume_credits();
    final_checks();
  endtask

  // A beat whose transfer id is not outstanding is a stray, even when the
  // block has already given that id to a column read that still waits for
  // a command credit. With every id tried, the ids that the waiting column
  // reads hold are among them.
  localparam int WAITING_READ_TIME = 400;
  localparam int WAITING_DIES = 6;

  task automatic run_stray_waiting_id();
    settings_t settings;
    longint reads_before;
    longint columns_before;
    longint strays_before;
    int leaked;
    logic [11:0] leaked_tag;
    int waited;
    int after_last;
    cycle_limit = cycle + 20000;
    settings = test_settings();
    settings.read_time = 16'(WAITING_READ_TIME);
    settings.low_entries = 10'd1023;
    u_channel.credit_manual = 1'b1;
    start_block(settings);

    // One credit for each page read, none for the column reads
    reads_before = model.reads_total;
    columns_before = model.column_reads_total;
    u_channel.grant_credits(WAITING_DIES);
    for (int die = 0; die < WAITING_DIES; die++) u_host.push(line_of(die, 0, 32'd1, 8 * die), -20);
    for (waited = 0; waited < 2000 && model.reads_total < reads_before + WAITING_DIES; waited++) next_cycle();
    check(model.reads_total == reads_before + WAITING_DIES,
          $sformatf("stray beats: %0d of %0d page reads left", model.reads_total - reads_before, WAITING_DIES));
    wait_cycles(WAITING_READ_TIME + 100);

    // A beat pair for every transfer id while no column read has been on
    // cmd_data
    strays_before = u_channel.strays_sent;
    for (int id = 0; id < TRANSFERS; id++) begin
      u_channel.inject_stray(id, 1'b0);
      u_channel.inject_stray(id, 1'b1);
    end
    leaked = 0;
    leaked_tag = '0;
    after_last = 0;
    for (waited = 0; waited < 3000 && after_last < 20; waited++) begin
      next_cycle();
      if (cpl_valid === 1'b1 && cpl_ready) begin
        if (leaked == 0) leaked_tag = cpl_tag;
        leaked++;
      end
      if (u_channel.strays_sent == strays_before + 2 * TRANSFERS) after_last++;
    end
    check(u_channel.strays_sent == strays_before + 2 * TRANSFERS,
          $sformatf("stray beats: %0d of %0d sent", u_channel.strays_sent - strays_before, 2 * TRANSFERS));
    check(model.column_reads_total == columns_before, "stray beats: a column read left without a command credit");
    check(leaked == 0,
          $sformatf("stray beats: %0d completion beats left (the first with tag 0x%03x) while no column read had been on cmd_data, so every beat was a stray",
                    leaked, leaked_tag));
    wait_ring_cycles(24);
    ring_expect(REG_STRAY_BEATS, 16'(2 * TRANSFERS), "stray beats before any column read");

    // The waiting column reads leave, and each line completes with its own data
    resume_credits();
    wait_drained(3000, "stray beats");
    final_checks();
  endtask

  // A ring reset that cuts a write off before it reaches the core: every read
  // after the reset returns the value that the core uses, which the time from
  // a page read to its column read shows
  localparam int CUT_WRITE_TRIALS = 6;
  localparam int CUT_OLD_READ_TIME = 40;
  localparam int CUT_NEW_READ_TIME = 140;
  localparam int CUT_READ_RING_CYCLES = 30;

  task automatic cut_write_trial(int trial);
    logic [15:0] reply;
    logic [15:0] values[$];
    bit lost;
    longint released;
    longint page_at;
    longint gap;
    logic [31:0] row;
    logic [39:0] line;
    model_request probe;
    real delay;
    string text;
    int die;
    if (programmed.read_time != 16'(CUT_OLD_READ_TIME)) begin
      ring_write(REG_READ_TIME, 16'(CUT_OLD_READ_TIME));
      wait_ring_cycles(20);
    end

    // The reset asserts 0 to 2 ring cycles after the edge that samples the
    // write's data word
    void'(u_ring.post(RING_WRITE, 6'd0, REG_READ_TIME, 16'(CUT_NEW_READ_TIME)));
    while (u_ring.send_queue.size() > 0) next_ring_cycle();
    next_ring_cycle();
    delay = real'(trial) * 2.0 * RING_PERIOD / real'(CUT_WRITE_TRIALS) + real'(random.below(300)) / 100.0;
    #(delay);
    ring_rst_n = 1'b0;
    wait_ring_cycles(MIN_RESET_RING_CYCLES);
    #(0.5 + real'(random.below(800)) / 100.0);
    ring_rst_n = 1'b1;

    // Reads from the third ring edge after the release
    next_ring_cycle();
    next_ring_cycle();
    released = u_ring.ring_cycle;
    u_ring.transact(RING_READ, 6'd0, REG_READ_TIME, 16'h0000, reply, lost, 1'b1);
    values.push_back(reply);
    while (u_ring.ring_cycle < released + CUT_READ_RING_CYCLES) begin
      ring_read(REG_READ_TIME, reply);
      values.push_back(reply);
    end
    text = "";
    foreach (values[index]) text = {text, (index == 0) ? "" : " ", $sformatf("%0d", values[index])};
    foreach (values[index]) begin
      if (values[index] != values[0]) begin
        fail_check($sformatf("cut write, trial %0d (reset %0.1f ns after the write's data word): READ_TIME read %s in the %0d ring cycles after the ring reset; every read must return the value in use",
                             trial, delay, text, CUT_READ_RING_CYCLES));
        break;
      end
      if (index == values.size() - 1) pass_check();
    end
    check(values[0] == 16'(CUT_OLD_READ_TIME) || values[0] == 16'(CUT_NEW_READ_TIME),
          $sformatf("cut write: READ_TIME reads %0d after the ring reset, neither %0d nor %0d", values[0],
                    CUT_OLD_READ_TIME, CUT_NEW_READ_TIME));

    // The core's value shows in the time from the page read to the column read
    die = (trial * 5 + 2) % NUM_DIES;
    row = random_row();
    line = line_of(die, trial % PLANES, row, 3);
    u_host.push(line, -20);
    wait_drained(2000, "cut write probe");
    probe = model.request_with_line(line);
    page_at = model.first_page_read_of(die, trial % PLANES, row);
    gap = (probe == null || page_at < 0 || probe.column_cycle < 0) ? -1 : probe.column_cycle - page_at;
    if (values[values.size() - 1] == 16'(CUT_OLD_READ_TIME)) begin
      check(gap >= CUT_OLD_READ_TIME && gap < CUT_NEW_READ_TIME,
            $sformatf("cut write, trial %0d: the column read came %0d cycles after its page read, while READ_TIME reads %0d",
                      trial, gap, CUT_OLD_READ_TIME));
    end else begin
      check(gap >= CUT_NEW_READ_TIME,
            $sformatf("cut write, trial %0d: the column read came %0d cycles after its page read, while READ_TIME reads %0d",
                      trial, gap, CUT_NEW_READ_TIME));
    end
    programmed.read_time = values[values.size() - 1];
    model.register_written(REG_READ_TIME, programmed.read_time, cycle);
    $display("cut write, trial %0d: reset %0.1f ns after the write's data word, READ_TIME read %s, column read %0d cycles after its page read",
             trial, delay, text, gap);
  endtask

  task automatic run_ring_reset_write();
    settings_t settings;
    cycle_limit = cycle + 30000;
    settings = test_settings();
    settings.read_time = 16'(CUT_OLD_READ_TIME);
    start_block(settings);
    for (int trial = 0; trial < CUT_WRITE_TRIALS; trial++) cut_write_trial(trial);
    check_settings(programmed, "after the cut writes");
    final_checks();
  endtask

  // Groups held back more than 4096 ticks still rank as more than 2047
  // ticks late, among themselves by die number. One tick a cycle, no credit
  // until the last group has waited a while.
  localparam int WRAP_DIES[5] = '{4, 8, 12, 16, 20};
  localparam int WRAP_DISTANCES[5] = '{-1000, 100, -900, 200, -100};
  localparam int WRAP_HOLD_CYCLES = 3600;
  localparam int WRAP_LAST_CYCLES = 160;

  task automatic run_overdue_wrap();
    settings_t settings;
    int dies[$];
    int planes[$];
    logic [31:0] rows[$];
    longint released;
    bit complete;
    string order;
    cycle_limit = cycle + 20000;
    settings = test_settings();
    settings.tick_divider = 16'd0;
    settings.read_time = 16'd3000;
    settings.low_entries = 10'd0;
    settings.low_groups = 9'd0;
    settings.issue_margin = 12'd256;
    u_channel.credit_manual = 1'b1;
    start_block(settings);
    hold_picker();
    foreach (WRAP_DIES[index]) begin
      dies.push_back(WRAP_DIES[index]);
      planes.push_back(index % PLANES);
      rows.push_back(random_row());
    end
    for (int index = 0; index < 4; index++) begin
      u_host.push(line_of(dies[index], planes[index], rows[index], 7), WRAP_DISTANCES[index]);
    end
    wait_drained_offers(200, "overdue wrap");
    wait_cycles(WRAP_HOLD_CYCLES);
    u_host.push(line_of(dies[4], planes[4], rows[4], 7), WRAP_DISTANCES[4]);
    wait_drained_offers(200, "overdue wrap");
    wait_cycles(WRAP_LAST_CYCLES);
    released = cycle;
    resume_credits();
    for (int waited = 0; waited < 2000; waited++) begin
      order = read_order(dies, rows, planes, released, complete);
      if (complete) break;
      next_cycle();
    end
    check(complete, $sformatf("overdue wrap: only some of the five groups were read after the credits came: %s",
                              order));
    check(order == "4 8 12 16 20",
          $sformatf("overdue wrap: dies 4, 8, 12 and 16, each held more than 2047 ticks past its deadline, and die 20, 260 ticks late, were read in the order %s; 4 8 12 16 20 expected",
                    order));
    drain(8000, "overdue wrap");
    final_checks();
  endtask

  // Among eligible dies the least ranking slack issues first, ties to the
  // lower die. The picker is held while single groups wait on the trial
  // dies for many scanner rounds, and the credits then come all at once.
  task automatic pick_order_trial(int dies[$], int slacks[$], string what);
    int planes[$];
    logic [31:0] rows[$];
    int expected[$];
    int base;
    longint released;
    bit complete;
    string order;
    string wanted;
    u_channel.credit_manual = 1'b1;
    pulse_core_reset(min_reset_cycles);
    wait_ready(config_after_reset_cycles, what);
    hold_picker();
    base = now_ticks();
    foreach (dies[index]) begin
      planes.push_back(random.below(PLANES));
      rows.push_back(random_row());
      u_host.push_deadline(line_of(dies[index], planes[index], rows[index], 9), 12'(base + slacks[index]));
      expected.push_back(index);
    end
    wait_drained_offers(200, what);
    wait_cycles(6 * NUM_DIES + random.below(NUM_DIES));
    // Keys stay positive, because Verilator 5.046 sorts negative keys as unsigned
    expected.sort(entry) with ((slacks[entry] + 4096) * 64 + dies[entry]);
    wanted = "";
    foreach (expected[index]) wanted = {wanted, (index == 0) ? "" : " ", $sformatf("%0d", dies[expected[index]])};
    released = cycle;
    resume_credits();
    for (int waited = 0; waited < 2000; waited++) begin
      order = read_order(dies, rows, planes, released, complete);
      if (complete) break;
      next_cycle();
    end
    check(complete, $sformatf("pick order, %s: only some of the trial groups were read after the credits came: %s",
                              what, order));
    check(order == wanted, $sformatf("pick order, %s: the dies were read in the order %s; by least slack, %s",
                                     what, order, wanted));
    wait_drained(4000, what);
  endtask

  localparam int PICK_TRIALS = 16;

  task automatic run_pick_order();
    settings_t settings;
    int dies[$];
    int slacks[$];
    int pick;
    int swap;
    cycle_limit = cycle + 30000;
    settings = test_settings();
    settings.low_entries = 10'd1023;
    u_channel.credit_manual = 1'b1;
    start_block(settings);

    // Four late groups in two ranking groups of four dies
    pick_order_trial('{4, 5, 12, 13}, '{-900, -850, -800, -700}, "four late groups");

    // Twenty dies, slack from -889 to +1500, in an order that the seed shuffles
    for (int trial = 0; trial < PICK_TRIALS; trial++) begin
      dies = {};
      slacks = {};
      for (int index = 0; index < 20; index++) begin
        dies.push_back(PICKER_BLOCKERS + index);
        slacks.push_back(-889 + index * 125 + random.below(100));
      end
      for (int index = 19; index > 0; index--) begin
        pick = random.below(index + 1);
        swap = slacks[index];
        slacks[index] = slacks[pick];
        slacks[pick] = swap;
      end
      pick_order_trial(dies, slacks, $sformatf("twenty dies, trial %0d", trial));
    end
    final_checks();
  endtask

  // The lead plane of a page read is the die's most urgent plane. We give die
  // LEAD_DIE a group on plane P and a less urgent one on plane Q, 12 to 127
  // ticks later, and die LEAD_OTHER_DIE a group between the two. A more urgent
  // request then merges into P's group, at a different phase of the scanner in
  // each trial, and Q takes each of the four planes in turn, since each plane
  // has its own compare with the stored candidate. When the request's queue
  // write lands in the copy of LEAD_DIE, the visit leaves P out and has to keep
  // the stored candidate, because Q does not beat it. The credits come half a
  // round later, so the die is picked before its next visit.
  localparam int LEAD_DIE = 9;
  localparam int LEAD_OTHER_DIE = 22;
  localparam int LEAD_SETTLE_CYCLES = 5 * NUM_DIES;
  localparam int LEAD_RELEASE_CYCLES = 6 + NUM_DIES / 2;

  task automatic lead_plane_trial(int trailing_plane, int phase, longint origin);
    int planes[2];
    logic [31:0] rows[2];
    int other_plane;
    logic [31:0] other_row;
    int lead_slack;
    int gap;
    int base;
    longint released;
    longint lead_at;
    longint trailing_at;
    longint other_at;
    string what;
    what = $sformatf("lead plane, trailing plane %0d, phase %0d", trailing_plane, phase);

    // Lead slacks below 128, with bit 7 clear
    planes[1] = trailing_plane;
    planes[0] = (planes[1] + 1 + random.below(PLANES - 1)) % PLANES;
    rows[0] = random_row();
    rows[1] = rows[0] ^ (32'd1 << random.below(ROW_BITS));
    other_plane = random.below(PLANES);
    other_row = random_row();
    lead_slack = 24 + random.below(80);
    gap = 12 + random.below(116);
    base = now_ticks();
    u_host.push_deadline(line_of(LEAD_DIE, planes[0], rows[0], 1), 12'(base + lead_slack));
    u_host.push_deadline(line_of(LEAD_DIE, planes[1], rows[1], 2), 12'(base + lead_slack + gap));
    u_host.push_deadline(line_of(LEAD_OTHER_DIE, other_plane, other_row, 3), 12'(base + lead_slack + gap / 2));
    wait_drained_offers(200, what);
    wait_cycles(LEAD_SETTLE_CYCLES);

    // Merge into P's group at the trial's phase of the scanner
    while ((cycle - origin) % NUM_DIES != phase) next_cycle();
    u_host.push_deadline(line_of(LEAD_DIE, planes[0], rows[0], 4), 12'(base + lead_slack - 2 - random.below(8)));
    wait_cycles(LEAD_RELEASE_CYCLES);
    released = cycle;
    resume_credits();
    for (int waited = 0; waited < 2000; waited++) begin
      lead_at = model.first_page_read_of(LEAD_DIE, planes[0], rows[0]);
      trailing_at = model.first_page_read_of(LEAD_DIE, planes[1], rows[1]);
      other_at = model.first_page_read_of(LEAD_OTHER_DIE, other_plane, other_row);
      if (lead_at > released && trailing_at > released && other_at > released) break;
      next_cycle();
    end
    check(lead_at > released && trailing_at > released && other_at > released,
          $sformatf("%s: only some of the three groups were read after the credits came", what));
    check(lead_at < trailing_at,
          $sformatf("%s: die %0d read plane %0d (slack %0d) at cycle %0d and plane %0d (slack %0d) at cycle %0d; the more urgent plane leads",
                    what, LEAD_DIE, planes[0], lead_slack, lead_at, planes[1], lead_slack + gap, trailing_at));
    check(lead_at < other_at,
          $sformatf("%s: die %0d (slack %0d) was read at cycle %0d, after die %0d (slack %0d) at cycle %0d",
                    what, LEAD_DIE, lead_slack, lead_at, LEAD_OTHER_DIE, lead_slack + gap / 2, other_at));
    wait_drained(4000, what);
  endtask

  task automatic run_lead_plane();
    settings_t settings;
    longint origin;
    cycle_limit = cycle + 2000 * NUM_DIES * PLANES;
    settings = test_settings();
    u_channel.credit_manual = 1'b1;
    start_block(settings);

    // One trial for each trailing plane and phase of the scanner, each from a core reset
    for (int trailing_plane = 0; trailing_plane < PLANES; trailing_plane++) begin
      for (int phase = 0; phase < NUM_DIES; phase++) begin
        u_channel.credit_manual = 1'b1;
        pulse_core_reset(min_reset_cycles);

        // The scanner's phase counts from the first edge with rst_n high
        origin = cycle + 1;
        wait_ready(config_after_reset_cycles, "lead plane");
        hold_picker();
        lead_plane_trial(trailing_plane, phase, origin);
      end
    end
    final_checks();
  endtask

  // Ready dies are served in deadline order among the dies that are ready
  // when the sequencer takes one. Every transfer id is held by a line that
  // the host does not take, four dies fill the sequencer, and five more then
  // become ready one at a time, most urgent first, with die numbers counting
  // down. They all wait in the sequencer's tree until the host takes lines.
  localparam int SERVE_FIRST_DIES[4] = '{14, 15, 11, 9};
  localparam int SERVE_LATER_DIES[5] = '{13, 12, 10, 5, 1};
  localparam int SERVE_LATER_DISTANCES[5] = '{-1000, -900, -800, -700, -600};
  localparam int SERVE_LATER_PAIRS = 10;

  // Every die goes from its ready time to the sequencer's tree by the same path (READY is seen two cycles after
  // the ready time, then two tree stages, three above 32 dies), so a die that was ready no later than another is
  // ranked in every take that could choose the other, and no allowance is needed.
  localparam int SERVE_READY_ALLOWANCE = 0;

  // Service keys are refreshed at the scanner's visits, so deadlines one tick apart can be served either way
  localparam int SERVE_DEADLINE_MARGIN = 2;

  function automatic bit serve_die(int die);
    foreach (SERVE_FIRST_DIES[index]) if (SERVE_FIRST_DIES[index] == die) return 1'b1;
    foreach (SERVE_LATER_DIES[index]) if (SERVE_LATER_DIES[index] == die) return 1'b1;
    return 1'b0;
  endfunction

  task automatic run_serve_order();
    settings_t settings;
    int fill_dies[$];
    int dies[$];
    logic [31:0] rows[$];
    int planes[$];
    logic [39:0] lines[$];
    logic [31:0] row;
    model_request request;
    logic [11:0] deadlines[$];
    longint ready_at[$];
    longint column_at[$];
    longint reads_before;
    int reads_wanted;
    int die;
    int ahead;
    int judged;
    int misordered;
    string order;
    string finding;
    cycle_limit = cycle + 20000;
    settings = test_settings();
    settings.low_entries = 10'd512;
    start_block(settings);

    // 128 lines, four to a page, on the other dies
    for (die = 0; die < NUM_DIES; die++) if (!serve_die(die)) fill_dies.push_back(die);
    u_host.ready_mode = READY_HELD;
    for (int index = 0; index < TRANSFERS; index++) begin
      if (index % 4 == 0) row = random_row();
      die = fill_dies[(index / 4) % fill_dies.size()];
      u_host.push(line_of(die, (index / 4 / fill_dies.size()) % PLANES, row, 16 + index % 4), 20);
    end
    for (int waited = 0; waited < 4000 && (model.transfers_outstanding() < TRANSFERS || !u_host.idle() ||
                                           model.waiting_column_reads() > 0); waited++) next_cycle();
    check(model.transfers_outstanding() == TRANSFERS && model.waiting_column_reads() == 0,
          $sformatf("serve order: %0d transfer ids held and %0d column reads waiting, %0d and none expected",
                    model.transfers_outstanding(), model.waiting_column_reads(), TRANSFERS));

    // First dies, taken while the ids are held
    reads_before = model.reads_total;
    foreach (SERVE_FIRST_DIES[index]) begin
      dies.push_back(SERVE_FIRST_DIES[index]);
      planes.push_back(1);
      rows.push_back(random_row());
      lines.push_back(line_of(SERVE_FIRST_DIES[index], 1, rows[index], 30 + index));
      u_host.push(lines[index], -20);
    end
    reads_wanted = $size(SERVE_FIRST_DIES);
    for (int waited = 0; waited < 1000 && model.reads_total < reads_before + reads_wanted; waited++) next_cycle();
    wait_cycles(int'(programmed.read_time) + 100);

    // Later dies, one read at a time
    foreach (SERVE_LATER_DIES[index]) begin
      dies.push_back(SERVE_LATER_DIES[index]);
      planes.push_back(2);
      rows.push_back(random_row());
      lines.push_back(line_of(SERVE_LATER_DIES[index], 2, rows[rows.size() - 1], 40 + index));
      u_host.push(lines[lines.size() - 1], SERVE_LATER_DISTANCES[index]);
      reads_wanted++;
      for (int waited = 0; waited < 1000 && model.reads_total < reads_before + reads_wanted; waited++) next_cycle();
    end
    wait_cycles(int'(programmed.read_time) + 100);
    check(model.reads_total == reads_before + reads_wanted && model.transfers_outstanding() == TRANSFERS,
          $sformatf("serve order: %0d of %0d page reads left and %0d transfer ids were held",
                    model.reads_total - reads_before, reads_wanted, model.transfers_outstanding()));
    u_host.ready_mode = READY_ALWAYS;
    wait_drained(4000, "serve order");

    // Ready times and first column reads at the pins
    order = "";
    foreach (lines[index]) begin
      request = model.request_with_line(lines[index]);
      deadlines.push_back((request == null) ? 12'd0 : request.deadline);
      column_at.push_back((request == null) ? -1 : request.column_cycle);
      ready_at.push_back(model.last_page_read_of(dies[index], planes[index], rows[index]));
      if (ready_at[index] >= 0) ready_at[index] += longint'(programmed.read_time);
      order = {order, (index == 0) ? "" : ", ",
               $sformatf("die %0d ready at cycle %0d and served at cycle %0d", dies[index], ready_at[index],
                         column_at[index])};
    end

    // Each pair where the more urgent die was ready first
    judged = 0;
    misordered = 0;
    finding = "";
    foreach (dies[early]) begin
      foreach (dies[late]) begin
        ahead = int'($signed(deadlines[late] - deadlines[early]));
        if (early == late || ready_at[early] < 0 || ready_at[late] < 0 ||
            ready_at[early] > ready_at[late] - SERVE_READY_ALLOWANCE || ahead < SERVE_DEADLINE_MARGIN) continue;
        judged++;
        if (column_at[early] >= 0 && column_at[early] < column_at[late]) continue;
        misordered++;
        if (finding == "") begin
          finding = $sformatf("die %0d, ready at cycle %0d with a deadline %0d ticks earlier, had its first column read at cycle %0d, not before die %0d, ready at cycle %0d, at cycle %0d",
                              dies[early], ready_at[early], ahead, column_at[early], dies[late], ready_at[late],
                              column_at[late]);
        end
      end
    end
    check(judged >= SERVE_LATER_PAIRS,
          $sformatf("serve order: only %0d pairs of dies were ready in deadline order, %0d expected; column reads went to %s",
                    judged, SERVE_LATER_PAIRS, order));
    check(misordered == 0,
          $sformatf("serve order: %0d of %0d pairs out of deadline order, first %s; column reads went to %s",
                    misordered, judged, finding, order));
    final_checks();
  endtask

  // During a core reset the read-only registers follow the core's state in
  // reset. The register monitor judges every read from 16 ring cycles after
  // the assertion.
  localparam int HELD_RESET_RING_CYCLES = 120;
  localparam int RESET_RANGE_ERRORS = 5;
  localparam int RESET_STRAYS = 3;
  localparam int RESET_WAITING_GROUPS = 8;
  localparam logic [7:0] READ_ONLY_REGISTERS[6] = '{REG_STATUS, REG_FREE_ENTRIES, REG_FREE_GROUPS, REG_MBIST_FAIL,
                                                   REG_STRAY_BEATS, REG_RANGE_ERRORS};

  task automatic run_reset_read_only();
    settings_t settings;
    logic [15:0] value;
    realtime asserted_at;
    int judged_before;
    int injected;
    cycle_limit = cycle + 20000;
    settings = test_settings();
    settings.row_limit = 32'h0010_0000;
    start_block(settings);

    // Out-of-range requests, stray beats and groups that wait
    for (int index = 0; index < RESET_RANGE_ERRORS; index++) begin
      u_host.push(line_of(index, index % PLANES, programmed.row_limit + 32'(index), index), 20);
    end
    wait_drained(2000, "read-only values");
    injected = 0;
    for (int id = 0; id < TRANSFERS && injected < RESET_STRAYS; id++) begin
      if (model.transfer_idle(id, 16)) begin
        u_channel.inject_stray(id, 1'(injected % 2));
        injected++;
      end
    end
    for (int index = 0; index < RESET_WAITING_GROUPS; index++) begin
      u_host.push(line_of(8 + index, 1, random_row(), 5), 1500);
    end
    wait_drained_offers(200, "read-only values");
    wait_cycles(100);
    wait_ring_cycles(24);
    ring_expect(REG_STATUS, 16'h0007, "before the core reset");
    ring_expect(REG_RANGE_ERRORS, 16'(RESET_RANGE_ERRORS), "before the core reset");
    ring_expect(REG_STRAY_BEATS, 16'(RESET_STRAYS), "before the core reset");
    ring_expect(REG_FREE_ENTRIES, 16'(ENTRIES - RESET_WAITING_GROUPS), "before the core reset");
    ring_expect(REG_FREE_GROUPS, 16'(GROUPS - RESET_WAITING_GROUPS), "before the core reset");

    // rst_n held low while the read-only registers are read in turn
    judged_before = reset_reads_judged;
    next_cycle();
    #(0.1 + real'(random.below(100)) / 100.0);
    rst_n = 1'b0;
    asserted_at = $realtime;
    while ($realtime < asserted_at + HELD_RESET_RING_CYCLES * RING_PERIOD) begin
      foreach (READ_ONLY_REGISTERS[index]) ring_read(READ_ONLY_REGISTERS[index], value);
    end
    rst_n = 1'b1;
    model.set_settings(programmed);
    check(reset_reads_judged - judged_before >= 2 * $size(READ_ONLY_REGISTERS),
          $sformatf("read-only values: %0d reads were judged during the core reset",
                    reset_reads_judged - judged_before));
    wait_ready(config_after_reset_cycles, "read-only values");
    final_checks();
  endtask

  // Run start
  // Each part of a run is a process of its own, which the setup below starts in turn. The simulator inlines every
  // task that a process calls, and one process that called every run compiled to a single function of 169,000 lines.
  // Sign-off takes twelve runs at most, so the latency, deadline, errors and ring runs go on with the corner cases of
  // their theme, each after both resets and with the bench as at the start of a run. Every part also runs alone by
  // its own name. A part that stops the run with too many errors would hide the parts after it, so those go last.
  localparam string PART_NAMES[21] = '{"workload", "latency", "merge", "deadline", "resources", "errors", "ring",
                                       "reset_core", "reset_ring", "reset_random", "mbist", "mbist_fault",
                                       "test_mode_bound", "scarce_credits", "stray_waiting_id", "ring_reset_write",
                                       "overdue_wrap", "pick_order", "serve_order", "reset_read_only",
                                       "lead_plane"};

  string parts[$];
  int part_errors[$];
  int part_running = -1;
  bit part_finished = 1'b0;
  int part_first_error = 0;

  function automatic int part_number(string name);
    foreach (PART_NAMES[index]) if (PART_NAMES[index] == name) return index;
    return -1;
  endfunction

  function automatic void plan_parts();
    case (test_name)
      "latency": parts = '{"latency", "serve_order", "scarce_credits"};
      "deadline": parts = '{"deadline", "overdue_wrap", "pick_order", "lead_plane"};
      "errors": parts = '{"errors", "stray_waiting_id"};
      "ring": parts = '{"ring", "ring_reset_write", "reset_read_only"};
      default: parts = '{test_name};
    endcase
  endfunction

  // Parts and their errors for the summary line of a run with more than one
  function automatic string part_results();
    string text;
    int errors;
    if (parts.size() < 2) return "";
    text = ", parts";
    foreach (parts[index]) begin
      text = {text, " ", parts[index]};
      if (index < part_errors.size()) begin
        errors = part_errors[index];
      end else if (index == part_errors.size() && part_running == part_number(parts[index])) begin
        errors = error_count - part_first_error;
      end else begin
        text = {text, " (not run)"};
        continue;
      end
      if (errors > 0) text = {text, $sformatf(" (%0d errors)", errors)};
    end
    return text;
  endfunction

  task automatic wait_part(string name);
    int number;
    number = part_number(name);
    wait (part_running == number);
  endtask

  // Between parts
  task automatic restart_bench();
    traffic_on = 1'b0;
    ring_traffic_on = 1'b0;
    wait_traffic_stopped();
    wait_ring_traffic_stopped();

    // Both resets, held until the part's own bring-up releases them
    next_cycle();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring_cycles(MIN_RESET_RING_CYCLES);

    // Bench as at the start of a run
    measure_latency = 1'b0;
    test_mode = 1'b0;
    u_host.restore_controls();
    u_channel.restore_controls();
    u_ring.restore_controls();
    model.clear_lookups();
    random = new(seed, 0);
    u_host.reseed();
    u_channel.reseed();
    u_ring.reseed();
  endtask

  task automatic run_parts();
    int errors_per_part;
    errors_per_part = max_errors;
    foreach (parts[index]) begin
      if (index > 0) begin
        restart_bench();
        max_errors = error_count + errors_per_part;
        $display("part %s from cycle %0d", parts[index], cycle);
      end
      part_first_error = error_count;
      part_finished = 1'b0;
      part_running = part_number(parts[index]);
      wait (part_finished);
      part_errors.push_back(error_count - part_first_error);
    end
    finish_run();
  endtask

  initial begin
    bit period_valid;
    period_valid = read_clk_period();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(seed, 0);
    u_host.reseed();
    u_channel.reseed();
    u_ring.reseed();
    model = u_scoreboard.model;
    programmed = RESET_SETTINGS;
    $display("run %s, seed %0d", test_name, seed);
    if (!period_valid) begin
      finish_run();
    end else if (part_number(test_name) < 0) begin
      fail_check($sformatf("no run named %s", test_name));
      finish_run();
    end else begin
      plan_parts();
      run_parts();
    end
  end

  initial begin
    wait_part("workload");
    run_workload();
    part_finished = 1'b1;
  end

  initial begin
    wait_part("latency");
    run_latency();
    part_finished = 1'b1;
  end

  initial begin
    wait_part("merge");
    run_merge();
    part_finished = 1'b1;
  end

  initial begin
    wait_part("deadline");
    run_deadline();
    part_finished = 1'b1;
  end

  initial begin
    wait_part("resources");
    run_resources();
    part_finished = 1'b1;
  end

  initial begin
    wait_part("errors");
    run_errors();
    part_finished = 1'b1;
  end

  initial begin
    wait_part("ring");
    run_ring();
    part_finished = 1'b1;
  end

  initial begin
    wait_part("reset_core");
    run_reset_core();
    part_finished = 1'b1;
  end

  initial begin
    wait_part("reset_ring");
    run_reset_ring();
    part_finished = 1'b1;
  end

  initial begin
    wait_part("reset_random");
    run_reset_random();
    part_finished = 1'b1;
  end

  initial begin
    wait_part("mbist");
    run_mbist(1'b0);
    part_finished = 1'b1;
  end

  initial begin
    wait_part("mbist_fault");
    run_mbist(1'b1);
    part_finished = 1'b1;
  end

  initial begin
    wait_part("test_mode_bound");
    run_test_mode_bound();
    part_finished = 1'b1;
  end

  initial begin
    wait_part("scarce_credits");
    run_scarce_credits();
    part_finished = 1'b1;
  end

  initial begin
    wait_part("stray_waiting_id");
    run_stray_waiting_id();
    part_finished = 1'b1;
  end

  initial begin
    wait_part("ring_reset_write");
    run_ring_reset_write();
    part_finished = 1'b1;
  end

  initial begin
    wait_part("overdue_wrap");
    run_overdue_wrap();
    part_finished = 1'b1;
  end

  initial begin
    wait_part("pick_order");
    run_pick_order();
    part_finished = 1'b1;
  end

  initial begin
    wait_part("serve_order");
    run_serve_order();
    part_finished = 1'b1;
  end

  initial begin
    wait_part("reset_read_only");
    run_reset_read_only();
    part_finished = 1'b1;
  end

  initial begin
    wait_part("lead_plane");
    run_lead_plane();
    part_finished = 1'b1;
  end

endmodule
