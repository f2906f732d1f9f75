// ============================================================================
// reset_x_tb.sv
// Four-state check of the outputs after both resets
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  // --------------------------------------------------------------------------
  // Clocks and reset length
  // --------------------------------------------------------------------------

  localparam real CLK_HALF      = 0.423;
  localparam real RING_CLK_HALF = 5.0;
  localparam real RESET_LENGTH  = 40.0;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;

  logic [95:0]  eq_data;
  logic         eq_valid;
  logic         eq_block_start;
  logic         fec_stall;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in;

  wire  [119:0] fec_soft;
  wire          fec_valid;
  wire          fec_block_start;
  wire  [7:0]   ring_out_data;
  wire          ring_out_frame;
  wire  [15:0]  scan_out;

  cuitzeo_mnc dut (
    .eq_data         (eq_data),
    .eq_valid        (eq_valid),
    .eq_block_start  (eq_block_start),
    .fec_soft        (fec_soft),
    .fec_valid       (fec_valid),
    .fec_block_start (fec_block_start),
    .fec_stall       (fec_stall),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(CLK_HALF) clk = ~clk;

  // The ring clock starts off the core clock's grid
  initial begin
    #1.3;
    forever #(RING_CLK_HALF) ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------------------
  // Known stimulus from time zero
  // --------------------------------------------------------------------------

  int unsigned seed = 1;

  task automatic drive_core;
    for (int i = 0; i < 3; i++) begin
      eq_data[32*i +: 32] = $urandom;
    end
    eq_valid       = $urandom % 4 != 0;
    eq_block_start = $urandom % 64 == 0;
    fec_stall      = $urandom % 8 == 0;
    scan_in[14:0]  = $urandom;
  endtask

  task automatic drive_ring;
    ring_in_data  = $urandom;
    ring_in_frame = $urandom % 4 != 0;
    scan_in[15]   = $urandom;
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    drive_core();
    drive_ring();
  end

  always @(negedge clk) drive_core();
  always @(negedge ring_clk) drive_ring();

  initial begin
    #(RESET_LENGTH);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Unknown outputs after reset
  // --------------------------------------------------------------------------

  int unsigned ring_cycles = 300;
  bit          watching = 1'b0;

  int unsigned core_samples = 0;
  int unsigned ring_samples = 0;
  int unsigned valid_slots = 0;
  int unsigned unknown_fec_valid = 0;
  int unsigned unknown_fec_block_start = 0;
  int unsigned unknown_scan_out = 0;
  int unsigned unknown_empty_soft = 0;
  int unsigned unknown_ring_out_frame = 0;
  int unsigned unknown_ring_out_data = 0;
  realtime     first_unknown = -1.0;

  function automatic void note_unknown(input string name);
    if (first_unknown < 0) begin
      first_unknown = $realtime;
      $display("first unknown: %s at %0.3f ns", name, $realtime);
    end
  endfunction

  // Outputs change on the rising edge, so they are sampled on the falling one
  always @(negedge clk) begin
    if (watching) begin
      core_samples++;
      valid_slots += (fec_valid === 1'b1);
      if ($isunknown(fec_valid)) begin
        unknown_fec_valid++;
        note_unknown("fec_valid");
      end
      if ($isunknown(fec_block_start)) begin
        unknown_fec_block_start++;
        note_unknown("fec_block_start");
      end
      if ($isunknown(scan_out)) begin
        unknown_scan_out++;
        note_unknown("scan_out");
      end
      if (fec_valid === 1'b0 && $isunknown(fec_soft)) begin
        unknown_empty_soft++;
        note_unknown("fec_soft (empty slot)");
      end
    end
  end

  always @(negedge ring_clk) begin
    if (watching) begin
      ring_samples++;
      if ($isunknown(ring_out_frame)) begin
        unknown_ring_out_frame++;
        note_unknown("ring_out_frame");
      end
      if ($isunknown(ring_out_data)) begin
        unknown_ring_out_data++;
        note_unknown("ring_out_data");
      end
    end
  end

  initial begin
    void'($value$plusargs("ring_cycles=%d", ring_cycles));
    #(RESET_LENGTH);
    watching = 1'b1;
    repeat (ring_cycles) @(posedge ring_clk);
    watching = 1'b0;

    $display("samples clk %0d ring_clk %0d", core_samples, ring_samples);
    $display("valid slots %0d", valid_slots);
    $display("unknown fec_valid %0d", unknown_fec_valid);
    $display("unknown fec_block_start %0d", unknown_fec_block_start);
    $display("unknown scan_out %0d", unknown_scan_out);
    $display("unknown fec_soft_empty %0d", unknown_empty_soft);
    $display("unknown ring_out_frame %0d", unknown_ring_out_frame);
    $display("unknown ring_out_data %0d", unknown_ring_out_data);
    $display("end of run at %0.3f ns", $realtime);
    $finish;
  end

endmodule
