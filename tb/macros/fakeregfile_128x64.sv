// Simulation model of the 128 x 64 two-port register file macro
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        wclk
);

  logic [63:0] memory [128];
  logic fault;

  // +mem_fault=fakeregfile_128x64 sticks bit 0 of word 1 at one
  initial begin
    string name;
    fault = 1'b0;
    if ($value$plusargs("mem_fault=%s", name)) begin
      fault = (name == "fakeregfile_128x64");
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the word being written in the same cycle is not defined. The
  // model returns the inverted old word, so a design that relies on it fails.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= ~memory[raddr_in];
      end else if (fault && raddr_in == 7'd1) begin
        rdata_out <= memory[raddr_in] | 64'd1;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
