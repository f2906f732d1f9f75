// ============================================================================
// mnc_output.sv
// East output register
// ============================================================================

module mnc_output (
  input  logic         clk,
  input  logic         reset,
  input  logic         advance,
  input  logic         test_enable,
  input  logic [119:0] lane_soft,
  input  logic         lane_valid,
  input  logic         lane_first,
  output logic [119:0] fec_soft,
  output logic         fec_valid,
  output logic         fec_block_start
);

  // Clock gates, one per half
  logic south_clk;
  logic north_clk;

  mnc_clock_gate u_south_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (south_clk)
  );

  mnc_clock_gate u_north_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (north_clk)
  );

  // Soft bits, zero in empty slots
  logic [59:0] soft_south;
  logic [59:0] soft_north;

  always_ff @(posedge south_clk) begin
    soft_south <= lane_valid ? lane_soft[59:0] : 60'd0;
  end

  always_ff @(posedge north_clk) begin
    soft_north <= lane_valid ? lane_soft[119:60] : 60'd0;
  end

  assign fec_soft = {soft_north, soft_south};

  // Slot flags
  always_ff @(posedge north_clk) begin
    if (reset) begin
      fec_valid       <= 1'b0;
      fec_block_start <= 1'b0;
    end else begin
      fec_valid       <= lane_valid;
      fec_block_start <= lane_valid & lane_first;
    end
  end

endmodule
