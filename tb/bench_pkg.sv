`timescale 1ns/1ps

// Bench constants, address map, channel data and check counters
package bench_pkg;

  // Block sizes. A run at another die count sets BENCH_NUM_DIES, and the top passes it to the block.
`ifdef BENCH_NUM_DIES
  localparam int NUM_DIES = `BENCH_NUM_DIES;
`else
  localparam int NUM_DIES = 24;
`endif
  localparam int DIE_BITS = $clog2(NUM_DIES);
  localparam int PLANES = 4;
  localparam int ROW_BITS = 40 - 8 - 2 - DIE_BITS;
  localparam int GROUPS = 256;
  localparam int ENTRIES = 512;
  localparam int TRANSFERS = 128;
  localparam int DATA_CREDITS = 8;
  localparam int MACROS = 10;

  // Clocks
  // The core period is the run's (+period_ns), read by read_clk_period before clk starts. The ring clock always
  // runs at 10 ns. Periods are also kept in whole ps, so that the limits derived from both are exact.
  localparam real RING_PERIOD = 10.0;
  localparam int RING_PERIOD_PS = 10000;
  real clk_period = 0.0;
  int clk_period_ps = 0;
  int clk_low_ps = 0;
  int clk_high_ps = 0;

  // Test processes resume this long after a clock edge. Background traffic
  // resumes earlier, so it has made its move before the test looks.
  localparam real SETTLE_NS = 0.1;
  localparam real BACKGROUND_SETTLE_NS = 0.05;

  // Limits stated by the interface in ring cycles, and the fewest core cycles that span them at the run's period
  localparam int CONFIG_EFFECT_RING_CYCLES = 16;
  localparam int CONFIG_AFTER_RESET_RING_CYCLES = 64;
  localparam int MIN_RESET_RING_CYCLES = 4;
  localparam real MIN_RESET_NS = MIN_RESET_RING_CYCLES * RING_PERIOD;
  int config_effect_cycles = 0;
  int config_after_reset_cycles = 0;
  int min_reset_cycles = 0;

  // Limits stated by the interface in core cycles
  localparam int MBIST_CYCLES = 20000;
  localparam int RETURN_LATENCY = 4;

  // Command words
  localparam logic [3:0] OPCODE_PAGE_READ = 4'h1;
  localparam logic [3:0] OPCODE_COLUMN_READ = 4'h2;
  localparam logic [63:0] PAGE_READ_USED = 64'hFFF1_0000_FFFF_FFFF;
  localparam logic [63:0] COLUMN_READ_USED = 64'hFFF0_7FFF_0000_0000;

  // Ring frame kinds
  localparam logic [1:0] RING_WRITE = 2'd0;
  localparam logic [1:0] RING_READ = 2'd1;
  localparam logic [1:0] RING_WRITE_ACK = 2'd2;
  localparam logic [1:0] RING_READ_DATA = 2'd3;

  // Ring registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_TICK_DIVIDER = 8'h04;
  localparam logic [7:0] REG_READ_TIME = 8'h05;
  localparam logic [7:0] REG_ISSUE_MARGIN = 8'h06;
  localparam logic [7:0] REG_ADDRESS_MAP = 8'h07;
  localparam logic [7:0] REG_ROW_LIMIT_LOW = 8'h08;
  localparam logic [7:0] REG_ROW_LIMIT_HIGH = 8'h09;
  localparam logic [7:0] REG_PLANE_MASK_LOW = 8'h0A;
  localparam logic [7:0] REG_PLANE_MASK_HIGH = 8'h0B;
  localparam logic [7:0] REG_LOW_ENTRIES = 8'h0C;
  localparam logic [7:0] REG_LOW_GROUPS = 8'h0D;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_FREE_ENTRIES = 8'h11;
  localparam logic [7:0] REG_FREE_GROUPS = 8'h12;
  localparam logic [7:0] REG_MBIST_FAIL = 8'h13;
  localparam logic [7:0] REG_STRAY_BEATS = 8'h14;
  localparam logic [7:0] REG_RANGE_ERRORS = 8'h15;
  localparam logic [15:0] BLOCK_ID = 16'h4C53;

  // Reset values of the read-only registers, which they hold while the core is in reset
  function automatic bit read_only_reset_value(logic [7:0] address, output logic [15:0] value);
    case (address)
      REG_STATUS, REG_MBIST_FAIL, REG_STRAY_BEATS, REG_RANGE_ERRORS: value = 16'h0000;
      REG_FREE_ENTRIES: value = 16'(ENTRIES);
      REG_FREE_GROUPS: value = 16'(GROUPS);
      default: begin
        value = 16'h0000;
        return 1'b0;
      end
    endcase
    return 1'b1;
  endfunction

  // A ring write or read that the block's node took, with the time at which
  // the node sampled its data word
  typedef struct {
    logic [1:0] kind;
    logic [7:0] address;
    logic [15:0] value;
    realtime sampled_at;
    bit lost;
  } ring_access_t;

  // Register settings as the bench programmed them
  typedef struct packed {
    logic [15:0] tick_divider;
    logic [15:0] read_time;
    logic [11:0] issue_margin;
    logic [3:0] address_map;
    logic [31:0] row_limit;
    logic [31:0] plane_mask;
    logic [9:0] low_entries;
    logic [8:0] low_groups;
  } settings_t;

  localparam settings_t RESET_SETTINGS = '{
    tick_divider: 16'd79,
    read_time: 16'd40000,
    issue_margin: 12'd256,
    address_map: 4'd0,
    row_limit: 32'hFFFF_FFFF,
    plane_mask: 32'hFFFF_FFFF,
    low_entries: 10'd32,
    low_groups: 9'd16
  };

  // Completion back-pressure patterns of the host model
  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_HELD,
    READY_BURSTS
  } ready_mode_t;

  // Fields of a line address
  typedef struct packed {
    logic [5:0] die;
    logic [1:0] plane;
    logic [31:0] row;
    logic [7:0] column;
  } line_fields_t;

  // Run-wide counters, shared by every bench component
  longint cycle = 0;
  longint check_count = 0;
  int error_count = 0;
  int max_errors = 20;

  function automatic void pass_check();
    check_count++;
  endfunction

  function automatic void fail_check(string message);
    check_count++;
    error_count++;
    if (error_count <= max_errors) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (condition) begin
      pass_check();
    end else begin
      fail_check(message);
    end
  endfunction

  // Address map
  function automatic line_fields_t split_line(logic [39:0] line, logic [3:0] address_map);
    line_fields_t fields;
    int shift;
    logic [63:0] wide;
    logic [63:0] row_high;
    logic [63:0] row_low;
    shift = 8 + int'(address_map);
    wide = 64'(line);
    fields.column = line[7:0];
    fields.plane = 2'((wide >> shift) & 64'd3);
    fields.die = 6'((wide >> (shift + 2)) & ((64'd1 << DIE_BITS) - 1));
    row_high = wide >> (shift + 2 + DIE_BITS);
    row_low = (wide >> 8) & ((64'd1 << (shift - 8)) - 1);
    fields.row = 32'((row_high << (shift - 8)) | row_low);
    return fields;
  endfunction

  function automatic logic [39:0] join_line(int die, int plane, logic [31:0] row, int column,
                                            logic [3:0] address_map);
    int shift;
    logic [63:0] wide;
    logic [63:0] row_wide;
    shift = 8 + int'(address_map);
    row_wide = 64'(row) & ((64'd1 << ROW_BITS) - 1);
    wide = 64'(column & 255);
    wide |= (row_wide & ((64'd1 << (shift - 8)) - 1)) << 8;
    wide |= 64'(plane & 3) << shift;
    wide |= 64'(die) << (shift + 2);
    wide |= (row_wide >> (shift - 8)) << (shift + 2 + DIE_BITS);
    return wide[39:0];
  endfunction

  function automatic bit line_in_range(line_fields_t fields, logic [31:0] row_limit);
    return (int'(fields.die) < NUM_DIES) && (fields.row < row_limit);
  endfunction

  // Channel data function
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [255:0] line_payload(int die, int plane, logic [31:0] row, int column,
                                                bit beat);
    logic [255:0] payload;
    logic [31:0] row_hash;
    logic [31:0] key;
    row_hash = mix32(row ^ 32'h9E37_79B9);
    for (int word = 0; word < 8; word++) begin
      key = {6'(die), 2'(plane), 8'(column), 1'(beat), 3'(word), 12'hA5C};
      payload[word*32 +: 32] = mix32(key ^ row_hash);
    end
    return payload;
  endfunction

  // Random numbers that repeat for a given seed in every simulator
  class random_source;
    logic [31:0] state;

    function new(int seed, int stream);
      state = mix32(32'(seed) * 32'h0101_0101 ^ 32'(stream) * 32'h2545_F491) | 32'd1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next() % 32'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int per_thousand);
      return below(1000) < per_thousand;
    endfunction
  endclass

  // Seed and time base estimate, set by the top
  int seed = 1;
  longint time_base_start = 0;
  int time_base_divider = 79;
  int time_base_offset = 0;

  // Core period
  // Every bench reads it before its clock starts. A run without +period_ns, or with a period that is not a whole
  // number of ps from 0.5 to 10 ns, fails at once.
  bit clk_period_read = 1'b0;
  bit clk_period_valid = 1'b0;

  function automatic int core_cycles_spanning(int ring_cycles);
    return (ring_cycles * RING_PERIOD_PS + clk_period_ps - 1) / clk_period_ps;
  endfunction

  function automatic bit read_clk_period();
    string text;
    real period;
    if (clk_period_read) return clk_period_valid;
    clk_period_read = 1'b1;
    if (!$value$plusargs("period_ns=%s", text)) begin
      fail_check("no +period_ns: the run must give the core period of clk");
      return 1'b0;
    end
    period = text.atoreal();
    clk_period_ps = int'(period * 1000.0);
    if (clk_period_ps < 500 || clk_period_ps > RING_PERIOD_PS || period * 1000.0 - real'(clk_period_ps) > 0.001 ||
        real'(clk_period_ps) - period * 1000.0 > 0.001) begin
      fail_check($sformatf("+period_ns=%s is not a core period of whole ps from 0.5 to 10 ns", text));
      return 1'b0;
    end
    clk_period = real'(clk_period_ps) / 1000.0;
    clk_high_ps = clk_period_ps / 2;
    clk_low_ps = clk_period_ps - clk_high_ps;
    config_effect_cycles = core_cycles_spanning(CONFIG_EFFECT_RING_CYCLES);
    config_after_reset_cycles = core_cycles_spanning(CONFIG_AFTER_RESET_RING_CYCLES);
    min_reset_cycles = core_cycles_spanning(MIN_RESET_RING_CYCLES);
    $display("core period %0.3f ns from +period_ns=%s: %0d, %0d and %0d core cycles span %0d, %0d and %0d ring cycles",
             clk_period, text, config_effect_cycles, config_after_reset_cycles, min_reset_cycles,
             CONFIG_EFFECT_RING_CYCLES, CONFIG_AFTER_RESET_RING_CYCLES, MIN_RESET_RING_CYCLES);
    clk_period_valid = 1'b1;
    return 1'b1;
  endfunction

  function automatic int now_ticks();
    longint elapsed;
    elapsed = cycle - time_base_start;
    if (elapsed < 0) elapsed = 0;
    return int'((elapsed / (time_base_divider + 1) + time_base_offset) % 4096);
  endfunction

endpackage
