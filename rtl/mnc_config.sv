// ============================================================================
// mnc_config.sv
// Core configuration register and core-side crossings
// ============================================================================

module mnc_config (
  input  logic         clk,
  input  logic         reset,
  input  logic         advance,
  input  logic         ring_reset_async,

  input  logic         cfg_req_toggle,
  input  logic [56:0]  cfg_payload,
  output logic         cfg_ack_toggle,
  output logic         cfg_ask_toggle,

  input  logic         snap_req_toggle,
  output logic         snap_ack_toggle,
  output logic [479:0] snap_capture,

  output logic [53:0]  core_config,
  input  logic         config_taken,
  output logic         configured,

  input  logic         framing_error_event,
  input  logic         gap_error_event,
  input  logic         empty_level_event,
  output logic [3:0]   core_status,

  input  logic         solve_done,
  input  logic [263:0] level_stats,
  input  logic [113:0] pending,
  input  logic [11:0]  reslice_count
);

  localparam logic [6:0]  RESET_WINDOW    = 7'd16;
  localparam logic [7:0]  RESET_SCALE     = 8'd16;
  localparam logic [35:0] RESET_THRESHOLD = {12'h400, 12'h000, 12'hC00};

  // ==========================================================================
  // Crossings from the ring
  // ==========================================================================

  logic ring_reset;
  logic cfg_req;
  logic snap_req;
  logic handshake_clear;

  mnc_sync #(
    .WIDTH (1)
  ) u_sync_ring_reset (
    .clk      (clk),
    .async_in (ring_reset_async),
    .sync_out (ring_reset)
  );

  mnc_sync #(
    .WIDTH (2)
  ) u_sync_toggles (
    .clk      (clk),
    .async_in ({cfg_req_toggle, snap_req_toggle}),
    .sync_out ({cfg_req, snap_req})
  );

  assign handshake_clear = reset | ring_reset;

  // ==========================================================================
  // Configuration register
  // ==========================================================================

  logic [35:0] config_threshold;
  logic [7:0]  config_scale;
  logic [6:0]  config_window;
  logic        restart_flag;
  logic        reload_flag;
  logic        load;
  logic        take;
  logic        set_restart;
  logic        set_reload;

  assign load        = ~handshake_clear & (cfg_req != cfg_ack_toggle);
  assign take        = config_taken & advance;
  assign set_restart = load & (cfg_payload[52] | (cfg_payload[51:45] != config_window));
  assign set_reload  = load & (cfg_payload[53] | ~configured);

  always_ff @(posedge clk) begin
    if (reset) begin
      config_threshold <= RESET_THRESHOLD;
      config_scale     <= RESET_SCALE;
      config_window    <= RESET_WINDOW;
    end else if (load) begin
      config_threshold <= cfg_payload[35:0];
      config_scale     <= cfg_payload[44:37];
      config_window    <= cfg_payload[51:45];
    end
  end

  // A flag set on the edge that a block takes the configuration survives
  // that edge and counts for the next block.
  always_ff @(posedge clk) begin
    if (reset) begin
      restart_flag <= 1'b0;
      reload_flag  <= 1'b0;
      configured   <= 1'b0;
    end else begin
      restart_flag <= (restart_flag & ~take) | set_restart;
      reload_flag  <= (reload_flag & ~take) | set_reload;
      configured   <= configured | load;
    end
  end

  assign core_config = {reload_flag, restart_flag, config_window, config_scale, 1'b0, config_threshold};

  // ==========================================================================
  // Transfer acknowledge and configuration ask
  // ==========================================================================

  logic ask_due;

  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      cfg_ack_toggle <= 1'b0;
    end else if (load) begin
      cfg_ack_toggle <= cfg_req;
    end
  end

  // The ask waits for the end of a ring reset, because the ring drops any
  // ask that reaches it while it is held in reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ask_toggle <= 1'b0;
      ask_due        <= 1'b1;
    end else if (ring_reset) begin
      ask_due <= ask_due | ~configured;
    end else if (ask_due) begin
      cfg_ask_toggle <= ~cfg_ask_toggle;
      ask_due        <= 1'b0;
    end
  end

  // ==========================================================================
  // Sticky flags
  // ==========================================================================

  logic [2:0] sticky;
  logic [2:0] sticky_set;
  logic [2:0] sticky_clear;

  assign sticky_set   = {3{advance}} & {empty_level_event, gap_error_event, framing_error_event};
  assign sticky_clear = {3{load}} & cfg_payload[56:54];

  always_ff @(posedge clk) begin
    if (reset) begin
      sticky <= 3'd0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  assign core_status = {configured, sticky};

  // ==========================================================================
  // Snapshot capture
  // ==========================================================================

  logic         snapshot_armed;
  logic         capture;
  logic [479:0] capture_value;

  assign snapshot_armed = ~handshake_clear & (snap_req != snap_ack_toggle);
  assign capture        = snapshot_armed & solve_done & advance;

  always_ff @(posedge clk) begin
    if (handshake_clear) begin
      snap_ack_toggle <= 1'b0;
    end else if (capture) begin
      snap_ack_toggle <= snap_req;
    end
  end

  // Level statistics, ten bytes per level
  for (genvar level = 0; level < 4; level++) begin : g_level
    logic [17:0] count;
    logic [11:0] mean;
    logic [23:0] variance;
    logic [11:0] sigma;

    assign count    = level_stats[66*level      +: 18];
    assign mean     = level_stats[66*level + 18 +: 12];
    assign variance = level_stats[66*level + 30 +: 24];
    assign sigma    = level_stats[66*level + 54 +: 12];

    assign capture_value[80*level      +: 24] = {6'd0, count};
    assign capture_value[80*level + 24 +: 16] = {{4{mean[11]}}, mean};
    assign capture_value[80*level + 40 +: 24] = variance;
    assign capture_value[80*level + 64 +: 16] = {4'd0, sigma};
  end

  // Thresholds
  for (genvar k = 0; k < 3; k++) begin : g_threshold
    logic [11:0] value;

    assign value = pending[12*k +: 12];

    assign capture_value[320 + 16*k +: 16] = {{4{value[11]}}, value};
  end

  // Slopes and offsets
  for (genvar k = 0; k < 6; k++) begin : g_side
    logic [4:0] offset;

    assign offset = pending[84 + 5*k +: 5];

    assign capture_value[368 + 8*k +: 8] = pending[36 + 8*k +: 8];
    assign capture_value[416 + 8*k +: 8] = {{3{offset[4]}}, offset};
  end

  assign capture_value[479:464] = {4'd0, reslice_count};

  always_ff @(posedge clk) begin
    if (capture) begin
      snap_capture <= capture_value;
    end
  end

endmodule
