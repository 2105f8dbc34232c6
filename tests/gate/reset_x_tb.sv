// Four-state reset and memory BIST on the final netlist
`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime RING_PERIOD = 10.0;
  localparam realtime RING_PHASE = 3.3;

  // Reset and BIST figures of the interface
  localparam realtime RESET_LENGTH = 4 * RING_PERIOD;
  localparam int CONFIG_RING_CYCLES = 64;
  localparam int START_HOLD_CYCLES = 8;
  localparam int BIST_CYCLES = 20000;

  // The hold on the functional logic starts behind the start synchronizer and the controller's register
  localparam int BIST_HOLD_CYCLES = 4;

  localparam int REPORTED_SAMPLES = 3;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic mbist_start = 1'b0;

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
  wire [15:0] scan_out;
  wire mbist_done;
  wire [9:0] mbist_fail;

  // Core clock at the run's period (+period_ns), split into whole ps
  initial begin
    string text;
    int period_ps;
    period_ps = 0;
    if ($value$plusargs("period_ns=%s", text)) period_ps = int'(text.atoreal() * 1000.0);
    if (period_ps < 500 || period_ps > 10000) begin
      $display("reset-x: FAIL: the run needs the core period as +period_ns, from 0.5 to 10 ns");
      $error("reset-x: no core period");
      $finish;
    end else begin
      $display("reset-x: core period %0.3f ns", period_ps / 1000.0);
      forever begin
        #((period_ps - period_ps / 2) / 1000.0) clk = 1'b1;
        #((period_ps / 2) / 1000.0) clk = 1'b0;
      end
    end
  end

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Functional mode with quiet inputs
  line_scheduler dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // Misses
  string phase = "start";
  int misses = 0;
  int sample_misses [string];

  function automatic void miss(input string message);
    misses++;
    $error("reset-x: MISS %s: %s", phase, message);
  endfunction

  // A fault that lasts is reported at its first few samples of each phase and only counted after that
  function automatic void sample_miss(input string kind, input string message);
    string key = {phase, " ", kind};
    misses++;
    sample_misses[key] = sample_misses.exists(key) ? sample_misses[key] + 1 : 1;
    if (sample_misses[key] <= REPORTED_SAMPLES) begin
      $error("reset-x: MISS %s: %s", phase, message);
    end
  endfunction

  // Control outputs
  // Every valid, ready, credit and BIST result. Data outputs are read only with their valid and are not checked.
  function automatic string unknown_controls();
    string names = "";
    if ($isunknown(req_ready)) names = {names, " req_ready"};
    if ($isunknown(cpl_valid)) names = {names, " cpl_valid"};
    if ($isunknown(cmd_valid)) names = {names, " cmd_valid"};
    if ($isunknown(data_credit)) names = {names, " data_credit"};
    if ($isunknown(ring_out_valid)) names = {names, " ring_out_valid"};
    if ($isunknown(mbist_done)) names = {names, " mbist_done"};
    if ($isunknown(mbist_fail)) names = {names, $sformatf(" mbist_fail=%b", mbist_fail)};
    return names;
  endfunction

  function automatic int unknown_bits(input logic [255:0] value, input int width);
    int count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) count++;
    end
    return count;
  endfunction

  function automatic string unknown_data();
    string names = "";
    int count;
    count = unknown_bits(cpl_data, 256);
    if (count) names = {names, $sformatf(" cpl_data %0d", count)};
    count = unknown_bits(256'(cpl_tag), 12);
    if (count) names = {names, $sformatf(" cpl_tag %0d", count)};
    if ($isunknown(cpl_beat)) names = {names, " cpl_beat"};
    if ($isunknown(cpl_error)) names = {names, " cpl_error"};
    count = unknown_bits(256'(cmd_data), 64);
    if (count) names = {names, $sformatf(" cmd_data %0d", count)};
    count = unknown_bits(256'(ring_out_data), 16);
    if (count) names = {names, $sformatf(" ring_out_data %0d", count)};
    count = unknown_bits(256'(scan_out), 16);
    if (count) names = {names, $sformatf(" scan_out %0d", count)};
    return names == "" ? " none" : names;
  endfunction

  // Monitor
  bit check_known = 1'b0;
  bit core_closed = 1'b0;
  bit ring_closed = 1'b0;
  bit ready_held = 1'b0;

  function automatic void check_outputs();
    string unknown;
    unknown = unknown_controls();
    if (check_known && unknown != "") begin
      sample_miss("unknown", $sformatf("unknown at %.3f ns:%s", $realtime, unknown));
    end
    if (core_closed && {req_ready, cpl_valid, cmd_valid, data_credit} !== 4'b0000) begin
      sample_miss("open", $sformatf("open at %.3f ns: req_ready %b cpl_valid %b cmd_valid %b data_credit %b", $realtime,
                     req_ready, cpl_valid, cmd_valid, data_credit));
    end
    if (ring_closed && ring_out_valid !== 1'b0) begin
      sample_miss("ring", $sformatf("ring_out_valid %b at %.3f ns during the ring reset", ring_out_valid, $realtime));
    end
    if (ready_held && req_ready !== 1'b1) begin
      sample_miss("ready", $sformatf("req_ready %b at %.3f ns, the core must keep running", req_ready, $realtime));
    end
  endfunction

  always @(negedge clk) check_outputs();

  // Reset at the minimum length
  // The pins fall between clock edges. Closure is checked from just after the fall until the pins rise, and the
  // synchronizers hold the reset two more edges.
  task automatic apply_reset(input bit core, input bit ring);
    @(posedge ring_clk);
    #(2.0);
    if (core) rst_n = 1'b0;
    if (ring) ring_rst_n = 1'b0;
    #(0.001);
    core_closed = core;
    ring_closed = ring;
    check_outputs();
    #(RESET_LENGTH - 0.001);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_closed = 1'b0;
    ring_closed = 1'b0;
  endtask

  task automatic wait_ready();
    for (int cycle = 1; cycle <= CONFIG_RING_CYCLES; cycle++) begin
      @(posedge ring_clk);
      if (req_ready === 1'b1) begin
        $display("reset-x: %s: req_ready high %0d ring cycles after the release", phase, cycle);
        return;
      end
    end
    miss($sformatf("req_ready is %b %0d ring cycles after the release", req_ready, CONFIG_RING_CYCLES));
  endtask

  task automatic settle(input int ring_cycles);
    repeat (ring_cycles) @(posedge ring_clk);
    $display("reset-x: %s: control outputs%s; unknown data bits, not checked:%s", phase,
             unknown_controls() == "" ? " known" : {" unknown:", unknown_controls()}, unknown_data());
  endtask

  // Sequence
  initial begin
    int cycles;
    string start_unknown;

    // Unknown start, resets high
    repeat (4) @(posedge ring_clk);
    start_unknown = unknown_controls();
    $display("reset-x: start: unknown control outputs before any reset:%s", start_unknown);
    if (start_unknown == "") begin
      miss("every control output is known before any reset, so the start is not unknown");
    end

    // Both resets
    phase = "both resets";
    apply_reset(1'b1, 1'b1);
    check_known = 1'b1;
    wait_ready();
    settle(16);

    // Core reset alone
    phase = "rst_n alone";
    apply_reset(1'b1, 1'b0);
    wait_ready();
    settle(16);

    // Ring reset alone
    phase = "ring_rst_n alone";
    ready_held = 1'b1;
    apply_reset(1'b0, 1'b1);
    settle(16);
    ready_held = 1'b0;

    // Memory BIST
    phase = "BIST";
    @(negedge clk);
    mbist_start = 1'b1;
    cycles = 0;
    while (cycles < BIST_CYCLES && mbist_done !== 1'b1) begin
      @(negedge clk);
      cycles++;
      if (cycles == BIST_HOLD_CYCLES) core_closed = 1'b1;
      if (cycles == START_HOLD_CYCLES) mbist_start = 1'b0;
    end
    if (mbist_done !== 1'b1) begin
      miss($sformatf("mbist_done is %b %0d cycles after the start", mbist_done, BIST_CYCLES));
    end else begin
      $display("reset-x: BIST: mbist_done rose %0d cycles after the first edge that sampled mbist_start, mbist_fail %b",
               cycles - 1, mbist_fail);
      if (mbist_fail !== 10'd0) begin
        miss($sformatf("mbist_fail %b", mbist_fail));
      end
    end

    // Results hold, and the core stays in reset
    repeat (256) begin
      @(negedge clk);
      if (mbist_done !== 1'b1) begin
        miss($sformatf("mbist_done fell to %b before rst_n", mbist_done));
        break;
      end
    end
    settle(4);

    // Core reset ends the hold
    phase = "rst_n after BIST";
    apply_reset(1'b1, 1'b0);
    wait_ready();
    if (mbist_done !== 1'b0 || mbist_fail !== 10'd0) begin
      miss($sformatf("mbist_done %b mbist_fail %b after rst_n", mbist_done, mbist_fail));
    end
    settle(16);

    if (misses == 0) begin
      $display("reset-x: PASS");
    end else begin
      foreach (sample_misses[key]) begin
        $display("reset-x: %s: %0d samples missed", key, sample_misses[key]);
      end
      $display("reset-x: FAIL, %0d misses", misses);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(100us);
    $fatal(1, "reset-x: MISS time-out in phase %s", phase);
  end

endmodule
