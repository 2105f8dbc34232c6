// Group table bank half: 128 x 64 register file with its BIST multiplexer
module regfile_128x64_wrapper (
  input  logic        clk,
  input  logic        test_mode,

  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,

  input  logic        bist_select,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic [6:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_mismatch
);

  logic        macro_read_enable;
  logic [6:0]  macro_read_address;
  logic        macro_write_enable;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_write_mask;

  logic [63:0] macro_read_data;

  // BIST multiplexer
  assign macro_read_enable = bist_select ? (bist_enable & ~bist_write) : read_enable;
  assign macro_read_address = bist_select ? bist_address : read_address;
  assign macro_write_enable = bist_select ? (bist_enable & bist_write) : write_enable;
  assign macro_write_address = bist_select ? bist_address : write_address;
  assign macro_write_data = bist_select ? {64{bist_data}} : write_data;
  assign macro_write_mask = bist_select ? {64{1'b1}} : write_mask;

  fakeregfile_128x64 u_macro (
    .rdata_out(macro_read_data),
    .raddr_in (macro_read_address),
    .ren_in   (macro_read_enable),
    .rclk     (clk),
    .waddr_in (macro_write_address),
    .wdata_in (macro_write_data),
    .wmask_in (macro_write_mask),
    .wen_in   (macro_write_enable),
    .wclk     (clk)
  );

  // Test-mode bound: in test mode every read bit reads 1, so that scan capture takes no unknown from the
  // macro. The BIST compare below reads the bounded data, which equals the macro's in function and BIST.
  read_bound #(.WIDTH(64)) u_read_bound (
    .macro_data(macro_read_data),
    .test_mode (test_mode),
    .bound_data(read_data)
  );

  // Read compare
  assign bist_mismatch = bist_check & (|(read_data ^ {64{bist_expect}}));

endmodule
