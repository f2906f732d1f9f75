// ============================================================================
// mnc_clock_gate.sv
// Integrated clock gate for one register group
// ============================================================================

module mnc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  // Reset opens the gate so that a frozen group still sees its reset edges
  logic open;

  assign open = enable | reset;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
