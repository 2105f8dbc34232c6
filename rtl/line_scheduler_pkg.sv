// Shared widths, command formats and ring register map
package line_scheduler_pkg;

  // Request fields
  localparam int LINE_BITS = 40;
  localparam int TAG_BITS = 12;
  localparam int DEADLINE_BITS = 12;
  localparam int OFFSET_BITS = 8;
  localparam int PLANES = 4;
  localparam int PLANE_BITS = 2;

  // Table sizes
  localparam int GROUPS = 256;
  localparam int GROUP_BITS = 8;
  localparam int ENTRIES = 512;
  localparam int ENTRY_BITS = 9;
  localparam int TRANSFERS = 128;
  localparam int TRANSFER_BITS = 7;
  localparam int INPUT_BEATS = 8;

  // Command word fields
  localparam logic [3:0] OPCODE_PAGE_READ = 4'h1;
  localparam logic [3:0] OPCODE_COLUMN_READ = 4'h2;
  localparam int CMD_OPCODE_LSB = 60;
  localparam int CMD_DIE_LSB = 54;
  localparam int CMD_DIE_BITS = 6;
  localparam int CMD_PLANE_LSB = 52;
  localparam int CMD_LAST_BIT = 48;
  localparam int CMD_TRANSFER_LSB = 40;
  localparam int CMD_COLUMN_LSB = 32;
  localparam int CMD_ROW_BITS = 32;

  // Ring frame header
  localparam logic [1:0] RING_WRITE = 2'b00;
  localparam logic [1:0] RING_READ = 2'b01;
  localparam logic [1:0] RING_WRITE_ACK = 2'b10;
  localparam logic [1:0] RING_READ_DATA = 2'b11;

  // Ring register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_TICK_DIVIDER = 8'h04;
  localparam logic [7:0] REG_READ_TIME = 8'h05;
  localparam logic [7:0] REG_ISSUE_MARGIN = 8'h06;
  localparam logic [7:0] REG_ADDRESS_MAP = 8'h07;
  localparam logic [7:0] REG_ROW_LIMIT_LOW = 8'h08;
  localparam logic [7:0] REG_ROW_LIMIT_HIGH = 8'h09;
  localparam logic [7:0] REG_PLANE_MASK_LOW = 8'h0A;
  localparam logic [7:0] REG_PLANE_MASK_HIGH = 8'h0B;
  localparam logic [7:0] REG_LOW_ENTRIES = 8'h0C;
  localparam logic [7:0] REG_LOW_GROUPS = 8'h0D;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_FREE_ENTRIES = 8'h11;
  localparam logic [7:0] REG_FREE_GROUPS = 8'h12;
  localparam logic [7:0] REG_MBIST_FAIL = 8'h13;
  localparam logic [7:0] REG_STRAY_BEATS = 8'h14;
  localparam logic [7:0] REG_RANGE_ERRORS = 8'h15;

  localparam logic [15:0] BLOCK_ID = 16'h4C53;

  // Core copy of the ring configuration
  typedef struct packed {
    logic [15:0] tick_divider;
    logic [15:0] read_time;
    logic [11:0] issue_margin;
    logic [3:0] map_shift;
    logic [31:0] row_limit;
    logic [31:0] plane_mask;
    logic [9:0] low_entries;
    logic [8:0] low_groups;
  } config_t;

  // Reset values of the ring registers
  localparam logic [15:0] RESET_TICK_DIVIDER = 16'd79;
  localparam logic [15:0] RESET_READ_TIME = 16'd40000;
  localparam logic [11:0] RESET_ISSUE_MARGIN = 12'd256;
  localparam logic [3:0] RESET_MAP_SHIFT = 4'd0;
  localparam logic [31:0] RESET_ROW_LIMIT = 32'hFFFF_FFFF;
  localparam logic [31:0] RESET_PLANE_MASK = 32'hFFFF_FFFF;
  localparam logic [9:0] RESET_LOW_ENTRIES = 10'd32;
  localparam logic [8:0] RESET_LOW_GROUPS = 9'd16;

  // Core status returned to the ring
  typedef struct packed {
    logic config_valid;
    logic [9:0] free_entries;
    logic [8:0] free_groups;
    logic [15:0] stray_beats;
    logic [15:0] range_errors;
    logic mbist_done;
    logic [9:0] mbist_fail;
  } status_t;

endpackage
