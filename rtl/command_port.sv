// Command channel output. Page and column words wait in one holding register
// each; an arbiter moves one a cycle into the output register while a credit
// is held, alternating between the two sources when both wait. Once a page
// word without the last-word bit has left, only page words go until the last
// one, so a multi-plane read stays consecutive on cmd_data.
module command_port
  import line_scheduler_pkg::*;
#(
  parameter int NUM_DIES = 32,
  localparam int DIE_BITS = $clog2(NUM_DIES)
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_enable,

  input  logic page_valid,
  input  logic [63:0] page_word,
  output logic page_ready,

  input  logic column_valid,
  input  logic [63:0] column_word,
  output logic column_ready,

  output logic cmd_valid,
  output logic [63:0] cmd_data,
  input  logic cmd_credit,

  output logic column_sent,
  output logic [DIE_BITS-1:0] column_sent_die,
  output logic [TRANSFER_BITS-1:0] column_sent_transfer,

  output logic issue_done_valid,
  output logic [CMD_DIE_BITS-1:0] issue_done_die
);

  // Credit count
  logic credit_returned;
  logic [5:0] credits;
  logic credit_held;

  assign credit_held = credits != 6'd0;

  // Arbitration
  logic page_held;
  logic column_held;
  logic multi_plane_open;
  logic column_last;
  logic send_page;
  logic send_column;
  logic send;

  always_comb begin
    send_page = 1'b0;
    send_column = 1'b0;
    if (credit_held) begin
      if (multi_plane_open) begin
        send_page = page_held;
      end else if (page_held & column_held) begin
        send_page = column_last;
        send_column = ~column_last;
      end else begin
        send_page = page_held;
        send_column = column_held;
      end
    end
  end

  assign send = send_page | send_column;

  // Holding registers
  // Only the fields that vary are held. The opcode and the zero bits of each word are constants of
  // its source, so they are put back behind the registers.
  localparam int ROW_FIELD_BITS = 25;

  logic page_load;
  logic column_load;
  logic page_clk;
  logic column_clk;
  logic [DIE_BITS-1:0] page_die;
  logic [1:0] page_plane;
  logic page_last;
  logic [ROW_FIELD_BITS-1:0] page_row;
  logic [DIE_BITS-1:0] column_die;
  logic [1:0] column_plane;
  logic [TRANSFER_BITS-1:0] column_transfer;
  logic [OFFSET_BITS-1:0] column_offset;
  logic [63:0] page_held_word;
  logic [63:0] column_held_word;

  assign page_ready = ~page_held | send_page;
  assign column_ready = ~column_held | send_column;
  assign page_load = page_valid & page_ready;
  assign column_load = column_valid & column_ready;

  clock_gate u_page_gate (
    .clk        (clk),
    .enable     (page_load),
    .reset_n    (reset_n),
    .scan_enable(scan_enable),
    .gated_clk  (page_clk)
  );

  always_ff @(posedge page_clk) begin
    page_die <= page_word[CMD_DIE_LSB +: DIE_BITS];
    page_plane <= page_word[CMD_PLANE_LSB +: PLANE_BITS];
    page_last <= page_word[CMD_LAST_BIT];
    page_row <= page_word[ROW_FIELD_BITS-1:0];
  end

  always_comb begin
    page_held_word = '0;
    page_held_word[CMD_OPCODE_LSB +: 4] = OPCODE_PAGE_READ;
    page_held_word[CMD_DIE_LSB +: DIE_BITS] = page_die;
    page_held_word[CMD_PLANE_LSB +: PLANE_BITS] = page_plane;
    page_held_word[CMD_LAST_BIT] = page_last;
    page_held_word[ROW_FIELD_BITS-1:0] = page_row;
  end

  clock_gate u_column_gate (
    .clk        (clk),
    .enable     (column_load),
    .reset_n    (reset_n),
    .scan_enable(scan_enable),
    .gated_clk  (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_die <= column_word[CMD_DIE_LSB +: DIE_BITS];
    column_plane <= column_word[CMD_PLANE_LSB +: PLANE_BITS];
    column_transfer <= column_word[CMD_TRANSFER_LSB +: TRANSFER_BITS];
    column_offset <= column_word[CMD_COLUMN_LSB +: OFFSET_BITS];
  end

  logic unused_fixed_bits;

  assign unused_fixed_bits = ^{page_word, column_word};

  always_comb begin
    column_held_word = '0;
    column_held_word[CMD_OPCODE_LSB +: 4] = OPCODE_COLUMN_READ;
    column_held_word[CMD_DIE_LSB +: DIE_BITS] = column_die;
    column_held_word[CMD_PLANE_LSB +: PLANE_BITS] = column_plane;
    column_held_word[CMD_TRANSFER_LSB +: TRANSFER_BITS] = column_transfer;
    column_held_word[CMD_COLUMN_LSB +: OFFSET_BITS] = column_offset;
  end

  // Column word leaving for cmd_data
  // A taken word can wait here for a credit, so the die's release and the transfer id's outstanding state
  // start only from this move and not from the take.
  assign column_sent = send_column;
  assign column_sent_die = column_die;
  assign column_sent_transfer = column_transfer;

  // Output register
  // It holds the union of both words' fields. The two opcodes differ in their lowest two bits only.
  logic output_clk;
  logic [63:0] send_word;
  logic [1:0] output_opcode;
  logic [DIE_BITS-1:0] output_die;
  logic [1:0] output_plane;
  logic output_last;
  logic [TRANSFER_BITS-1:0] output_transfer;
  logic [OFFSET_BITS-1:0] output_offset;
  logic [ROW_FIELD_BITS-1:0] output_row;

  assign send_word = send_page ? page_held_word : column_held_word;

  clock_gate u_output_gate (
    .clk        (clk),
    .enable     (send),
    .reset_n    (reset_n),
    .scan_enable(scan_enable),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    output_opcode <= send_word[CMD_OPCODE_LSB +: 2];
    output_die <= send_word[CMD_DIE_LSB +: DIE_BITS];
    output_plane <= send_word[CMD_PLANE_LSB +: PLANE_BITS];
    output_last <= send_word[CMD_LAST_BIT];
    output_transfer <= send_word[CMD_TRANSFER_LSB +: TRANSFER_BITS];
    output_offset <= send_word[CMD_COLUMN_LSB +: OFFSET_BITS];
    output_row <= send_word[ROW_FIELD_BITS-1:0];
  end

  always_comb begin
    cmd_data = '0;
    cmd_data[CMD_OPCODE_LSB +: 2] = output_opcode;
    cmd_data[CMD_DIE_LSB +: DIE_BITS] = output_die;
    cmd_data[CMD_PLANE_LSB +: PLANE_BITS] = output_plane;
    cmd_data[CMD_LAST_BIT] = output_last;
    cmd_data[CMD_TRANSFER_LSB +: TRANSFER_BITS] = output_transfer;
    cmd_data[CMD_COLUMN_LSB +: OFFSET_BITS] = output_offset;
    cmd_data[ROW_FIELD_BITS-1:0] = output_row;
  end

  // Control state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_returned <= 1'b0;
      credits <= '0;
      page_held <= 1'b0;
      column_held <= 1'b0;
      multi_plane_open <= 1'b0;
      column_last <= 1'b0;
      cmd_valid <= 1'b0;
      issue_done_valid <= 1'b0;
    end else begin
      credit_returned <= cmd_credit;
      credits <= credits + {5'd0, credit_returned} - {5'd0, send};
      page_held <= page_load | (page_held & ~send_page);
      column_held <= column_load | (column_held & ~send_column);
      if (send_page) begin
        multi_plane_open <= ~page_held_word[CMD_LAST_BIT];
        column_last <= 1'b0;
      end else if (send_column) begin
        column_last <= 1'b1;
      end
      cmd_valid <= send;
      issue_done_valid <= send_page & page_held_word[CMD_LAST_BIT];
    end
  end

  // Array read start
  // The die's read time counts from the cycle in which its last page word is
  // on the pins, because a word can wait here for a credit.
  always_ff @(posedge clk) begin
    if (send_page) begin
      issue_done_die <= page_held_word[CMD_DIE_LSB +: CMD_DIE_BITS];
    end
  end

  // Invariants
  assert property (@(posedge clk) disable iff (!reset_n) !(credits == 6'd63 && credit_returned && !send));
  assert property (@(posedge clk) disable iff (!reset_n) !(send_page && send_column));
  assert property (@(posedge clk) disable iff (!reset_n) multi_plane_open |-> !send_column);
  page_after_own_column: assert property (@(posedge clk) disable iff (!reset_n)
    send_page |-> !(column_held && column_die == page_die));

endmodule
