// Grade's return path against the block's (return_path_release), cycle for cycle from reset
module return_path_tb;
  import line_scheduler_pkg::*;

  logic clk = 1'b0;
  logic reset_n = 1'b0;
  logic config_values_valid = 1'b0;
  logic data_valid = 1'b0;
  logic [255:0] data_payload = '0;
  logic [TRANSFER_BITS-1:0] data_id = '0;
  logic data_beat = 1'b0;
  logic data_error = 1'b0;
  logic cpl_ready = 1'b0;
  logic error_valid = 1'b0;
  logic [TAG_BITS-1:0] error_tag = '0;
  logic transfer_take = 1'b0;
  logic [TAG_BITS-1:0] transfer_tag = '0;

  always #1 clk = ~clk;

  typedef struct packed {
    logic data_credit;
    logic cpl_valid;
    logic [255:0] cpl_data;
    logic [TAG_BITS-1:0] cpl_tag;
    logic cpl_beat;
    logic cpl_error;
    logic error_ready;
    logic transfer_available;
    logic [TRANSFER_BITS-1:0] transfer_id;
    logic [15:0] stray_beats;
    logic [3:0] buffer_enable;
    logic [3:0] buffer_write_enable;
    logic [3:0][5:0] buffer_address;
    logic [3:0][255:0] buffer_write_data;
  } pins_t;

  pins_t grade, release_pins;
  logic [3:0][255:0] grade_read_data, release_read_data;

