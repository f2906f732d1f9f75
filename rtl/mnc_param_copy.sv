// ============================================================================
// mnc_param_copy.sv
// Regional copy of the pending parameter set
// ============================================================================

module mnc_param_copy #(
  parameter int WIDTH = 114
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             advance,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] source,
  output logic [WIDTH-1:0] copy
);

  logic copy_clk;

  mnc_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy <= source;
  end

endmodule
