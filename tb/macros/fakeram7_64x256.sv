// Simulation model of the 64 x 256 single-port SRAM macro
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];
  logic fault;

  // +mem_fault=fakeram7_64x256 sticks bit 0 of word 1 at one
  initial begin
    string name;
    fault = 1'b0;
    if ($value$plusargs("mem_fault=%s", name)) begin
      fault = (name == "fakeram7_64x256");
    end
  end

  // Read data on a write cycle is not defined: the model returns the
  // inverted write data, so a design that uses it fails.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= ~wd_in;
      end else if (fault && addr_in == 6'd1) begin
        rd_out <= memory[addr_in] | 256'd1;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
