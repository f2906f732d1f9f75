// ============================================================================
// cuitzeo_mnc.sv
// Multipath noise canceller and soft re-demapper
// ============================================================================

module cuitzeo_mnc #(
  parameter int STAT_TAPS = 3
) (
  input  logic [95:0]  eq_data,
  input  logic         eq_valid,
  input  logic         eq_block_start,
  output logic [119:0] fec_soft,
  output logic         fec_valid,
  output logic         fec_block_start,
  input  logic         fec_stall,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = 16'd0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_reset;
  logic ring_reset;

  mnc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  mnc_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .reset     (ring_reset)
  );

  // --------------------------------------------------------------------------
  // Nets
  // --------------------------------------------------------------------------

  // Quadrant enables
  logic [3:0]   advance;

  // Configuration
  logic [53:0]  core_config;
  logic         configured;
  logic         config_taken;
  logic [53:0]  block_config;
  logic         reload;
  logic         framing_error_event;
  logic         gap_error_event;

  // Decision register
  logic         dec_valid;
  logic         dec_first;
  logic         dec_last;
  logic [7:0]   dec_word;
  logic [95:0]  dec_samples;
  logic [23:0]  dec_levels;

  // Statistics, window and solver
  logic         block_done;
  logic [231:0] block_sums;
  logic [53:0]  block_sums_config;
  logic         window_done;
  logic [303:0] window_sums;
  logic [53:0]  window_config;
  logic [113:0] pending;
  logic         solve_done;
  logic         empty_level;
  logic [263:0] level_stats;

  // Parameter copies
  logic [35:0]  west_thresholds;
  logic [113:0] east_south_params;
  logic [113:0] east_north_params;

  // Store and lanes
  logic [2:0]   next_bank;
  logic         read_valid;
  logic [7:0]   read_address;
  logic [2:0]   read_bank;
  logic [2:0]   read_select;
  logic [119:0] stored;
  logic         copy_load;
  logic [11:0]  changed;
  logic [119:0] lane_soft;
  logic         lane_valid;
  logic         lane_first;
  logic [11:0]  reslice_count;

  // Ring crossing
  logic         cfg_req_toggle;
  logic [56:0]  cfg_payload;
  logic         cfg_ack_toggle;
  logic         cfg_ask_toggle;
  logic         snap_req_toggle;
  logic         snap_ack_toggle;
  logic [479:0] snap_capture;
  logic [3:0]   core_status;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  mnc_control u_control (
    .clk           (clk),
    .reset         (core_reset),
    .test_enable   (scan_en),
    .fec_stall     (fec_stall),
    .advance       (advance),
    .config_taken  (config_taken),
    .core_config   (core_config),
    .block_config  (block_config),
    .reload        (reload),
    .dec_valid     (dec_valid),
    .dec_first     (dec_first),
    .next_bank     (next_bank),
    .read_valid    (read_valid),
    .read_address  (read_address),
    .read_bank     (read_bank),
    .read_select   (read_select),
    .copy_load     (copy_load),
    .changed       (changed),
    .lane_valid    (lane_valid),
    .lane_first    (lane_first),
    .reslice_count (reslice_count)
  );

  // --------------------------------------------------------------------------
  // West column
  // --------------------------------------------------------------------------

  mnc_param_copy #(
    .WIDTH (36)
  ) u_copy_west (
    .clk         (clk),
    .reset       (core_reset),
    .advance     (advance[0]),
    .test_enable (scan_en),
    .source      (pending[35:0]),
    .copy        (west_thresholds)
  );

  mnc_input u_input (
    .clk                 (clk),
    .reset               (core_reset),
    .advance             (advance[0]),
    .test_enable         (scan_en),
    .eq_data             (eq_data),
    .eq_valid            (eq_valid),
    .eq_block_start      (eq_block_start),
    .configured          (configured),
    .config_reload       (core_config[53]),
    .config_thresholds   (core_config[35:0]),
    .west_thresholds     (west_thresholds),
    .config_taken        (config_taken),
    .framing_error_event (framing_error_event),
    .gap_error_event     (gap_error_event),
    .dec_valid           (dec_valid),
    .dec_first           (dec_first),
    .dec_last            (dec_last),
    .dec_word            (dec_word),
    .dec_samples         (dec_samples),
    .dec_levels          (dec_levels)
  );

  mnc_stats #(
    .STAT_TAPS (STAT_TAPS)
  ) u_stats (
    .clk          (clk),
    .reset        (core_reset),
    .advance      (advance[0]),
    .test_enable  (scan_en),
    .dec_valid    (dec_valid),
    .dec_first    (dec_first),
    .dec_last     (dec_last),
    .dec_samples  (dec_samples),
    .dec_levels   (dec_levels),
    .dec_config   (block_config),
    .block_done   (block_done),
    .block_sums   (block_sums),
    .block_config (block_sums_config)
  );

  // --------------------------------------------------------------------------
  // Centre column
  // --------------------------------------------------------------------------

  mnc_store u_store (
    .clk          (clk),
    .reset        (core_reset),
    .advance      (advance[1]),
    .test_enable  (scan_en),
    .dec_valid    (dec_valid),
    .dec_first    (dec_first),
    .dec_word     (dec_word),
    .dec_samples  (dec_samples),
    .dec_levels   (dec_levels),
    .next_bank    (next_bank),
    .read_valid   (read_valid),
    .read_address (read_address),
    .read_bank    (read_bank),
    .read_select  (read_select),
    .stored       (stored)
  );

  mnc_window u_window (
    .clk           (clk),
    .reset         (core_reset),
    .advance       (advance[1]),
    .test_enable   (scan_en),
    .block_done    (block_done),
    .block_sums    (block_sums),
    .block_config  (block_sums_config),
    .window_done   (window_done),
    .window_sums   (window_sums),
    .window_config (window_config)
  );

  // --------------------------------------------------------------------------
  // East column
  // --------------------------------------------------------------------------

  mnc_solver u_solver (
    .clk           (clk),
    .reset         (core_reset),
    .advance       (advance[2]),
    .test_enable   (scan_en),
    .window_done   (window_done),
    .window_sums   (window_sums),
    .window_config (window_config),
    .reload        (reload),
    .reload_config (block_config),
    .pending       (pending),
    .solve_done    (solve_done),
    .empty_level   (empty_level),
    .level_stats   (level_stats)
  );

  mnc_param_copy #(
    .WIDTH (114)
  ) u_copy_east_south (
    .clk         (clk),
    .reset       (core_reset),
    .advance     (advance[2]),
    .test_enable (scan_en),
    .source      (pending),
    .copy        (east_south_params)
  );

  mnc_param_copy #(
    .WIDTH (114)
  ) u_copy_east_north (
    .clk         (clk),
    .reset       (core_reset),
    .advance     (advance[3]),
    .test_enable (scan_en),
    .source      (pending),
    .copy        (east_north_params)
  );

  // Lanes 0 to 5 face the south half of the east edge
  genvar i;

  for (i = 0; i < 12; i++) begin : g_lane
    mnc_lane u_lane (
      .clk           (clk),
      .reset         (core_reset),
      .advance       ((i < 6) ? advance[2] : advance[3]),
      .test_enable   (scan_en),
      .copy_load     (copy_load),
      .region_params ((i < 6) ? east_south_params : east_north_params),
      .stored        (stored[10*i +: 10]),
      .changed       (changed[i]),
      .soft_bits     (lane_soft[10*i +: 10])
    );
  end

  mnc_output u_output (
    .clk             (clk),
    .reset           (core_reset),
    .advance         (advance[3]),
    .test_enable     (scan_en),
    .lane_soft       (lane_soft),
    .lane_valid      (lane_valid),
    .lane_first      (lane_first),
    .fec_soft        (fec_soft),
    .fec_valid       (fec_valid),
    .fec_block_start (fec_block_start)
  );

  // --------------------------------------------------------------------------
  // Configuration and register ring
  // --------------------------------------------------------------------------

  mnc_config u_config (
    .clk                 (clk),
    .reset               (core_reset),
    .advance             (advance[1]),
    .ring_reset_async    (ring_reset),
    .cfg_req_toggle      (cfg_req_toggle),
    .cfg_payload         (cfg_payload),
    .cfg_ack_toggle      (cfg_ack_toggle),
    .cfg_ask_toggle      (cfg_ask_toggle),
    .snap_req_toggle     (snap_req_toggle),
    .snap_ack_toggle     (snap_ack_toggle),
    .snap_capture        (snap_capture),
    .core_config         (core_config),
    .config_taken        (config_taken),
    .configured          (configured),
    .framing_error_event (framing_error_event),
    .gap_error_event     (gap_error_event),
    .empty_level_event   (solve_done & empty_level),
    .core_status         (core_status),
    .solve_done          (solve_done),
    .level_stats         (level_stats),
    .pending             (pending),
    .reslice_count       (reslice_count)
  );

  mnc_ring u_ring (
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .test_enable      (scan_en),
    .core_reset_async (core_reset),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .cfg_req_toggle   (cfg_req_toggle),
    .cfg_payload      (cfg_payload),
    .cfg_ack_toggle   (cfg_ack_toggle),
    .cfg_ask_toggle   (cfg_ask_toggle),
    .snap_req_toggle  (snap_req_toggle),
    .snap_ack_toggle  (snap_ack_toggle),
    .snap_capture     (snap_capture),
    .core_status      (core_status)
  );

endmodule
