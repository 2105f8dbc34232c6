`timescale 1ns/1ps

// The other nodes of the register ring
module ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);
  import bench_pkg::*;

  typedef struct packed {
    logic [15:0] word;
    logic [15:0] reply;
    logic [15:0] mask;
    logic capture;
    logic last;
    logic taken;
    logic [31:0] frame;
  } outgoing_t;

  typedef struct packed {
    logic [15:0] reply;
    logic [15:0] mask;
    logic capture;
    logic last;
    logic taken;
    logic [31:0] frame;
  } expected_t;

  // Writes and reads that the node takes (hop count 0), for the bench's
  // register monitor. Each is logged when its reply has left or the frame
  // is lost. A lost write may or may not have reached the register.
  bit log_taken = 1'b0;
  ring_access_t taken_log[$];
  logic [1:0] frame_kind[int];
  logic [7:0] frame_address[int];
  logic [15:0] frame_data[int];
  realtime previous_edge_at = 0.0;
  realtime edge_at = 0.0;

  outgoing_t send_queue[$];
  expected_t expected[longint];
  longint ring_cycle = 0;
  bit busy = 1'b0;
  int next_frame = 0;
  bit frame_done[int];
  bit frame_lost[int];
  logic [15:0] frame_reply[int];
  bit junk_mode = 1'b0;

  // The node leaves its reset two edges after ring_rst_n rises, so the
  // first word that it takes is sampled at the third edge. Words are held
  // back until then, and none sampled earlier is expected to leave. In test
  // mode the synchronizer is bypassed and the first edge samples a word.
  int release_edges = 0;
  int release_delay = 2;

  longint frames_sent = 0;
  longint last_word_core_cycle = 0;

  random_source random;

  initial begin
    random = new(seed, 3);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  function automatic void reseed();
    random = new(seed, 3);
  endfunction

  // Controls back to their defaults, between the parts of a run
  function automatic void restore_controls();
    junk_mode = 1'b0;
    release_delay = 2;
  endfunction

  // Reply of this node to each word of a frame
  function automatic void queue_frame(logic [1:0] kind, logic [5:0] hop, logic [7:0] address, logic [15:0] data,
                                      int frame, bit first_now);
    outgoing_t header;
    outgoing_t payload;
    header.word = {kind, hop, address};
    header.capture = 1'b0;
    header.last = 1'b0;
    header.frame = 32'(frame);
    header.taken = 1'b0;
    payload.taken = 1'b0;
    payload.word = data;
    payload.capture = 1'b0;
    payload.last = 1'b1;
    payload.frame = 32'(frame);
    if (hop == 6'd0 && (kind == RING_WRITE || kind == RING_READ)) begin
      header.reply = {(kind == RING_WRITE) ? RING_WRITE_ACK : RING_READ_DATA, 6'd0, address};
      header.mask = 16'hC0FF;
      payload.reply = data;
      payload.mask = (kind == RING_WRITE) ? 16'hFFFF : 16'h0000;
      payload.capture = (kind == RING_READ);
      payload.taken = 1'b1;
      frame_kind[frame] = kind;
      frame_address[frame] = address;
      frame_data[frame] = data;
    end else if (kind == RING_WRITE || kind == RING_READ) begin
      header.reply = {kind, hop - 6'd1, address};
      header.mask = 16'hFFFF;
      payload.reply = data;
      payload.mask = 16'hFFFF;
    end else begin
      header.reply = header.word;
      header.mask = 16'hFFFF;
      payload.reply = data;
      payload.mask = 16'hFFFF;
    end
    if (first_now) begin
      drive_now(header);
    end else begin
      send_queue.push_back(header);
    end
    send_queue.push_back(payload);
  endfunction

  // Puts a word on the ring at once, so that the next edge samples it. It
  // must be called between edges.
  function automatic void drive_now(outgoing_t entry);
    expected_t expectation;
    check(release_edges >= release_delay, "bench: a ring word was driven for an edge at which the node is still in reset");
    ring_in_valid = 1'b1;
    ring_in_data = entry.word;
    expectation.reply = entry.reply;
    expectation.mask = entry.mask;
    expectation.capture = entry.capture;
    expectation.last = entry.last;
    expectation.taken = entry.taken;
    expectation.frame = entry.frame;

    // Between edges ring_cycle already holds the number of the next edge
    expected[ring_cycle + 1] = expectation;
  endfunction

  // Sends a frame without waiting for its reply
  function automatic int post(logic [1:0] kind, logic [5:0] hop, logic [7:0] address, logic [15:0] data);
    int frame;
    frame = next_frame++;
    frame_done[frame] = 1'b0;
    frame_lost[frame] = 1'b0;
    queue_frame(kind, hop, address, data, frame, 1'b0);
    frames_sent++;
    return frame;
  endfunction

  function automatic bit settled(int frame);
    return !frame_done.exists(frame) || frame_done[frame] || frame_lost[frame];
  endfunction

  task automatic transact(logic [1:0] kind, logic [5:0] hop, logic [7:0] address, logic [15:0] data,
                          output logic [15:0] reply, output bit lost, input bit first_now = 1'b0);
    int frame;
    int waited;
    while (busy) begin
      @(posedge ring_clk);
      #(SETTLE_NS);
    end
    busy = 1'b1;

    // The first word is driven after the falling edge, because at a rising
    // edge this task and the edge process below wake together and either
    // may run first
    if (first_now) @(negedge ring_clk);
    frame = next_frame++;
    frame_done[frame] = 1'b0;
    frame_lost[frame] = 1'b0;
    queue_frame(kind, hop, address, data, frame, first_now);
    frames_sent++;
    waited = 0;
    while (!frame_done[frame] && !frame_lost[frame] && waited < 64) begin
      @(posedge ring_clk);
      #(SETTLE_NS);
      waited++;
    end
    if (!frame_done[frame] && !frame_lost[frame]) begin
      fail_check($sformatf("ring frame to register 0x%02x got no reply", address));
      frame_lost[frame] = 1'b1;
    end
    lost = frame_lost[frame];
    reply = (frame_done[frame] && frame_reply.exists(frame)) ? frame_reply[frame] : 16'h0000;
    frame_done.delete(frame);
    frame_lost.delete(frame);
    frame_reply.delete(frame);
    busy = 1'b0;
  endtask

  function automatic void log_frame(int frame, logic [15:0] value, realtime sampled_at, bit lost);
    ring_access_t entry;
    if (!frame_kind.exists(frame)) return;
    entry.kind = frame_kind[frame];
    entry.address = frame_address[frame];
    entry.value = value;
    entry.sampled_at = sampled_at;
    entry.lost = lost;
    if (log_taken) taken_log.push_back(entry);
    frame_kind.delete(frame);
    frame_address.delete(frame);
    frame_data.delete(frame);
  endfunction

  // A ring reset may lose every frame in flight
  always @(negedge ring_rst_n) begin
    foreach (expected[at]) frame_lost[int'(expected[at].frame)] = 1'b1;
    foreach (send_queue[index]) frame_lost[int'(send_queue[index].frame)] = 1'b1;
    foreach (expected[at]) begin
      if (expected[at].taken) log_frame(int'(expected[at].frame), frame_data[int'(expected[at].frame)], $realtime, 1'b1);
    end
    foreach (send_queue[index]) begin
      if (send_queue[index].taken) log_frame(int'(send_queue[index].frame), frame_data[int'(send_queue[index].frame)],
                                             $realtime, 1'b1);
    end
    expected.delete();
    send_queue.delete();
    release_edges = 0;
    if ($realtime > 0.0) begin
      #0.05;
      check(ring_out_valid === 1'b0, "ring_out_valid is high just after ring_rst_n fell");
    end
  end

  always @(posedge ring_clk) begin
    expected_t expectation;
    outgoing_t entry;
    ring_cycle <= ring_cycle + 1;
    previous_edge_at = edge_at;
    edge_at = $realtime;
    if (!ring_rst_n) begin
      check(ring_out_valid === 1'b0, "ring_out_valid is high during ring reset");
      if (junk_mode) begin
        ring_in_valid <= random.chance(500);
        ring_in_data <= 16'(random.next());
      end else begin
        ring_in_valid <= 1'b0;
      end
    end else begin
      if (release_edges < 3) release_edges++;

      // Words leaving the block
      if (expected.exists(ring_cycle)) begin
        expectation = expected[ring_cycle];
        expected.delete(ring_cycle);
        if (ring_out_valid !== 1'b1) begin
          fail_check($sformatf("ring word 0x%04x due one ring cycle after its input did not leave", expectation.reply));
        end else if ((ring_out_data & expectation.mask) !== (expectation.reply & expectation.mask)) begin
          fail_check($sformatf("ring word 0x%04x left where 0x%04x (mask 0x%04x) was due",
                               ring_out_data, expectation.reply, expectation.mask));
        end else begin
          pass_check();
        end
        if (expectation.capture && ring_out_valid === 1'b1) frame_reply[int'(expectation.frame)] = ring_out_data;

        // The node sampled the data word at the edge before this one
        if (expectation.taken) begin
          log_frame(int'(expectation.frame), expectation.capture ? ring_out_data : frame_data[int'(expectation.frame)],
                    previous_edge_at, ring_out_valid !== 1'b1);
        end
        if (expectation.last && frame_done.exists(int'(expectation.frame))) begin
          frame_done[int'(expectation.frame)] = 1'b1;
        end
      end else if (ring_out_valid !== 1'b0) begin
        fail_check($sformatf("ring word 0x%04x left the block with no word to forward", ring_out_data));
      end

      // Words entering the block, sampled at the next edge
      if (send_queue.size() > 0 && release_edges >= release_delay) begin
        entry = send_queue.pop_front();
        ring_in_valid <= 1'b1;
        ring_in_data <= entry.word;
        expectation.reply = entry.reply;
        expectation.mask = entry.mask;
        expectation.capture = entry.capture;
        expectation.last = entry.last;
        expectation.taken = entry.taken;
        expectation.frame = entry.frame;
        expected[ring_cycle + 2] = expectation;
        if (entry.last) begin
          last_word_core_cycle = cycle;
        end
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= '0;
      end
    end
  end

endmodule
