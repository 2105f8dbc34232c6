// Test-mode bound on a macro's read data: each bit passes unchanged in function and memory BIST, and reads 1 in
// test mode, so that scan capture never takes the macro's unknown output. The gate is the kit's cell, held by
// synthesis, so that the layout change is one cell between each read pin and its loads.
module read_bound #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] macro_data,
  input  logic             test_mode,
  output logic [WIDTH-1:0] bound_data
);

  for (genvar i = 0; i < WIDTH; i++) begin : gen_bit
    OR2x2_ASAP7_75t_R u_cell (
      .A(macro_data[i]),
      .B(test_mode),
      .Y(bound_data[i])
    );
  end

endmodule
