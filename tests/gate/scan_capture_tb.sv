// Scan capture of the final netlist from random loads, with the flops that capture an unknown
`timescale 1ns / 1ps

module scan_capture_tb;

  // Chain figures and the flops in chain order, traced from the netlist
  `include "scan_chains.svh"

  localparam realtime PERIOD = 10.0;
  localparam int PATTERNS = 16;
  localparam int REPORTED_MISSES = 5;

  function automatic int longest_chain();
    int longest = 1;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (LISTED_LENGTH[chain] > longest) longest = LISTED_LENGTH[chain];
      if (TRACED_LENGTH[chain] > longest) longest = TRACED_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = longest_chain();

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire [CHAIN_COUNT-1:0] scan_out;

  // Functional inputs, zero until the first capture and random from then on
  logic req_valid = 1'b0;
  logic [39:0] req_line = '0;
  logic [11:0] req_tag = '0;
  logic [11:0] req_deadline = '0;
  logic cpl_ready = 1'b0;
  logic cmd_credit = 1'b0;
  logic data_valid = 1'b0;
  logic [255:0] data_payload = '0;
  logic [6:0] data_id = '0;
  logic data_beat = 1'b0;
  logic data_error = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;

  wire req_ready;
  wire cpl_valid;
  wire [255:0] cpl_data;
  wire [11:0] cpl_tag;
  wire cpl_beat;
  wire cpl_error;
  wire cmd_valid;
  wire [63:0] cmd_data;
  wire data_credit;
  wire ring_out_valid;
  wire [15:0] ring_out_data;
  wire mbist_done;
  wire [9:0] mbist_fail;

  // Test mode throughout. Both resets stay released and mbist_start stays low, so the capture sees neither a
  // reset nor a BIST start.
  line_scheduler dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_line      (req_line),
    .req_tag       (req_tag),
    .req_deadline  (req_deadline),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .cpl_tag       (cpl_tag),
    .cpl_beat      (cpl_beat),
    .cpl_error     (cpl_error),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_credit    (cmd_credit),
    .data_valid    (data_valid),
    .data_payload  (data_payload),
    .data_id       (data_id),
    .data_beat     (data_beat),
    .data_error    (data_error),
    .data_credit   (data_credit),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .test_mode     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_start   (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  `include "scan_flops.svh"

  // Random numbers
  // A 32-bit xorshift with a fixed seed for each pattern
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit random_bit();
    logic [31:0] word;
    word = next_random();
    return word[0];
  endfunction

  function automatic logic [31:0] pattern_seed(input int pattern);
    return 32'h2545F491 ^ (32'(pattern + 1) * 32'h9E3779B9);
  endfunction

  // Pattern p captures on clk when p is even and on ring_clk when p is odd
  function automatic bit on_ring_capture(input int pattern);
    return pattern % 2 == 1;
  endfunction

  // Patterns from SIMULATED_READS on read every macro as unknown at the capture edge. The random loads write
  // most macro words, so without this the macros' unknowns show only in the first pattern or two, while a tester
  // must take the contents as unknown in every pattern.
  localparam int SIMULATED_READS = 4;

  function automatic bit macros_unknown(input int pattern);
    return pattern >= SIMULATED_READS;
  endfunction

  bit load_bits [CHAIN_COUNT][SHIFT_CYCLES];
  logic sample [CHAIN_COUNT][SHIFT_CYCLES];
  logic loaded [CHAIN_COUNT][LONGEST_TRACED];
  logic captured [CHAIN_COUNT][LONGEST_TRACED];

  int misses = 0;
  int unknown_total = 0;
  int xflops_file;
  string xflops_path;
  string dump_path;

  task automatic miss(input string message);
    misses++;
    $error("scan-capture: MISS %s", message);
  endtask

  // Load and unload
  // scan_in changes and scan_out is sampled a quarter period before each shift edge. Sample u of a chain of
  // length L shows the flop at position L - 1 - u as captured.
  task automatic shift(input int pattern, input bit unload);
    random_state = pattern_seed(pattern);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        load_bits[chain][cycle] = random_bit();
      end
    end
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (unload) sample[chain][cycle] = scan_out[chain];
        scan_in[chain] = load_bits[chain][cycle];
      end
      #(PERIOD / 4);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      ring_clk = 1'b0;
    end
  endtask

  task automatic check_load(input int pattern);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int wrong = 0;
      for (int position = 0; position < TRACED_LENGTH[chain]; position++) begin
        logic expected;
        expected = load_bits[chain][SHIFT_CYCLES - 1 - position] ^ TRACED_INVERTS[chain]
                   ^ OUTPUT_INVERTS[chain][position];
        loaded[chain][position] = flop_qn[chain][position];
        if (loaded[chain][position] !== expected) begin
          if (wrong < REPORTED_MISSES) begin
            miss($sformatf("pattern %0d chain %0d: flop %0d holds %b after the load, %b expected", pattern, chain,
                           position, loaded[chain][position], expected));
          end
          wrong++;
        end
      end
      if (wrong > REPORTED_MISSES) begin
        miss($sformatf("pattern %0d chain %0d: %0d flops loaded wrong", pattern, chain, wrong));
      end
    end
  endtask

  // Capture
  // The inputs take new random values with scan_en low, the nets are dumped 1.25 ns before the edge, and the
  // capture clock pulses once while the other clock stays low.
  task automatic capture(input int pattern);
    bit ring = on_ring_capture(pattern);
    bit unknown_reads = macros_unknown(pattern);

    random_state = pattern_seed(pattern) ^ 32'h6A09E667;
    #(PERIOD / 4);
    scan_en = 1'b0;
    req_valid = random_bit();
    req_line = {next_random(), next_random()};
    req_tag = next_random();
    req_deadline = next_random();
    cpl_ready = random_bit();
    cmd_credit = random_bit();
    data_valid = random_bit();
    for (int word = 0; word < 8; word++) data_payload[32 * word +: 32] = next_random();
    data_id = next_random();
    data_beat = random_bit();
    data_error = random_bit();
    ring_in_valid = random_bit();
    ring_in_data = next_random();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) scan_in[chain] = random_bit();
    if (unknown_reads) begin
      force dut.\u_buffer0.u_macro .rd_out = 'x;
      force dut.\u_buffer1.u_macro .rd_out = 'x;
      force dut.\u_buffer2.u_macro .rd_out = 'x;
      force dut.\u_buffer3.u_macro .rd_out = 'x;
      force dut.\u_entries_low.u_macro .rd_out = 'x;
      force dut.\u_entries_high.u_macro .rd_out = 'x;
      force dut.\u_table_bank0_low.u_macro .rdata_out = 'x;
      force dut.\u_table_bank0_high.u_macro .rdata_out = 'x;
      force dut.\u_table_bank1_low.u_macro .rdata_out = 'x;
      force dut.\u_table_bank1_high.u_macro .rdata_out = 'x;
    end

    #(PERIOD / 8);
    if (pattern == 0) begin
      $dumpfile(dump_path);
      $dumpvars(1, dut);
    end else begin
      $dumpon;
    end
    #(PERIOD / 16);
    $dumpoff;
    $fdisplay(xflops_file, "pattern %0d %s %s", pattern, ring ? "ring_clk" : "clk",
              unknown_reads ? "unknown" : "simulated");
    #(PERIOD / 16);

    if (ring) ring_clk = 1'b1;
    else clk = 1'b1;
    #(PERIOD / 2);
    clk = 1'b0;
    ring_clk = 1'b0;
    #(PERIOD / 4);
    if (unknown_reads) begin
      release dut.\u_buffer0.u_macro .rd_out;
      release dut.\u_buffer1.u_macro .rd_out;
      release dut.\u_buffer2.u_macro .rd_out;
      release dut.\u_buffer3.u_macro .rd_out;
      release dut.\u_entries_low.u_macro .rd_out;
      release dut.\u_entries_high.u_macro .rd_out;
      release dut.\u_table_bank0_low.u_macro .rdata_out;
      release dut.\u_table_bank0_high.u_macro .rdata_out;
      release dut.\u_table_bank1_low.u_macro .rdata_out;
      release dut.\u_table_bank1_high.u_macro .rdata_out;
    end

    // The domain without a pulse must hold its load
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int changed = 0;
      for (int position = 0; position < TRACED_LENGTH[chain]; position++) begin
        captured[chain][position] = flop_qn[chain][position];
        if (ON_RING_CLOCK[chain] != ring && captured[chain][position] !== loaded[chain][position]) changed++;
      end
      if (changed != 0) begin
        miss($sformatf("pattern %0d chain %0d: %0d flops changed without a capture pulse", pattern, chain, changed));
      end
    end
    scan_en = 1'b1;
  endtask

  // Every unloaded bit must equal the flop's captured value, unknowns included
  task automatic check_unload(input int pattern);
    int unknown = 0;
    int chains_with_unknown = 0;
    string clock_name = on_ring_capture(pattern) ? "ring_clk" : "clk     ";
    string read_name = macros_unknown(pattern) ? "unknown  " : "simulated";

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int length = TRACED_LENGTH[chain];
      int wrong = 0;
      int chain_unknown = 0;
      if (length == 0) begin
        miss($sformatf("pattern %0d chain %0d: no traced flops, nothing to compare", pattern, chain));
        continue;
      end
      for (int cycle = 0; cycle < length; cycle++) begin
        int position = length - 1 - cycle;
        logic expected;
        expected = captured[chain][position] ^ OUTPUT_INVERTS[chain][position];
        if ($isunknown(sample[chain][cycle])) begin
          chain_unknown++;
          $fdisplay(xflops_file, "x %0d %0d %0d", pattern, chain, position);
        end
        if (sample[chain][cycle] !== expected) begin
          if (wrong < REPORTED_MISSES) begin
            miss($sformatf("pattern %0d chain %0d: unload bit %0d (flop %0d) is %b, the flop captured %b", pattern,
                           chain, cycle, position, sample[chain][cycle], captured[chain][position]));
          end
          wrong++;
        end
      end
      if (wrong > REPORTED_MISSES) begin
        miss($sformatf("pattern %0d chain %0d: %0d of %0d unload bits wrong", pattern, chain, wrong, length));
      end
      unknown += chain_unknown;
      if (chain_unknown != 0) chains_with_unknown++;
    end
    unknown_total += unknown;
    $display("scan-capture: pattern %2d  capture %s  macro reads %s  %4d flops capture an unknown, on %0d chains",
             pattern, clock_name, read_name, unknown, chains_with_unknown);
  endtask

  initial begin
    if (!$value$plusargs("xflops=%s", xflops_path) || !$value$plusargs("dump=%s", dump_path)) begin
      $fatal(1, "scan-capture: MISS +xflops=FILE and +dump=FILE are needed");
    end
    xflops_file = $fopen(xflops_path, "w");
    if (xflops_file == 0) $fatal(1, "scan-capture: MISS can't write %s", xflops_path);

    if (STRUCTURE_MISSES != 0) begin
      miss($sformatf("%0d chain faults in the netlist trace", STRUCTURE_MISSES));
    end

    // The load of each pattern shifts out the capture of the one before, and a last load shifts out the last
    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
      shift(pattern, pattern > 0);
      if (pattern > 0) check_unload(pattern - 1);
      if (pattern == PATTERNS) break;
      check_load(pattern);
      capture(pattern);
    end

    $fdisplay(xflops_file, "done %0d %0d", PATTERNS, misses);
    $fclose(xflops_file);
    if (misses == 0) begin
      $display("scan-capture: simulation complete, %0d patterns, %0d shifts each, %0d unknown captures in all",
               PATTERNS, SHIFT_CYCLES, unknown_total);
    end else begin
      $display("scan-capture: simulation FAIL, %0d misses", misses);
    end
    $finish;
  end

endmodule
