// ============================================================================
// mnc_tb.sv
// Self-checking top-level testbench of cuitzeo_mnc
// ============================================================================

`timescale 1ns/1ps

module mnc_tb;

  // --------------------------------------------------------------------------
  // Sizes and fixed figures
  // --------------------------------------------------------------------------

  localparam int PAYLOAD_DEPTH  = 16384;
  localparam int STIMULUS_DEPTH = 4096;
  localparam int BLOCK_DEPTH    = 256;
  localparam int WORD_DEPTH     = 40960;
  localparam int RING_DEPTH     = 16384;
  localparam int CORE_DEPTH     = 1024;
  localparam int SEGMENT_DEPTH  = 64;

  localparam int  LATENCY       = 454;
  localparam real RESET_NS      = 40.0;
  localparam real RING_PERIOD   = 10.0;

  // Stimulus records, ring and core operations, as written by the case generator
  localparam int STIM_END    = 0;
  localparam int STIM_IDLE   = 1;
  localparam int STIM_JUNK   = 2;
  localparam int STIM_WORDS  = 3;

  localparam int RING_END    = 0;
  localparam int RING_FRAME  = 1;
  localparam int RING_POLL   = 2;
  localparam int RING_RESET  = 3;
  localparam int RING_IDLE   = 4;

  localparam int CORE_END          = 0;
  localparam int CORE_STALL        = 1;
  localparam int CORE_SYNC         = 2;
  localparam int CORE_BOUND        = 3;
  localparam int CORE_INFO         = 4;
  localparam int CORE_MEASURE      = 5;
  localparam int CORE_TEST_MODE    = 6;
  localparam int CORE_BURST        = 7;
  localparam logic [31:0] END_MARK = 32'h00454E44;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         clk             = 1'b0;
  logic         ring_clk        = 1'b0;
  logic         rst_n           = 1'b0;
  logic         ring_rst_n      = 1'b0;
  logic [95:0]  eq_data         = '0;
  logic         eq_valid        = 1'b0;
  logic         eq_block_start  = 1'b0;
  logic         fec_stall       = 1'b0;
  logic [7:0]   ring_in_data    = '0;
  logic         ring_in_frame   = 1'b0;
  logic         test_mode       = 1'b0;
  logic [119:0] fec_soft;
  logic         fec_valid;
  logic         fec_block_start;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [15:0]  scan_out;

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
    .scan_en         (1'b0),
    .test_mode       (test_mode),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Case data
  // --------------------------------------------------------------------------

  logic [97:0]  payload_mem  [PAYLOAD_DEPTH];
  logic [31:0]  stimulus_mem [STIMULUS_DEPTH];
  logic [63:0]  block_mem    [BLOCK_DEPTH];
  logic [119:0] word_mem     [WORD_DEPTH];
  logic [63:0]  ring_mem     [RING_DEPTH];
  logic [63:0]  core_mem     [CORE_DEPTH];

  int segment_first [SEGMENT_DEPTH];
  int block_count = 0;
  string case_name;
  real period_ns = 0.846;
  real bound_ns;
  bit started = 1'b0;
  bit finished = 1'b0;

  task automatic fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("%t  %s", $realtime, message);
      $display("BENCH FAIL");
      $finish(0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Shared state between the core side and the ring host
  // --------------------------------------------------------------------------

  int  segment = 0;
  int  position = 0;
  int  ring_done = 0;
  real core_release_ns = 0.0;
  real ring_release_ns = 0.0;
  bit  reset_busy = 1'b0;
  bit  stall_reset_request = 1'b0;
  bit  stall_reset_done = 1'b0;

  function automatic bit reached(input int op_segment, input int op_index);
    return segment > op_segment || (segment == op_segment && position >= op_index);
  endfunction

  function automatic bit beyond(input int limit_segment, input int limit_index);
    return segment > limit_segment || (segment == limit_segment && position > limit_index);
  endfunction

  // --------------------------------------------------------------------------
  // Clocks, power-on resets and watchdog
  // --------------------------------------------------------------------------

  initial begin
    int info_cycles;
    real ring_phase;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "workload";
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("allowed_mismatches=%d", allowed_mismatches));
    ring_trace = $test$plusargs("ring_trace");
    bound_ns = 6.0 * RING_PERIOD + 10.0 * period_ns;

    $readmemh({"tests/cases/", case_name, "/payload.hex"}, payload_mem);
    $readmemh({"tests/cases/", case_name, "/stimulus.hex"}, stimulus_mem);
    $readmemh({"tests/cases/", case_name, "/blocks.hex"}, block_mem);
    $readmemh({"tests/cases/", case_name, "/words.hex"}, word_mem);
    $readmemh({"tests/cases/", case_name, "/ring_ops.hex"}, ring_mem);
    $readmemh({"tests/cases/", case_name, "/core_ops.hex"}, core_mem);
    index_case();
    info_flags = int'(core_mem[0][31:24]);
    $display("case %s, core period %0.3f ns, %0d expected blocks", case_name, period_ns, block_count);

    // random start state on every input while both resets are held
    randomize_inputs();
    fec_stall = 1'($urandom);
    ring_in_frame = 1'($urandom);
    ring_in_data = 8'($urandom);
    ring_phase = real'($urandom % 1000) / 100.0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
      end
    join_none

    #(RESET_NS);
    started = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_release_ns = $realtime;
    ring_release_ns = $realtime;

    info_cycles = int'(core_mem[0][23:0]);
    #((3.0 * info_cycles + 200000.0) * period_ns);
    fail("watchdog: the run did not reach its end");
  end

  task automatic randomize_inputs();
    eq_data = {$urandom, $urandom, $urandom};
    eq_valid = 1'($urandom);
    eq_block_start = 1'($urandom);
  endtask

  task automatic index_case();
    int segments = 0;
    segment_first[0] = 0;
    for (int entry = 0; entry < STIMULUS_DEPTH; entry++) begin
      if (stimulus_mem[entry][31:28] == 4'hF) begin
        break;
      end
      if (stimulus_mem[entry][31:28] == 4'(STIM_END) && segments + 1 < SEGMENT_DEPTH) begin
        segments++;
        segment_first[segments] = entry + 1;
      end
    end
    block_count = 0;
    while (block_count < BLOCK_DEPTH && block_mem[block_count][63:56] != 8'hFF) begin
      block_count++;
    end
    if (block_count == BLOCK_DEPTH) begin
      fail("expected block list has no end mark");
    end
  endtask

  // --------------------------------------------------------------------------
  // Equalizer and decoder models, output checks (core clock)
  // --------------------------------------------------------------------------

  // The bench keeps its own copy of the registered stall, exactly as the
  // block registers fec_stall, and acts at the falling edge so that every
  // input is stable at the rising edge that samples it.
  logic stall_q = 1'b0;

  always @(posedge clk) begin
    stall_q <= fec_stall;
  end

  // stimulus reader
  int record_pointer = 0;
  int record_left = 0;
  int record_kind = STIM_END;
  int record_address = 0;

  // expected words
  int expect_block = 0;
  int expect_word = 0;
  int latency = -1;
  int words_checked = 0;
  int boundary_words = 0;
  int gray_symbols = 0;
  int mismatches = 0;
  int allowed_mismatches = 0;
  bit ring_trace = 1'b0;

  // core operations
  int core_pointer = 1;
  int info_flags = 0;
  int measure_segment = -1;
  int measure_from = 0;
  int measure_to = 0;
  int measure_words = 0;
  bit bound_pending = 1'b0;
  int bound_index = 0;

  // stall generator and statistics
  int stall_mode = 0;
  int stall_probability = 0;
  int stall_short = 1;
  int stall_long = 1;
  int burst_left = 0;
  int forced_burst = 0;
  bit burst_gap = 1'b0;
  int run_cycles = 0;
  int stalled_cycles = 0;
  int stall_run = 0;
  int longest_stall = 0;

  // reset tracking on the core side
  bit in_reset = 1'b0;
  int hold_guard = 8;
  bit previous_valid = 1'b1;
  logic [121:0] previous_outputs = '0;
  int stall_reset_count = 0;
  bit stall_reset_active = 1'b0;
  int reset_cycles = 0;
  logic [97:0] pending_word = '0;

  task automatic open_segment(input int number);
    record_pointer = segment_first[number];
    record_left = 0;
    record_kind = STIM_END;
  endtask

  task automatic next_word(output logic [97:0] word);
    while (record_left == 0 && record_kind != -1) begin
      logic [31:0] record;
      record = stimulus_mem[record_pointer];
      if (record[31:28] == 4'(STIM_END)) begin
        record_kind = -1;
      end else begin
        record_kind = int'(record[31:28]);
        record_left = int'(record[27:19]);
        record_address = int'(record[18:0]);
        record_pointer++;
      end
    end
    if (record_kind == -1) begin
      word = {2'b00, $urandom, $urandom, $urandom};
      return;
    end
    case (record_kind)
      STIM_IDLE:  word = {2'b00, $urandom, $urandom, $urandom};
      STIM_JUNK:  word = {2'b01, $urandom, $urandom, $urandom};
      default: begin
        word = payload_mem[record_address];
        record_address++;
      end
    endcase
    record_left--;
  endtask

  function automatic int block_segment(input int number);
    return int'(block_mem[number][55:48]);
  endfunction

  function automatic int block_first(input int number);
    return int'(block_mem[number][47:24]);
  endfunction

  task automatic skip_segment_blocks();
    while (expect_block < block_count && block_segment(expect_block) == segment) begin
      expect_block++;
      expect_word = 0;
    end
  endtask

  task automatic check_due();
    int reference;
    int index;
    if (expect_block >= block_count || block_segment(expect_block) != segment) begin
      return;
    end
    reference = (latency >= 0) ? latency : LATENCY;
    index = block_first(expect_block) + expect_word;
    if (index + 1 + reference < position) begin
      fail($sformatf("missing word: segment %0d input %0d (block %0d word %0d) was due in valid cycle %0d",
                     segment, index, expect_block, expect_word, index + 1 + reference));
    end
  endtask

  task automatic gray_check(input int number, input int word);
    logic [97:0] input_word;
    input_word = payload_mem[int'(block_mem[number][23:0]) + word];
    for (int symbol = 0; symbol < 12; symbol++) begin
      logic signed [7:0] sample;
      logic signed [4:0] soft_msb;
      logic signed [4:0] soft_lsb;
      int level;
      bit gray_msb;
      bit gray_lsb;
      sample = input_word[8 * symbol +: 8];
      soft_msb = fec_soft[10 * symbol + 5 +: 5];
      soft_lsb = fec_soft[10 * symbol +: 5];
      level = (sample >= -64 ? 1 : 0) + (sample >= 0 ? 1 : 0) + (sample >= 64 ? 1 : 0);
      gray_msb = (level >= 2);
      gray_lsb = (level == 1 || level == 2);
      if (soft_msb == 0 || (soft_msb > 0) != gray_msb || soft_lsb == 0 || (soft_lsb > 0) != gray_lsb) begin
        fail($sformatf("soft bit sign differs from the Gray bit: block %0d word %0d symbol %0d sample %0d soft %0d %0d",
                       number, word, symbol, sample, soft_msb, soft_lsb));
      end
      gray_symbols++;
    end
  endtask

  task automatic check_word();
    int index;
    int measured;
    logic [119:0] expected;
    if (expect_block >= block_count || block_segment(expect_block) != segment) begin
      fail($sformatf("unexpected word in valid cycle %0d of segment %0d: %h", position, segment, fec_soft));
    end
    index = block_first(expect_block) + expect_word;
    expected = word_mem[expect_block * 256 + expect_word];
    measured = position - 1 - index;
    if (latency < 0) begin
      latency = measured;
      $display("first word after %0d valid cycles", latency);
      if (latency != LATENCY) begin
        fail($sformatf("latency %0d differs from the specified %0d", latency, LATENCY));
      end
    end else if (measured != latency) begin
      fail($sformatf("latency changed from %0d to %0d at segment %0d input %0d", latency, measured, segment, index));
    end
    if (fec_soft !== expected || fec_block_start !== (expect_word == 0)) begin
      for (int symbol = 0; symbol < 12; symbol++) begin
        if (fec_soft[10 * symbol +: 10] !== expected[10 * symbol +: 10]) begin
          $display("  symbol %0d: got msb %0d lsb %0d, expected msb %0d lsb %0d", symbol,
                   $signed(fec_soft[10 * symbol + 5 +: 5]), $signed(fec_soft[10 * symbol +: 5]),
                   $signed(expected[10 * symbol + 5 +: 5]), $signed(expected[10 * symbol +: 5]));
        end
      end
      mismatches++;
      $display("%t  word mismatch: segment %0d block %0d (input %0d) word %0d: got %h start %b, expected %h start %b",
               $realtime, segment, expect_block, block_first(expect_block), expect_word, fec_soft, fec_block_start,
               expected, expect_word == 0);
      if (mismatches > allowed_mismatches) begin
        fail($sformatf("%0d word mismatches", mismatches));
      end
    end
    if (block_mem[expect_block][56]) begin
      gray_check(expect_block, expect_word);
    end
    if (expect_word >= 254 || expect_word <= 1) begin
      boundary_words++;
    end
    if (segment == measure_segment && index >= measure_from && index < measure_to) begin
      measure_words++;
    end
    words_checked++;
    expect_word++;
    if (expect_word == 256) begin
      expect_word = 0;
      expect_block++;
    end
  endtask

  task automatic run_core_ops();
    forever begin
      logic [63:0] op;
      int kind;
      int op_segment;
      int op_index;
      op = core_mem[core_pointer];
      kind = int'(op[63:60]);
      op_segment = int'(op[59:52]);
      op_index = int'(op[51:32]);
      if (op_segment < segment) begin
        fail($sformatf("core operation %0d of segment %0d was not reached before its reset", core_pointer, op_segment));
      end
      if (!reached(op_segment, op_index)) begin
        return;
      end
      core_pointer++;
      case (kind)
        CORE_STALL: begin
          stall_mode = int'(op[31:24]);
          stall_probability = int'(op[23:16]);
          stall_short = (op[15:8] == 0) ? 1 : int'(op[15:8]);
          stall_long = (op[7:0] == 0) ? 1 : int'(op[7:0]);
        end
        CORE_BURST: begin
          forced_burst = int'(op[15:0]);
        end
        CORE_TEST_MODE: begin
          // both reset pins are high here, so the reset synchronizers switch without a glitch
          if (!rst_n || !ring_rst_n) begin
            fail("test_mode switched while a reset is asserted");
          end
          test_mode = op[0];
        end
        CORE_SYNC: begin
          if (ring_done < int'(op[31:0])) begin
            fail($sformatf("ring operations still running at the end of a pause (%0d of %0d done)",
                           ring_done, op[31:0]));
          end
        end
        CORE_BOUND: begin
          bound_pending = 1'b1;
          bound_index = op_index;
        end
        CORE_MEASURE: begin
          measure_segment = op_segment;
          measure_from = op_index;
          measure_to = int'(op[31:0]);
        end
        CORE_END: begin
          if (op[31:0] != END_MARK) begin
            fail("core operation list ends without its end mark");
          end
          finish_run();
          return;
        end
        default: begin
          fail($sformatf("unknown core operation %h", op));
        end
      endcase
    end
  endtask

  task automatic finish_run();
    if (mismatches > 0) begin
      fail($sformatf("%0d word mismatches", mismatches));
    end
    if (expect_block != block_count) begin
      fail($sformatf("run ended with %0d of %0d expected blocks seen", expect_block, block_count));
    end
    if (latency < 0) begin
      fail("no word left the block");
    end
    $display("checked %0d words (%0d at block boundaries, %0d symbols against Gray bits)",
             words_checked, boundary_words, gray_symbols);
    $display("stalled %0d of %0d cycles, longest stall %0d cycles", stalled_cycles, run_cycles, longest_stall);
    if (info_flags & 2) begin
      if (run_cycles < 40000) begin
        fail($sformatf("stall run too short: %0d cycles", run_cycles));
      end
      if (8 * stalled_cycles < run_cycles) begin
        fail("stalls on fewer than one cycle in eight");
      end
      if (longest_stall != 64) begin
        fail($sformatf("longest stall %0d, expected bursts of up to 64", longest_stall));
      end
    end
    $display("FIGURE latency_cycles %0d", latency);
    if (info_flags & 1) begin
      if (measure_segment < 0 || measure_to <= measure_from) begin
        fail("workload run has no measurement window");
      end
      $display("FIGURE symbols_per_valid_cycle %0.3f", 12.0 * measure_words / real'(measure_to - measure_from));
    end
    finished = 1'b1;
    $display("BENCH PASS");
    $finish(0);
  endtask

  always @(negedge clk) begin
    if (started && !finished) begin
      bit valid;
      valid = !stall_q;
      if (reset_cycles == 0) begin
        reset_cycles = int'($ceil(RESET_NS / period_ns));
        if (reset_cycles < 8) begin
          reset_cycles = 8;
        end
        open_segment(0);
        next_word(pending_word);
      end

      // statistics
      run_cycles++;
      if (!valid) begin
        stalled_cycles++;
        stall_run++;
        if (stall_run > longest_stall) begin
          longest_stall = stall_run;
        end
        if (stall_run > 64 && (info_flags & 2)) begin
          fail("a stall burst longer than 64 cycles");
        end
      end else begin
        stall_run = 0;
      end

      if (!rst_n) begin
        // words in a core reset are dropped; the inputs carry random values
        if (!in_reset) begin
          in_reset = 1'b1;
          if (!stall_reset_active) begin
            burst_left = 0;
          end
          check_due();
          skip_segment_blocks();
          $display("%t  core reset in segment %0d at valid cycle %0d", $realtime, segment, position);
        end
        randomize_inputs();
        hold_guard = 6;
      end else begin
        if (in_reset) begin
          in_reset = 1'b0;
          segment++;
          position = 0;
          open_segment(segment);
          next_word(pending_word);
        end

        // the equalizer's register holds the next word until a valid edge takes it
        {eq_block_start, eq_valid, eq_data} = pending_word;

        // outputs hold after a stalled cycle and are zero without fec_valid
        if (hold_guard > 0) begin
          hold_guard--;
        end else if (!previous_valid && {fec_valid, fec_block_start, fec_soft} !== previous_outputs) begin
          fail($sformatf("outputs changed across a stalled edge in segment %0d at valid cycle %0d", segment, position));
        end
        if (fec_valid !== 1'b1) begin
          if (fec_valid !== 1'b0 || fec_soft !== '0 || fec_block_start !== 1'b0) begin
            fail($sformatf("slot without fec_valid is not all zero: valid %b start %b soft %h (segment %0d valid cycle %0d)",
                           fec_valid, fec_block_start, fec_soft, segment, position));
          end
        end

        run_core_ops();

        if (valid && !finished) begin
          if (position == 0 && segment > 0 && $realtime + period_ns / 2.0 - core_release_ns > 10.0) begin
            fail($sformatf("word 0 of segment %0d is captured %0.1f ns after the core reset ends, not in its first cycles",
                           segment, $realtime + period_ns / 2.0 - core_release_ns));
          end
          if (fec_valid === 1'b1) begin
            check_word();
          end
          check_due();
          if (bound_pending && position == bound_index) begin
            real waited;
            bound_pending = 1'b0;
            waited = $realtime + period_ns / 2.0
                     - ((ring_release_ns > core_release_ns) ? ring_release_ns : core_release_ns);
            $display("block captured %0.1f ns after the later reset ends (bound %0.1f ns)", waited, bound_ns);
            if (waited < bound_ns) begin
              fail("bound block starts before the configured bound; the case does not test the bound");
            end
          end
          position++;
          next_word(pending_word);
        end
      end
      previous_valid = valid || !rst_n;
      previous_outputs = {fec_valid, fec_block_start, fec_soft};

      // core reset inside a stall
      if (stall_reset_request) begin
        stall_reset_request = 1'b0;
        stall_reset_active = 1'b1;
        stall_reset_count = 0;
        burst_left = 64;
      end
      if (stall_reset_active) begin
        stall_reset_count++;
        if (stall_reset_count == 12) begin
          rst_n = 1'b0;
        end
        if (stall_reset_count == 12 + reset_cycles) begin
          rst_n = 1'b1;
          core_release_ns = $realtime;
          stall_reset_active = 1'b0;
          stall_reset_done = 1'b1;
        end
      end

      // decoder stall: random bursts with one free cycle between them
      if (burst_left > 0) begin
        fec_stall <= 1'b1;
        burst_left--;
        burst_gap = (burst_left == 0);
      end else if (burst_gap) begin
        fec_stall <= 1'b0;
        burst_gap = 1'b0;
      end else if (forced_burst > 0) begin
        fec_stall <= 1'b1;
        burst_left = forced_burst - 1;
        forced_burst = 0;
        burst_gap = (burst_left == 0);
      end else if (stall_mode == 1 && rst_n && hold_guard == 0 && int'($urandom % 256) < stall_probability) begin
        int length;
        length = ($urandom % 2 == 0) ? 1 + int'($urandom % stall_short) : 1 + int'($urandom % stall_long);
        fec_stall <= 1'b1;
        burst_left = length - 1;
        burst_gap = (burst_left == 0);
      end else begin
        fec_stall <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ring host and ring output checks (ring clock)
  // --------------------------------------------------------------------------

  // Every ring cycle goes through ring_cycle: it compares the output of the
  // current cycle with the byte driven one cycle earlier, then drives the next.
  bit       expect_frame = 1'b0;
  bit       expect_check = 1'b0;
  logic [7:0] expect_data = '0;
  logic [7:0] expect_mask = '0;
  logic [7:0] last_out_data = '0;
  int       expect_op = 0;
  int       expect_byte = 0;
  int       ring_skip = 8;
  bit       negedge_taken = 1'b0;
  int       ring_op_number = 0;
  int       ring_byte = 0;

  task automatic ring_check();
    last_out_data = ring_out_data;
    if (ring_trace && (ring_out_frame || ring_in_frame)) begin
      $display("ring op %0d byte %0d: in %b %h out %b %h expected %b %h", expect_op, expect_byte,
               ring_in_frame, ring_in_data, ring_out_frame, ring_out_data, expect_frame, expect_data);
    end
    if (ring_skip > 0) begin
      ring_skip--;
      return;
    end
    if (ring_out_frame !== expect_frame) begin
      fail($sformatf("ring_out_frame %b, expected %b (ring operation %0d byte %0d)",
                     ring_out_frame, expect_frame, expect_op, expect_byte));
    end
    if (expect_frame && expect_check && ((ring_out_data ^ expect_data) & expect_mask) != 0) begin
      mismatches++;
      $display("%t  ring_out_data %h, expected %h under mask %h (ring operation %0d byte %0d)",
               $realtime, ring_out_data, expect_data, expect_mask, expect_op, expect_byte);
      if (mismatches > allowed_mismatches) begin
        fail("ring data mismatch");
      end
    end
  endtask

  task automatic ring_cycle(input bit frame, input logic [7:0] data, input bit out_frame,
                            input logic [7:0] out_data, input logic [7:0] mask);
    if (negedge_taken) begin
      negedge_taken = 1'b0;
    end else begin
      @(negedge ring_clk);
      ring_check();
    end
    ring_in_frame = frame;
    ring_in_data = frame ? data : 8'h00;
    expect_frame = out_frame;
    expect_data = out_data;
    expect_mask = mask;
    expect_check = 1'b1;
    expect_op = ring_op_number;
    expect_byte = ring_byte;
  endtask

  task automatic ring_idle();
    ring_cycle(1'b0, 8'h00, 1'b0, 8'h00, 8'h00);
  endtask

  task automatic reset_pulse(input int kind, input real extra_ns, input int limit_segment, input int limit_index,
                             input int phase, input real lag_ns = 0.0);
    // assert in the first half of a ring cycle, so the release falls there too
    @(posedge ring_clk);
    case (phase)
      1:       #(0.1 + real'($urandom % 230) / 100.0);
      2:       #(2.5 + real'($urandom % 240) / 100.0);
      default: #(0.1 + real'($urandom % 480) / 100.0);
    endcase
    if (beyond(limit_segment, limit_index)) begin
      fail($sformatf("reset asserted at valid cycle %0d of segment %0d, after the case's window",
                     position, segment));
    end
    if (kind & 1) begin
      rst_n = 1'b0;
    end
    if ((kind & 2) && lag_ns == 0.0) begin
      ring_rst_n = 1'b0;
      ring_skip = 4;
    end
    #(RESET_NS);
    if (kind & 1) begin
      rst_n = 1'b1;
      core_release_ns = $realtime;
    end

    // a lagging ring reset meets the configuration load that follows the core reset
    if ((kind & 2) && lag_ns > 0.0) begin
      #(lag_ns);
      ring_rst_n = 1'b0;
      ring_skip = 4;
      #(RESET_NS);
    end
    if (kind & 2) begin
      #(extra_ns);
      ring_rst_n = 1'b1;
      ring_release_ns = $realtime;
    end
    reset_busy = 1'b0;
  endtask

  task automatic wait_reset();
    forever begin
      @(negedge ring_clk);
      ring_check();
      if (!reset_busy) begin
        negedge_taken = 1'b1;
        return;
      end
      ring_in_frame = 1'b0;
      ring_in_data = 8'h00;
      expect_frame = 1'b0;
    end
  endtask

  task automatic send_frame(inout int pointer, input int flags, input int length, input int gap, input int cut_at);
    bit cut;
    cut = 1'b0;
    for (int position_in_frame = 0; position_in_frame < length; position_in_frame++) begin
      logic [63:0] entry;
      bit forwarded;
      entry = ring_mem[pointer];
      pointer++;
      ring_byte = position_in_frame;
      forwarded = !(flags & 1) && !cut;
      ring_cycle(1'b1, entry[7:0], forwarded, entry[15:8], entry[23:16]);
      if ((flags & 4) && position_in_frame == cut_at) begin
        // the ring reset lands in mid-frame; the rest of the frame is never acted on
        cut = 1'b1;
        reset_busy = 1'b1;
        fork
          reset_pulse(2, 0.0, 255, 1048575, 0);
        join_none
      end
    end
    for (int cycle = 0; cycle < gap; cycle++) begin
      ring_idle();
    end
    if (cut) begin
      while (reset_busy) begin
        ring_idle();
      end
    end
  endtask

  task automatic poll_status(input int tries, input logic [7:0] mask, input logic [7:0] value, input int gap);
    for (int attempt = 0; attempt < tries; attempt++) begin
      logic [7:0] filler;
      filler = 8'($urandom);
      ring_byte = 0;
      ring_cycle(1'b1, 8'h00, 1'b1, 8'h80, 8'hFF);
      ring_byte = 1;
      ring_cycle(1'b1, 8'h01, 1'b1, 8'h01, 8'hFF);
      ring_byte = 2;
      ring_cycle(1'b1, 8'h01, 1'b1, 8'h01, 8'hFF);
      ring_byte = 3;
      ring_cycle(1'b1, filler, 1'b1, 8'h00, 8'h00);
      ring_idle();
      if ((last_out_data & mask) == value) begin
        for (int cycle = 1; cycle < gap; cycle++) begin
          ring_idle();
        end
        return;
      end
      for (int cycle = 1; cycle < gap; cycle++) begin
        ring_idle();
      end
    end
    fail($sformatf("status never showed %h under mask %h (ring operation %0d)", value, mask, ring_op_number));
  endtask

  initial begin
    int pointer;
    pointer = 0;
    wait (started);
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;

    // the node ignores a frame until it has seen ring_in_frame low after its reset
    repeat (6) begin
      ring_idle();
    end
    forever begin
      logic [63:0] header;
      logic [63:0] limit;
      int kind;
      int op_segment;
      int op_index;
      header = ring_mem[pointer];
      limit = ring_mem[pointer + 1];
      kind = int'(header[63:60]);
      op_segment = int'(header[59:52]);
      op_index = int'(header[51:32]);
      if (kind == RING_END) begin
        if (header[31:0] != END_MARK) begin
          fail("ring operation list ends without its end mark");
        end
        forever begin
          ring_idle();
        end
      end
      while (!reached(op_segment, op_index)) begin
        ring_idle();
      end
      pointer += 2;
      case (kind)
        RING_FRAME: begin
          send_frame(pointer, int'(header[31:24]), int'(header[23:16]), int'(header[15:8]), int'(header[7:0]));
        end
        RING_POLL: begin
          poll_status(int'(header[23:16]), header[15:8], header[7:0], int'(limit[7:0]));
        end
        RING_RESET: begin
          int delay;
          delay = int'(header[15:8]);
          for (int cycle = 0; cycle < delay; cycle++) begin
            ring_idle();
          end
          reset_busy = 1'b1;
          if (header[23:16] == 8'd1) begin
            if (beyond(int'(limit[59:52]), int'(limit[51:32]))) begin
              fail("core reset in a stall requested after the case's window");
            end
            stall_reset_done = 1'b0;
            stall_reset_request = 1'b1;
            while (!stall_reset_done) begin
              ring_idle();
            end
            reset_busy = 1'b0;
          end else begin
            fork
              reset_pulse(int'(header[31:24]), real'(limit[15:0]), int'(limit[59:52]), int'(limit[51:32]),
                          int'(header[7:0]), real'(limit[31:16]) / 10.0);
            join_none
            wait_reset();
          end
        end
        RING_IDLE: begin
          for (int cycle = 0; cycle < int'(header[15:0]); cycle++) begin
            ring_idle();
          end
        end
        default: begin
          fail($sformatf("unknown ring operation %h", header));
        end
      endcase
      if (kind != RING_RESET && limit[59:52] != 8'hFF && beyond(int'(limit[59:52]), int'(limit[51:32]))) begin
        fail($sformatf("ring operation %0d finished after its window (segment %0d valid cycle %0d)",
                       ring_op_number, segment, position));
      end
      ring_op_number++;
      ring_done = ring_op_number;
    end
  end

endmodule
