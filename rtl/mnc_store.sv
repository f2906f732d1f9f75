// ============================================================================
// mnc_store.sv
// Three-bank sample store with read capture
// ============================================================================

module mnc_store (
  input  logic         clk,
  input  logic         reset,
  input  logic         advance,
  input  logic         test_enable,
  input  logic         dec_valid,
  input  logic         dec_first,
  input  logic [7:0]   dec_word,
  input  logic [95:0]  dec_samples,
  input  logic [23:0]  dec_levels,
  input  logic [2:0]   next_bank,
  input  logic         read_valid,
  input  logic [7:0]   read_address,
  input  logic [2:0]   read_bank,
  input  logic [2:0]   read_select,
  output logic [119:0] stored
);

  // Clock gates
  logic write_lo_clk;
  logic write_hi_clk;
  logic capture_lo_clk;
  logic capture_hi_clk;

  mnc_clock_gate u_write_lo_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (write_lo_clk)
  );

  mnc_clock_gate u_write_hi_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (write_hi_clk)
  );

  mnc_clock_gate u_capture_lo_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (capture_lo_clk)
  );

  mnc_clock_gate u_capture_hi_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (capture_hi_clk)
  );

  // Macro words, {gray, sample} per symbol
  logic [119:0] symbols;

  genvar i;

  for (i = 0; i < 12; i++) begin : g_symbol
    logic [1:0] level;

    assign level = dec_levels[2*i +: 2];
    assign symbols[10*i +: 10] = {level[1], level[1] ^ level[0], dec_samples[8*i +: 8]};
  end

  // Write register
  logic        write_valid;
  logic [2:0]  write_bank;
  logic [7:0]  write_address;
  logic [63:0] write_lo;
  logic [63:0] write_hi;

  always_ff @(posedge write_lo_clk) begin
    write_address <= dec_word;
    write_lo      <= {4'd0, symbols[59:0]};
  end

  always_ff @(posedge write_hi_clk) begin
    write_hi <= {4'd0, symbols[119:60]};
  end

  always_ff @(posedge write_hi_clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_bank  <= 3'd0;
    end else begin
      write_valid <= dec_valid;
      write_bank  <= (dec_valid & dec_first) ? next_bank : write_bank;
    end
  end

  // Banks
  logic [2:0]       bank_write;
  logic [2:0]       bank_access;
  logic [2:0][7:0]  bank_address;
  logic [2:0][63:0] read_lo;
  logic [2:0][63:0] read_hi;

  genvar b;

  for (b = 0; b < 3; b++) begin : g_bank
    assign bank_write[b]   = write_valid & write_bank[b];
    assign bank_access[b]  = bank_write[b] | (read_valid & read_bank[b]);
    assign bank_address[b] = bank_write[b] ? write_address : read_address;

    mnc_sram_256x64 u_lo (
      .clk         (clk),
      .advance     (advance),
      .reset       (reset),
      .test_enable (test_enable),
      .ce          (bank_access[b]),
      .we          (bank_write[b]),
      .addr        (bank_address[b]),
      .wdata       (write_lo),
      .rdata       (read_lo[b])
    );

    mnc_sram_256x64 u_hi (
      .clk         (clk),
      .advance     (advance),
      .reset       (reset),
      .test_enable (test_enable),
      .ce          (bank_access[b]),
      .we          (bank_write[b]),
      .addr        (bank_address[b]),
      .wdata       (write_hi),
      .rdata       (read_hi[b])
    );
  end

  // Read select and capture
  logic [59:0] selected_lo;
  logic [59:0] selected_hi;

  assign selected_lo = (read_lo[0][59:0] & {60{read_select[0]}}) | (read_lo[1][59:0] & {60{read_select[1]}}) | (read_lo[2][59:0] & {60{read_select[2]}});
  assign selected_hi = (read_hi[0][59:0] & {60{read_select[0]}}) | (read_hi[1][59:0] & {60{read_select[1]}}) | (read_hi[2][59:0] & {60{read_select[2]}});

  logic [59:0] capture_lo;
  logic [59:0] capture_hi;

  always_ff @(posedge capture_lo_clk) begin
    capture_lo <= selected_lo;
  end

  always_ff @(posedge capture_hi_clk) begin
    capture_hi <= selected_hi;
  end

  assign stored = {capture_hi, capture_lo};

endmodule
