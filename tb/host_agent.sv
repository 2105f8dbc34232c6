`timescale 1ns/1ps

// Host cache of the west edge
module host_agent (
  input  logic         clk,
  input  logic         closed,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [39:0]  req_line,
  output logic [11:0]  req_tag,
  output logic [11:0]  req_deadline,
  input  logic         cpl_valid,
  output logic         cpl_ready,
  input  logic [255:0] cpl_data,
  input  logic [11:0]  cpl_tag,
  input  logic         cpl_beat,
  input  logic         cpl_error
);
  import bench_pkg::*;

  typedef struct {
    logic [39:0] line;
    int distance;
    bit absolute;
    logic [11:0] deadline;
    bit gap;
  } pending_t;

  // Controls set by the tests
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_per_thousand = 500;
  int burst_on = 20;
  int burst_off = 20;
  int gap_per_thousand = 0;
  bit hold_requests = 1'b0;
  bit junk_mode = 1'b0;
  bit junk_left = 1'b0;
  bit dropping_junk = 1'b0;
  logic [31:0] junk_line;

  // Requests queued by the tests
  pending_t queue[$];
  bit tag_busy[4096];
  int next_tag = 0;
  int tags_outstanding = 0;

  // Figures for the tests
  longint offered = 0;
  longint accepted = 0;
  longint first_offer_cycle = -1;
  longint last_accept_cycle = -1;
  longint lines_received = 0;

  // The two channels draw from streams of their own, because their
  // processes run at the same edge in an order that the simulator chooses
  random_source random;
  random_source ready_random;
  int burst_count = 0;

  // Stability of the completion channel
  bit cpl_waiting = 1'b0;
  logic [255:0] held_data;
  logic [11:0] held_tag;
  logic held_beat;
  logic held_error;

  // Stability of the request channel
  bit req_waiting = 1'b0;
  logic [39:0] held_line;
  logic [11:0] held_request_tag;
  logic [11:0] held_deadline;

  initial begin
    random = new(seed, 1);
    ready_random = new(seed, 4);
    req_valid = 1'b0;
    req_line = '0;
    req_tag = '0;
    req_deadline = '0;
    cpl_ready = 1'b0;
    foreach (tag_busy[tag]) tag_busy[tag] = 1'b0;
  end

  function automatic void reseed();
    random = new(seed, 1);
    ready_random = new(seed, 4);
  endfunction

  // Controls back to their defaults, between the parts of a run
  function automatic void restore_controls();
    ready_mode = READY_ALWAYS;
    ready_per_thousand = 500;
    burst_on = 20;
    burst_off = 20;
    gap_per_thousand = 0;
    hold_requests = 1'b0;
    junk_mode = 1'b0;
    queue.delete();
  endfunction

  function automatic void push(logic [39:0] line, int distance);
    pending_t entry;
    entry.line = line;
    entry.distance = distance;
    entry.absolute = 1'b0;
    entry.deadline = '0;
    entry.gap = 1'b0;
    queue.push_back(entry);
  endfunction

  function automatic void push_deadline(logic [39:0] line, logic [11:0] deadline);
    pending_t entry;
    entry.line = line;
    entry.distance = 0;
    entry.absolute = 1'b1;
    entry.deadline = deadline;
    entry.gap = 1'b0;
    queue.push_back(entry);
  endfunction

  // Cycles with no request offered, to place the next one exactly
  function automatic void push_gap(int cycles);
    pending_t entry;
    entry.line = '0;
    entry.distance = 0;
    entry.absolute = 1'b0;
    entry.deadline = '0;
    entry.gap = 1'b1;
    repeat (cycles) queue.push_back(entry);
  endfunction

  // Tags of lost requests are free again after a core reset or BIST
  function automatic void drop_outstanding();
    foreach (tag_busy[tag]) tag_busy[tag] = 1'b0;
    tags_outstanding = 0;
    if (req_valid) begin
      tag_busy[req_tag] = 1'b1;
      tags_outstanding = 1;
    end
    cpl_waiting = 1'b0;
  endfunction

  function automatic void clear_queue();
    queue.delete();
  endfunction

  function automatic logic [11:0] allocate_tag();
    for (int step = 0; step < 4096; step++) begin
      next_tag = (next_tag + 1) % 4096;
      if (!tag_busy[next_tag]) begin
        tag_busy[next_tag] = 1'b1;
        tags_outstanding++;
        return 12'(next_tag);
      end
    end
    fail_check("bench: every request tag is in use");
    return 12'(next_tag);
  endfunction

  function automatic bit idle();
    return queue.size() == 0 && !req_valid;
  endfunction

  // Request channel
  always @(posedge clk) begin
    if (req_waiting) begin
      check(req_valid && req_line == held_line && req_tag == held_request_tag && req_deadline == held_deadline,
            "bench: req_valid or request fields changed before the transfer");
    end
    if (req_valid && req_ready === 1'b1) begin
      accepted++;
      last_accept_cycle = cycle;
    end
    dropping_junk = junk_mode || junk_left;
    if (junk_mode) begin
      req_valid <= random.chance(500);
      junk_line = random.next();
      req_line <= {junk_line, random.next()};
      req_tag <= random.next();
      req_deadline <= random.next();
      junk_left = 1'b1;
    end else if (junk_left) begin
      req_valid <= 1'b0;
      junk_left = 1'b0;
    end else if (!req_valid || req_ready === 1'b1) begin
      if (queue.size() > 0 && !hold_requests && !random.chance(gap_per_thousand)) begin
        pending_t entry;
        entry = queue.pop_front();
        if (entry.gap) begin
          req_valid <= 1'b0;
        end else begin
          req_valid <= 1'b1;
          req_line <= entry.line;
          req_tag <= allocate_tag();
          req_deadline <= entry.absolute ? entry.deadline : 12'(now_ticks() + entry.distance);
          offered++;
          if (first_offer_cycle < 0) first_offer_cycle = cycle + 1;
        end
      end else begin
        req_valid <= 1'b0;
      end
    end
    req_waiting = req_valid && req_ready !== 1'b1 && !junk_mode && !dropping_junk;
    held_line = req_line;
    held_request_tag = req_tag;
    held_deadline = req_deadline;
  end

  // Completion channel
  always @(posedge clk) begin
    if (closed) cpl_waiting = 1'b0;
    if (cpl_waiting) begin
      if (cpl_valid !== 1'b1) begin
        fail_check("cpl_valid fell before its beat was taken");
      end else if (cpl_data !== held_data || cpl_tag !== held_tag || cpl_beat !== held_beat || cpl_error !== held_error) begin
        fail_check($sformatf("completion fields changed while cpl_valid waited for cpl_ready (tag 0x%03x to 0x%03x)",
                             held_tag, cpl_tag));
      end else begin
        pass_check();
      end
    end
    if (cpl_valid === 1'b1 && cpl_ready) begin
      if (cpl_beat === 1'b1 && tag_busy[cpl_tag]) begin
        tag_busy[cpl_tag] = 1'b0;
        tags_outstanding--;
      end
      if (cpl_beat === 1'b1) lines_received++;
    end
    cpl_waiting = cpl_valid === 1'b1 && !cpl_ready && !closed;
    held_data = cpl_data;
    held_tag = cpl_tag;
    held_beat = cpl_beat;
    held_error = cpl_error;
    case (ready_mode)
      READY_ALWAYS: cpl_ready <= 1'b1;
      READY_RANDOM: cpl_ready <= ready_random.chance(ready_per_thousand);
      READY_HELD: cpl_ready <= 1'b0;
      READY_BURSTS: begin
        burst_count = (burst_count + 1) % (burst_on + burst_off);
        cpl_ready <= burst_count < burst_on;
      end
      default: cpl_ready <= 1'b1;
    endcase
  end

endmodule
