// Earliest-deadline pick of an idle die and the multi-plane page read that follows
// A pipelined tree ranks the per-die candidates, and a pick takes the die's plane queue heads. The
// read stage fetches the head rows from the group table and joins the planes whose rows match the lead
// row under the plane mask. The send stage then puts out one page read word per joined plane in
// increasing plane order and dequeues each group as its word is loaded.
module issue_picker
  import line_scheduler_pkg::*;
#(
  parameter int NUM_DIES = 32,
  localparam int DIE_BITS = $clog2(NUM_DIES)
) (
  input  logic clk,
  input  logic reset_n,
  input  config_t config_values,

  // Die tracker
  input  logic [NUM_DIES-1:0] candidate_valid,
  input  logic [NUM_DIES-1:0][11:0] candidate_slack,
  input  logic [NUM_DIES-1:0][1:0] candidate_plane,
  input  logic [NUM_DIES-1:0] die_idle,
  input  logic [NUM_DIES-1:0][3:0] queue_nonempty,
  input  logic [NUM_DIES-1:0][3:0][GROUP_BITS-1:0] queue_head,
  output logic pick_valid,
  output logic [DIE_BITS-1:0] pick_die,
  output logic dequeue_valid,
  output logic [DIE_BITS-1:0] dequeue_die,
  output logic [1:0] dequeue_plane,
  output logic [GROUP_BITS-1:0] dequeue_group,

  // Group table reads, one request per bank
  output logic [1:0] picker_read_request,
  output logic [1:0][GROUP_BITS-1:0] picker_read_group,
  input  logic [1:0] picker_read_grant,
  input  logic [1:0][24:0] picker_read_row,

  // Command port
  output logic page_valid,
  output logic [63:0] page_word,
  input  logic page_ready
);

  localparam int ROW_FIELD_BITS = 25;

  function automatic logic [1:0] lowest_plane(input logic [3:0] planes);
    logic [1:0] result;
    result = 2'd3;
    for (int plane = 2; plane >= 0; plane--) begin
      if (planes[plane]) begin
        result = 2'(plane);
      end
    end
    return result;
  endfunction

  config_t unused_config;

  assign unused_config = config_values;

  // Ranking tree
  logic best_valid;
  logic [11:0] unused_best_slack;
  logic [DIE_BITS-1:0] best_die;
  logic [1:0] best_plane;

  die_rank_tree #(
    .NUM_DIES(NUM_DIES),
    .KEY_BITS(12),
    .PAYLOAD_BITS(2)
  ) u_tree (
    .clk(clk),
    .reset_n(reset_n),
    .candidate_valid(candidate_valid),
    .candidate_key(candidate_slack),
    .candidate_payload(candidate_plane),
    .die_available(die_idle),
    .best_valid(best_valid),
    .best_key(unused_best_slack),
    .best_die(best_die),
    .best_payload(best_plane)
  );

  // Read stage
  logic read_busy;
  logic [DIE_BITS-1:0] read_die;
  logic [1:0] read_lead;
  logic [3:0] read_mask;
  logic [3:0][GROUP_BITS-1:0] read_heads;
  logic [3:0] read_sent;
  logic [3:0] read_have;
  logic [3:0][ROW_FIELD_BITS-1:0] read_rows;
  logic [1:0] read_data_pending;
  logic [1:0][1:0] read_data_plane;

  logic [3:0] read_unsent;
  logic [1:0][1:0] read_plane;
  logic [3:0] read_granted;
  logic [3:0] read_arriving;
  logic [3:0] read_have_now;
  logic [3:0][ROW_FIELD_BITS-1:0] read_rows_now;
  logic [ROW_FIELD_BITS-1:0] lead_row;
  logic [3:0] join_mask;
  logic read_done;

  // Send stage
  logic send_busy;
  logic [DIE_BITS-1:0] send_die;
  logic [3:0] send_remaining;
  logic [3:0][GROUP_BITS-1:0] send_heads;
  logic [3:0][ROW_FIELD_BITS-1:0] send_rows;
  logic [1:0] send_plane;
  logic send_last;
  logic page_load;
  logic [DIE_BITS-1:0] page_die;
  logic [1:0] page_plane;
  logic page_last;
  logic [ROW_FIELD_BITS-1:0] page_row;
  logic handoff;

  // Pick
  // The tree's last stage gives no winner whose die has stopped being idle, and only a pick ends a die's
  // idle state, so the winner is idle unless it was picked in the last cycle. Its lead queue cannot empty
  // while the die is idle.
  logic [3:0] pick_nonempty;
  logic [3:0][GROUP_BITS-1:0] pick_heads;
  logic last_pick;
  logic [DIE_BITS-1:0] last_pick_die;

  assign pick_nonempty = queue_nonempty[best_die];
  assign pick_heads = queue_head[best_die];
  assign handoff = read_done & ~send_busy;
  assign pick_valid = best_valid & ~(last_pick & (last_pick_die == best_die)) & (~read_busy | handoff);
  assign pick_die = best_die;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_pick <= 1'b0;
    end else begin
      last_pick <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_pick_die <= best_die;
  end

  // Head row reads, up to one in each bank a cycle
  assign read_unsent = read_mask & ~read_sent;

  for (genvar bank = 0; bank < 2; bank++) begin : read_ports
    logic [3:0] unsent_here;

    for (genvar plane = 0; plane < PLANES; plane++) begin : planes
      assign unsent_here[plane] = read_unsent[plane] & (read_heads[plane][0] == 1'(bank));
    end

    assign read_plane[bank] = lowest_plane(unsent_here);
    assign picker_read_request[bank] = read_busy & (|unsent_here);
    assign picker_read_group[bank] = read_heads[read_plane[bank]];
  end

  always_comb begin
    read_granted = '0;
    read_arriving = '0;
    for (int bank = 0; bank < 2; bank++) begin
      if (picker_read_request[bank] && picker_read_grant[bank]) begin
        read_granted[read_plane[bank]] = 1'b1;
      end
      if (read_data_pending[bank]) begin
        read_arriving[read_data_plane[bank]] = 1'b1;
      end
    end
  end

  // Rows are joined from registers only, which costs a cycle per pick and keeps the macro's read data
  // out of the join and of the pick.
  assign read_have_now = read_have | read_arriving;
  assign read_done = read_busy & (read_have == read_mask);

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      read_rows_now[plane] = read_rows[plane];
      for (int bank = 0; bank < 2; bank++) begin
        if (read_data_pending[bank] && read_data_plane[bank] == 2'(plane)) begin
          read_rows_now[plane] = picker_read_row[bank];
        end
      end
    end
  end

  // Plane join
  assign lead_row = read_rows[read_lead];

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      join_mask[plane] = read_mask[plane] & ((2'(plane) == read_lead) | (((read_rows[plane] ^ lead_row) & config_values.plane_mask[ROW_FIELD_BITS-1:0]) == '0));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_busy <= 1'b0;
      read_data_pending <= '0;
    end else begin
      read_data_pending <= picker_read_request & picker_read_grant;
      if (pick_valid) begin
        read_busy <= 1'b1;
      end else if (handoff) begin
        read_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      read_die <= best_die;
      read_lead <= best_plane;
      read_mask <= pick_nonempty;
      read_heads <= pick_heads;
      read_sent <= '0;
      read_have <= '0;
    end else begin
      read_sent <= read_sent | read_granted;
      read_have <= read_have_now;
    end
    read_data_plane <= read_plane;
    read_rows <= read_rows_now;
  end

  // Page read words
  assign send_plane = lowest_plane(send_remaining);
  assign send_last = send_remaining == (4'b0001 << send_plane);
  assign page_load = send_busy & (~page_valid | page_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      send_busy <= 1'b0;
      page_valid <= 1'b0;
      dequeue_valid <= 1'b0;
    end else begin
      if (handoff) begin
        send_busy <= 1'b1;
      end else if (page_load && send_last) begin
        send_busy <= 1'b0;
      end
      if (page_load) begin
        page_valid <= 1'b1;
      end else if (page_ready) begin
        page_valid <= 1'b0;
      end
      dequeue_valid <= page_load;
    end
  end

  always_ff @(posedge clk) begin
    if (handoff) begin
      send_die <= read_die;
      send_remaining <= join_mask;
      send_heads <= read_heads;
      send_rows <= read_rows;
    end else if (page_load) begin
      send_remaining[send_plane] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (page_load) begin
      page_die <= send_die;
      page_plane <= send_plane;
      page_last <= send_last;
      page_row <= send_rows[send_plane];
      dequeue_die <= send_die;
      dequeue_plane <= send_plane;
      dequeue_group <= send_heads[send_plane];
    end
  end

  // Opcode and zero bits are tied off behind the fields' registers
  always_comb begin
    page_word = '0;
    page_word[CMD_OPCODE_LSB +: 4] = OPCODE_PAGE_READ;
    page_word[CMD_DIE_LSB +: CMD_DIE_BITS] = CMD_DIE_BITS'(page_die);
    page_word[CMD_PLANE_LSB +: PLANE_BITS] = page_plane;
    page_word[CMD_LAST_BIT] = page_last;
    page_word[CMD_ROW_BITS-1:0] = CMD_ROW_BITS'(page_row);
  end

  // Checks
  pick_of_idle_die: assert property (@(posedge clk) disable iff (!reset_n)
    pick_valid |-> die_idle[best_die] && pick_nonempty[best_plane]);
  read_only_when_needed: assert property (@(posedge clk) disable iff (!reset_n)
    (!picker_read_request[0] || (read_mask[read_plane[0]] && !read_sent[read_plane[0]]))
    && (!picker_read_request[1] || (read_mask[read_plane[1]] && !read_sent[read_plane[1]])));
  lead_always_joins: assert property (@(posedge clk) disable iff (!reset_n)
    handoff |-> join_mask[read_lead]);
  index_issue_picker_pick: assert property (@(posedge clk) disable iff (!reset_n)
    best_die < NUM_DIES);

endmodule
