// ============================================================================
// mnc_reset_sync.sv
// Reset synchronizer with test-mode bypass
// ============================================================================

module mnc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  // In test mode the scan controller drives the reset pin directly
  assign reset = test_mode ? ~rst_n : ~stage2;

endmodule
