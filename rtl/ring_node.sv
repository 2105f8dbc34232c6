// Register ring node. Every word is forwarded through one output register, so
// a frame spends one ring_clk cycle in the node. A write or read header with
// hop count 0 is taken: the header goes on as an acknowledge or read data and
// the data word that follows writes the register or is replaced by its value.
// Other headers leave with the hop count less one, and answers pass unchanged.
module ring_node
  import line_scheduler_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_reset_n,

  input  logic ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic ring_out_valid,
  output logic [15:0] ring_out_data,

  output config_t ring_config,
  output logic config_written,

  input  status_t ring_status,
  input  logic restore_valid,
  input  config_t restore_config,
  input  logic core_config_invalid
);

  // Frame position
  logic data_phase;
  logic header_word;
  logic [1:0] header_kind;
  logic [5:0] header_hops;
  logic [7:0] header_address;
  logic header_request;
  logic header_taken;

  assign header_word = ring_in_valid & ~data_phase;
  assign header_kind = ring_in_data[15:14];
  assign header_hops = ring_in_data[13:8];
  assign header_address = ring_in_data[7:0];
  assign header_request = (header_kind == RING_WRITE) | (header_kind == RING_READ);
  assign header_taken = header_word & header_request & (header_hops == 6'd0);

  logic taken_write;
  logic taken_read;
  logic [7:0] taken_address;
  logic register_write;

  assign register_write = ring_in_valid & data_phase & taken_write;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      data_phase <= 1'b0;
      taken_write <= 1'b0;
      taken_read <= 1'b0;
    end else begin
      data_phase <= header_word;
      taken_write <= header_taken & (header_kind == RING_WRITE);
      taken_read <= header_taken & (header_kind == RING_READ);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header_word) begin
      taken_address <= header_address;
    end
  end

  // Register read
  logic [15:0] read_value;
  logic [15:0] status_word;

  assign status_word = {11'd0,
                        ring_status.mbist_fail != 10'd0,
                        ring_status.mbist_done,
                        ring_status.range_errors != 16'd0,
                        ring_status.stray_beats != 16'd0,
                        ring_status.config_valid};

  always_comb begin
    case (taken_address)
      REG_ID:              read_value = BLOCK_ID;
      REG_TICK_DIVIDER:    read_value = ring_config.tick_divider;
      REG_READ_TIME:       read_value = ring_config.read_time;
      REG_ISSUE_MARGIN:    read_value = {4'd0, ring_config.issue_margin};
      REG_ADDRESS_MAP:     read_value = {12'd0, ring_config.map_shift};
      REG_ROW_LIMIT_LOW:   read_value = ring_config.row_limit[15:0];
      REG_ROW_LIMIT_HIGH:  read_value = ring_config.row_limit[31:16];
      REG_PLANE_MASK_LOW:  read_value = ring_config.plane_mask[15:0];
      REG_PLANE_MASK_HIGH: read_value = ring_config.plane_mask[31:16];
      REG_LOW_ENTRIES:     read_value = {6'd0, ring_config.low_entries};
      REG_LOW_GROUPS:      read_value = {7'd0, ring_config.low_groups};
      REG_STATUS:          read_value = status_word;
      REG_FREE_ENTRIES:    read_value = {6'd0, ring_status.free_entries};
      REG_FREE_GROUPS:     read_value = {7'd0, ring_status.free_groups};
      REG_MBIST_FAIL:      read_value = {6'd0, ring_status.mbist_fail};
      REG_STRAY_BEATS:     read_value = ring_status.stray_beats;
      REG_RANGE_ERRORS:    read_value = ring_status.range_errors;
      default:             read_value = 16'd0;
    endcase
  end

  // Output register
  logic [15:0] forward_word;

  always_comb begin
    forward_word = ring_in_data;
    if (data_phase) begin
      if (taken_read) begin
        forward_word = read_value;
      end
    end else if (header_request) begin
      if (header_hops == 6'd0) begin
        forward_word[15:14] = (header_kind == RING_WRITE) ? RING_WRITE_ACK : RING_READ_DATA;
      end else begin
        forward_word[13:8] = header_hops - 6'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= forward_word;
  end

  // Read-write registers. Throughout a ring reset they load the configuration
  // that the core holds, so a write that never reached the core is undone
  // before the first frame is taken. They take their reset values only while
  // the core's copy is invalid as well.
  logic [9:0] write_select;

  always_comb begin
    write_select = '0;
    if (register_write) begin
      case (taken_address)
        REG_TICK_DIVIDER:    write_select[0] = 1'b1;
        REG_READ_TIME:       write_select[1] = 1'b1;
        REG_ISSUE_MARGIN:    write_select[2] = 1'b1;
        REG_ADDRESS_MAP:     write_select[3] = 1'b1;
        REG_ROW_LIMIT_LOW:   write_select[4] = 1'b1;
        REG_ROW_LIMIT_HIGH:  write_select[5] = 1'b1;
        REG_PLANE_MASK_LOW:  write_select[6] = 1'b1;
        REG_PLANE_MASK_HIGH: write_select[7] = 1'b1;
        REG_LOW_ENTRIES:     write_select[8] = 1'b1;
        REG_LOW_GROUPS:      write_select[9] = 1'b1;
        default:             write_select = '0;
      endcase
    end
  end

  assign config_written = |write_select;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      if (core_config_invalid) begin
        ring_config.tick_divider <= RESET_TICK_DIVIDER;
        ring_config.read_time <= RESET_READ_TIME;
        ring_config.issue_margin <= RESET_ISSUE_MARGIN;
        ring_config.map_shift <= RESET_MAP_SHIFT;
        ring_config.row_limit <= RESET_ROW_LIMIT;
        ring_config.plane_mask <= RESET_PLANE_MASK;
        ring_config.low_entries <= RESET_LOW_ENTRIES;
        ring_config.low_groups <= RESET_LOW_GROUPS;
      end else if (restore_valid) begin
        ring_config <= restore_config;
      end
    end else begin
      // Ring writes
      if (write_select[0]) begin
        ring_config.tick_divider <= ring_in_data;
      end
      if (write_select[1]) begin
        ring_config.read_time <= ring_in_data;
      end
      if (write_select[2]) begin
        ring_config.issue_margin <= ring_in_data[11:0];
      end
      if (write_select[3]) begin
        ring_config.map_shift <= ring_in_data[3:0];
      end
      if (write_select[4]) begin
        ring_config.row_limit[15:0] <= ring_in_data;
      end
      if (write_select[5]) begin
        ring_config.row_limit[31:16] <= ring_in_data;
      end
      if (write_select[6]) begin
        ring_config.plane_mask[15:0] <= ring_in_data;
      end
      if (write_select[7]) begin
        ring_config.plane_mask[31:16] <= ring_in_data;
      end
      if (write_select[8]) begin
        ring_config.low_entries <= ring_in_data[9:0];
      end
      if (write_select[9]) begin
        ring_config.low_groups <= ring_in_data[8:0];
      end
    end
  end

endmodule
