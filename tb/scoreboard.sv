`timescale 1ns/1ps

// Port monitor that feeds the reference model and checks the reset rules
module scoreboard (
  input logic         clk,
  input logic         rst_n,
  input logic         req_valid,
  input logic         req_ready,
  input logic [39:0]  req_line,
  input logic [11:0]  req_tag,
  input logic [11:0]  req_deadline,
  input logic         cpl_valid,
  input logic         cpl_ready,
  input logic [255:0] cpl_data,
  input logic [11:0]  cpl_tag,
  input logic         cpl_beat,
  input logic         cpl_error,
  input logic         cmd_valid,
  input logic [63:0]  cmd_data,
  input logic         cmd_credit,
  input logic         data_valid,
  input logic [255:0] data_payload,
  input logic [6:0]   data_id,
  input logic         data_beat,
  input logic         data_error,
  input logic         data_credit,
  input logic         mbist_start
);
  import bench_pkg::*;
  import reference_model_pkg::*;

  // Cycles from a rising mbist_start to closed ports, for its synchronizer
  localparam int BIST_CLOSE_CYCLES = 4;

  reference_model model = new();

  bit bist_hold = 1'b0;
  bit bist_start_seen = 1'b0;
  int bist_countdown = 0;

  // Ports close from the moment the reset is asserted, which at power-on
  // is not a transition from high
  always @(negedge rst_n) begin
    model.core_reset();
    if ($realtime > 0.0) begin
      #0.05;
      check_closed("just after rst_n fell");
    end
  end

  function automatic void check_closed(string when);
    if (req_ready !== 1'b0 || cpl_valid !== 1'b0 || cmd_valid !== 1'b0 || data_credit !== 1'b0) begin
      fail_check($sformatf("%s: req_ready %b, cpl_valid %b, cmd_valid %b, data_credit %b, all must be low",
                           when, req_ready, cpl_valid, cmd_valid, data_credit));
    end else begin
      pass_check();
    end
  endfunction

  // Sample every port at each edge, in the order that the model needs.
  // BIST holds the functional logic in reset until the next rst_n pulse.
  always @(posedge clk) begin
    if (!rst_n) begin
      bist_hold = 1'b0;
      bist_countdown = 0;
      bist_start_seen = mbist_start;
      check_closed("during core reset");
    end else if (bist_hold) begin
      check_closed("while BIST holds the core in reset");
    end else begin
      if (mbist_start && !bist_start_seen) bist_countdown = BIST_CLOSE_CYCLES;
      bist_start_seen = mbist_start;
      sample_ports();
      if (bist_countdown > 0) begin
        bist_countdown--;
        if (bist_countdown == 0) begin
          bist_hold = 1'b1;
          model.core_reset();
        end
      end
    end
  end

  function automatic void sample_ports();
    if ($isunknown({req_ready, cpl_valid, cmd_valid, data_credit})) begin
      fail_check($sformatf("unknown handshake output: req_ready %b, cpl_valid %b, cmd_valid %b, data_credit %b",
                           req_ready, cpl_valid, cmd_valid, data_credit));
    end
    if (req_valid && req_ready === 1'b1) begin
      model.accept(req_line, req_tag, req_deadline);
    end
    if (cmd_valid === 1'b1) begin
      if ($isunknown(cmd_data)) fail_check($sformatf("cmd_data %h has unknown bits", cmd_data));
      model.command(cmd_data);
    end else begin
      model.command_idle();
    end
    if (cmd_credit) begin
      model.command_credit();
    end
    if (data_valid) begin
      model.data_beat(data_id, data_beat, data_payload, data_error);
    end
    if (data_credit === 1'b1) begin
      model.data_credit();
    end
    if (cpl_valid === 1'b1 && cpl_ready) begin
      if ($isunknown({cpl_tag, cpl_beat, cpl_error})) begin
        fail_check($sformatf("completion with unknown tag %h, beat %b or error %b", cpl_tag, cpl_beat, cpl_error));
      end
      model.completion(cpl_tag, cpl_beat, cpl_data, cpl_error);
    end
  endfunction

endmodule
