// Probe-word macro models against the macro models, one lane each, on the same free accesses
module probe_models (
  input  logic       clk,

  input  logic [6:0] table_read_address,
  input  logic       table_read_enable,
  input  logic [6:0] table_write_address,
  input  logic [0:0] table_write_data,
  input  logic [0:0] table_write_mask,
  input  logic       table_write_enable,

  input  logic [5:0] buffer_address,
  input  logic       buffer_enable,
  input  logic       buffer_write_enable,
  input  logic [0:0] buffer_write_data,

  input  logic [0:0] other_data
);

  // Register file
  logic [0:0] table_full_data;
  logic [0:0] table_probe_data;

  fakeregfile_128x64_full u_table_full (
    .rdata_out(table_full_data),
    .raddr_in (table_read_address),
    .ren_in   (table_read_enable),
    .rclk     (clk),
    .waddr_in (table_write_address),
    .wdata_in (table_write_data),
    .wmask_in (table_write_mask),
    .wen_in   (table_write_enable),
    .wclk     (clk)
  );

  fakeregfile_128x64 u_table_probe (
    .rdata_out(table_probe_data),
    .raddr_in (table_read_address),
    .ren_in   (table_read_enable),
    .rclk     (clk),
    .waddr_in (table_write_address),
    .wdata_in (table_write_data),
    .wmask_in (table_write_mask),
    .wen_in   (table_write_enable),
    .wclk     (clk)
  );

  // Return buffer SRAM
  logic [0:0] buffer_full_data;
  logic [0:0] buffer_probe_data;

  fakeram7_64x256_full u_buffer_full (
    .rd_out (buffer_full_data),
    .addr_in(buffer_address),
    .we_in  (buffer_write_enable),
    .wd_in  (buffer_write_data),
    .clk    (clk),
    .ce_in  (buffer_enable)
  );

  fakeram7_64x256 u_buffer_probe (
    .rd_out (buffer_probe_data),
    .addr_in(buffer_address),
    .we_in  (buffer_write_enable),
    .wd_in  (buffer_write_data),
    .clk    (clk),
    .ce_in  (buffer_enable)
  );

  // Probe words
  (* anyconst *) logic [6:0] table_probe;
  (* anyconst *) logic [5:0] buffer_probe;
  logic table_written = 1'b0;
  logic buffer_written = 1'b0;

  always_ff @(posedge clk) begin
    if (table_write_enable && table_write_address == table_probe && table_write_mask[0]) begin
      table_written <= 1'b1;
    end
    if (buffer_enable && buffer_write_enable && buffer_address == buffer_probe) begin
      buffer_written <= 1'b1;
    end
  end

  // Reads that the probe models answer from their stored word, and the buffer's write cycles
  logic table_stored = 1'b0;
  logic buffer_stored = 1'b0;

  always_ff @(posedge clk) begin
    table_stored <= table_read_enable & (table_read_address == table_probe) & table_written;
    buffer_stored <= buffer_enable & (buffer_write_enable | (buffer_address == buffer_probe) & buffer_written);
  end

  always_comb begin
    if (table_stored) begin
      assert (table_probe_data == table_full_data);
    end
    if (buffer_stored) begin
      assert (buffer_probe_data == buffer_full_data);
    end
  end

endmodule
