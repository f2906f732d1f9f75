// ============================================================================
// mnc_sram_256x64.sv
// Store SRAM with its own clock gate
// ============================================================================

module mnc_sram_256x64 (
  input  logic        clk,
  input  logic        advance,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // The macro sees an edge only on an access in a valid cycle, so its read
  // data stays on its outputs through stalls and idle cycles.
  logic macro_clk;

  mnc_clock_gate u_gate (
    .clk         (clk),
    .enable      (ce & advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
