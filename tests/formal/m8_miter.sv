// Mutant 8 against the BIST controller, with return buffer 2 in one data lane under each copy
module m8_miter (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       start,
  input  logic       test_mode,

  input  logic       enable,
  input  logic       write_enable,
  input  logic [5:0] address,
  input  logic [0:0] write_data,

  input  logic [9:0] other_mismatch,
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
    .bist_mismatch({other_mismatch[9], mismatch_a, other_mismatch[7:0]})
  );

  sram_64x256_wrapper u_buffer_a (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data_a),
    .bist_select  (select_a),
    .bist_enable  (enable_a[8]),
    .bist_write   (write_a[8]),
    .bist_address (address_a[8][5:0]),
    .bist_data    (data_a[8]),
    .bist_check   (check_a[8]),
    .bist_expect  (expect_a[8]),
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

  mbist_controller_mutant u_controller_b (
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
    .bist_mismatch({other_mismatch[9], mismatch_b, other_mismatch[7:0]})
  );

  sram_64x256_wrapper u_buffer_b (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data_b),
    .bist_select  (select_b),
    .bist_enable  (enable_b[8]),
    .bist_write   (write_b[8]),
    .bist_address (address_b[8][5:0]),
    .bist_data    (data_b[8]),
    .bist_check   (check_b[8]),
    .bist_expect  (expect_b[8]),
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

  // Return path's accesses
  // The return path is a FIFO whose pointers restart at every core reset, so it reads only slots that it wrote
  // since then, and it takes read data only in the cycle after its read. The core is in reset while rst_n is
  // low and from the start of a BIST run until the next rst_n.
  logic core_running;
  logic functional_read;
  logic functional_write;

  assign core_running = reset_n & ~hold_reset_a;
  assign functional_read = ~select_a & enable & ~write_enable;
  assign functional_write = ~select_a & enable & write_enable;

  // Reads of the probe slot
  // The macro model keeps only the word at the probe address, which the proof script ties to this one.
  (* anyconst *) logic [5:0] probe;
  logic probe_written = 1'b0;
  logic probe_read = 1'b0;

  always_ff @(posedge clk) begin
`ifdef WRITTEN_SINCE_POWER_UP
    if (functional_write && address == probe) begin
      probe_written <= 1'b1;
    end
`else
    if (!core_running) begin
      probe_written <= 1'b0;
    end else if (functional_write && address == probe) begin
      probe_written <= 1'b1;
    end
`endif
    probe_read <= core_running & functional_read & (address == probe) & probe_written;
  end

  // Outputs
  always_comb begin
    if (cycle >= 2'd2) begin
      assert (mismatch_a == mismatch_b);
      assert (fail_a == fail_b);
      assert (done_a == done_b);
      assert (hold_reset_a == hold_reset_b);
      assert (select_a == select_b);
      if (probe_read) begin
        assert (read_data_a == read_data_b);
      end
    end
  end

endmodule
