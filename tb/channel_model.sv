`timescale 1ns/1ps

// Channel sequencers of the east edge
module channel_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cmd_valid,
  input  logic [63:0]  cmd_data,
  output logic         cmd_credit,
  output logic         data_valid,
  output logic [255:0] data_payload,
  output logic [6:0]   data_id,
  output logic         data_beat,
  output logic         data_error,
  input  logic         data_credit
);
  import bench_pkg::*;

  // The interface keeps one beat a cycle when a credit is used four cycles
  // after its pulse. The model waits five, one cycle more than stated.
  localparam int CREDIT_TO_BEAT = 5;
  localparam int CHANNELS = 4;

  // The block ignores cmd_credit until four cycles after the release of the
  // sequencer's own copy of the core reset, which leaves a two-stage
  // synchronizer. One more cycle keeps the first credit clear of that edge.
  localparam int START_DELAY = 7;

  typedef struct packed {
    logic [6:0] transfer;
    logic [5:0] die;
    logic [1:0] plane;
    logic [31:0] row;
    logic [7:0] column;
    logic [63:0] ready;
  } column_t;

  typedef struct packed {
    logic [6:0] transfer;
    logic beat;
  } stray_t;

  // Controls set by the tests
  int credit_pool = 32;
  bit credit_hold = 1'b0;
  bit credit_manual = 1'b0;
  int credit_return_delay = 2;
  int answer_latency = 8;
  int error_per_thousand = 0;
  int gap_per_thousand = 0;
  bit hold_data = 1'b0;
  int beat_one_gap = 0;
  int array_read_cycles = 0;

  // Command side
  int start_countdown = START_DELAY;
  int grantable = 0;
  longint credit_returns[$];
  logic [3:0] page_planes[NUM_DIES];
  logic [31:0] page_row[NUM_DIES][PLANES];
  bit collecting[NUM_DIES];
  longint array_end[NUM_DIES];
  column_t columns[CHANNELS][$];

  // Data side
  longint credit_usable[$];
  bit in_line = 1'b0;
  longint beat_one_at = 0;
  column_t current;
  stray_t strays[$];
  int open_transfer = -1;

  // Figures for the tests
  longint words_received = 0;
  longint beats_sent = 0;
  longint strays_sent = 0;
  longint errors_sent = 0;
  longint credits_since_reset = 0;
  longint columns_in_array_read = 0;

  random_source random;

  initial begin
    random = new(seed, 2);
    clear_state();
    cmd_credit = 1'b0;
    data_valid = 1'b0;
    data_payload = '0;
    data_id = '0;
    data_beat = 1'b0;
    data_error = 1'b0;
  end

  function automatic void reseed();
    random = new(seed, 2);
  endfunction

  // Controls back to their defaults, between the parts of a run
  function automatic void restore_controls();
    credit_pool = 32;
    credit_hold = 1'b0;
    credit_manual = 1'b0;
    credit_return_delay = 2;
    answer_latency = 8;
    error_per_thousand = 0;
    gap_per_thousand = 0;
    hold_data = 1'b0;
    beat_one_gap = 0;
    array_read_cycles = 0;
  endfunction

  // With credit_manual set, command credits come only from here, and words
  // sent return none
  function automatic void grant_credits(int count);
    grantable += count;
  endfunction

  function automatic void inject_stray(int transfer, bit beat);
    stray_t stray;
    stray.transfer = 7'(transfer);
    stray.beat = beat;
    strays.push_back(stray);
  endfunction

  function automatic int columns_waiting();
    int count;
    count = in_line ? 1 : 0;
    foreach (columns[channel]) count += columns[channel].size();
    return count;
  endfunction

  // A column read whose beats could go at the next edge
  function automatic bit column_ready();
    foreach (columns[channel]) begin
      if (columns[channel].size() > 0 && columns[channel][0].ready <= 64'(cycle + 1)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int credits_held();
    return credit_usable.size();
  endfunction

  function automatic void clear_state();
    start_countdown = START_DELAY;
    grantable = 0;
    credit_returns.delete();
    foreach (page_planes[die]) begin
      page_planes[die] = '0;
      collecting[die] = 1'b0;
      array_end[die] = 0;
    end
    foreach (columns[channel]) columns[channel].delete();
    credit_usable.delete();
    in_line = 1'b0;
    open_transfer = -1;
    strays.delete();
    credits_since_reset = 0;
  endfunction

  function automatic logic [255:0] payload_of(column_t entry, bit beat);
    return line_payload(int'(entry.die), int'(entry.plane), entry.row, int'(entry.column), beat);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_state();
      cmd_credit <= 1'b0;
      data_valid <= 1'b0;
      data_payload <= '0;
      data_id <= '0;
      data_beat <= 1'b0;
      data_error <= 1'b0;
    end else begin
      // Commands
      if (cmd_valid === 1'b1) begin
        words_received++;
        if (!credit_manual) credit_returns.push_back(cycle + credit_return_delay);
        receive(cmd_data);
      end

      // Command credits
      if (start_countdown > 0) begin
        start_countdown--;
        if (start_countdown == 0 && !credit_manual) grantable = credit_pool;
      end
      while (credit_returns.size() > 0 && credit_returns[0] <= cycle) begin
        void'(credit_returns.pop_front());
        grantable++;
      end
      if (grantable > 0 && !credit_hold && start_countdown == 0) begin
        cmd_credit <= 1'b1;
        grantable--;
      end else begin
        cmd_credit <= 1'b0;
      end

      // Data credits
      if (data_credit === 1'b1) begin
        credit_usable.push_back(cycle + CREDIT_TO_BEAT);
        credits_since_reset++;
      end

      launch_beat();
    end
  end

  function automatic void receive(logic [63:0] word);
    int die;
    int plane;
    column_t entry;
    die = int'(word[59:54]) % NUM_DIES;
    plane = int'(word[53:52]);
    case (word[63:60])
      OPCODE_PAGE_READ: begin
        if (!collecting[die]) page_planes[die] = '0;
        page_planes[die][plane] = 1'b1;
        page_row[die][plane] = word[31:0];
        collecting[die] = !word[48];
        if (word[48]) array_end[die] = cycle + array_read_cycles;
      end

      // A column read that meets the die in its array read waits for the end
      OPCODE_COLUMN_READ: begin
        entry.transfer = word[46:40];
        entry.die = 6'(die);
        entry.plane = 2'(plane);
        entry.row = page_planes[die][plane] ? page_row[die][plane] : 32'd0;
        entry.column = word[39:32];
        entry.ready = 64'(cycle + answer_latency);
        if (array_end[die] > cycle) begin
          entry.ready = 64'(array_end[die] + answer_latency);
          columns_in_array_read++;
        end
        columns[die % CHANNELS].push_back(entry);
      end
      default: ;
    endcase
  endfunction

  // Drive the beat that the block samples at the next edge
  task automatic launch_beat();
    int channel;
    bit found;
    stray_t stray;
    logic [255:0] stray_payload;
    data_valid <= 1'b0;
    if (hold_data || credit_usable.size() == 0 || credit_usable[0] > cycle + 1) return;
    if (!in_line && random.chance(gap_per_thousand)) return;
    if (in_line && cycle + 1 < beat_one_at) return;
    if (in_line) begin
      send(current.transfer, 1'b1, payload_of(current, 1'b1), 1'b0);
      in_line = 1'b0;
    end else if (strays.size() > 0) begin
      stray = strays.pop_front();
      for (int word = 0; word < 8; word++) stray_payload[word*32 +: 32] = random.next();
      send(stray.transfer, stray.beat, stray_payload, 1'b1);
      strays_sent++;
    end else begin
      found = 1'b0;
      channel = random.below(CHANNELS);
      for (int step = 0; step < CHANNELS && !found; step++) begin
        if (columns[channel].size() > 0 && columns[channel][0].ready <= 64'(cycle + 1)) begin
          found = 1'b1;
        end else begin
          channel = (channel + 1) % CHANNELS;
        end
      end
      if (!found) return;
      current = columns[channel].pop_front();
      send(current.transfer, 1'b0, payload_of(current, 1'b0), 1'b0);
      in_line = 1'b1;
      beat_one_at = cycle + 2 + beat_one_gap;
    end
    void'(credit_usable.pop_front());
  endtask

  task automatic send(logic [6:0] transfer, bit beat, logic [255:0] payload, bit stray);
    bit error;

    // No other beat may come between the two beats of a line
    if (stray || !beat) begin
      assert (open_transfer < 0)
        else fail_check($sformatf("bench: the channel model sent a beat of transfer %0d between the beats of transfer %0d",
                                  transfer, open_transfer));
    end else begin
      assert (open_transfer == int'(transfer))
        else fail_check($sformatf("bench: the channel model sent beat 1 of transfer %0d while transfer %0d was open",
                                  transfer, open_transfer));
    end
    if (!stray) open_transfer = beat ? -1 : int'(transfer);
    error = random.chance(error_per_thousand);
    data_valid <= 1'b1;
    data_id <= transfer;
    data_beat <= beat;
    data_payload <= payload;
    data_error <= error;
    beats_sent++;
    if (error) errors_sent++;
  endtask

endmodule
