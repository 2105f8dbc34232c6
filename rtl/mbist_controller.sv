// Memory BIST: March C- at the core clock, one operation a cycle, on the
// macros of one type at a time (group table register files, then MSHR SRAMs,
// then return buffer SRAMs). Commands are registered before they reach the
// wrappers, and every read is compared by its wrapper in the cycle after it,
// into a sticky fail bit per macro. The functional logic is held in reset
// from the start of a run until the next core reset.
module mbist_controller (
  input  logic clk,
  input  logic reset_n,

  input  logic start,
  output logic done,
  output logic [9:0] fail,
  output logic hold_reset,

  output logic bist_select,
  output logic [9:0] bist_enable,
  output logic [9:0] bist_write,
  output logic [9:0][7:0] bist_address,
  output logic [9:0] bist_data,
  output logic [9:0] bist_check,
  output logic [9:0] bist_expect,
  input  logic [9:0] bist_mismatch
);

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [1:0] LAST_GROUP = 2'd2;

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_RUN,
    BIST_DRAIN
  } bist_state_t;

  bist_state_t state;
  logic start_previous;
  logic start_edge;
  logic [1:0] group;
  logic [2:0] element;
  logic [7:0] address;
  logic step;
  logic drain_count;

  assign start_edge = start & ~start_previous;

  // Macro groups
  logic [7:0] last_address;
  logic [9:0] group_macros;

  always_comb begin
    case (group)
      2'd0: begin
        last_address = 8'd127;
        group_macros = 10'b00_0000_1111;
      end
      2'd1: begin
        last_address = 8'd255;
        group_macros = 10'b00_0011_0000;
      end
      default: begin
        last_address = 8'd63;
        group_macros = 10'b11_1100_0000;
      end
    endcase
  end

  // Current operation
  logic element_descending;
  logic element_pairs;
  logic operation_read;
  logic operation_value;
  logic address_finished;
  logic element_finished;
  logic [2:0] next_element;
  logic next_descending;

  assign element_descending = (element == 3'd3) | (element == 3'd4);
  assign element_pairs = (element != 3'd0) & (element != LAST_ELEMENT);
  assign operation_read = element_pairs ? ~step : (element == LAST_ELEMENT);
  assign operation_value = operation_read ? ((element == 3'd2) | (element == 3'd4)) : ((element == 3'd1) | (element == 3'd3));
  assign address_finished = step == element_pairs;
  assign element_finished = address_finished & (address == (element_descending ? 8'd0 : last_address));
  assign next_element = (element == LAST_ELEMENT) ? 3'd0 : element + 3'd1;
  assign next_descending = (next_element == 3'd3) | (next_element == 3'd4);

  // Sequencer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= BIST_IDLE;
      start_previous <= 1'b1;
      group <= '0;
      element <= '0;
      address <= '0;
      step <= 1'b0;
      drain_count <= 1'b0;
      done <= 1'b0;
      hold_reset <= 1'b0;
      bist_select <= 1'b0;
    end else begin
      start_previous <= start;
      case (state)
        BIST_IDLE: begin
          if (start_edge) begin
            state <= BIST_RUN;
            group <= '0;
            element <= '0;
            address <= '0;
            step <= 1'b0;
            done <= 1'b0;
            hold_reset <= 1'b1;
            bist_select <= 1'b1;
          end
        end
        BIST_RUN: begin
          if (!address_finished) begin
            step <= 1'b1;
          end else begin
            step <= 1'b0;
            if (!element_finished) begin
              address <= element_descending ? address - 8'd1 : address + 8'd1;
            end else if (element != LAST_ELEMENT) begin
              element <= next_element;
              address <= next_descending ? last_address : 8'd0;
            end else if (group != LAST_GROUP) begin
              group <= group + 2'd1;
              element <= '0;
              address <= '0;
            end else begin
              state <= BIST_DRAIN;
              drain_count <= 1'b1;
            end
          end
        end
        default: begin
          // Wait for the compare of the last read
          if (drain_count) begin
            drain_count <= 1'b0;
          end else begin
            state <= BIST_IDLE;
            done <= 1'b1;
            bist_select <= 1'b0;
          end
        end
      endcase
    end
  end

  // Command registers
  logic command_valid;
  logic command_write;
  logic [7:0] command_address;
  logic command_value;
  logic [9:0] command_macros;
  logic [9:0] check_macros;
  logic check_value;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
      check_macros <= '0;
    end else begin
      command_valid <= state == BIST_RUN;
      check_macros <= (command_valid & ~command_write) ? command_macros : 10'd0;
    end
  end

  always_ff @(posedge clk) begin
    command_write <= ~operation_read;
    command_address <= address;
    command_value <= operation_value;
    command_macros <= group_macros;
    check_value <= command_value;
  end

  assign bist_enable = command_valid ? command_macros : 10'd0;
  assign bist_write = {10{command_write}};
  assign bist_address = {10{command_address}};
  assign bist_data = {10{command_value}};
  assign bist_check = check_macros;
  assign bist_expect = {10{check_value}};

  // Sticky results
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fail <= '0;
    end else if (start_edge & (state == BIST_IDLE)) begin
      fail <= '0;
    end else begin
      fail <= fail | bist_mismatch;
    end
  end

endmodule
