// Configuration and status transfer between ring_clk and clk. Each direction
// is a four-phase request and acknowledge handshake on synchronized single
// bits, with the whole data word loaded one cycle before the request rises and
// held until the acknowledge has fallen again. The ring side sends its
// registers whenever they are written or the core's copy is invalid, and keeps
// the last word whose request rose as the core's configuration for a ring
// reset to load back. The core side sends its status continuously, except
// during the core reset, when the ring side shows the reset status instead.
module config_sync
  import line_scheduler_pkg::*;
(
  input  logic ring_clk,
  input  logic ring_reset_n,
  input  config_t ring_config,
  input  logic config_written,
  output status_t ring_status,
  output logic restore_valid,
  output config_t restore_config,
  output logic core_config_invalid,

  input  logic clk,
  input  logic reset_n,
  input  logic status_reset_n,
  input  logic scan_enable,
  output config_t config_values,
  output logic config_values_valid,
  input  status_t core_status
);

  localparam status_t RESET_STATUS = '{
    config_valid: 1'b0,
    free_entries: 10'(ENTRIES),
    free_groups: 9'(GROUPS),
    stray_beats: 16'd0,
    range_errors: 16'd0,
    mbist_done: 1'b0,
    mbist_fail: 10'd0
  };

  localparam config_t RESET_CONFIG = '{
    tick_divider: RESET_TICK_DIVIDER,
    read_time: RESET_READ_TIME,
    issue_margin: RESET_ISSUE_MARGIN,
    map_shift: RESET_MAP_SHIFT,
    row_limit: RESET_ROW_LIMIT,
    plane_mask: RESET_PLANE_MASK,
    low_entries: RESET_LOW_ENTRIES,
    low_groups: RESET_LOW_GROUPS
  };

  typedef enum logic [1:0] {
    PHASE_RELEASE,
    PHASE_IDLE,
    PHASE_ARM,
    PHASE_REQUEST
  } phase_t;

  // Crossing bits
  logic forward_request;
  logic forward_acknowledge;
  logic status_request;
  logic status_acknowledge;
  logic forward_request_core;
  logic forward_acknowledge_ring;
  logic status_request_ring;
  logic status_acknowledge_core;
  logic config_valid_ring;
  logic status_reset_ring_n;
  config_t forward_data;
  status_t status_data;

  sync_cell u_forward_request_sync (
    .clk     (clk),
    .data_in (forward_request),
    .data_out(forward_request_core)
  );

  sync_cell u_forward_acknowledge_sync (
    .clk     (ring_clk),
    .data_in (forward_acknowledge),
    .data_out(forward_acknowledge_ring)
  );

  sync_cell u_status_request_sync (
    .clk     (ring_clk),
    .data_in (status_request),
    .data_out(status_request_ring)
  );

  sync_cell u_status_acknowledge_sync (
    .clk     (clk),
    .data_in (status_acknowledge),
    .data_out(status_acknowledge_core)
  );

  sync_cell u_config_valid_sync (
    .clk     (ring_clk),
    .data_in (config_values_valid),
    .data_out(config_valid_ring)
  );

  sync_cell u_status_reset_sync (
    .clk     (ring_clk),
    .data_in (status_reset_n),
    .data_out(status_reset_ring_n)
  );

  assign core_config_invalid = ~config_valid_ring;

  // Configuration sender in the ring domain
  phase_t send_phase;
  logic send_pending;
  logic send_load;
  logic sent_load;
  logic forward_clk;
  logic sent_clk;
  config_t sent_config;

  // No word is loaded while the ring side sees the core reset, because the
  // core could not take it before the reset ends. A later word also holds the
  // writes made during the reset.
  assign send_load = (send_phase == PHASE_IDLE) & (send_pending | core_config_invalid)
                     & status_reset_ring_n;
  assign sent_load = send_phase == PHASE_ARM;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      send_phase <= PHASE_RELEASE;
      send_pending <= 1'b0;
      forward_request <= 1'b0;
    end else begin
      send_pending <= config_written | (send_pending & ~send_load);
      case (send_phase)
        PHASE_RELEASE: begin
          if (!forward_acknowledge_ring) begin
            send_phase <= PHASE_IDLE;
          end
        end
        PHASE_IDLE: begin
          if (send_load) begin
            send_phase <= PHASE_ARM;
          end
        end
        PHASE_ARM: begin
          forward_request <= 1'b1;
          send_phase <= PHASE_REQUEST;
        end
        default: begin
          if (forward_acknowledge_ring) begin
            forward_request <= 1'b0;
            send_phase <= PHASE_RELEASE;
          end
        end
      endcase
    end
  end

  // The forward data has no reset, so a ring reset never changes it while the
  // core may still be taking it in. The gate opens during reset, so the flops
  // check the enable themselves. Otherwise a ring reset that reached the gate
  // one edge before them would reload the word outside a transfer.
  clock_gate u_forward_gate (
    .clk        (ring_clk),
    .enable     (send_load),
    .reset_n    (ring_reset_n),
    .scan_enable(scan_enable),
    .gated_clk  (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    if (ring_reset_n & send_load) begin
      forward_data <= ring_config;
    end
  end

  // Configuration in the core. The request stays high for at least one ring
  // cycle, far longer than the core's synchronizer needs, so a word whose
  // request rose is taken even if a ring reset follows.
  clock_gate u_sent_gate (
    .clk        (ring_clk),
    .enable     (sent_load),
    .reset_n    (ring_reset_n),
    .scan_enable(scan_enable),
    .gated_clk  (sent_clk)
  );

  always_ff @(posedge sent_clk) begin
    if (ring_reset_n & sent_load) begin
      sent_config <= forward_data;
    end
  end

  assign restore_valid = config_valid_ring;
  assign restore_config = sent_config;

  // Status receiver in the ring domain
  logic status_capture;
  logic status_update;
  logic status_clk;
  status_t status_copy;

  assign status_capture = status_request_ring & ~status_acknowledge;
  assign status_update = status_capture | ~status_reset_ring_n;

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_ring;
    end
  end

  clock_gate u_status_gate (
    .clk        (ring_clk),
    .enable     (status_update),
    .reset_n    (ring_reset_n),
    .scan_enable(scan_enable),
    .gated_clk  (status_clk)
  );

  // No status arrives while the core reset holds the sender, so the copy takes
  // the reset status instead. This also overwrites a snapshot from before the
  // reset that the ring side takes in after the request has fallen. BIST
  // leaves the sender running, and a ring reset alone keeps the copy.
  always_ff @(posedge status_clk) begin
    if (!status_reset_ring_n) begin
      status_copy <= RESET_STATUS;
    end else if (ring_reset_n) begin
      status_copy <= status_data;
    end
  end

  assign ring_status = status_copy;

  // Configuration receiver in the core domain
  logic config_capture;
  logic config_clk;

  assign config_capture = forward_request_core & ~forward_acknowledge;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      forward_acknowledge <= 1'b0;
      config_values_valid <= 1'b0;
    end else begin
      forward_acknowledge <= forward_request_core;
      if (config_capture) begin
        config_values_valid <= 1'b1;
      end
    end
  end

  clock_gate u_config_gate (
    .clk        (clk),
    .enable     (config_capture),
    .reset_n    (reset_n),
    .scan_enable(scan_enable),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!reset_n) begin
      config_values <= RESET_CONFIG;
    end else begin
      config_values <= forward_data;
    end
  end

  // Status sender in the core domain
  phase_t status_phase;
  logic status_load;
  logic snapshot_clk;

  assign status_load = (status_phase == PHASE_RELEASE) & ~status_acknowledge_core;

  always_ff @(posedge clk) begin
    if (!status_reset_n) begin
      status_phase <= PHASE_RELEASE;
      status_request <= 1'b0;
    end else begin
      case (status_phase)
        PHASE_RELEASE: begin
          if (status_load) begin
            status_phase <= PHASE_ARM;
          end
        end
        PHASE_ARM: begin
          status_request <= 1'b1;
          status_phase <= PHASE_REQUEST;
        end
        default: begin
          if (status_acknowledge_core) begin
            status_request <= 1'b0;
            status_phase <= PHASE_RELEASE;
          end
        end
      endcase
    end
  end

  // The snapshot has no reset, so its gate takes none. A reset that reached the gate one edge before the
  // sender's flops would otherwise reload the word while the ring side is about to capture it.
  clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (status_load),
    .reset_n    (1'b1),
    .scan_enable(scan_enable),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (status_reset_n) begin
      status_data <= core_status;
    end
  end

endmodule
