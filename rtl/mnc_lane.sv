// ============================================================================
// mnc_lane.sv
// Re-demap of one symbol position
// ============================================================================

module mnc_lane (
  input  logic         clk,
  input  logic         reset,
  input  logic         advance,
  input  logic         test_enable,
  input  logic         copy_load,
  input  logic [113:0] region_params,
  input  logic [9:0]   stored,
  output logic         changed,
  output logic [9:0]   soft_bits
);

  // Clock gates
  logic copy_clk;
  logic subtract_clk;
  logic product_clk;
  logic back_clk;

  mnc_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_load & advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  mnc_clock_gate u_subtract_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (subtract_clk)
  );

  mnc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (product_clk)
  );

  mnc_clock_gate u_back_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (back_clk)
  );

  // --------------------------------------------------------------------------
  // Lane parameter copy
  // --------------------------------------------------------------------------

  logic [113:0] params;

  always_ff @(posedge copy_clk) begin
    params <= region_params;
  end

  logic [11:0] threshold1;
  logic [11:0] threshold2;
  logic [11:0] threshold3;
  logic [7:0]  slope_lo1;
  logic [7:0]  slope_hi1;
  logic [7:0]  slope_lo2;
  logic [7:0]  slope_hi2;
  logic [7:0]  slope_lo3;
  logic [7:0]  slope_hi3;
  logic [4:0]  offset_lo1;
  logic [4:0]  offset_hi1;
  logic [4:0]  offset_lo2;
  logic [4:0]  offset_hi2;
  logic [4:0]  offset_lo3;
  logic [4:0]  offset_hi3;

  assign threshold1 = params[11:0];
  assign threshold2 = params[23:12];
  assign threshold3 = params[35:24];
  assign slope_lo1  = params[43:36];
  assign slope_hi1  = params[51:44];
  assign slope_lo2  = params[59:52];
  assign slope_hi2  = params[67:60];
  assign slope_lo3  = params[75:68];
  assign slope_hi3  = params[83:76];
  assign offset_lo1 = params[88:84];
  assign offset_hi1 = params[93:89];
  assign offset_lo2 = params[98:94];
  assign offset_hi2 = params[103:99];
  assign offset_lo3 = params[108:104];
  assign offset_hi3 = params[113:109];

  // --------------------------------------------------------------------------
  // Subtract stage
  // --------------------------------------------------------------------------

  // The three differences are 13 bits wide, so their signs are exact
  // comparisons of 16x against each threshold.
  logic [12:0] scaled;
  logic [12:0] difference1;
  logic [12:0] difference2;
  logic [12:0] difference3;
  logic        above1;
  logic        above2;
  logic        above3;

  assign scaled      = {stored[7], stored[7:0], 4'b0000};
  assign difference1 = scaled - {threshold1[11], threshold1};
  assign difference2 = scaled - {threshold2[11], threshold2};
  assign difference3 = scaled - {threshold3[11], threshold3};
  assign above1      = ~difference1[12];
  assign above2      = ~difference2[12];
  assign above3      = ~difference3[12];

  // LSB side selection
  logic [12:0] lsb_difference;
  logic [7:0]  lsb_slope;
  logic [4:0]  lsb_offset;

  always_comb begin
    if (above2) begin
      lsb_difference = difference3;
      lsb_slope      = above3 ? slope_hi3 : slope_lo3;
      lsb_offset     = above3 ? offset_hi3 : offset_lo3;
    end else begin
      lsb_difference = difference1;
      lsb_slope      = above1 ? slope_hi1 : slope_lo1;
      lsb_offset     = above1 ? offset_hi1 : offset_lo1;
    end
  end

  logic [12:0] subtract_msb;
  logic [12:0] subtract_lsb;
  logic [7:0]  subtract_msb_slope;
  logic [7:0]  subtract_lsb_slope;
  logic [4:0]  subtract_msb_offset;
  logic [4:0]  subtract_lsb_offset;
  logic [2:0]  subtract_above;
  logic [1:0]  subtract_gray;

  always_ff @(posedge subtract_clk) begin
    subtract_msb        <= difference2;
    subtract_lsb        <= lsb_difference;
    subtract_msb_slope  <= above2 ? slope_hi2 : slope_lo2;
    subtract_lsb_slope  <= lsb_slope;
    subtract_msb_offset <= above2 ? offset_hi2 : offset_lo2;
    subtract_lsb_offset <= lsb_offset;
    subtract_above      <= {above3, above2, above1};
    subtract_gray       <= stored[9:8];
  end

  // Re-sliced decision against the stored one
  logic [1:0] level;
  logic [1:0] gray;

  assign level   = {1'b0, subtract_above[0]} + {1'b0, subtract_above[1]} + {1'b0, subtract_above[2]};
  assign gray    = {level[1], level[1] ^ level[0]};
  assign changed = gray != subtract_gray;

  // --------------------------------------------------------------------------
  // Product stage
  // --------------------------------------------------------------------------

  // Each product is kept as two partial products, one per slope nibble, and
  // the round stage adds them. This balances the two stages.
  logic signed [16:0] product_msb_low;
  logic signed [16:0] product_msb_high;
  logic signed [16:0] product_lsb_low;
  logic signed [16:0] product_lsb_high;
  logic               product_msb_negative;
  logic               product_lsb_negative;
  logic [4:0]         product_msb_offset;
  logic [4:0]         product_lsb_offset;
  logic               product_negate;

  always_ff @(posedge product_clk) begin
    product_msb_low      <= $signed(subtract_msb) * $signed({1'b0, subtract_msb_slope[3:0]});
    product_msb_high     <= $signed(subtract_msb) * $signed({1'b0, subtract_msb_slope[7:4]});
    product_lsb_low      <= $signed(subtract_lsb) * $signed({1'b0, subtract_lsb_slope[3:0]});
    product_lsb_high     <= $signed(subtract_lsb) * $signed({1'b0, subtract_lsb_slope[7:4]});
    product_msb_negative <= subtract_msb[12];
    product_lsb_negative <= subtract_lsb[12];
    product_msb_offset   <= subtract_msb_offset;
    product_lsb_offset   <= subtract_lsb_offset;
    product_negate       <= subtract_above[1];
  end

  // --------------------------------------------------------------------------
  // Round and offset stage
  // --------------------------------------------------------------------------

  // Adding 127, plus one for a non-negative product, and dropping eight bits
  // rounds to nearest with ties away from zero. The sign of the difference
  // stands in for the sign of the product, since a zero slope gives zero
  // either way. The offset joins the same sum in bits 12:8.
  logic [21:0] sum_msb;
  logic [21:0] sum_lsb;

  assign sum_msb = {{5{product_msb_low[16]}}, product_msb_low} + {{1{product_msb_high[16]}}, product_msb_high, 4'd0} + {{9{product_msb_offset[4]}}, product_msb_offset, 8'd0} + 22'd127 + {21'd0, ~product_msb_negative};
  assign sum_lsb = {{5{product_lsb_low[16]}}, product_lsb_low} + {{1{product_lsb_high[16]}}, product_lsb_high, 4'd0} + {{9{product_lsb_offset[4]}}, product_lsb_offset, 8'd0} + 22'd127 + {21'd0, ~product_lsb_negative};

  logic [13:0] term_msb;
  logic [13:0] term_lsb;
  logic        term_negate;

  always_ff @(posedge back_clk) begin
    term_msb    <= sum_msb[21:8];
    term_lsb    <= sum_lsb[21:8];
    term_negate <= product_negate;
  end

  // --------------------------------------------------------------------------
  // Negate and saturate stage
  // --------------------------------------------------------------------------

  // The range is symmetric: -16 has no code in the decoder's sign and
  // magnitude form, so it saturates to -15 like every lower term.
  function automatic logic [4:0] saturate(input logic [13:0] value);
    if (value[13:4] == {10{value[4]}} && value[4:0] != 5'b10000) begin
      return value[4:0];
    end
    return value[13] ? 5'b10001 : 5'b01111;
  endfunction

  logic [13:0] signed_lsb;

  assign signed_lsb = term_negate ? -term_lsb : term_lsb;

  always_ff @(posedge back_clk) begin
    soft_bits <= {saturate(term_msb), saturate(signed_lsb)};
  end

endmodule
