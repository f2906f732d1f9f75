// ============================================================================
// mnc_solver.sv
// Block solver, level statistics and pending parameter set
// ============================================================================

module mnc_solver (
  input  logic         clk,
  input  logic         reset,
  input  logic         advance,
  input  logic         test_enable,
  input  logic         window_done,
  input  logic [303:0] window_sums,
  // Only the soft-bit scale and the initial thresholds are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [53:0]  window_config,
  input  logic         reload,
  input  logic [53:0]  reload_config,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [113:0] pending,
  output logic         solve_done,
  output logic         empty_level,
  output logic [263:0] level_stats
);

  // Solver cycle of the pending write (edge 447 of the block)
  localparam logic [7:0] WRITE_CYCLE = 8'd183;

  // Default set after a core reset: thresholds -64.0, 0, +64.0 and scale 16
  localparam logic [11:0] RESET_THRESHOLD_1 = 12'hC00;
  localparam logic [11:0] RESET_THRESHOLD_2 = 12'h000;
  localparam logic [11:0] RESET_THRESHOLD_3 = 12'h400;
  localparam logic [7:0]  RESET_SCALE       = 8'd16;

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic       control_clk;
  logic       busy;
  logic [7:0] cycle;
  logic       write_cycle;
  logic       schedule_valid;
  logic [7:0] schedule_cycle;
  logic       empty_now;

  assign write_cycle    = busy & (cycle == WRITE_CYCLE);
  assign schedule_valid = window_done | busy;
  assign schedule_cycle = window_done ? 8'd1 : cycle + 8'd1;

  mnc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  // Cycle 0 is the window_done edge, on which the engines take their first
  // operation. The counter then holds the number of the cycle in progress.
  always_ff @(posedge control_clk) begin
    if (reset) begin
      busy        <= 1'b0;
      cycle       <= 8'd0;
      solve_done  <= 1'b0;
      empty_level <= 1'b0;
    end else begin
      solve_done <= write_cycle;
      if (window_done) begin
        busy  <= 1'b1;
        cycle <= 8'd1;
      end else if (write_cycle) begin
        busy  <= 1'b0;
        cycle <= 8'd0;
      end else if (busy) begin
        cycle <= cycle + 8'd1;
      end
      if (write_cycle) begin
        empty_level <= empty_now;
      end
    end
  end

  // ==========================================================================
  // Level engines
  // ==========================================================================

  logic [47:0]  all_mean;
  logic [95:0]  all_variance;
  logic [47:0]  all_sigma;
  logic [95:0]  all_square;
  // Engine 3 has no threshold and engines 0 to 2 have no offsets
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0]  all_threshold;
  logic [31:0]  all_slope_lo;
  logic [31:0]  all_slope_hi;
  logic [59:0]  all_offsets;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]   empty;

  for (genvar level = 0; level < 4; level++) begin : g_engine
    logic [17:0] count;
    logic [25:0] sample_sum;
    logic [31:0] square_sum;

    assign count      = window_sums[76*level +: 18];
    assign sample_sum = window_sums[76*level + 18 +: 26];
    assign square_sum = window_sums[76*level + 44 +: 32];
    assign empty[level] = (count == 18'd0);

    mnc_solver_engine #(
      .LEVEL (level)
    ) u_engine (
      .clk            (clk),
      .reset          (reset),
      .advance        (advance),
      .test_enable    (test_enable),
      .schedule_valid (schedule_valid),
      .schedule_cycle (schedule_cycle),
      .count          (count),
      .sample_sum     (sample_sum),
      .square_sum     (square_sum),
      .scale          (window_config[44:37]),
      .all_mean       (all_mean),
      .all_sigma      (all_sigma),
      .all_square     (all_square),
      .mean           (all_mean[12*level +: 12]),
      .variance       (all_variance[24*level +: 24]),
      .sigma          (all_sigma[12*level +: 12]),
      .sigma_square   (all_square[24*level +: 24]),
      .threshold      (all_threshold[12*level +: 12]),
      .slope_lo       (all_slope_lo[8*level +: 8]),
      .slope_hi       (all_slope_hi[8*level +: 8]),
      .offsets        (all_offsets[15*level +: 15])
    );
  end

  assign empty_now = |empty;

  // ==========================================================================
  // Pending parameter set
  // ==========================================================================

  // Solution and default sets in the pending layout
  logic [113:0] solution;
  logic [113:0] reload_set;
  logic [113:0] reset_set;
  logic [14:0]  offsets;

  assign offsets = all_offsets[59:45];

  assign solution = {
    {2{offsets[14:10]}},
    {2{offsets[9:5]}},
    {2{offsets[4:0]}},
    all_slope_hi[23:16],
    all_slope_lo[23:16],
    all_slope_hi[15:8],
    all_slope_lo[15:8],
    all_slope_hi[7:0],
    all_slope_lo[7:0],
    all_threshold[35:0]
  };

  assign reload_set = {30'd0, {6{reload_config[44:37]}}, reload_config[35:0]};
  assign reset_set  = {30'd0, {6{RESET_SCALE}}, RESET_THRESHOLD_3, RESET_THRESHOLD_2, RESET_THRESHOLD_1};

  logic pending_clk;

  mnc_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      ((reload | (write_cycle & ~empty_now)) & advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (pending_clk)
  );

  // A reload on the edge of a solver write wins
  always_ff @(posedge pending_clk) begin
    if (reset) begin
      pending <= reset_set;
    end else if (reload) begin
      pending <= reload_set;
    end else begin
      pending <= solution;
    end
  end

  // ==========================================================================
  // Level statistics
  // ==========================================================================

  for (genvar level = 0; level < 4; level++) begin : g_stats
    logic stats_clk;

    mnc_clock_gate u_stats_gate (
      .clk         (clk),
      .enable      (write_cycle & advance),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (stats_clk)
    );

    logic [17:0] count;
    logic [47:0] moments;

    always_ff @(posedge stats_clk) begin
      count <= window_sums[76*level +: 18];
      if (empty[level]) begin
        moments <= 48'd0;
      end else begin
        moments <= {all_sigma[12*level +: 12], all_variance[24*level +: 24], all_mean[12*level +: 12]};
      end
    end

    assign level_stats[66*level +: 66] = {moments, count};
  end

endmodule
