// ============================================================================
// sram_unit_tb.sv
// Unit bench of one SRAM unit and its clock gate
// ============================================================================

// The project's own bench of mnc_sram_64x256 (with HISTORY defined) or
// mnc_sram_256x64. It checks the unit's rule: the macro sees an edge only on
// an access in a valid cycle (or while reset or test_enable opens the gate),
// so read data stays on the outputs through stalls and idle cycles. Inputs
// are random and change while the clock is low. The bench counts the macro's
// clock edges, which the sign-off bench cannot see, and checks every read
// and every held word against a model of the memory.

`timescale 1ns/1ps

module sram_unit_tb;

`ifdef HISTORY
  localparam int AW = 6;
  localparam int DW = 256;
`else
  localparam int AW = 8;
  localparam int DW = 64;
`endif
  localparam int CYCLES = 20000;

  logic          clk = 1'b0;
  logic          advance = 1'b0;
  logic          reset = 1'b1;
  logic          test_enable = 1'b0;
  logic          ce = 1'b0;
  logic          we = 1'b0;
  logic [AW-1:0] addr = '0;
  logic [DW-1:0] wdata = '0;
  logic [DW-1:0] rdata;

`ifdef HISTORY
  mnc_sram_64x256 dut (.*);
`else
  mnc_sram_256x64 dut (.*);
`endif

  always #5 clk = ~clk;

  // Edges of the macro's clock, from the first cycle on
  int   edges = 0;
  logic counting = 1'b0;
  always @(posedge dut.macro_clk) if (counting) edges++;

  logic [DW-1:0] memory [2**AW];
  logic          written [2**AW];
  logic [DW-1:0] expected;
  logic          known = 1'b0;
  int            opens = 0, accesses = 0, reads = 0, holds = 0, misses = 0;
  logic          open_now, access_now;

  function automatic logic [DW-1:0] random_word();
    logic [DW-1:0] word;
    for (int k = 0; k < DW; k += 32) word[k +: 32] = $urandom;
    return word;
  endfunction

  task automatic miss(input string what);
    if (misses < 10) $display("UNIT MISS cycle %0t: %s", $time, what);
    misses++;
  endtask

  initial begin
    for (int a = 0; a < 2**AW; a++) written[a] = 1'b0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      counting    = 1'b1;
      reset       = cycle < 4;
      // A few addresses, so that reads often find a written word
      // The macro would also act on ce while reset opens the gate
      ce          = !reset && ($urandom % 100) < 35;
      we          = ($urandom % 100) < 50;
      advance     = ($urandom % 100) < 70;
      addr        = AW'($urandom % 8);
      wdata       = random_word();
      test_enable = 1'b0;
      #1;
      open_now    = (ce & advance) | reset | test_enable;
      access_now  = ce & advance;
      @(posedge clk);
      #1;
      if (open_now) opens++;
      if (access_now) begin
        accesses++;
        // The read gives the word before this edge's write
        known    = written[addr];
        expected = memory[addr];
        if (known) begin
          reads++;
          if (rdata !== expected) miss($sformatf("read of %0d gave %h, expected %h", addr, rdata, expected));
        end
        if (we) begin
          memory[addr]  = wdata;
          written[addr] = 1'b1;
        end
      end else if (known && !reset) begin
        holds++;
        if (rdata !== expected) miss($sformatf("held word changed to %h, expected %h", rdata, expected));
      end
    end
    @(negedge clk);
    if (edges != opens) miss($sformatf("the macro saw %0d edges where the gate was open in %0d cycles", edges, opens));
    $display("cycles %0d, accesses %0d, reads checked %0d, held words checked %0d, macro edges %0d",
             CYCLES, accesses, reads, holds, edges);
    if (reads == 0 || holds == 0) miss("no read or no held word was checked");
    if (misses == 0) $display("UNIT PASS");
    else $display("UNIT FAIL %0d misses", misses);
    $finish;
  end

  initial begin
    #(20 * CYCLES + 1000);
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
