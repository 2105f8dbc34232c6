// Return buffer bank: 64 x 256 SRAM with its BIST multiplexer
module sram_64x256_wrapper (
  input  logic clk,
  input  logic test_mode,

  input  logic enable,
  input  logic write_enable,
  input  logic [5:0] address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data,

  input  logic bist_select,
  input  logic bist_enable,
  input  logic bist_write,
  input  logic [5:0] bist_address,
  input  logic bist_data,
  input  logic bist_check,
  input  logic bist_expect,
  output logic bist_mismatch
);

  logic macro_enable;
  logic macro_write_enable;
  logic [5:0] macro_address;
  logic [255:0] macro_write_data;

  logic [255:0] macro_read_data;

  // BIST multiplexer
  assign macro_enable = bist_select ? bist_enable : enable;
  assign macro_write_enable = bist_select ? bist_write : write_enable;
  assign macro_address = bist_select ? bist_address : address;
  assign macro_write_data = bist_select ? {256{bist_data}} : write_data;

  fakeram7_64x256 u_macro (
    .rd_out (macro_read_data),
    .addr_in(macro_address),
    .we_in  (macro_write_enable),
    .wd_in  (macro_write_data),
    .clk    (clk),
    .ce_in  (macro_enable)
  );

  // Test-mode bound: in test mode every read bit reads 1, so that scan capture takes no unknown from the
  // macro. The BIST compare below reads the bounded data, which equals the macro's in function and BIST.
  read_bound #(.WIDTH(256)) u_read_bound (
    .macro_data(macro_read_data),
    .test_mode (test_mode),
    .bound_data(read_data)
  );

  // Read compare
  assign bist_mismatch = bist_check & (|(read_data ^ {256{bist_expect}}));

endmodule
