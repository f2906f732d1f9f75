// ============================================================================
// mnc_input.sv
// West input register, framing and slicers
// ============================================================================

module mnc_input (
  input  logic        clk,
  input  logic        reset,
  input  logic        advance,
  input  logic        test_enable,
  input  logic [95:0] eq_data,
  input  logic        eq_valid,
  input  logic        eq_block_start,
  input  logic        configured,
  input  logic        config_reload,
  input  logic [35:0] config_thresholds,
  input  logic [35:0] west_thresholds,
  output logic        config_taken,
  output logic        framing_error_event,
  output logic        gap_error_event,
  output logic        dec_valid,
  output logic        dec_first,
  output logic        dec_last,
  output logic [7:0]  dec_word,
  output logic [95:0] dec_samples,
  output logic [23:0] dec_levels
);

  // Clock gates
  logic input_clk;
  logic threshold_clk;
  logic decision_clk;
  logic framing_clk;
  logic accept_start;

  mnc_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  mnc_clock_gate u_threshold_gate (
    .clk         (clk),
    .enable      (accept_start & advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (threshold_clk)
  );

  mnc_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (decision_clk)
  );

  mnc_clock_gate u_framing_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (framing_clk)
  );

  // Input register
  logic [95:0] in_data;
  logic        in_valid;
  logic        in_start;

  always_ff @(posedge input_clk) begin
    in_data <= eq_data;
  end

  always_ff @(posedge input_clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
    end else begin
      in_valid <= eq_valid;
      in_start <= eq_block_start;
    end
  end

  // Framing
  // The word counter is zero whenever no block is open, so it is also the
  // index of the word in the input register.
  logic       in_block;
  logic [7:0] word_count;
  logic       take_word;
  logic       block_end;

  assign accept_start = ~in_block & in_start & in_valid & configured;
  assign take_word    = in_block | accept_start;
  assign block_end    = in_block & (word_count == 8'd255);
  assign config_taken = accept_start;

  always_ff @(posedge framing_clk) begin
    if (reset) begin
      in_block            <= 1'b0;
      word_count          <= 8'd0;
      dec_valid           <= 1'b0;
      dec_first           <= 1'b0;
      dec_last            <= 1'b0;
      dec_word            <= 8'd0;
      framing_error_event <= 1'b0;
      gap_error_event     <= 1'b0;
    end else begin
      in_block            <= take_word & ~block_end;
      word_count          <= take_word ? word_count + 8'd1 : word_count;
      dec_valid           <= take_word;
      dec_first           <= accept_start;
      dec_last            <= block_end;
      dec_word            <= word_count;
      framing_error_event <= in_block & in_start;
      gap_error_event     <= in_block & ~in_valid;
    end
  end

  // Block thresholds
  // Word 0 is sliced with the thresholds chosen for its block, which are then
  // held for words 1 to 255. Both sets are compared in parallel so that the
  // framing decision selects only the finished levels.
  logic [35:0] start_thresholds;
  logic [35:0] block_thresholds;

  assign start_thresholds = config_reload ? config_thresholds : west_thresholds;

  always_ff @(posedge threshold_clk) begin
    block_thresholds <= start_thresholds;
  end

  // Slicers
  logic [23:0] levels;

  genvar i;

  for (i = 0; i < 12; i++) begin : g_slicer
    logic [11:0] scaled;
    logic [1:0]  start_level;
    logic [1:0]  block_level;

    assign scaled = {in_data[8*i +: 8], 4'b0000};

    mnc_slicer u_start (
      .scaled     (scaled),
      .thresholds (start_thresholds),
      .level      (start_level)
    );

    mnc_slicer u_block (
      .scaled     (scaled),
      .thresholds (block_thresholds),
      .level      (block_level)
    );

    assign levels[2*i +: 2] = accept_start ? start_level : block_level;
  end

  // Decision register
  always_ff @(posedge decision_clk) begin
    dec_samples <= in_data;
    dec_levels  <= levels;
  end

endmodule
