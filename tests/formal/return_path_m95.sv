// Miter of the return path against a copy whose tag table entry ENTRY differs, under the rules of its neighbours
module return_path_m95 #(
  parameter int ENTRY = 21
) (
  input logic clk,
  input logic reset_n,
  input logic scan_enable,
  input logic config_values_valid,
  input logic data_valid,
  input logic [255:0] data_payload,
  input logic [6:0] data_id,
  input logic data_beat,
  input logic data_error,
  input logic cpl_ready,
  input logic error_valid,
  input logic [11:0] error_tag,
  input logic transfer_take,
  input logic [11:0] transfer_tag,
  input logic [1023:0] buffer_read_data
);

  // Both units, every register but the entry compared
  logic differs;
  logic transfer_available;
  logic [6:0] transfer_id;
  logic [127:0] outstanding;
  logic input_valid;
  logic [6:0] input_id;
  logic input_beat;
  logic commit_valid;
  logic [6:0] commit_id;
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic read_in_flight;
  logic [6:0] read_id;
  logic [11:0] gold_tag;
  logic [11:0] gate_tag;

  return_path_miter u_miter (
    .in_clk                    (clk),
    .in_reset_n                (reset_n),
    .in_scan_enable            (scan_enable),
    .in_config_values_valid    (config_values_valid),
    .in_data_valid             (data_valid),
    .in_data_payload           (data_payload),
    .in_data_id                (data_id),
    .in_data_beat              (data_beat),
    .in_data_error             (data_error),
    .in_cpl_ready              (cpl_ready),
    .in_error_valid            (error_valid),
    .in_error_tag              (error_tag),
    .in_transfer_take          (transfer_take),
    // The command port is taken to send each column word in the cycle that takes it
    .in_transfer_sent          (transfer_take),
    .in_transfer_sent_id       (transfer_id),
    .in_transfer_tag           (transfer_tag),
    .in_buffer_read_data       (buffer_read_data),
    .trigger                   (differs),
    .gold_transfer_available   (transfer_available),
    .gold_transfer_id          (transfer_id),
    .gold_outstanding          (outstanding),
    .gold_input_valid          (input_valid),
    .gold_input_id             (input_id),
    .gold_input_beat           (input_beat),
    .gold_commit_valid         (commit_valid),
    .gold_commit_id            (commit_id),
    .gold_write_pointer        (write_pointer),
    .gold_read_pointer         (read_pointer),
    .gold_read_in_flight       (read_in_flight),
    .gold_read_id              (read_id),
    .gold_entry_tag            (gold_tag),
    .gate_entry_tag            (gate_tag)
  );

  // Start in reset, with every register at 0 in both units
  logic started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Sequencer and scan rules
  // The column sequencer takes an id only while one is available (its column_valid holds transfer_available),
  // and scan shift is off in function.
  always_comb begin
    if (!started) begin
      assume (!reset_n);
    end
    assume (!transfer_take || transfer_available);
    assume (!scan_enable);
  end

  // Data channel rule
  // Of the beats whose id is outstanding on arrival, no beat of another transfer comes between beat 0 and beat 1 of
  // one transfer. Beats of ids that are not outstanding are strays and may come at any time.
  logic accepted;
  logic line_open;
  logic [6:0] open_id;

  assign accepted = input_valid & outstanding[input_id];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_open <= 1'b0;
    end else if (accepted) begin
      line_open <= ~input_beat;
      open_id <= input_id;
    end
  end

`ifndef CHANNEL_FREE
  always_comb begin
    if (reset_n && accepted) begin
      assume (input_beat == line_open);
      assume (!line_open || input_id == open_id);
    end
  end
`endif

  // FIFO bound
  // Each line record in use belongs to a different taken id, counting the line that a committed beat is about
  // to open, so at most 128 are in use. This is taken as given here, because it is a count over all ids.
  logic [8:0] write_next;
  logic [7:0] lines_used;

  assign write_next = write_pointer + 9'(commit_valid);
  assign lines_used = write_next[8:1] + 8'(write_next[0]) - read_pointer[8:1];

  always_comb begin
    assume (lines_used <= 8'd128);
  end

  // Entry ENTRY as the mutant loads it
  logic [11:0] mutant_tag;

  always_ff @(posedge clk) begin
    if (!reset_n || scan_enable || transfer_id == 7'(ENTRY)) begin
      mutant_tag <= transfer_tag;
    end
  end

  // Result of the life proof
  // While the two entries differ, neither the commit register nor the read in flight holds the id, so no beat
  // looks the entry up.
  logic commit_ref;
  logic read_ref;

  assign commit_ref = commit_valid & (commit_id == 7'(ENTRY));
  assign read_ref = read_in_flight & (read_id == 7'(ENTRY));

`ifndef GUARANTEE_FREE
  always_comb begin
    if (gold_tag != mutant_tag) begin
      assume (!commit_ref && !read_ref);
    end
  end
`endif

  // Checks
  always_comb begin
    assert (!differs);
`ifndef SHADOW_FREE
    assert (gate_tag == mutant_tag);
`endif
  end

endmodule
