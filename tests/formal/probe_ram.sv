// One-lane return buffer SRAM for the unit proofs: only the word at the probe address is stored
module fakeram7_64x256 (
  output logic [0:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic       we_in,
  input  logic [0:0] wd_in,
  input  logic       clk,
  input  logic       ce_in
);

  // Driven by the proof script, shared by every copy
  logic [5:0] probe;
  logic [0:0] other_data;

  logic [0:0] word;
  logic       word_valid = 1'b0;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        if (addr_in == probe) begin
          word <= wd_in;
          word_valid <= 1'b1;
        end
        rd_out <= ~wd_in;
      end else begin
        rd_out <= (addr_in == probe && word_valid) ? word : other_data;
      end
    end
  end

endmodule
