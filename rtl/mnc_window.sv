// ============================================================================
// mnc_window.sv
// Window sums over the last W blocks
// ============================================================================

module mnc_window (
  input  logic         clk,
  input  logic         reset,
  input  logic         advance,
  input  logic         test_enable,
  input  logic         block_done,
  input  logic [231:0] block_sums,
  input  logic [53:0]  block_config,
  output logic         window_done,
  output logic [303:0] window_sums,
  output logic [53:0]  window_config
);

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Edges after block_done: 260 read issued, 261 history read and sums plus
  // newest block, 262 read captured and write issued, 263 history write and
  // window sums
  logic       control_clk;
  logic       read_phase;
  logic       capture_phase;
  logic       update_phase;
  logic [5:0] pointer;
  logic [6:0] fill;
  logic       restart;
  logic       subtract;
  logic       memory_enable;
  logic       memory_write;
  logic [5:0] memory_address;
  logic [6:0] window_length;
  logic       start_window;

  assign window_length = block_config[51:45];
  assign start_window  = block_config[52] | block_config[53] | (fill == 7'd0);

  mnc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      read_phase     <= 1'b0;
      capture_phase  <= 1'b0;
      update_phase   <= 1'b0;
      window_done    <= 1'b0;
      pointer        <= 6'd0;
      fill           <= 7'd0;
      restart        <= 1'b0;
      subtract       <= 1'b0;
      memory_enable  <= 1'b0;
      memory_write   <= 1'b0;
      memory_address <= 6'd0;
    end else begin
      read_phase    <= block_done;
      capture_phase <= read_phase;
      update_phase  <= capture_phase;
      window_done   <= update_phase;
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
      if (block_done) begin
        restart        <= start_window;
        subtract       <= ~start_window & (fill >= window_length);
        memory_enable  <= ~start_window & (fill >= window_length);
        memory_address <= pointer - window_length[5:0];
      end
      if (capture_phase) begin
        memory_enable  <= 1'b1;
        memory_write   <= 1'b1;
        memory_address <= pointer;
      end
      if (update_phase) begin
        pointer <= pointer + 6'd1;
        if (restart) begin
          fill <= 7'd1;
        end else if (fill != 7'd64) begin
          fill <= fill + 7'd1;
        end
      end
    end
  end

  // ==========================================================================
  // History
  // ==========================================================================

  // The history word is 232 bits wide, the macro 256
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] history_read;
  /* verilator lint_on UNUSEDSIGNAL */

  mnc_sram_64x256 u_history (
    .clk         (clk),
    .advance     (advance),
    .reset       (reset),
    .test_enable (test_enable),
    .ce          (memory_enable),
    .we          (memory_write),
    .addr        (memory_address),
    .wdata       ({24'd0, block_sums}),
    .rdata       (history_read)
  );

  // Read capture
  // The read data is taken on the first valid edge after the read, before
  // the macro sees another edge, and is zero when nothing is subtracted.
  logic [1:0]   capture_clk;
  logic [231:0] oldest;

  for (genvar half = 0; half < 2; half++) begin : g_capture
    mnc_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_phase & advance),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (capture_clk[half])
    );

    logic [115:0] part;

    always_ff @(posedge capture_clk[half]) begin
      part <= subtract ? history_read[116*half +: 116] : 116'd0;
    end

    assign oldest[116*half +: 116] = part;
  end

  // ==========================================================================
  // Window sums
  // ==========================================================================

  logic config_clk;

  mnc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (block_done & advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    window_config <= block_config;
  end

  // The sums and the newest block are added at edge 261, so that edge 263
  // only subtracts the oldest block.
  for (genvar level = 0; level < 4; level++) begin : g_level
    logic        partial_clk;
    logic        sums_clk;
    logic [11:0] block_count;
    logic [19:0] block_sample;
    logic [25:0] block_square;
    logic [11:0] oldest_count;
    logic [19:0] oldest_sample;
    logic [25:0] oldest_square;
    logic [17:0] partial_count;
    logic [25:0] partial_sample;
    logic [31:0] partial_square;
    logic [17:0] count;
    logic [25:0] sample;
    logic [31:0] square;

    assign block_count   = block_sums[58*level +: 12];
    assign block_sample  = block_sums[58*level + 12 +: 20];
    assign block_square  = block_sums[58*level + 32 +: 26];
    assign oldest_count  = oldest[58*level +: 12];
    assign oldest_sample = oldest[58*level + 12 +: 20];
    assign oldest_square = oldest[58*level + 32 +: 26];

    mnc_clock_gate u_partial_gate (
      .clk         (clk),
      .enable      (read_phase & advance),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
      if (restart) begin
        partial_count  <= 18'(block_count);
        partial_sample <= 26'(signed'(block_sample));
        partial_square <= 32'(block_square);
      end else begin
        partial_count  <= count + 18'(block_count);
        partial_sample <= sample + 26'(signed'(block_sample));
        partial_square <= square + 32'(block_square);
      end
    end

    mnc_clock_gate u_sums_gate (
      .clk         (clk),
      .enable      (update_phase & advance),
      .reset       (reset),
      .test_enable (test_enable),
      .gated_clk   (sums_clk)
    );

    // A restart never subtracts, so the captured oldest block is zero and
    // the sums become the newest block's sums.
    always_ff @(posedge sums_clk) begin
      count  <= partial_count - 18'(oldest_count);
      sample <= partial_sample - 26'(signed'(oldest_sample));
      square <= partial_square - 32'(oldest_square);
    end

    assign window_sums[76*level +: 76] = {square, sample, count};
  end

endmodule
