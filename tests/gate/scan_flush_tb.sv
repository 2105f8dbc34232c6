// Scan flush of every chain of the final netlist
`timescale 1ns / 1ps

module scan_flush_tb;

  // Chain figures traced from the netlist
  `include "scan_chains.svh"

  // Both clocks shift at 100 MHz, in phase
  localparam realtime SHIFT_PERIOD = 10.0;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (LISTED_LENGTH[chain] > longest) longest = LISTED_LENGTH[chain];
      if (TRACED_LENGTH[chain] > longest) longest = TRACED_LENGTH[chain];
    end
    return longest;
  endfunction

  // A chain up to twice its expected length still shows its length, and every chain is compared over at
  // least the longest chain's length once its start state has been pushed out.
  localparam int SHIFT_CYCLES = 2 * longest_chain() + 64;
  localparam int MIN_COMPARED = longest_chain();

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in = 'x;
  wire [CHAIN_COUNT-1:0] scan_out;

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

  always #(SHIFT_PERIOD / 2) clk = ~clk;
  always #(SHIFT_PERIOD / 2) ring_clk = ~ring_clk;

  // Shift mode: test_mode and scan_en high, resets released, functional inputs quiet
  line_scheduler dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (1'b1),
    .req_valid     (1'b0),
    .req_ready     (req_ready),
    .req_line      (40'd0),
    .req_tag       (12'd0),
    .req_deadline  (12'd0),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (1'b1),
    .cpl_data      (cpl_data),
    .cpl_tag       (cpl_tag),
    .cpl_beat      (cpl_beat),
    .cpl_error     (cpl_error),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_credit    (1'b0),
    .data_valid    (1'b0),
    .data_payload  (256'd0),
    .data_id       (7'd0),
    .data_beat     (1'b0),
    .data_error    (1'b0),
    .data_credit   (data_credit),
    .ring_in_valid (1'b0),
    .ring_in_data  (16'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .mbist_start   (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // Stimulus
  // Each chain gets its own 16-bit LFSR sequence, so a chain that is cut, shortened or crossed with another
  // gives a different delay or no match at all.
  bit stimulus [CHAIN_COUNT][SHIFT_CYCLES];
  logic sample [CHAIN_COUNT][SHIFT_CYCLES];

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ (16'(chain) * 16'h1F35);
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        stimulus[chain][cycle] = lfsr[0];
        lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
      end
    end
  end

  // Shift
  // scan_out is sampled and scan_in changed at each falling edge, half a period from the capture edges, so a bit
  // set at falling edge k is sampled at falling edge k + L of a chain of L flops. scan_in starts unknown like
  // the flops, and the first known sample gives the length.
  initial begin
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        sample[chain][cycle] = scan_out[chain];
        scan_in[chain] = stimulus[chain][cycle];
      end
    end
    check_chains();
    $finish;
  end

  // Compare
  int misses = 0;

  task automatic miss(input string message);
    misses++;
    $error("scan-flush: MISS %s", message);
  endtask

  task automatic check_chains();
    if (STRUCTURE_MISSES != 0) begin
      miss($sformatf("%0d chain faults in the netlist trace", STRUCTURE_MISSES));
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int measured = -1;
      int compared = 0;
      int wrong = 0;
      int opposite = 0;
      bit inverts = TRACED_INVERTS[chain];
      string clock_name = ON_RING_CLOCK[chain] ? "ring_clk" : "clk     ";

      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        if (!$isunknown(sample[chain][cycle])) begin
          measured = cycle;
          break;
        end
      end
      if (measured < 0) begin
        miss($sformatf("chain %0d: scan_out[%0d] stays unknown for %0d shifts", chain, chain, SHIFT_CYCLES));
        continue;
      end

      for (int cycle = measured; cycle < SHIFT_CYCLES; cycle++) begin
        logic expected;
        expected = stimulus[chain][cycle - measured] ^ inverts;
        compared++;
        if (sample[chain][cycle] !== expected) wrong++;
        if (sample[chain][cycle] !== ~expected) opposite++;
      end

      $display("scan-flush: chain %2d  %s  length %4d  list %4d  netlist %4d  output %s  %0d shifts compared, %0d wrong",
               chain, clock_name, measured, LISTED_LENGTH[chain], TRACED_LENGTH[chain],
               inverts ? "inverted" : "true", compared, wrong);

      if (measured != LISTED_LENGTH[chain] || measured != TRACED_LENGTH[chain]) begin
        miss($sformatf("chain %0d: measured length %0d, chain list %0d, netlist %0d", chain, measured,
                       LISTED_LENGTH[chain], TRACED_LENGTH[chain]));
      end
      if (wrong != 0 && opposite == 0) begin
        miss($sformatf("chain %0d: output has the opposite polarity to the netlist's", chain));
      end else if (wrong != 0) begin
        miss($sformatf("chain %0d: %0d of %0d shifted bits wrong", chain, wrong, compared));
      end
      if (compared < MIN_COMPARED) begin
        miss($sformatf("chain %0d: only %0d shifts compared", chain, compared));
      end
    end

    if (misses == 0) begin
      $display("scan-flush: PASS, %0d chains, %0d shifts", CHAIN_COUNT, SHIFT_CYCLES);
    end else begin
      $display("scan-flush: FAIL, %0d misses", misses);
    end
  endtask

endmodule
