// Mutant 17 against the group table wrapper, one data lane, each copy under its own BIST controller
module m17_miter (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       start,
  input  logic       test_mode,

  input  logic       read_enable,
  input  logic [6:0] read_address,
  input  logic       write_enable,
  input  logic [6:0] write_address,
  input  logic [0:0] write_data,
  input  logic [0:0] write_mask,

  input  logic [9:1] other_mismatch,
  input  logic [0:0] other_data
);

  // Released design
  logic       done_a;
  logic [9:0] fail_a;
  logic       hold_reset_a;
  logic       select_a;
  logic [9:0] enable_a;
  logic [9:0] write_a;
  logic [9:0][7:0] address_a;
  logic [9:0] data_a;
  logic [9:0] check_a;
  logic [9:0] expect_a;
  logic       mismatch_a;
  logic [0:0] read_data_a;

  mbist_controller u_controller_a (
    .clk          (clk),
    .reset_n      (reset_n),
    .start        (start),
    .done         (done_a),
    .fail         (fail_a),
    .hold_reset   (hold_reset_a),
    .bist_select  (select_a),
    .bist_enable  (enable_a),
    .bist_write   (write_a),
    .bist_address (address_a),
    .bist_data    (data_a),
    .bist_check   (check_a),
    .bist_expect  (expect_a),
    .bist_mismatch({other_mismatch, mismatch_a})
  );

  regfile_128x64_wrapper u_wrapper_a (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data_a),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .bist_select  (select_a),
    .bist_enable  (enable_a[0]),
    .bist_write   (write_a[0]),
    .bist_address (address_a[0][6:0]),
    .bist_data    (data_a[0]),
    .bist_check   (check_a[0]),
    .bist_expect  (expect_a[0]),
    .bist_mismatch(mismatch_a)
  );

  // Mutant
  logic       done_b;
  logic [9:0] fail_b;
  logic       hold_reset_b;
  logic       select_b;
  logic [9:0] enable_b;
  logic [9:0] write_b;
  logic [9:0][7:0] address_b;
  logic [9:0] data_b;
  logic [9:0] check_b;
  logic [9:0] expect_b;
  logic       mismatch_b;
  logic [0:0] read_data_b;

  mbist_controller u_controller_b (
    .clk          (clk),
    .reset_n      (reset_n),
    .start        (start),
    .done         (done_b),
    .fail         (fail_b),
    .hold_reset   (hold_reset_b),
    .bist_select  (select_b),
    .bist_enable  (enable_b),
    .bist_write   (write_b),
    .bist_address (address_b),
    .bist_data    (data_b),
    .bist_check   (check_b),
    .bist_expect  (expect_b),
    .bist_mismatch({other_mismatch, mismatch_b})
  );

  regfile_128x64_wrapper_mutant u_wrapper_b (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (read_data_b),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .bist_select  (select_b),
    .bist_enable  (enable_b[0]),
    .bist_write   (write_b[0]),
    .bist_address (address_b[0][6:0]),
    .bist_data    (data_b[0]),
    .bist_check   (check_b[0]),
    .bist_expect  (expect_b[0]),
    .bist_mismatch(mismatch_b)
  );

  // Reset for the first two cycles
  logic [1:0] cycle = 2'd0;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
  end

  always_comb begin
    if (cycle < 2'd2) begin
      assume (!reset_n);
    end
  end

  // Macro accesses of the released design
  logic       macro_read;
  logic [6:0] macro_read_address;

  assign macro_read = select_a ? (enable_a[0] & ~write_a[0]) : read_enable;
  assign macro_read_address = select_a ? address_a[0][6:0] : read_address;

  // Reads of the probe word
  // The macro model keeps only the word at the probe address, which the proof script ties to this one. Read data
  // is taken in the cycle after a read, by the group table or by the BIST compare.
  (* anyconst *) logic [6:0] probe;
  logic probe_read = 1'b0;
  logic probe_held = 1'b0;

  always_ff @(posedge clk) begin
    probe_read <= macro_read & (macro_read_address == probe);
    if (macro_read) begin
      probe_held <= macro_read_address == probe;
    end
  end

  // Outputs
  always_comb begin
    if (cycle >= 2'd2) begin
      assert (mismatch_a == mismatch_b);
      assert (fail_a == fail_b);
      assert (done_a == done_b);
      assert (hold_reset_a == hold_reset_b);
      assert (select_a == select_b);
`ifdef HELD_DATA
      if (probe_held) begin
        assert (read_data_a == read_data_b);
      end
`else
      if (probe_read) begin
        assert (read_data_a == read_data_b);
      end
`endif
    end
  end

endmodule
