// Stage I of the request pipeline. Requests are registered at the pins, mapped
// into die, plane, row and column, range checked and given their stored
// deadline, then held in an output register for the group table (in range) or
// the return path (out of range). A skid register behind the map catches the
// request in flight when the output stalls, so req_ready comes from a flop.
module ingress
  import line_scheduler_pkg::*;
#(
  parameter int NUM_DIES = 32,
  localparam int DIE_BITS = $clog2(NUM_DIES),
  localparam int ROW_BITS = 32 - PLANE_BITS - DIE_BITS
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_enable,
  input  config_t config_values,
  input  logic config_values_valid,
  input  logic [DEADLINE_BITS-1:0] time_now,

  input  logic req_valid,
  output logic req_ready,
  input  logic [LINE_BITS-1:0] req_line,
  input  logic [TAG_BITS-1:0] req_tag,
  input  logic [DEADLINE_BITS-1:0] req_deadline,

  output logic lookup_valid,
  input  logic lookup_ready,
  output logic [DIE_BITS-1:0] lookup_die,
  output logic [PLANE_BITS-1:0] lookup_plane,
  output logic [ROW_BITS-1:0] lookup_row,
  output logic [OFFSET_BITS-1:0] lookup_column,
  output logic [TAG_BITS-1:0] lookup_tag,
  output logic [DEADLINE_BITS-1:0] lookup_deadline,

  output logic error_valid,
  input  logic error_ready,
  output logic [TAG_BITS-1:0] error_tag,

  output logic [15:0] range_errors
);

  localparam int PAGE_ADDRESS_BITS = LINE_BITS - OFFSET_BITS;

  typedef struct packed {
    logic [DIE_BITS-1:0] die;
    logic [PLANE_BITS-1:0] plane;
    logic [ROW_BITS-1:0] row;
    logic [OFFSET_BITS-1:0] column;
    logic [TAG_BITS-1:0] tag;
    logic [DEADLINE_BITS-1:0] deadline;
  } request_t;

  typedef struct packed {
    logic in_range;
    request_t request;
  } mapped_t;

  // Input register
  logic input_valid;
  logic input_load;
  logic input_clk;
  logic [LINE_BITS-1:0] input_line;
  logic [TAG_BITS-1:0] input_tag;
  logic [DEADLINE_BITS-1:0] input_deadline;
  logic [DEADLINE_BITS-1:0] input_now;

  assign input_load = req_valid & req_ready;

  clock_gate u_input_gate (
    .clk        (clk),
    .enable     (input_load),
    .reset_n    (reset_n),
    .scan_enable(scan_enable),
    .gated_clk  (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_line <= req_line;
    input_tag <= req_tag;
    input_deadline <= req_deadline;
    input_now <= time_now;
  end

  // Address map
  logic [PAGE_ADDRESS_BITS-1:0] page_address;
  logic [PLANE_BITS+DIE_BITS-1:0] die_plane_field;
  logic [PAGE_ADDRESS_BITS-1:0] low_row_mask;
  logic [PAGE_ADDRESS_BITS-1:0] full_row;
  logic die_in_range;
  logic row_in_range;
  mapped_t mapped;

  assign page_address = input_line[LINE_BITS-1:OFFSET_BITS];
  assign die_plane_field = (PLANE_BITS + DIE_BITS)'(page_address >> config_values.map_shift);
  assign low_row_mask = (PAGE_ADDRESS_BITS'(1) << config_values.map_shift) - PAGE_ADDRESS_BITS'(1);

  // The row is the page address with the plane and die fields cut out. The
  // bits above the fields move down by a constant, so only a mask depends on S.
  assign full_row = ((page_address >> (PLANE_BITS + DIE_BITS)) & ~low_row_mask) | (page_address & low_row_mask);

  assign mapped.request.die = die_plane_field[PLANE_BITS+DIE_BITS-1:PLANE_BITS];
  assign mapped.request.plane = die_plane_field[PLANE_BITS-1:0];
  assign mapped.request.row = full_row[ROW_BITS-1:0];
  assign mapped.request.column = input_line[OFFSET_BITS-1:0];
  assign mapped.request.tag = input_tag;

  // Range check
  assign die_in_range = {1'b0, mapped.request.die} < (DIE_BITS + 1)'(NUM_DIES);
  assign row_in_range = full_row < config_values.row_limit;
  assign mapped.in_range = die_in_range & row_in_range;

  // Deadline window and far-future clamp
  logic [DEADLINE_BITS-1:0] deadline_distance;
  logic [1:0] deadline_window;
  logic deadline_far;

  assign deadline_distance = input_deadline - input_now;
  assign deadline_window = 2'(deadline_distance >> (DEADLINE_BITS - 2));
  assign deadline_far = deadline_window == 2'b10;
  assign mapped.request.deadline = deadline_far ? input_now + DEADLINE_BITS'(2047) : input_deadline;

  // Output register and skid
  logic skid_valid;
  logic skid_load;
  logic skid_clk;
  mapped_t skid_request;
  logic output_lookup_valid;
  logic output_error_valid;
  logic output_fire;
  logic output_free;
  logic output_load;
  logic output_clk;
  request_t output_request;
  mapped_t output_next;

  assign output_fire = (output_lookup_valid & lookup_ready) | (output_error_valid & error_ready);
  assign output_free = ~(output_lookup_valid | output_error_valid) | output_fire;
  assign output_load = output_free & (skid_valid | input_valid);
  assign skid_load = input_valid & ~skid_valid & ~output_free;
  assign output_next = skid_valid ? skid_request : mapped;

  clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .reset_n    (reset_n),
    .scan_enable(scan_enable),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_request <= mapped;
  end

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_load),
    .reset_n    (reset_n),
    .scan_enable(scan_enable),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_request <= output_next.request;
  end

  // Handshake state
  logic skid_valid_next;

  always_comb begin
    skid_valid_next = skid_valid;
    if (output_free) begin
      skid_valid_next = 1'b0;
    end else if (skid_load) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      skid_valid <= 1'b0;
      output_lookup_valid <= 1'b0;
      output_error_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      input_valid <= input_load | (input_valid & skid_valid);
      skid_valid <= skid_valid_next;
      if (output_free) begin
        output_lookup_valid <= output_load & output_next.in_range;
        output_error_valid <= output_load & ~output_next.in_range;
      end
      req_ready <= ~skid_valid_next & config_values_valid;
    end
  end

  assign lookup_valid = output_lookup_valid;
  assign lookup_die = output_request.die;
  assign lookup_plane = output_request.plane;
  assign lookup_row = output_request.row;
  assign lookup_column = output_request.column;
  assign lookup_tag = output_request.tag;
  assign lookup_deadline = output_request.deadline;
  assign error_valid = output_error_valid;
  assign error_tag = output_request.tag;

  // Out-of-range count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      range_errors <= '0;
    end else if (output_error_valid & error_ready & (range_errors != '1)) begin
      range_errors <= range_errors + 16'd1;
    end
  end

  // Invariants
  assert property (@(posedge clk) disable iff (!reset_n) !(output_lookup_valid & output_error_valid));
  assert property (@(posedge clk) disable iff (!reset_n) input_load |-> !skid_valid);

endmodule
