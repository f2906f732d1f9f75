// ============================================================================
// mnc_ring.sv
// Register ring node, register file and ring-side crossings
// ============================================================================

module mnc_ring (
  input  logic         ring_clk,
  input  logic         ring_reset,
  input  logic         test_enable,
  input  logic         core_reset_async,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  output logic         cfg_req_toggle,
  output logic [56:0]  cfg_payload,
  input  logic         cfg_ack_toggle,
  input  logic         cfg_ask_toggle,

  output logic         snap_req_toggle,
  input  logic         snap_ack_toggle,
  input  logic [479:0] snap_capture,

  input  logic [3:0]   core_status
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [8:0]  ADDRESS_CONTROL   = 9'h000;
  localparam logic [8:0]  ADDRESS_STATUS    = 9'h001;
  localparam logic [8:0]  ADDRESS_WINDOW    = 9'h002;
  localparam logic [8:0]  ADDRESS_SCALE     = 9'h003;
  localparam logic [8:0]  ADDRESS_THR1_L    = 9'h004;
  localparam logic [8:0]  ADDRESS_THR1_H    = 9'h005;
  localparam logic [8:0]  ADDRESS_THR2_L    = 9'h006;
  localparam logic [8:0]  ADDRESS_THR2_H    = 9'h007;
  localparam logic [8:0]  ADDRESS_THR3_L    = 9'h008;
  localparam logic [8:0]  ADDRESS_THR3_H    = 9'h009;
  localparam logic [8:0]  ADDRESS_SNAPSHOT  = 9'h010;
  localparam logic [8:0]  ADDRESS_END       = 9'h04C;

  localparam logic [6:0]  RESET_WINDOW      = 7'd16;
  localparam logic [7:0]  RESET_SCALE       = 8'd16;
  localparam logic [11:0] RESET_THRESHOLD_1 = 12'hC00;
  localparam logic [11:0] RESET_THRESHOLD_2 = 12'h000;
  localparam logic [11:0] RESET_THRESHOLD_3 = 12'h400;

  // ==========================================================================
  // Crossings from the core
  // ==========================================================================

  logic       core_reset;
  logic       cfg_ack;
  logic       cfg_ask;
  logic       snap_ack;
  logic [3:0] core_flags;

  mnc_sync #(
    .WIDTH (1)
  ) u_sync_core_reset (
    .clk      (ring_clk),
    .async_in (core_reset_async),
    .sync_out (core_reset)
  );

  mnc_sync #(
    .WIDTH (3)
  ) u_sync_toggles (
    .clk      (ring_clk),
    .async_in ({cfg_ack_toggle, cfg_ask_toggle, snap_ack_toggle}),
    .sync_out ({cfg_ack, cfg_ask, snap_ack})
  );

  mnc_sync #(
    .WIDTH (4)
  ) u_sync_status (
    .clk      (ring_clk),
    .async_in (core_status),
    .sync_out (core_flags)
  );

  // ==========================================================================
  // Frame parser
  // ==========================================================================

  logic       listening;
  logic [6:0] byte_count;
  logic       target;
  logic       write_frame;
  logic       command_valid;
  logic [5:0] length;
  logic [8:0] address;

  logic       frame_byte;
  logic       data_byte;
  logic [6:0] data_index;
  logic       data_in_length;
  logic       hop_done;
  logic       hop_target;
  logic       read_byte;
  logic       stage_byte;
  logic       frame_end;
  logic       commit;

  assign frame_byte     = listening & ring_in_frame;
  assign data_byte      = frame_byte & (byte_count >= 7'd3);
  assign data_index     = byte_count - 7'd3;
  assign data_in_length = data_index < {1'b0, length};
  assign hop_done       = ring_in_data[7];
  assign hop_target     = ~hop_done & (ring_in_data[6:0] == 7'd0);
  assign read_byte      = data_byte & data_in_length & target & command_valid & ~write_frame;
  assign stage_byte     = data_byte & data_in_length & target & command_valid & write_frame;
  assign frame_end      = listening & ~ring_in_frame & (byte_count != 7'd0);
  assign commit         = frame_end & target & command_valid & write_frame & (byte_count == {1'b0, length} + 7'd3);

  // A frame cut by a ring reset must not be parsed from its middle, so the
  // node listens only once the input has been idle for a cycle. An idle cycle
  // seen while the reset is still asserted counts.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      listening     <= ~ring_in_frame;
      byte_count    <= 7'd0;
      target        <= 1'b0;
      write_frame   <= 1'b0;
      command_valid <= 1'b0;
      length        <= 6'd0;
      address       <= 9'd0;
    end else begin
      if (!ring_in_frame) begin
        listening <= 1'b1;
      end

      if (!frame_byte) begin
        byte_count <= 7'd0;
      end else if (byte_count != 7'd127) begin
        byte_count <= byte_count + 7'd1;
      end

      if (frame_byte && byte_count == 7'd0) begin
        target <= hop_target;
      end

      if (frame_byte && byte_count == 7'd1) begin
        write_frame   <= ring_in_data[7];
        command_valid <= ~ring_in_data[6];
        length        <= ring_in_data[5:0];
      end

      if (frame_byte && byte_count == 7'd2) begin
        address <= {1'b0, ring_in_data};
      end else if (data_byte && address != 9'h1FF) begin
        address <= address + 9'd1;
      end
    end
  end

  // ==========================================================================
  // Write staging
  // ==========================================================================

  logic [9:0]       staged;
  logic             staged_snapshot;
  logic [3:0]       staged_clear;
  logic [7:0]       staged_window;
  logic [7:0]       staged_scale;
  logic [2:0][7:0]  staged_threshold_low;
  logic [2:0][3:0]  staged_threshold_high;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      staged <= 10'd0;
    end else if (frame_byte && byte_count == 7'd0) begin
      staged <= 10'd0;
    end else if (stage_byte && address < 9'd10) begin
      staged[address[3:0]] <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (stage_byte) begin
      case (address)
        ADDRESS_CONTROL: staged_snapshot          <= ring_in_data[0];
        ADDRESS_STATUS:  staged_clear             <= ring_in_data[3:0];
        ADDRESS_WINDOW:  staged_window            <= ring_in_data;
        ADDRESS_SCALE:   staged_scale             <= ring_in_data;
        ADDRESS_THR1_L:  staged_threshold_low[0]  <= ring_in_data;
        ADDRESS_THR1_H:  staged_threshold_high[0] <= ring_in_data[3:0];
        ADDRESS_THR2_L:  staged_threshold_low[1]  <= ring_in_data;
        ADDRESS_THR2_H:  staged_threshold_high[1] <= ring_in_data[3:0];
        ADDRESS_THR3_L:  staged_threshold_low[2]  <= ring_in_data;
        ADDRESS_THR3_H:  staged_threshold_high[2] <= ring_in_data[3:0];
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Commit decode
  // ==========================================================================

  logic       window_in_range;
  logic       commit_snapshot;
  logic [2:0] commit_clear_core;
  logic       commit_clear_rejected;
  logic       commit_window;
  logic       commit_window_rejected;
  logic       commit_scale;
  logic [2:0] commit_threshold_low;
  logic [2:0] commit_threshold_high;
  logic       commit_reload;
  logic       commit_change;

  assign window_in_range        = (staged_window >= 8'd8) & (staged_window <= 8'd64);
  assign commit_snapshot        = commit & staged[0] & staged_snapshot;
  assign commit_clear_core      = {3{commit & staged[1]}} & staged_clear[2:0];
  assign commit_clear_rejected  = commit & staged[1] & staged_clear[3];
  assign commit_window          = commit & staged[2] & window_in_range;
  assign commit_window_rejected = commit & staged[2] & ~window_in_range;
  assign commit_scale           = commit & staged[3];
  assign commit_threshold_low   = {3{commit}} & {staged[8], staged[6], staged[4]};
  assign commit_threshold_high  = {3{commit}} & {staged[9], staged[7], staged[5]};
  assign commit_reload          = |{commit_threshold_low, commit_threshold_high};
  assign commit_change          = commit_window | commit_scale | commit_reload | (|commit_clear_core);

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic             register_clk;
  logic [6:0]       window;
  logic [7:0]       scale;
  logic [2:0][11:0] threshold;

  mnc_clock_gate u_gate_registers (
    .clk         (ring_clk),
    .enable      (commit_window | commit_scale | commit_reload),
    .reset       (ring_reset),
    .test_enable (test_enable),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (ring_reset) begin
      window       <= RESET_WINDOW;
      scale        <= RESET_SCALE;
      threshold[0] <= RESET_THRESHOLD_1;
      threshold[1] <= RESET_THRESHOLD_2;
      threshold[2] <= RESET_THRESHOLD_3;
    end else begin
      if (commit_window) begin
        window <= staged_window[6:0];
      end

      if (commit_scale) begin
        scale <= staged_scale;
      end

      for (int k = 0; k < 3; k++) begin
        if (commit_threshold_low[k]) begin
          threshold[k][7:0] <= staged_threshold_low[k];
        end
        if (commit_threshold_high[k]) begin
          threshold[k][11:8] <= staged_threshold_high[k];
        end
      end
    end
  end

  // ==========================================================================
  // Configuration transfer
  // ==========================================================================

  logic       ask_seen;
  logic       ask_event;
  logic       transfer_dirty;
  logic       transfer_in_flight;
  logic       transfer_start;
  logic       transfer_busy;
  logic       gathered_reload;
  logic       gathered_restart;
  logic [2:0] gathered_clear;
  logic       payload_clk;

  assign ask_event      = ~ring_reset & (cfg_ask != ask_seen);
  assign transfer_start = (transfer_dirty | ask_event) & ~transfer_in_flight & (cfg_ack == cfg_req_toggle) & ~core_reset & ~ring_reset;
  assign transfer_busy  = transfer_dirty | transfer_in_flight;

  // An ask that arrives during a ring reset is dropped here. The core asks
  // again when it sees the ring reset end while it is still unconfigured.
  always_ff @(posedge ring_clk) begin
    ask_seen <= cfg_ask;
  end

  // A core reset aborts a transfer in flight and clears the request toggle.
  // The change is marked dirty again so that it is resent afterwards.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      cfg_req_toggle     <= 1'b0;
      transfer_in_flight <= 1'b0;
      transfer_dirty     <= 1'b0;
      gathered_reload    <= 1'b0;
      gathered_restart   <= 1'b0;
      gathered_clear     <= 3'd0;
    end else begin
      if (core_reset) begin
        cfg_req_toggle     <= 1'b0;
        transfer_in_flight <= 1'b0;
      end else if (transfer_start) begin
        cfg_req_toggle     <= ~cfg_req_toggle;
        transfer_in_flight <= 1'b1;
      end else if (transfer_in_flight && cfg_ack == cfg_req_toggle) begin
        transfer_in_flight <= 1'b0;
      end

      transfer_dirty   <= (transfer_dirty & ~transfer_start) | ask_event | commit_change | (core_reset & transfer_in_flight);
      gathered_reload  <= (gathered_reload & ~transfer_start) | commit_reload;
      gathered_restart <= (gathered_restart & ~transfer_start) | commit_window;
      gathered_clear   <= (gathered_clear & ~{3{transfer_start}}) | commit_clear_core;
    end
  end

  // Payload held from the request toggle until the acknowledge returns
  mnc_clock_gate u_gate_payload (
    .clk         (ring_clk),
    .enable      (transfer_start),
    .reset       (ring_reset),
    .test_enable (test_enable),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (transfer_start) begin
      cfg_payload <= {gathered_clear, gathered_reload, gathered_restart, window, scale, 1'b0, threshold[2], threshold[1], threshold[0]};
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  logic window_rejected;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      window_rejected <= 1'b0;
    end else if (commit_window_rejected) begin
      window_rejected <= 1'b1;
    end else if (commit_clear_rejected) begin
      window_rejected <= 1'b0;
    end
  end

  // ==========================================================================
  // Snapshot request and copy
  // ==========================================================================

  logic snapshot_pending;
  logic snapshot_waiting;
  logic snapshot_arrived;
  logic snapshot_ready;
  logic snapshot_outstanding;
  logic snapshot_send;
  logic snapshot_copy;

  assign snapshot_outstanding = snapshot_pending | snapshot_waiting | snapshot_arrived;
  assign snapshot_send        = snapshot_pending & ~core_reset & (snap_ack == snap_req_toggle);
  assign snapshot_copy        = snapshot_arrived & ~ring_in_frame & ~ring_reset;

  // A command while one is outstanding is dropped, so one capture is taken
  // and the ready bit is set once. A core reset turns a request in flight
  // back into a pending one.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      snap_req_toggle  <= 1'b0;
      snapshot_pending <= 1'b0;
      snapshot_waiting <= 1'b0;
      snapshot_arrived <= 1'b0;
      snapshot_ready   <= 1'b0;
    end else begin
      if (core_reset) begin
        snap_req_toggle <= 1'b0;
      end else if (snapshot_send) begin
        snap_req_toggle <= ~snap_req_toggle;
      end

      if (commit_snapshot && !snapshot_outstanding) begin
        snapshot_pending <= 1'b1;
      end else if (core_reset && snapshot_waiting) begin
        snapshot_pending <= 1'b1;
      end else if (snapshot_send) begin
        snapshot_pending <= 1'b0;
      end

      if (core_reset) begin
        snapshot_waiting <= 1'b0;
      end else if (snapshot_send) begin
        snapshot_waiting <= 1'b1;
      end else if (snapshot_waiting && snap_ack == snap_req_toggle) begin
        snapshot_waiting <= 1'b0;
      end

      if (snapshot_waiting && !core_reset && snap_ack == snap_req_toggle) begin
        snapshot_arrived <= 1'b1;
      end else if (snapshot_copy) begin
        snapshot_arrived <= 1'b0;
      end

      if (commit_snapshot && !snapshot_outstanding) begin
        snapshot_ready <= 1'b0;
      end else if (snapshot_copy) begin
        snapshot_ready <= 1'b1;
      end
    end
  end

  // Snapshot copy in four gated groups
  logic [479:0] snapshot;

  for (genvar g = 0; g < 4; g++) begin : g_snapshot
    logic         group_clk;
    logic [119:0] group_value;

    mnc_clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (snapshot_copy),
      .reset       (ring_reset),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (ring_reset) begin
        group_value <= 120'd0;
      end else if (snapshot_copy) begin
        group_value <= snap_capture[120*g +: 120];
      end
    end

    assign snapshot[120*g +: 120] = group_value;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [7:0]       status_byte;
  logic [59:0][7:0] snapshot_bytes;
  logic [5:0]       snapshot_offset;
  logic [7:0]       read_data;

  assign status_byte     = {1'b0, transfer_busy, core_flags[3], snapshot_ready, window_rejected, core_flags[2:0]};
  assign snapshot_bytes  = snapshot;
  assign snapshot_offset = address[5:0] - ADDRESS_SNAPSHOT[5:0];

  always_comb begin
    read_data = 8'h00;
    case (address)
      ADDRESS_STATUS: read_data = status_byte;
      ADDRESS_WINDOW: read_data = {1'b0, window};
      ADDRESS_SCALE:  read_data = scale;
      ADDRESS_THR1_L: read_data = threshold[0][7:0];
      ADDRESS_THR1_H: read_data = {{4{threshold[0][11]}}, threshold[0][11:8]};
      ADDRESS_THR2_L: read_data = threshold[1][7:0];
      ADDRESS_THR2_H: read_data = {{4{threshold[1][11]}}, threshold[1][11:8]};
      ADDRESS_THR3_L: read_data = threshold[2][7:0];
      ADDRESS_THR3_H: read_data = {{4{threshold[2][11]}}, threshold[2][11:8]};
      default: begin
        if (address >= ADDRESS_SNAPSHOT && address < ADDRESS_END) begin
          read_data = snapshot_bytes[snapshot_offset];
        end
      end
    endcase
  end

  // ==========================================================================
  // Ring output
  // ==========================================================================

  logic [7:0] forward_data;

  always_comb begin
    forward_data = ring_in_data;
    if (byte_count == 7'd0) begin
      if (hop_target) begin
        forward_data = 8'h80;
      end else if (!hop_done) begin
        forward_data = ring_in_data - 8'd1;
      end
    end else if (read_byte) begin
      forward_data = read_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= 8'h00;
    end else begin
      ring_out_frame <= frame_byte;
      ring_out_data  <= frame_byte ? forward_data : 8'h00;
    end
  end

endmodule
