// ============================================================================
// mnc_stats.sv
// Per-level block sums of the statistics taps
// ============================================================================

module mnc_stats #(
  parameter int STAT_TAPS = 6
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         advance,
  input  logic         test_enable,
  input  logic         dec_valid,
  input  logic         dec_first,
  input  logic         dec_last,
  // Symbols between the taps are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0]  dec_samples,
  input  logic [23:0]  dec_levels,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [53:0]  dec_config,
  output logic         block_done,
  output logic [231:0] block_sums,
  output logic [53:0]  block_config
);

  // Widths of one word's level sums
  localparam int TAP_GROUPS   = (STAT_TAPS * 25 + 127) / 128;
  localparam int SUM_WIDTH    = $clog2(128 * STAT_TAPS) + 1;
  localparam int SQUARE_WIDTH = $clog2(16384 * STAT_TAPS + 1);
  localparam int COUNT_WIDTH  = $clog2(STAT_TAPS + 1);

  // ==========================================================================
  // Control
  // ==========================================================================

  logic control_clk;
  logic tap_valid;
  logic tap_first;
  logic tap_last;
  logic level_valid;
  logic level_first;
  logic level_last;

  mnc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      tap_valid   <= 1'b0;
      tap_first   <= 1'b0;
      tap_last    <= 1'b0;
      level_valid <= 1'b0;
      level_first <= 1'b0;
      level_last  <= 1'b0;
      block_done  <= 1'b0;
    end else begin
      tap_valid   <= dec_valid;
      tap_first   <= dec_valid & dec_first;
      tap_last    <= dec_valid & dec_last;
      level_valid <= tap_valid;
      level_first <= tap_first;
      level_last  <= tap_last;
      block_done  <= level_last;
    end
  end

  // ==========================================================================
  // Taps and squares
  // ==========================================================================

  logic [TAP_GROUPS-1:0] tap_clk;
  logic signed [7:0]     tap_sample [STAT_TAPS];
  logic [14:0]           tap_square [STAT_TAPS];
  logic [1:0]            tap_level  [STAT_TAPS];

  for (genvar group = 0; group < TAP_GROUPS; group++) begin : g_tap_gate
    mnc_clock_gate u_tap_gate (
      .clk         (clk),
      .enable      (dec_valid & advance),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (tap_clk[group])
    );
  end

  for (genvar tap = 0; tap < STAT_TAPS; tap++) begin : g_tap
    localparam int SYMBOL = tap * 12 / STAT_TAPS;
    localparam int GROUP  = tap * TAP_GROUPS / STAT_TAPS;

    logic signed [7:0] sample;
    logic [14:0]       square;
    logic signed [7:0] sample_register;
    logic [14:0]       square_register;
    logic [1:0]        level_register;

    assign sample = dec_samples[8*SYMBOL +: 8];
    assign square = 15'(sample * sample);

    always_ff @(posedge tap_clk[GROUP]) begin
      sample_register <= sample;
      square_register <= square;
      level_register  <= dec_levels[2*SYMBOL +: 2];
    end

    assign tap_sample[tap] = sample_register;
    assign tap_square[tap] = square_register;
    assign tap_level[tap]  = level_register;
  end

  // ==========================================================================
  // Level sums of one word
  // ==========================================================================

  logic [1:0]                    level_clk;
  logic signed [SUM_WIDTH-1:0]   word_sum    [4];
  logic [SQUARE_WIDTH-1:0]       word_square [4];
  logic [COUNT_WIDTH-1:0]        word_count  [4];

  for (genvar half = 0; half < 2; half++) begin : g_level_gate
    mnc_clock_gate u_level_gate (
      .clk         (clk),
      .enable      (tap_valid & advance),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (level_clk[half])
    );
  end

  for (genvar level = 0; level < 4; level++) begin : g_level
    logic signed [SUM_WIDTH-1:0] masked_sample [STAT_TAPS];
    logic [SQUARE_WIDTH-1:0]     masked_square [STAT_TAPS];
    logic [COUNT_WIDTH-1:0]      masked_count  [STAT_TAPS];
    logic signed [SUM_WIDTH-1:0] sum;
    logic [SQUARE_WIDTH-1:0]     square_sum;
    logic [COUNT_WIDTH-1:0]      count;

    // Operands are masked first so that each sum is one adder tree
    for (genvar tap = 0; tap < STAT_TAPS; tap++) begin : g_mask
      logic match;

      assign match               = (tap_level[tap] == 2'(level));
      assign masked_sample[tap]  = match ? SUM_WIDTH'(tap_sample[tap]) : '0;
      assign masked_square[tap]  = match ? SQUARE_WIDTH'(tap_square[tap]) : '0;
      assign masked_count[tap]   = COUNT_WIDTH'(match);
    end

    always_comb begin
      sum        = '0;
      square_sum = '0;
      count      = '0;
      for (int tap = 0; tap < STAT_TAPS; tap++) begin
        sum        = sum + masked_sample[tap];
        square_sum = square_sum + masked_square[tap];
        count      = count + masked_count[tap];
      end
    end

    logic signed [SUM_WIDTH-1:0] sum_register;
    logic [SQUARE_WIDTH-1:0]     square_register;
    logic [COUNT_WIDTH-1:0]      count_register;

    always_ff @(posedge level_clk[level / 2]) begin
      sum_register    <= sum;
      square_register <= square_sum;
      count_register  <= count;
    end

    assign word_sum[level]    = sum_register;
    assign word_square[level] = square_register;
    assign word_count[level]  = count_register;
  end

  // ==========================================================================
  // Block accumulators
  // ==========================================================================

  logic [1:0]   accumulate_clk;
  logic [1:0]   output_clk;
  logic [231:0] accumulator;
  logic [231:0] accumulator_next;

  for (genvar half = 0; half < 2; half++) begin : g_block_gate
    mnc_clock_gate u_accumulate_gate (
      .clk         (clk),
      .enable      (level_valid & advance),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (accumulate_clk[half])
    );

    mnc_clock_gate u_output_gate (
      .clk         (clk),
      .enable      (level_last & advance),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (output_clk[half])
    );

    logic [115:0] running;
    logic [115:0] finished;

    always_ff @(posedge accumulate_clk[half]) begin
      running <= accumulator_next[116*half +: 116];
    end

    always_ff @(posedge output_clk[half]) begin
      finished <= accumulator_next[116*half +: 116];
    end

    assign accumulator[116*half +: 116] = running;
    assign block_sums[116*half +: 116]  = finished;
  end

  // Word 0 of a block loads the accumulators instead of adding. Each level
  // has its own copy of the first-word flag to keep its fanout small, and
  // the copies carry keep so that synthesis does not merge them.
  for (genvar level = 0; level < 4; level++) begin : g_accumulate
    logic        first;
    logic [11:0] count_total;
    logic [19:0] sum_total;
    logic [25:0] square_total;

    (* keep *)
    always_ff @(posedge control_clk) begin
      if (reset) begin
        first <= 1'b0;
      end else begin
        first <= tap_first;
      end
    end

    assign count_total  = first ? 12'd0 : accumulator[58*level +: 12];
    assign sum_total    = first ? 20'd0 : accumulator[58*level + 12 +: 20];
    assign square_total = first ? 26'd0 : accumulator[58*level + 32 +: 26];

    assign accumulator_next[58*level +: 12]      = count_total + 12'(word_count[level]);
    assign accumulator_next[58*level + 12 +: 20] = sum_total + 20'(word_sum[level]);
    assign accumulator_next[58*level + 32 +: 26] = square_total + 26'(word_square[level]);
  end

  // ==========================================================================
  // Block configuration
  // ==========================================================================

  // The configuration is taken with word 0 and moved on with the word 0 sums,
  // so that it stays valid through block_done while the next block starts.
  logic        first_clk;
  logic        config_clk;
  logic [53:0] first_config;

  mnc_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (dec_valid & dec_first & advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  mnc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (level_first & advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge first_clk) begin
    first_config <= dec_config;
  end

  always_ff @(posedge config_clk) begin
    block_config <= first_config;
  end

endmodule
