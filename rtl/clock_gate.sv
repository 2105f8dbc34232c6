// Clock gate cell behind a wrapper
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_n,
  input  logic scan_enable,
  output logic gated_clk
);

  // The clock runs during reset, so registers behind the gate reset too
  logic cell_enable;

  assign cell_enable = enable | ~reset_n;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK (clk),
    .ENA (cell_enable),
    .SE  (scan_enable),
    .GCLK(gated_clk)
  );

endmodule
