// ============================================================================
// mnc_slicer.sv
// Level decision of one sample
// ============================================================================

module mnc_slicer (
  input  logic [11:0] scaled,
  input  logic [35:0] thresholds,
  output logic [1:0]  level
);

  logic above1;
  logic above2;
  logic above3;

  assign above1 = $signed(scaled) >= $signed(thresholds[11:0]);
  assign above2 = $signed(scaled) >= $signed(thresholds[23:12]);
  assign above3 = $signed(scaled) >= $signed(thresholds[35:24]);
  assign level  = {1'b0, above1} + {1'b0, above2} + {1'b0, above3};

endmodule