`define RETURN_PATH_PINS(pins, read_data) \
    .clk, .reset_n, .scan_enable(1'b0), .config_values_valid, \
    .data_valid, .data_payload, .data_id, .data_beat, .data_error, .data_credit(pins.data_credit), \
    .cpl_valid(pins.cpl_valid), .cpl_ready, .cpl_data(pins.cpl_data), .cpl_tag(pins.cpl_tag), \
    .cpl_beat(pins.cpl_beat), .cpl_error(pins.cpl_error), \
    .error_valid, .error_tag, .error_ready(pins.error_ready), \
    .transfer_available(pins.transfer_available), .transfer_id(pins.transfer_id), .transfer_take, .transfer_tag, \
    .transfer_sent(transfer_take), .transfer_sent_id(pins.transfer_id), \
    .stray_beats(pins.stray_beats), \
    .buffer_enable(pins.buffer_enable), .buffer_write_enable(pins.buffer_write_enable), \
    .buffer_address(pins.buffer_address), .buffer_write_data(pins.buffer_write_data), .buffer_read_data(read_data)

  return_path u_grade (`RETURN_PATH_PINS(grade, grade_read_data));
  return_path_release u_release (`RETURN_PATH_PINS(release_pins, release_read_data));

  // Buffer macros, one set for each design
  // As in the macro model, a read in a write cycle returns the inverted write data.
  logic [255:0] grade_memory [4][64];
  logic [255:0] release_memory [4][64];

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 4; macro++) begin
      if (grade.buffer_enable[macro]) begin
        if (grade.buffer_write_enable[macro]) begin
          grade_memory[macro][grade.buffer_address[macro]] <= grade.buffer_write_data[macro];
          grade_read_data[macro] <= ~grade.buffer_write_data[macro];
        end else begin
          grade_read_data[macro] <= grade_memory[macro][grade.buffer_address[macro]];
        end
      end
      if (release_pins.buffer_enable[macro]) begin
        if (release_pins.buffer_write_enable[macro]) begin
          release_memory[macro][release_pins.buffer_address[macro]] <= release_pins.buffer_write_data[macro];
          release_read_data[macro] <= ~release_pins.buffer_write_data[macro];
        end else begin
          release_read_data[macro] <= release_memory[macro][release_pins.buffer_address[macro]];
        end
      end
    end
  end

  // Pin compare
  // Every pin is compared before each rising edge once the first reset has been applied, in reset too.
  // Unknown bits must match as unknown.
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
    return $sformatf("cpl_valid %b tag %h beat %b error %b data %h, credit %b error_ready %b transfer %b/%h stray %0d, buffer en %b we %b",
                     pins.cpl_valid, pins.cpl_tag, pins.cpl_beat, pins.cpl_error, pins.cpl_data[31:0],
                     pins.data_credit, pins.error_ready, pins.transfer_available, pins.transfer_id,
                     pins.stray_beats, pins.buffer_enable, pins.buffer_write_enable);
  endfunction

  // Event counts, taken from the block's copy
  int unsigned bypassed = 0;
  int unsigned fifo_reads = 0;
  int unsigned error_beats = 0;
  int unsigned skid_loads = 0;
  int unsigned held_beats = 0;
  int unsigned long_stalls = 0;
  int unsigned toggles = 0;
  int unsigned completions = 0;
  int unsigned strays = 0;
  int unsigned resets = 0;
  int unsigned stall_length = 0;
  logic last_ready = 1'b0;

  always @(posedge clk) begin
    if (reset_n) begin
      bypassed += int'(u_release.commit_bypass);
      fifo_reads += int'(u_release.commit_read);
      error_beats += int'(u_release.commit_error_beat);
      skid_loads += int'(u_release.skid_load);
      held_beats += int'(release_pins.cpl_valid & ~cpl_ready & u_release.skid_valid);
      completions += int'(release_pins.cpl_valid & cpl_ready);
      toggles += int'(release_pins.cpl_valid & (cpl_ready != last_ready));
      last_ready <= cpl_ready;
      if (release_pins.cpl_valid && !cpl_ready) begin
        stall_length <= stall_length + 1;
        if (stall_length == 200) begin
          long_stalls++;
        end
      end else begin
        stall_length <= 0;
      end
    end
  end

  // Channel and host models
  // The harness takes ids only while one is offered and sends both beats of a transfer back to back
  // (gaps allowed, no other transfer in between) within the credits it was given, as the column
  // sequencer and the channel do. A stray beat of an id that is not outstanding can come at any time.
  int unsigned seed;
  int unsigned cycles;
  int credits;
  logic [TRANSFER_BITS-1:0] taken [$];
  logic sending;
  logic [TRANSFER_BITS-1:0] sending_id;
  int ready_mode;
  int mode_left;
  int reset_left;

  task automatic new_ready_mode();
    ready_mode = $urandom_range(0, 5);
    case (ready_mode)
      0: mode_left = $urandom_range(20, 400);
      1: mode_left = $urandom_range(200, 1500);
      default: mode_left = $urandom_range(50, 800);
    endcase
  endtask

  function automatic logic next_ready();
    case (ready_mode)
      0: return 1'b1;
      1: return 1'b0;
      2: return ~cpl_ready;
      3: return $urandom_range(0, 1);
      4: return $urandom_range(0, 9) == 0;
      default: return $urandom_range(0, 9) != 0;
    endcase
  endfunction

  // Handshakes, sampled before the edge
  logic error_taken = 1'b0;

  always @(posedge clk) begin
    if (reset_n) begin
      credits += int'(release_pins.data_credit);
      if (transfer_take) begin
        taken.push_back(release_pins.transfer_id);
      end
      error_taken = error_valid & release_pins.error_ready;
    end
  end

  task automatic clear_models();
    credits = 0;
    taken.delete();
    sending = 1'b0;
  endtask

  task automatic drive();
    if (error_taken) begin
      error_valid = 1'b0;
      error_taken = 1'b0;
    end

    if (reset_left > 0) begin
      reset_left--;
      reset_n = (reset_left == 0);
      config_values_valid = 1'b0;
      transfer_take = 1'b0;
      data_valid = 1'b0;
      error_valid = 1'b0;
      clear_models();
      return;
    end
    if ($urandom_range(0, 14999) == 0) begin
      reset_left = $urandom_range(1, 4);
      resets++;
      reset_n = 1'b0;
      transfer_take = 1'b0;
      data_valid = 1'b0;
      error_valid = 1'b0;
      clear_models();
      return;
    end
    if (!config_values_valid) begin
      config_values_valid = $urandom_range(0, 19) == 0;
    end

    // Ids
    transfer_take = release_pins.transfer_available & ($urandom_range(0, 2) != 0);
    transfer_tag = TAG_BITS'($urandom);

    // Beats
    data_valid = 1'b0;
    data_payload = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    data_error = $urandom_range(0, 15) == 0;
    if (credits > 0 && $urandom_range(0, 99) < 2) begin
      data_valid = 1'b1;
      data_id = TRANSFER_BITS'($urandom);
      data_beat = $urandom_range(0, 1);
      if (sending && data_id == sending_id) begin
        data_id = data_id + 1'b1;
      end
      foreach (taken[index]) begin
        if (taken[index] == data_id) begin
          data_valid = 1'b0;
        end
      end
      strays += int'(data_valid);
    end else if (credits > 0 && (sending || taken.size() > 0) && $urandom_range(0, 2) != 0) begin
      data_valid = 1'b1;
      if (sending) begin
        data_id = sending_id;
        data_beat = 1'b1;
        sending = 1'b0;
      end else begin
        int pick = $urandom_range(0, taken.size() - 1);
        data_id = taken[pick];
        data_beat = 1'b0;
        taken.delete(pick);
        sending = 1'b1;
        sending_id = data_id;
      end
    end
    if (data_valid) begin
      credits--;
    end

    // Error completions
    if (!error_valid && $urandom_range(0, 39) == 0) begin
      error_valid = 1'b1;
      error_tag = TAG_BITS'($urandom);
    end

    if (mode_left == 0) begin
      new_ready_mode();
    end
    mode_left--;
    cpl_ready = next_ready();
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
    clear_models();
    new_ready_mode();
    reset_left = 0;
    repeat (3) @(negedge clk);
    compared = 1'b1;
    reset_n = 1'b1;
    repeat (cycles) begin
      @(negedge clk);
      drive();
    end
    @(negedge clk);
    $display("SUMMARY return_path seed %0d cycles %0d completions %0d bypassed %0d fifo_reads %0d error_beats %0d skid_loads %0d held_beats %0d long_stalls %0d ready_toggles %0d strays %0d resets %0d mismatches %0d",
             seed, cycles, completions, bypassed, fifo_reads, error_beats, skid_loads, held_beats, long_stalls,
             toggles, strays, resets, mismatches);
    check_count("completions", completions);
    check_count("bypassed", bypassed);
    check_count("fifo_reads", fifo_reads);
    check_count("error_beats", error_beats);
    check_count("skid_loads", skid_loads);
    check_count("held_beats", held_beats);
    check_count("long_stalls", long_stalls);
    check_count("ready_toggles", toggles);
    check_count("strays", strays);
    check_count("resets", resets);
    if (mismatches != 0 || failed_counts != 0) begin
      $display("UNIT FAIL return_path");
      $fatal(1, "return_path: %0d mismatches, %0d events never seen", mismatches, failed_counts);
    end
    $display("UNIT PASS return_path");
    $finish;
  end

endmodule
