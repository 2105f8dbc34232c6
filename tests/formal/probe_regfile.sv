// One-lane register file for the unit proofs: only the word at the probe address is stored
module fakeregfile_128x64 (
  output logic [0:0] rdata_out,
  input  logic [6:0] raddr_in,
  input  logic       ren_in,
  input  logic       rclk,
  input  logic [6:0] waddr_in,
  input  logic [0:0] wdata_in,
  input  logic [0:0] wmask_in,
  input  logic       wen_in,
  input  logic       wclk
);

  // Driven by the proof script, shared by every copy
  logic [6:0] probe;
  logic [0:0] other_data;

  logic [0:0] word;
  logic       word_valid = 1'b0;
  logic [0:0] old_word;

  assign old_word = (raddr_in == probe && word_valid) ? word : other_data;

  always_ff @(posedge wclk) begin
    if (wen_in && waddr_in == probe && wmask_in[0]) begin
      word <= wdata_in;
      word_valid <= 1'b1;
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= ~old_word;
      end else begin
        rdata_out <= old_word;
      end
    end
  end

endmodule
