// Line scheduler top. It groups line misses by die, plane and page, issues
// multi-plane page reads and column reads to the channel sequencers, and
// returns each line with its request's tag. The units sit side by side here;
// the ten macros are instantiated at this level behind their BIST wrappers,
// and the port handshakes are closed by the asynchronously asserted resets.
module line_scheduler
  import line_scheduler_pkg::*;
#(
  parameter int NUM_DIES = 24
) (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,

  input  logic req_valid,
  output logic req_ready,
  input  logic [39:0] req_line,
  input  logic [11:0] req_tag,
  input  logic [11:0] req_deadline,

  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [255:0] cpl_data,
  output logic [11:0] cpl_tag,
  output logic cpl_beat,
  output logic cpl_error,

  output logic cmd_valid,
  output logic [63:0] cmd_data,
  input  logic cmd_credit,

  input  logic data_valid,
  input  logic [255:0] data_payload,
  input  logic [6:0] data_id,
  input  logic data_beat,
  input  logic data_error,
  output logic data_credit,

  input  logic ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  input  logic mbist_start,
  output logic mbist_done,
  output logic [9:0] mbist_fail
);

  localparam int DIE_BITS = $clog2(NUM_DIES);
  localparam int ROW_BITS = 32 - PLANE_BITS - DIE_BITS;

  // Resets
  logic core_reset_sync_n;
  logic ring_reset_n;
  logic hold_reset;
  logic core_reset_n;

  reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset_n_out(core_reset_sync_n)
  );

  reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .test_mode  (test_mode),
    .reset_n_out(ring_reset_n)
  );

  // BIST holds the functional logic in reset from its start until rst_n
  assign core_reset_n = core_reset_sync_n & ~hold_reset;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Register ring and configuration
  config_t ring_config;
  logic config_written;
  status_t ring_status;
  logic restore_valid;
  config_t restore_config;
  logic core_config_invalid;
  config_t config_values;
  logic config_values_valid;
  status_t core_status;
  logic ring_out_valid_node;

  ring_node u_ring_node (
    .ring_clk           (ring_clk),
    .ring_reset_n       (ring_reset_n),
    .ring_in_valid      (ring_in_valid),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid_node),
    .ring_out_data      (ring_out_data),
    .ring_config        (ring_config),
    .config_written     (config_written),
    .ring_status        (ring_status),
    .restore_valid      (restore_valid),
    .restore_config     (restore_config),
    .core_config_invalid(core_config_invalid)
  );

  config_sync u_config_sync (
    .ring_clk           (ring_clk),
    .ring_reset_n       (ring_reset_n),
    .ring_config        (ring_config),
    .config_written     (config_written),
    .ring_status        (ring_status),
    .restore_valid      (restore_valid),
    .restore_config     (restore_config),
    .core_config_invalid(core_config_invalid),
    .clk                (clk),
    .reset_n            (core_reset_n),
    .status_reset_n     (core_reset_sync_n),
    .scan_enable        (scan_en),
    .config_values      (config_values),
    .config_values_valid(config_values_valid),
    .core_status        (core_status)
  );

  assign ring_out_valid = ring_out_valid_node & ring_reset_n;

  // Ingress
  logic req_ready_ingress;
  logic [11:0] time_now;
  logic lookup_valid;
  logic lookup_ready;
  logic [DIE_BITS-1:0] lookup_die;
  logic [PLANE_BITS-1:0] lookup_plane;
  logic [ROW_BITS-1:0] lookup_row;
  logic [OFFSET_BITS-1:0] lookup_column;
  logic [TAG_BITS-1:0] lookup_tag;
  logic [DEADLINE_BITS-1:0] lookup_deadline;
  logic error_valid;
  logic error_ready;
  logic [TAG_BITS-1:0] error_tag;
  logic [15:0] range_errors;
  logic request_space;

  // The group table's admission count closes the request pins through ingress's ready register.
  ingress #(
    .NUM_DIES(NUM_DIES)
  ) u_ingress (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_enable        (scan_en),
    .config_values      (config_values),
    .config_values_valid(config_values_valid & request_space),
    .time_now           (time_now),
    .req_valid          (req_valid),
    .req_ready          (req_ready_ingress),
    .req_line           (req_line),
    .req_tag            (req_tag),
    .req_deadline       (req_deadline),
    .lookup_valid       (lookup_valid),
    .lookup_ready       (lookup_ready),
    .lookup_die         (lookup_die),
    .lookup_plane       (lookup_plane),
    .lookup_row         (lookup_row),
    .lookup_column      (lookup_column),
    .lookup_tag         (lookup_tag),
    .lookup_deadline    (lookup_deadline),
    .error_valid        (error_valid),
    .error_ready        (error_ready),
    .error_tag          (error_tag),
    .range_errors       (range_errors)
  );

  assign req_ready = req_ready_ingress & core_reset_n;

  // Group table
  logic [9:0] free_entries;
  logic [8:0] free_groups;
  logic allocate_valid;
  logic [ENTRY_BITS-1:0] allocate_index;
  logic entry_write_valid;
  logic [ENTRY_BITS-1:0] entry_write_address;
  logic [OFFSET_BITS-1:0] entry_write_column;
  logic [TAG_BITS-1:0] entry_write_tag;
  logic [DEADLINE_BITS-1:0] entry_write_deadline;
  logic [ENTRY_BITS-1:0] entry_write_next;
  logic entry_write_next_valid;
  logic queue_event_valid;
  logic queue_event_open;
  logic [DIE_BITS-1:0] queue_event_die;
  logic [PLANE_BITS-1:0] queue_event_plane;
  logic [GROUP_BITS-1:0] queue_event_group;
  logic queue_event_previous_valid;
  logic [GROUP_BITS-1:0] queue_event_previous;
  logic [DEADLINE_BITS-1:0] queue_event_deadline;
  logic queue_event_late;
  logic dequeue_valid;
  logic [DIE_BITS-1:0] dequeue_die;
  logic [PLANE_BITS-1:0] dequeue_plane;
  logic [GROUP_BITS-1:0] dequeue_group;
  logic [1:0] picker_read_request;
  logic [1:0][GROUP_BITS-1:0] picker_read_group;
  logic [1:0] picker_read_grant;
  logic [1:0][24:0] picker_read_row;
  logic sequencer_read_request;
  logic [GROUP_BITS-1:0] sequencer_read_group;
  logic sequencer_read_grant;
  logic [ENTRY_BITS-1:0] sequencer_read_head;
  logic [ENTRY_BITS-1:0] sequencer_read_critical;
  logic [OFFSET_BITS-1:0] sequencer_read_critical_column;
  logic [TAG_BITS-1:0] sequencer_read_critical_tag;
  logic [9:0] sequencer_read_count;
  logic group_free_valid;
  logic [GROUP_BITS-1:0] group_free_index;
  logic sweep_read_request;
  logic [GROUP_BITS-1:0] sweep_read_group;
  logic sweep_read_grant;
  logic [DEADLINE_BITS-1:0] sweep_read_deadline;
  logic [1:0] table_read_enable;
  logic [1:0][6:0] table_read_address;
  logic [1:0][127:0] table_read_data;
  logic [1:0] table_write_enable;
  logic [1:0][6:0] table_write_address;
  logic [1:0][127:0] table_write_data;
  logic [1:0][127:0] table_write_mask;

  group_table #(
    .NUM_DIES(NUM_DIES)
  ) u_group_table (
    .clk                           (clk),
    .reset_n                       (core_reset_n),
    .scan_enable                   (scan_en),
    .time_now                      (time_now),
    .request_accept                (req_valid & req_ready_ingress),
    .error_accept                  (error_valid & error_ready),
    .request_space                 (request_space),
    .lookup_valid                  (lookup_valid),
    .lookup_die                    (lookup_die),
    .lookup_plane                  (lookup_plane),
    .lookup_row                    (lookup_row),
    .lookup_column                 (lookup_column),
    .lookup_tag                    (lookup_tag),
    .lookup_deadline               (lookup_deadline),
    .lookup_ready                  (lookup_ready),
    .free_entries                  (free_entries),
    .free_groups                   (free_groups),
    .allocate_valid                (allocate_valid),
    .allocate_index                (allocate_index),
    .entry_write_valid             (entry_write_valid),
    .entry_write_address           (entry_write_address),
    .entry_write_column            (entry_write_column),
    .entry_write_tag               (entry_write_tag),
    .entry_write_deadline          (entry_write_deadline),
    .entry_write_next              (entry_write_next),
    .entry_write_next_valid        (entry_write_next_valid),
    .queue_event_valid             (queue_event_valid),
    .queue_event_open              (queue_event_open),
    .queue_event_die               (queue_event_die),
    .queue_event_plane             (queue_event_plane),
    .queue_event_group             (queue_event_group),
    .queue_event_previous_valid    (queue_event_previous_valid),
    .queue_event_previous          (queue_event_previous),
    .queue_event_deadline          (queue_event_deadline),
    .queue_event_late              (queue_event_late),
    .dequeue_valid                 (dequeue_valid),
    .dequeue_die                   (dequeue_die),
    .dequeue_plane                 (dequeue_plane),
    .dequeue_group                 (dequeue_group),
    .picker_read_request           (picker_read_request),
    .picker_read_group             (picker_read_group),
    .picker_read_grant             (picker_read_grant),
    .picker_read_row               (picker_read_row),
    .sequencer_read_request        (sequencer_read_request),
    .sequencer_read_group          (sequencer_read_group),
    .sequencer_read_grant          (sequencer_read_grant),
    .sequencer_read_head           (sequencer_read_head),
    .sequencer_read_critical       (sequencer_read_critical),
    .sequencer_read_critical_column(sequencer_read_critical_column),
    .sequencer_read_critical_tag   (sequencer_read_critical_tag),
    .sequencer_read_count          (sequencer_read_count),
    .group_free_valid              (group_free_valid),
    .group_free_index              (group_free_index),
    .sweep_read_request            (sweep_read_request),
    .sweep_read_group              (sweep_read_group),
    .sweep_read_grant              (sweep_read_grant),
    .sweep_read_deadline           (sweep_read_deadline),
    .table_read_enable             (table_read_enable),
    .table_read_address            (table_read_address),
    .table_read_data               (table_read_data),
    .table_write_enable            (table_write_enable),
    .table_write_address           (table_write_address),
    .table_write_data              (table_write_data),
    .table_write_mask              (table_write_mask)
  );

  // MSHR file
  logic walk_read_valid;
  logic [ENTRY_BITS-1:0] walk_read_address;
  logic walk_yield;
  logic [OFFSET_BITS-1:0] walk_column;
  logic [TAG_BITS-1:0] walk_tag;
  logic [ENTRY_BITS-1:0] walk_next;
  logic walk_next_valid;
  logic entry_free_valid;
  logic [ENTRY_BITS-1:0] entry_free_index;
  logic [1:0] entry_enable;
  logic [1:0] entry_write_enable;
  logic [1:0][7:0] entry_address;
  logic [1:0][63:0] entry_write_data;
  logic [1:0][63:0] entry_read_data;

  mshr_file u_mshr_file (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_enable        (scan_en),
    .allocate_valid     (allocate_valid),
    .allocate_index     (allocate_index),
    .write_valid        (entry_write_valid),
    .write_address      (entry_write_address),
    .write_column       (entry_write_column),
    .write_tag          (entry_write_tag),
    .write_deadline     (entry_write_deadline),
    .write_next         (entry_write_next),
    .write_next_valid   (entry_write_next_valid),
    .walk_read_valid    (walk_read_valid),
    .walk_read_address  (walk_read_address),
    .walk_yield         (walk_yield),
    .walk_column        (walk_column),
    .walk_tag           (walk_tag),
    .walk_next          (walk_next),
    .walk_next_valid    (walk_next_valid),
    .entry_free_valid   (entry_free_valid),
    .entry_free_index   (entry_free_index),
    .free_entries       (free_entries),
    .entry_enable       (entry_enable),
    .entry_write_enable (entry_write_enable),
    .entry_address      (entry_address),
    .entry_write_data   (entry_write_data),
    .entry_read_data    (entry_read_data)
  );

  // Die tracker
  logic pick_valid;
  logic [DIE_BITS-1:0] pick_die;
  logic issue_done_valid;
  logic [DIE_BITS-1:0] issue_done_die;
  logic service_start_valid;
  logic [DIE_BITS-1:0] service_start_die;
  logic service_done_valid;
  logic [DIE_BITS-1:0] service_done_die;
  logic [NUM_DIES-1:0] candidate_valid;
  logic [NUM_DIES-1:0][11:0] candidate_slack;
  logic [NUM_DIES-1:0][1:0] candidate_plane;
  logic [NUM_DIES-1:0] die_idle;
  logic [NUM_DIES-1:0][3:0] queue_nonempty;
  logic [NUM_DIES-1:0][3:0][GROUP_BITS-1:0] queue_head;
  logic [NUM_DIES-1:0] die_ready;
  logic [NUM_DIES-1:0][11:0] service_slack;
  logic [NUM_DIES-1:0][3:0] joined_mask;
  logic [NUM_DIES-1:0][3:0][GROUP_BITS-1:0] joined_group;

  die_tracker #(
    .NUM_DIES(NUM_DIES)
  ) u_die_tracker (
    .clk                       (clk),
    .reset_n                   (core_reset_n),
    .scan_enable               (scan_en),
    .config_values             (config_values),
    .free_entries              (free_entries),
    .free_groups               (free_groups),
    .time_now                  (time_now),
    .queue_event_valid         (queue_event_valid),
    .queue_event_open          (queue_event_open),
    .queue_event_die           (queue_event_die),
    .queue_event_plane         (queue_event_plane),
    .queue_event_group         (queue_event_group),
    .queue_event_previous_valid(queue_event_previous_valid),
    .queue_event_previous      (queue_event_previous),
    .queue_event_deadline      (queue_event_deadline),
    .queue_event_late          (queue_event_late),
    .pick_valid                (pick_valid),
    .pick_die                  (pick_die),
    .dequeue_valid             (dequeue_valid),
    .dequeue_die               (dequeue_die),
    .dequeue_plane             (dequeue_plane),
    .dequeue_group             (dequeue_group),
    .issue_done_valid          (issue_done_valid),
    .issue_done_die            (issue_done_die),
    .service_start_valid       (service_start_valid),
    .service_start_die         (service_start_die),
    .service_done_valid        (service_done_valid),
    .service_done_die          (service_done_die),
    .sweep_read_request        (sweep_read_request),
    .sweep_read_group          (sweep_read_group),
    .sweep_read_grant          (sweep_read_grant),
    .sweep_read_deadline       (sweep_read_deadline),
    .candidate_valid           (candidate_valid),
    .candidate_slack           (candidate_slack),
    .candidate_plane           (candidate_plane),
    .die_idle                  (die_idle),
    .queue_nonempty            (queue_nonempty),
    .queue_head                (queue_head),
    .die_ready                 (die_ready),
    .service_slack             (service_slack),
    .joined_mask               (joined_mask),
    .joined_group              (joined_group)
  );

  // Issue picker
  logic page_valid;
  logic [63:0] page_word;
  logic page_ready;

  issue_picker #(
    .NUM_DIES(NUM_DIES)
  ) u_issue_picker (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .config_values      (config_values),
    .candidate_valid    (candidate_valid),
    .candidate_slack    (candidate_slack),
    .candidate_plane    (candidate_plane),
    .die_idle           (die_idle),
    .queue_nonempty     (queue_nonempty),
    .queue_head         (queue_head),
    .pick_valid         (pick_valid),
    .pick_die           (pick_die),
    .dequeue_valid      (dequeue_valid),
    .dequeue_die        (dequeue_die),
    .dequeue_plane      (dequeue_plane),
    .dequeue_group      (dequeue_group),
    .picker_read_request(picker_read_request),
    .picker_read_group  (picker_read_group),
    .picker_read_grant  (picker_read_grant),
    .picker_read_row    (picker_read_row),
    .page_valid         (page_valid),
    .page_word          (page_word),
    .page_ready         (page_ready)
  );

  // Column sequencer
  logic column_valid;
  logic [63:0] column_word;
  logic column_ready;
  logic transfer_available;
  logic [TRANSFER_BITS-1:0] transfer_id;
  logic transfer_take;
  logic [TAG_BITS-1:0] transfer_tag;
  logic column_sent;
  logic [DIE_BITS-1:0] column_sent_die;
  logic [TRANSFER_BITS-1:0] column_sent_transfer;

  column_sequencer #(
    .NUM_DIES(NUM_DIES)
  ) u_column_sequencer (
    .clk                           (clk),
    .reset_n                       (core_reset_n),
    .die_ready                     (die_ready),
    .service_slack                 (service_slack),
    .joined_mask                   (joined_mask),
    .joined_group                  (joined_group),
    .service_start_valid           (service_start_valid),
    .service_start_die             (service_start_die),
    .service_done_valid            (service_done_valid),
    .service_done_die              (service_done_die),
    .sequencer_read_request        (sequencer_read_request),
    .sequencer_read_group          (sequencer_read_group),
    .sequencer_read_grant          (sequencer_read_grant),
    .sequencer_read_head           (sequencer_read_head),
    .sequencer_read_critical       (sequencer_read_critical),
    .sequencer_read_critical_column(sequencer_read_critical_column),
    .sequencer_read_critical_tag   (sequencer_read_critical_tag),
    .sequencer_read_count          (sequencer_read_count),
    .group_free_valid              (group_free_valid),
    .group_free_index              (group_free_index),
    .walk_read_valid               (walk_read_valid),
    .walk_read_address             (walk_read_address),
    .walk_yield                    (walk_yield),
    .walk_column                   (walk_column),
    .walk_tag                      (walk_tag),
    .walk_next                     (walk_next),
    .walk_next_valid               (walk_next_valid),
    .entry_free_valid              (entry_free_valid),
    .entry_free_index              (entry_free_index),
    .column_valid                  (column_valid),
    .column_word                   (column_word),
    .column_ready                  (column_ready),
    .transfer_available            (transfer_available),
    .transfer_id                   (transfer_id),
    .transfer_take                 (transfer_take),
    .transfer_tag                  (transfer_tag),
    .column_sent                   (column_sent),
    .column_sent_die               (column_sent_die)
  );

  // Command port
  logic cmd_valid_port;
  logic [CMD_DIE_BITS-1:0] issue_done_word_die;

  command_port #(
    .NUM_DIES(NUM_DIES)
  ) u_command_port (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_enable     (scan_en),
    .page_valid      (page_valid),
    .page_word       (page_word),
    .page_ready      (page_ready),
    .column_valid    (column_valid),
    .column_word     (column_word),
    .column_ready    (column_ready),
    .cmd_valid       (cmd_valid_port),
    .cmd_data        (cmd_data),
    .cmd_credit      (cmd_credit),
    .column_sent     (column_sent),
    .column_sent_die (column_sent_die),
    .column_sent_transfer(column_sent_transfer),
    .issue_done_valid(issue_done_valid),
    .issue_done_die  (issue_done_word_die)
  );

  assign issue_done_die = DIE_BITS'(issue_done_word_die);

  assign cmd_valid = cmd_valid_port & core_reset_n;

  // Return path
  logic data_credit_return;
  logic cpl_valid_return;
  logic [15:0] stray_beats;
  logic [3:0] buffer_enable;
  logic [3:0] buffer_write_enable;
  logic [3:0][5:0] buffer_address;
  logic [3:0][255:0] buffer_write_data;
  logic [3:0][255:0] buffer_read_data;

  return_path u_return_path (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_enable        (scan_en),
    .config_values_valid(config_values_valid),
    .data_valid         (data_valid),
    .data_payload       (data_payload),
    .data_id            (data_id),
    .data_beat          (data_beat),
    .data_error         (data_error),
    .data_credit        (data_credit_return),
    .cpl_valid          (cpl_valid_return),
    .cpl_ready          (cpl_ready),
    .cpl_data           (cpl_data),
    .cpl_tag            (cpl_tag),
    .cpl_beat           (cpl_beat),
    .cpl_error          (cpl_error),
    .error_valid        (error_valid),
    .error_tag          (error_tag),
    .error_ready        (error_ready),
    .transfer_available (transfer_available),
    .transfer_id        (transfer_id),
    .transfer_take      (transfer_take),
    .transfer_tag       (transfer_tag),
    .transfer_sent      (column_sent),
    .transfer_sent_id   (column_sent_transfer),
    .stray_beats        (stray_beats),
    .buffer_enable      (buffer_enable),
    .buffer_write_enable(buffer_write_enable),
    .buffer_address     (buffer_address),
    .buffer_write_data  (buffer_write_data),
    .buffer_read_data   (buffer_read_data)
  );

  assign cpl_valid = cpl_valid_return & core_reset_n;
  assign data_credit = data_credit_return & core_reset_n;

  // Memory BIST
  logic mbist_start_synced;
  logic bist_select;
  logic [9:0] bist_enable;
  logic [9:0] bist_write;
  logic [9:0][7:0] bist_address;
  logic [9:0] bist_data;
  logic [9:0] bist_check;
  logic [9:0] bist_expect;
  logic [9:0] bist_mismatch;

  sync_cell u_mbist_start_sync (
    .clk     (clk),
    .data_in (mbist_start),
    .data_out(mbist_start_synced)
  );

  mbist_controller u_mbist_controller (
    .clk          (clk),
    .reset_n      (core_reset_sync_n),
    .start        (mbist_start_synced),
    .done         (mbist_done),
    .fail         (mbist_fail),
    .hold_reset   (hold_reset),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_mismatch(bist_mismatch)
  );

  // Status back to the ring
  assign core_status.config_valid = config_values_valid;
  assign core_status.free_entries = free_entries;
  assign core_status.free_groups = free_groups;
  assign core_status.stray_beats = stray_beats;
  assign core_status.range_errors = range_errors;
  assign core_status.mbist_done = mbist_done;
  assign core_status.mbist_fail = mbist_fail;

  // Group table macros: bank b holds bits 63:0 in its low half
  regfile_128x64_wrapper u_table_bank0_low (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (table_read_enable[0]),
    .read_address (table_read_address[0]),
    .read_data    (table_read_data[0][63:0]),
    .write_enable (table_write_enable[0]),
    .write_address(table_write_address[0]),
    .write_data   (table_write_data[0][63:0]),
    .write_mask   (table_write_mask[0][63:0]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable[0]),
    .bist_write   (bist_write[0]),
    .bist_address (bist_address[0][6:0]),
    .bist_data    (bist_data[0]),
    .bist_check   (bist_check[0]),
    .bist_expect  (bist_expect[0]),
    .bist_mismatch(bist_mismatch[0])
  );

  regfile_128x64_wrapper u_table_bank0_high (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (table_read_enable[0]),
    .read_address (table_read_address[0]),
    .read_data    (table_read_data[0][127:64]),
    .write_enable (table_write_enable[0]),
    .write_address(table_write_address[0]),
    .write_data   (table_write_data[0][127:64]),
    .write_mask   (table_write_mask[0][127:64]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable[1]),
    .bist_write   (bist_write[1]),
    .bist_address (bist_address[1][6:0]),
    .bist_data    (bist_data[1]),
    .bist_check   (bist_check[1]),
    .bist_expect  (bist_expect[1]),
    .bist_mismatch(bist_mismatch[1])
  );

  regfile_128x64_wrapper u_table_bank1_low (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (table_read_enable[1]),
    .read_address (table_read_address[1]),
    .read_data    (table_read_data[1][63:0]),
    .write_enable (table_write_enable[1]),
    .write_address(table_write_address[1]),
    .write_data   (table_write_data[1][63:0]),
    .write_mask   (table_write_mask[1][63:0]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable[2]),
    .bist_write   (bist_write[2]),
    .bist_address (bist_address[2][6:0]),
    .bist_data    (bist_data[2]),
    .bist_check   (bist_check[2]),
    .bist_expect  (bist_expect[2]),
    .bist_mismatch(bist_mismatch[2])
  );

  regfile_128x64_wrapper u_table_bank1_high (
    .clk          (clk),
    .test_mode    (test_mode),
    .read_enable  (table_read_enable[1]),
    .read_address (table_read_address[1]),
    .read_data    (table_read_data[1][127:64]),
    .write_enable (table_write_enable[1]),
    .write_address(table_write_address[1]),
    .write_data   (table_write_data[1][127:64]),
    .write_mask   (table_write_mask[1][127:64]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable[3]),
    .bist_write   (bist_write[3]),
    .bist_address (bist_address[3][6:0]),
    .bist_data    (bist_data[3]),
    .bist_check   (bist_check[3]),
    .bist_expect  (bist_expect[3]),
    .bist_mismatch(bist_mismatch[3])
  );

  sram_256x64_wrapper u_entries_low (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (entry_enable[0]),
    .write_enable (entry_write_enable[0]),
    .address      (entry_address[0]),
    .write_data   (entry_write_data[0]),
    .read_data    (entry_read_data[0]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable[4]),
    .bist_write   (bist_write[4]),
    .bist_address (bist_address[4]),
    .bist_data    (bist_data[4]),
    .bist_check   (bist_check[4]),
    .bist_expect  (bist_expect[4]),
    .bist_mismatch(bist_mismatch[4])
  );

  sram_256x64_wrapper u_entries_high (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (entry_enable[1]),
    .write_enable (entry_write_enable[1]),
    .address      (entry_address[1]),
    .write_data   (entry_write_data[1]),
    .read_data    (entry_read_data[1]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable[5]),
    .bist_write   (bist_write[5]),
    .bist_address (bist_address[5]),
    .bist_data    (bist_data[5]),
    .bist_check   (bist_check[5]),
    .bist_expect  (bist_expect[5]),
    .bist_mismatch(bist_mismatch[5])
  );

  sram_64x256_wrapper u_buffer0 (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (buffer_enable[0]),
    .write_enable (buffer_write_enable[0]),
    .address      (buffer_address[0]),
    .write_data   (buffer_write_data[0]),
    .read_data    (buffer_read_data[0]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable[6]),
    .bist_write   (bist_write[6]),
    .bist_address (bist_address[6][5:0]),
    .bist_data    (bist_data[6]),
    .bist_check   (bist_check[6]),
    .bist_expect  (bist_expect[6]),
    .bist_mismatch(bist_mismatch[6])
  );

  sram_64x256_wrapper u_buffer1 (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (buffer_enable[1]),
    .write_enable (buffer_write_enable[1]),
    .address      (buffer_address[1]),
    .write_data   (buffer_write_data[1]),
    .read_data    (buffer_read_data[1]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable[7]),
    .bist_write   (bist_write[7]),
    .bist_address (bist_address[7][5:0]),
    .bist_data    (bist_data[7]),
    .bist_check   (bist_check[7]),
    .bist_expect  (bist_expect[7]),
    .bist_mismatch(bist_mismatch[7])
  );

  sram_64x256_wrapper u_buffer2 (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (buffer_enable[2]),
    .write_enable (buffer_write_enable[2]),
    .address      (buffer_address[2]),
    .write_data   (buffer_write_data[2]),
    .read_data    (buffer_read_data[2]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable[8]),
    .bist_write   (bist_write[8]),
    .bist_address (bist_address[8][5:0]),
    .bist_data    (bist_data[8]),
    .bist_check   (bist_check[8]),
    .bist_expect  (bist_expect[8]),
    .bist_mismatch(bist_mismatch[8])
  );

  sram_64x256_wrapper u_buffer3 (
    .clk          (clk),
    .test_mode    (test_mode),
    .enable       (buffer_enable[3]),
    .write_enable (buffer_write_enable[3]),
    .address      (buffer_address[3]),
    .write_data   (buffer_write_data[3]),
    .read_data    (buffer_read_data[3]),
    .bist_select  (bist_select),
    .bist_enable  (bist_enable[9]),
    .bist_write   (bist_write[9]),
    .bist_address (bist_address[9][5:0]),
    .bist_data    (bist_data[9]),
    .bist_check   (bist_check[9]),
    .bist_expect  (bist_expect[9]),
    .bist_mismatch(bist_mismatch[9])
  );

endmodule
