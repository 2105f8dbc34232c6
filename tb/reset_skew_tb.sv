`timescale 1ns/1ps

// Reset assertion that reaches part of the flops one edge after the rest
module reset_skew_tb;
  import bench_pkg::*;

  logic         clk;
  logic         ring_clk;
  logic         rst_n;
  logic         ring_rst_n;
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
  logic         cmd_valid;
  logic [63:0]  cmd_data;
  logic         cmd_credit;
  logic         data_valid;
  logic [255:0] data_payload;
  logic [6:0]   data_id;
  logic         data_beat;
  logic         data_error;
  logic         data_credit;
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

  line_scheduler dut (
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

  ring_master u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // The reset pin falls this long before the edge, and the late group is
  // let go this long after it
  localparam real LEAD_NS = 0.05;
  localparam real HOLD_NS = 0.2;
  localparam real TRACK_NS = 0.02;

  // Ring edges sit this far after a clk edge, in parts of the core period, kept clear of both clk edges
  localparam real RING_PHASES[6] = '{0.16, 0.28, 0.4, 0.64, 0.76, 0.84};

  string test_name;
  longint cycle_limit = 400000;
  bit finishing = 1'b0;

  // Clocks
  real next_clk_rise;
  real next_ring_rise;
  real ring_stretch = 0.0;

  initial begin
    clk = 1'b0;
    if (read_clk_period()) begin
      next_clk_rise = real'(clk_low_ps) / 1000.0;
      forever begin
        #(next_clk_rise - $realtime);
        next_clk_rise = $realtime + clk_period;
        clk = 1'b1;
        #(real'(clk_high_ps) / 1000.0);
        clk = 1'b0;
      end
    end
  end

  // A stretched ring period moves the ring edges against clk
  initial begin
    ring_clk = 1'b0;
    if (read_clk_period()) begin
      next_ring_rise = real'(clk_low_ps) / 1000.0 + RING_PHASES[0] * clk_period + RING_PERIOD;
      forever begin
        #(next_ring_rise - $realtime);
        next_ring_rise = $realtime + RING_PERIOD + ring_stretch;
        ring_stretch = 0.0;
        ring_clk = 1'b1;
        #(RING_PERIOD / 2.0);
        ring_clk = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > cycle_limit && !finishing) begin
      fail_check($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle_limit));
      finish_run();
    end
    if (error_count > max_errors && !finishing) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  end

  task automatic next_cycle();
    @(posedge clk);
    #(SETTLE_NS);
  endtask

  task automatic next_ring_cycle();
    @(posedge ring_clk);
    #(SETTLE_NS);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) next_ring_cycle();
  endtask

  // Stray beats keep the status word changing
  bit strays_on = 1'b0;
  int credits = 0;
  longint strays_sent = 0;
  int stray_gap = 0;
  longint core_fall_edge = -1000;

  always @(negedge rst_n) begin
    data_valid = 1'b0;
    data_beat = 1'b0;
    credits = 0;
    strays_sent = 0;
    stray_gap = 0;
  end

  always @(posedge clk) begin
    if (data_valid && rst_n) strays_sent++;
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_beat <= 1'b0;
    end else begin
      if (data_credit === 1'b1) credits++;
      if (data_valid && !data_beat && credits > 0) begin
        credits--;
        data_beat <= 1'b1;
      end else if (strays_on && stray_gap == 0 && credits >= 2) begin
        credits--;
        data_valid <= 1'b1;
        data_beat <= 1'b0;
        stray_gap = 6;
      end else begin
        data_valid <= 1'b0;
        data_beat <= 1'b0;
        if (stray_gap > 0) stray_gap--;
      end
    end
  end

  // Ring edges, status captures and the capture timing
  longint ring_edge = 0;
  longint stray_history[64];
  longint last_write_edge = -1;
  longint last_capture_edge = -1;
  longint status_captures = 0;
  real forward_changed = -100.0;
  real status_changed = -100.0;
  longint forward_changes = 0;
  longint status_changes = 0;

  // Each data word changes only at an edge of its own clock. It is compared
  // just after every edge, because an event control on a signal inside the
  // design does not wake in every simulator.
  line_scheduler_pkg::config_t forward_seen;
  struct packed {
    line_scheduler_pkg::status_t status;
    logic config_valid;
    line_scheduler_pkg::config_t configuration;
  } status_seen;

  always @(posedge ring_clk) begin
    #(TRACK_NS);
    if (dut.u_config_sync.forward_data !== forward_seen) begin
      forward_seen = dut.u_config_sync.forward_data;
      forward_changed = $realtime - TRACK_NS;
      forward_changes++;
    end
  end

  always @(posedge clk) begin
    #(TRACK_NS);
    if (dut.u_config_sync.status_data !== status_seen) begin
      status_seen = dut.u_config_sync.status_data;
      status_changed = $realtime - TRACK_NS;
      status_changes++;
    end
  end

  // A capture must find its data settled for one core period, the bound on
  // the crossing's data paths. Zero-delay simulation takes the whole new
  // word even where a real capture would mix two.
  always @(posedge ring_clk) begin
    ring_edge = ring_edge + 1;
    stray_history[ring_edge % 64] = strays_sent;
    if (dut.u_ring_node.config_written === 1'b1) last_write_edge = ring_edge;
    if (dut.u_config_sync.status_capture === 1'b1 && dut.u_config_sync.ring_reset_n === 1'b1) begin
      last_capture_edge = ring_edge;
      status_captures++;
      check($realtime - status_changed >= clk_period - 0.001,
            $sformatf("%s: status capture at %0.3f ns takes a word that changed %0.3f ns before", watch_name,
                      $realtime, $realtime - status_changed));
    end
  end

  longint last_load_cycle = -1;

  always @(posedge clk) begin
    if (dut.u_config_sync.config_capture === 1'b1 && dut.u_config_sync.reset_n === 1'b1) begin
      check($realtime - forward_changed >= clk_period - 0.001,
            $sformatf("%s: configuration capture at %0.3f ns takes a word that changed %0.3f ns before",
                      watch_name, $realtime, $realtime - forward_changed));
    end
    if (dut.u_config_sync.status_load === 1'b1 && dut.u_config_sync.status_reset_n === 1'b1) begin
      last_load_cycle = cycle + 1;
    end
  end

  // Register words
  settings_t programmed;
  settings_t core_copy;

  assign core_copy = dut.u_config_sync.config_values;

  localparam logic [7:0] SETTING_REGISTERS[10] = '{
    REG_TICK_DIVIDER, REG_READ_TIME, REG_ISSUE_MARGIN, REG_ADDRESS_MAP, REG_ROW_LIMIT_LOW,
    REG_ROW_LIMIT_HIGH, REG_PLANE_MASK_LOW, REG_PLANE_MASK_HIGH, REG_LOW_ENTRIES, REG_LOW_GROUPS
  };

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

  function automatic settings_t with_register(settings_t settings, logic [7:0] address, logic [15:0] value);
    case (address)
      REG_TICK_DIVIDER: settings.tick_divider = value;
      REG_READ_TIME: settings.read_time = value;
      REG_ISSUE_MARGIN: settings.issue_margin = value[11:0];
      REG_ADDRESS_MAP: settings.address_map = value[3:0];
      REG_ROW_LIMIT_LOW: settings.row_limit[15:0] = value;
      REG_ROW_LIMIT_HIGH: settings.row_limit[31:16] = value;
      REG_PLANE_MASK_LOW: settings.plane_mask[15:0] = value;
      REG_PLANE_MASK_HIGH: settings.plane_mask[31:16] = value;
      REG_LOW_ENTRIES: settings.low_entries = value[9:0];
      REG_LOW_GROUPS: settings.low_groups = value[8:0];
      default: ;
    endcase
    return settings;
  endfunction

  // A value that differs from the current one in the field's low four bits
  function automatic settings_t changed(settings_t settings, logic [7:0] address, int step);
    return with_register(settings, address, register_of(settings, address) + 16'h0123 * 16'(1 + step % 7));
  endfunction

  task automatic ring_write(logic [7:0] address, logic [15:0] value);
    logic [15:0] reply;
    bit lost;
    u_ring.transact(RING_WRITE, 6'd0, address, value, reply, lost);
    check(!lost, $sformatf("ring write of register 0x%02x was lost", address));
  endtask

  task automatic ring_read(logic [7:0] address, output logic [15:0] value);
    bit lost;
    u_ring.transact(RING_READ, 6'd0, address, 16'h0000, value, lost);
    check(!lost, $sformatf("ring read of register 0x%02x was lost", address));
  endtask

  // Worst delays seen, for the summary
  // A write's delay runs from its last word on the ring to the last change of the core's copy.
  longint worst_write_cycles = 0;
  longint worst_bring_up_cycles = 0;
  longint worst_valid_cycles = 0;
  longint copy_cycle = 0;
  string worst_write_name = "";

  always @(core_copy) copy_cycle = cycle;

  // Writes one register and waits for the whole word in the core
  task automatic write_and_wait(logic [7:0] address, settings_t target, string what);
    ring_write(address, register_of(target, address));
    while (core_copy != target && cycle <= u_ring.last_word_core_cycle + config_effect_cycles) next_cycle();
    if (what == "bring-up") begin
      if (copy_cycle - u_ring.last_word_core_cycle > worst_bring_up_cycles) begin
        worst_bring_up_cycles = copy_cycle - u_ring.last_word_core_cycle;
      end
    end else if (copy_cycle - u_ring.last_word_core_cycle > worst_write_cycles) begin
      worst_write_cycles = copy_cycle - u_ring.last_word_core_cycle;
      worst_write_name = what;
    end
    check(core_copy == target && dut.u_config_sync.config_values_valid === 1'b1,
          $sformatf("%s: register 0x%02x not in the core %0d cycles after the write's last word",
                    what, address, config_effect_cycles));
  endtask

  // Watch on the core's copy: whole words only, and never back to an older one
  settings_t word_old;
  settings_t word_new;
  settings_t word_next;
  bit watching = 1'b0;
  bit valid_must_hold = 1'b0;
  bit seen_new = 1'b0;
  bit seen_next = 1'b0;
  string watch_name = "";

  always @(posedge clk) begin
    #(SETTLE_NS);
    if (watching) begin
      check(core_copy == word_old || core_copy == word_new || core_copy == word_next || core_copy == RESET_SETTINGS,
            $sformatf("%s: the core's copy 0x%h is a mix (old 0x%h, new 0x%h)", watch_name, core_copy, word_old,
                      word_new));
      if (core_copy == word_new && word_new != word_old) seen_new = 1'b1;
      if (core_copy == word_next && word_next != word_new) seen_next = 1'b1;
      check(!(seen_new && word_new != word_old && core_copy == word_old),
            $sformatf("%s: the core's copy went back to the old word", watch_name));
      check(!(seen_next && word_next != word_new && core_copy == word_new),
            $sformatf("%s: the core's copy went back from the next word", watch_name));
      if (valid_must_hold) begin
        check(dut.u_config_sync.config_values_valid === 1'b1,
              $sformatf("%s: the core's configuration went invalid in a ring reset", watch_name));
      end
      if (dut.u_config_sync.config_values_valid === 1'b1 && core_copy == RESET_SETTINGS) begin
        check(word_old == RESET_SETTINGS || word_new == RESET_SETTINGS,
              $sformatf("%s: the reset values are marked valid", watch_name));
      end
    end
  end

  task automatic watch(string name, settings_t old_word, settings_t new_word, bit ring_only);
    watch_name = name;
    word_old = old_word;
    word_new = new_word;
    word_next = new_word;
    seen_new = 1'b0;
    seen_next = 1'b0;
    valid_must_hold = ring_only;
    watching = 1'b1;
  endtask

  // Read-only values are at most 16 ring cycles old
  task automatic check_status(string what);
    logic [15:0] strays;
    logic [15:0] status;
    longint start;
    longint low;
    longint high;
    while (ring_edge - 15 <= core_fall_edge + MIN_RESET_RING_CYCLES + 2) next_ring_cycle();
    start = ring_edge;
    low = stray_history[(start - 15) % 64];
    ring_read(REG_STRAY_BEATS, strays);
    high = strays_sent;
    check(strays >= low && strays <= high,
          $sformatf("%s: STRAY_BEATS reads %0d, %0d to %0d sent within its age", what, strays, low, high));
    ring_read(REG_STATUS, status);
    check(status[0] == 1'b1, $sformatf("%s: STATUS reads 0x%04x with the core's configuration valid", what, status));
    check(strays == 0 || status[1] == 1'b1, $sformatf("%s: STATUS reads 0x%04x after %0d stray beats", what, status, strays));
    check(strays_sent > 0 || status[1] == 1'b0, $sformatf("%s: STATUS reads 0x%04x with no stray beat", what, status));
  endtask

  // Late groups
  typedef enum int {
    NODE,
    RING_SIDE,
    FORWARD_GATE,
    STATUS_GATE,
    RING_SIDE_FORWARD_GATE_ON_TIME,
    RING_SIDE_STATUS_GATE_ON_TIME,
    RECEIVER,
    CONFIG_GATE,
    RECEIVER_CONFIG_GATE_ON_TIME,
    STATUS_SENDER,
    SNAPSHOT_GATE,
    STATUS_SENDER_SNAPSHOT_GATE_ON_TIME,
    CORE_UNITS
  } late_group_t;

  // A late clock gate keeps the enable it had before the reset
  logic forward_enable;
  logic status_enable;
  logic config_enable;
  logic snapshot_enable;

  task automatic hold_off(late_group_t group);
    forward_enable = dut.u_config_sync.u_forward_gate.enable;
    status_enable = dut.u_config_sync.u_status_gate.enable;
    config_enable = dut.u_config_sync.u_config_gate.enable;
    snapshot_enable = dut.u_config_sync.u_snapshot_gate.enable;
    case (group)
      NODE: force dut.u_ring_node.ring_reset_n = 1'b1;
      RING_SIDE: force dut.u_config_sync.ring_reset_n = 1'b1;
      FORWARD_GATE: force dut.u_config_sync.u_forward_gate.cell_enable = forward_enable;
      STATUS_GATE: force dut.u_config_sync.u_status_gate.cell_enable = status_enable;
      RING_SIDE_FORWARD_GATE_ON_TIME: begin
        force dut.u_config_sync.ring_reset_n = 1'b1;
        force dut.u_config_sync.u_forward_gate.cell_enable = 1'b1;
      end
      RING_SIDE_STATUS_GATE_ON_TIME: begin
        force dut.u_config_sync.ring_reset_n = 1'b1;
        force dut.u_config_sync.u_status_gate.cell_enable = 1'b1;
      end
      RECEIVER: force dut.u_config_sync.reset_n = 1'b1;
      CONFIG_GATE: force dut.u_config_sync.u_config_gate.cell_enable = config_enable;
      RECEIVER_CONFIG_GATE_ON_TIME: begin
        force dut.u_config_sync.reset_n = 1'b1;
        force dut.u_config_sync.u_config_gate.cell_enable = 1'b1;
      end
      STATUS_SENDER: force dut.u_config_sync.status_reset_n = 1'b1;
      SNAPSHOT_GATE: force dut.u_config_sync.u_snapshot_gate.cell_enable = snapshot_enable;
      STATUS_SENDER_SNAPSHOT_GATE_ON_TIME: begin
        force dut.u_config_sync.status_reset_n = 1'b1;
        force dut.u_config_sync.u_snapshot_gate.cell_enable = 1'b1;
      end
      default: begin
        force dut.u_ingress.reset_n = 1'b1;
        force dut.u_group_table.reset_n = 1'b1;
        force dut.u_mshr_file.reset_n = 1'b1;
        force dut.u_die_tracker.reset_n = 1'b1;
        force dut.u_issue_picker.reset_n = 1'b1;
        force dut.u_column_sequencer.reset_n = 1'b1;
        force dut.u_command_port.reset_n = 1'b1;
        force dut.u_return_path.reset_n = 1'b1;
      end
    endcase
  endtask

  task automatic let_go(late_group_t group);
    case (group)
      NODE: release dut.u_ring_node.ring_reset_n;
      RING_SIDE: release dut.u_config_sync.ring_reset_n;
      FORWARD_GATE: release dut.u_config_sync.u_forward_gate.cell_enable;
      STATUS_GATE: release dut.u_config_sync.u_status_gate.cell_enable;
      RING_SIDE_FORWARD_GATE_ON_TIME: begin
        release dut.u_config_sync.ring_reset_n;
        release dut.u_config_sync.u_forward_gate.cell_enable;
      end
      RING_SIDE_STATUS_GATE_ON_TIME: begin
        release dut.u_config_sync.ring_reset_n;
        release dut.u_config_sync.u_status_gate.cell_enable;
      end
      RECEIVER: release dut.u_config_sync.reset_n;
      CONFIG_GATE: release dut.u_config_sync.u_config_gate.cell_enable;
      RECEIVER_CONFIG_GATE_ON_TIME: begin
        release dut.u_config_sync.reset_n;
        release dut.u_config_sync.u_config_gate.cell_enable;
      end
      STATUS_SENDER: release dut.u_config_sync.status_reset_n;
      SNAPSHOT_GATE: release dut.u_config_sync.u_snapshot_gate.cell_enable;
      STATUS_SENDER_SNAPSHOT_GATE_ON_TIME: begin
        release dut.u_config_sync.status_reset_n;
        release dut.u_config_sync.u_snapshot_gate.cell_enable;
      end
      default: begin
        release dut.u_ingress.reset_n;
        release dut.u_group_table.reset_n;
        release dut.u_mshr_file.reset_n;
        release dut.u_die_tracker.reset_n;
        release dut.u_issue_picker.reset_n;
        release dut.u_column_sequencer.reset_n;
        release dut.u_command_port.reset_n;
        release dut.u_return_path.reset_n;
      end
    endcase
  endtask

  // The hold must reach exactly its group. A simulator that joins a port
  // with the net outside it would widen the group, and that fails here.
  function automatic void check_hold(late_group_t group);
    logic [11:0] seen;
    logic [11:0] expected;
    bit ring_side_late;
    bit receiver_late;
    bit sender_late;
    ring_side_late = group inside {RING_SIDE, RING_SIDE_FORWARD_GATE_ON_TIME, RING_SIDE_STATUS_GATE_ON_TIME};
    receiver_late = group inside {RECEIVER, RECEIVER_CONFIG_GATE_ON_TIME};
    sender_late = group inside {STATUS_SENDER, STATUS_SENDER_SNAPSHOT_GATE_ON_TIME};
    seen = {dut.ring_reset_n, dut.core_reset_n, dut.core_reset_sync_n,
            dut.u_ring_node.ring_reset_n, dut.u_config_sync.ring_reset_n,
            dut.u_config_sync.u_forward_gate.cell_enable, dut.u_config_sync.u_status_gate.cell_enable,
            dut.u_config_sync.reset_n, dut.u_config_sync.status_reset_n,
            dut.u_config_sync.u_config_gate.cell_enable, dut.u_config_sync.u_snapshot_gate.cell_enable,
            dut.u_return_path.reset_n};
    if (group <= RING_SIDE_STATUS_GATE_ON_TIME) begin
      expected = {1'b0, 1'b1, 1'b1, group == NODE, ring_side_late,
                  (group inside {RING_SIDE, FORWARD_GATE, RING_SIDE_STATUS_GATE_ON_TIME}) ? forward_enable : 1'b1,
                  (group inside {RING_SIDE, STATUS_GATE, RING_SIDE_FORWARD_GATE_ON_TIME}) ? status_enable : 1'b1,
                  1'b1, 1'b1, config_enable, snapshot_enable, 1'b1};
    end else begin
      expected = {1'b1, 1'b0, 1'b0, 1'b1, 1'b1, forward_enable, status_enable, receiver_late, sender_late,
                  (group inside {RECEIVER, CONFIG_GATE}) ? config_enable : 1'b1,
                  snapshot_enable,
                  group == CORE_UNITS};
    end
    check(seen === expected, $sformatf("bench: holding off %s reached %b, %b expected", group.name(), seen, expected));
  endfunction

  // Asserts a reset pin LEAD_NS before an edge with one group late for that
  // edge, and releases it after the minimum length
  task automatic skewed_reset(bit ring, late_group_t group);
    real fall;
    if (ring) begin
      #(next_ring_rise - $realtime - LEAD_NS);
    end else begin
      #(next_clk_rise - $realtime - LEAD_NS);
    end
    fall = $realtime;
    hold_off(group);
    if (ring) begin
      ring_rst_n = 1'b0;
    end else begin
      rst_n = 1'b0;
      core_fall_edge = ring_edge;
    end
    #(0.01);
    check_hold(group);
    if (ring) begin
      @(posedge ring_clk);
    end else begin
      @(posedge clk);
    end
    #(HOLD_NS);
    let_go(group);

    // What the reset must have done by its end
    #(fall + MIN_RESET_NS - 0.02 - $realtime);
    if (ring) begin
      check(dut.u_config_sync.forward_request === 1'b0 && dut.u_config_sync.status_acknowledge === 1'b0,
            $sformatf("%s: a ring-side handshake end is still high at the end of the ring reset", group.name()));
      check(ring_out_valid === 1'b0, $sformatf("%s: ring_out_valid high in the ring reset", group.name()));
    end else begin
      check(core_copy == RESET_SETTINGS && dut.u_config_sync.config_values_valid === 1'b0,
            $sformatf("%s: the core's copy is 0x%h, valid %b, at the end of the core reset", group.name(), core_copy,
                      dut.u_config_sync.config_values_valid));
      check(dut.u_config_sync.forward_acknowledge === 1'b0 && dut.u_config_sync.status_request === 1'b0,
            $sformatf("%s: a core-side handshake end is still high at the end of the core reset", group.name()));
      check(req_ready === 1'b0 && data_credit === 1'b0,
            $sformatf("%s: req_ready or data_credit high in the core reset", group.name()));
    end
    #(0.02);
    if (ring) begin
      ring_rst_n = 1'b1;
    end else begin
      rst_n = 1'b1;
    end
  endtask

  // Ring edges land at the next phase of the list
  int trial = 0;

  task automatic next_phase();
    real current;
    real stretch;
    next_ring_cycle();
    current = next_ring_rise - real'(clk_low_ps) / 1000.0;
    current = current - clk_period * $floor(current / clk_period);
    stretch = RING_PHASES[trial % 6] * clk_period - current;
    if (stretch < 0.0) stretch = stretch + clk_period;
    ring_stretch = stretch;
    next_ring_cycle();
    next_ring_cycle();
  endtask

  function automatic string sweep_name(bit status_sweep);
    if (status_sweep) return "status";
    return "configuration";
  endfunction

  function automatic logic [7:0] trial_register(int shift);
    return SETTING_REGISTERS[(trial + shift) % 10];
  endfunction

  // The write's data word is sampled this many ring edges after it is posted
  int data_edge_delay = 3;

  // Closes a trial: the next configuration and status transfers complete
  task automatic next_transfers(string what);
    logic [7:0] address;
    settings_t target;
    address = trial_register(5);
    target = changed(programmed, address, trial + 3);
    word_next = target;
    write_and_wait(address, target, {what, ", next transfer"});
    programmed = target;
    for (int waited = 0; waited < 10 && (dut.u_config_sync.forward_request !== 1'b0 ||
                                         dut.u_config_sync.forward_acknowledge !== 1'b0); waited++) begin
      next_ring_cycle();
    end
    check(dut.u_config_sync.forward_request === 1'b0 && dut.u_config_sync.forward_acknowledge === 1'b0,
          $sformatf("%s: the configuration handshake is still open 10 ring cycles after the next transfer", what));
    check_status(what);
    watching = 1'b0;
  endtask

  // Outcomes of the ring resets in a configuration transfer
  int kept_old = 0;
  int kept_new = 0;

  // Ring reset in a configuration transfer (status_sweep 0) or a status
  // transfer (1), offset ring edges after the write's data word or the
  // status capture
  task automatic ring_trial(late_group_t group, bit status_sweep, int offset);
    logic [7:0] address;
    logic [15:0] value;
    settings_t written;
    longint fall_edge;
    longint captures;
    string what;
    int frame;
    trial++;
    what = $sformatf("ring reset, %s late, %s offset %0d", group.name(), sweep_name(status_sweep), offset);
    next_phase();
    address = trial_register(0);
    written = status_sweep ? programmed : changed(programmed, address, trial);
    watch(what, programmed, written, 1'b1);
    if (!status_sweep) begin
      frame = u_ring.post(RING_WRITE, 6'd0, address, register_of(written, address));
      fall_edge = ring_edge + data_edge_delay + offset;
    end else begin
      for (int waited = 0; waited < 16 && last_capture_edge != ring_edge; waited++) next_ring_cycle();
      check(last_capture_edge == ring_edge, $sformatf("%s: no status capture in 16 ring cycles", what));
      fall_edge = ring_edge + offset;
    end
    while (ring_edge < fall_edge - 1) next_ring_cycle();
    skewed_reset(1'b1, group);
    captures = status_captures;

    // The restore uses the second status transfer after the release
    wait_ring_cycles(24);
    check(status_captures >= captures + 2,
          $sformatf("%s: %0d status transfers in 24 ring cycles after the release", what, status_captures - captures));
    check(core_copy == programmed || core_copy == written,
          $sformatf("%s: the core's copy is neither the old nor the written word", what));
    foreach (SETTING_REGISTERS[index]) begin
      ring_read(SETTING_REGISTERS[index], value);
      check(value == register_of(core_copy, SETTING_REGISTERS[index]),
            $sformatf("%s: register 0x%02x reads 0x%04x, 0x%04x is in use", what, SETTING_REGISTERS[index], value,
                      register_of(core_copy, SETTING_REGISTERS[index])));
    end
    if (!status_sweep && core_copy == written) begin
      kept_new++;
    end else if (!status_sweep) begin
      kept_old++;
    end
    programmed = core_copy;
    next_transfers(what);
  endtask

  // Core reset in a configuration transfer, offset clk edges after the
  // write's data word, or in a status transfer, offset clk edges after the
  // snapshot load
  task automatic core_trial(late_group_t group, bit status_sweep, int offset);
    logic [7:0] address;
    logic [15:0] value;
    settings_t written;
    longint start;
    string what;
    int frame;
    trial++;
    what = $sformatf("core reset, %s late, %s offset %0d", group.name(), sweep_name(status_sweep), offset);
    next_phase();
    address = trial_register(0);
    written = status_sweep ? programmed : changed(programmed, address, trial);
    watch(what, programmed, written, 1'b0);
    if (!status_sweep) begin
      frame = u_ring.post(RING_WRITE, 6'd0, address, register_of(written, address));
      start = ring_edge + data_edge_delay;
      while (ring_edge < start) next_ring_cycle();
      check(last_write_edge == ring_edge, $sformatf("%s: the write's data word was not sampled", what));
    end else begin
      for (int waited = 0; waited < 96 && last_load_cycle != cycle; waited++) next_cycle();
      check(last_load_cycle == cycle, $sformatf("%s: no status snapshot in 96 cycles", what));
    end
    repeat (offset - 1) @(posedge clk);
    skewed_reset(1'b0, group);

    // The ring side sends its registers again
    start = cycle;
    while ((dut.u_config_sync.config_values_valid !== 1'b1 || req_ready !== 1'b1) &&
           cycle < start + config_after_reset_cycles) next_cycle();
    check(dut.u_config_sync.config_values_valid === 1'b1 && req_ready === 1'b1,
          $sformatf("%s: no valid configuration %0d cycles after the release", what, config_after_reset_cycles));
    if (cycle - start > worst_valid_cycles) worst_valid_cycles = cycle - start;
    check(core_copy == written, $sformatf("%s: the core's copy 0x%h after the reset is not the ring's word 0x%h", what,
                                          core_copy, written));
    if (!status_sweep) begin
      check(u_ring.settled(frame), $sformatf("%s: the write frame never settled", what));
      ring_read(address, value);
      check(value == register_of(written, address),
            $sformatf("%s: register 0x%02x reads 0x%04x, 0x%04x written", what, address, value,
                      register_of(written, address)));
    end
    programmed = written;
    next_transfers(what);
  endtask

  // Bring-up
  function automatic settings_t base_settings();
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

  task automatic bring_up();
    settings_t base;
    longint posted;
    int frame;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    req_valid = 1'b0;
    req_line = '0;
    req_tag = '0;
    req_deadline = '0;
    cpl_ready = 1'b1;
    cmd_credit = 1'b0;
    data_valid = 1'b0;
    data_payload = '0;
    data_id = 7'd93;
    data_beat = 1'b0;
    data_error = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_start = 1'b0;
    wait_ring_cycles(6);
    ring_rst_n = 1'b1;
    wait_ring_cycles(2);
    next_cycle();
    #(0.3);
    rst_n = 1'b1;
    for (int waited = 0; waited < config_after_reset_cycles && req_ready !== 1'b1; waited++) next_cycle();
    check(req_ready === 1'b1, "bring-up: req_ready still low");
    programmed = RESET_SETTINGS;
    base = base_settings();
    foreach (SETTING_REGISTERS[index]) begin
      programmed = with_register(programmed, SETTING_REGISTERS[index], register_of(base, SETTING_REGISTERS[index]));
      write_and_wait(SETTING_REGISTERS[index], programmed, "bring-up");
    end

    // Where the write's data word lands after it is posted
    next_ring_cycle();
    posted = ring_edge;
    frame = u_ring.post(RING_WRITE, 6'd0, REG_LOW_GROUPS, register_of(programmed, REG_LOW_GROUPS));
    wait_ring_cycles(8);
    check(u_ring.settled(frame) && last_write_edge > posted,
          "bring-up: the calibration write was not taken");
    data_edge_delay = int'(last_write_edge - posted);
    $display("write data word sampled %0d ring edges after it is posted", data_edge_delay);
    strays_on = 1'b1;
    wait_ring_cycles(24);
    check_status("bring-up");
  endtask

  localparam late_group_t RING_GROUPS[6] = '{NODE, RING_SIDE, FORWARD_GATE, STATUS_GATE,
                                             RING_SIDE_FORWARD_GATE_ON_TIME, RING_SIDE_STATUS_GATE_ON_TIME};
  localparam late_group_t CORE_GROUPS[5] = '{RECEIVER, CONFIG_GATE, RECEIVER_CONFIG_GATE_ON_TIME, STATUS_SENDER,
                                             CORE_UNITS};

  // A configuration transfer spans about 8 ring cycles from its data word,
  // and a status transfer repeats every 6
  task automatic run_ring();
    bring_up();
    foreach (RING_GROUPS[index]) begin
      for (int offset = -1; offset <= 8; offset++) ring_trial(RING_GROUPS[index], 1'b0, offset);
      for (int offset = 1; offset <= 6; offset++) ring_trial(RING_GROUPS[index], 1'b1, offset);
    end
  endtask

  task automatic run_core();
    bring_up();
    foreach (CORE_GROUPS[index]) begin
      for (int offset = 1; offset <= core_cycles_spanning(9); offset++) core_trial(CORE_GROUPS[index], 1'b0, offset);
      for (int offset = 1; offset <= core_cycles_spanning(6); offset++) core_trial(CORE_GROUPS[index], 1'b1, offset);
    end
  endtask

  task automatic finish_run();
    finishing = 1'b1;
    check(forward_changes >= trial && status_changes >= trial,
          $sformatf("bench: the data words changed %0d and %0d times in %0d trials", forward_changes, status_changes,
                    trial));
    if (kept_old + kept_new > 0) begin
      $display("configuration transfers cut by the ring reset: %0d kept the old word, %0d the written one", kept_old,
               kept_new);
    end
    $display("worst ring write into the core: %0d core cycles (%.1f ring cycles) after its last word, in %s",
             worst_write_cycles, worst_write_cycles * clk_period / RING_PERIOD, worst_write_name);
    $display("worst bring-up write into the core: %0d core cycles (%.1f ring cycles) after its last word",
             worst_bring_up_cycles, worst_bring_up_cycles * clk_period / RING_PERIOD);
    if (worst_valid_cycles > 0) begin
      $display("worst valid configuration after a core reset: %0d core cycles (%.1f ring cycles) after the release",
               worst_valid_cycles, worst_valid_cycles * clk_period / RING_PERIOD);
    end
    $display("SUMMARY test %s: %0d trials, %0d status captures, %0d ring frames, %0d cycles, %0d checks, %0d errors",
             test_name, trial, status_captures, u_ring.frames_sent, cycle, check_count, error_count);
    if (error_count == 0 && check_count > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("reset skew run %s failed", test_name);
    end
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    u_ring.reseed();
    $display("run %s, seed %0d", test_name, seed);
    if (read_clk_period()) begin
      case (test_name)
        "reset_skew_ring": run_ring();
        "reset_skew_core": run_core();
        default: fail_check($sformatf("no run named %s", test_name));
      endcase
    end
    finish_run();
  end

endmodule
