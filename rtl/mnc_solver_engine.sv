// ============================================================================
// mnc_solver_engine.sv
// Level engine: radix-2 divide, square root and multiply
// ============================================================================

module mnc_solver_engine #(
  parameter int LEVEL = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        advance,
  input  logic        test_enable,
  input  logic        schedule_valid,
  input  logic [7:0]  schedule_cycle,
  input  logic [17:0] count,
  input  logic [25:0] sample_sum,
  input  logic [31:0] square_sum,
  input  logic [7:0]  scale,
  // Each engine reads only the levels of its own pairs
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] all_mean,
  input  logic [47:0] all_sigma,
  input  logic [95:0] all_square,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0] mean,
  output logic [23:0] variance,
  output logic [11:0] sigma,
  output logic [23:0] sigma_square,
  output logic [11:0] threshold,
  output logic [7:0]  slope_lo,
  output logic [7:0]  slope_hi,
  output logic [14:0] offsets
);

  // Engine 3 has no threshold of its own and computes the three offsets
  localparam bit OFFSET_ROLE = (LEVEL == 3);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  typedef enum logic [4:0] {
    OP_IDLE,
    OP_LOAD,
    OP_DIVIDE,
    OP_MULTIPLY,
    OP_ROOT,
    OP_ROOT_LAST,
    OP_MEAN,
    OP_P_MAGNITUDE,
    OP_NUMERATOR,
    OP_ROOT_START,
    OP_SQUARE,
    OP_FIRST_PRODUCT,
    OP_SECOND_PRODUCT,
    OP_THRESHOLD_SUM,
    OP_THRESHOLD_MAGNITUDE,
    OP_THRESHOLD_DIVISOR,
    OP_THRESHOLD_STORE,
    OP_GAP,
    OP_SLOPE_LO,
    OP_SLOPE_HI,
    OP_SLOPE_STORE,
    OP_OFFSET_DIFFERENCE,
    OP_OFFSET_MAGNITUDE,
    OP_OFFSET_DIVISOR,
    OP_OFFSET_COMPARE,
    OP_OFFSET_STORE
  } op_t;

  // Level statistics, every engine
  localparam int MEAN_CYCLE        = 14;
  localparam int P_CYCLE           = 15;
  localparam int NUMERATOR_CYCLE   = 28;
  localparam int ROOT_START_CYCLE  = 53;
  localparam int ROOT_LAST_CYCLE   = 65;
  localparam int SQUARE_CYCLE      = 66;

  // Threshold and slopes, engines 0 to 2
  localparam int FIRST_CYCLE       = 67;
  localparam int SECOND_CYCLE      = 80;
  localparam int SUM_CYCLE         = 93;
  localparam int MAGNITUDE_CYCLE   = 94;
  localparam int DIVISOR_CYCLE     = 95;
  localparam int STORE_CYCLE       = 108;
  localparam int GAP_CYCLE         = 109;
  localparam int SLOPE_LO_CYCLE    = 118;
  localparam int SLOPE_HI_CYCLE    = 127;
  localparam int SLOPE_STORE_CYCLE = 136;

  // Offsets, engine 3, one pass of 17 cycles per threshold
  localparam int OFFSET_CYCLE      = 67;
  localparam int OFFSET_PASS       = 17;

  function automatic op_t level_op(input logic [7:0] cycle);
    if (cycle == 8'd1) begin
      return OP_LOAD;
    end
    if (cycle < 8'(MEAN_CYCLE)) begin
      return OP_DIVIDE;
    end
    if (cycle == 8'(MEAN_CYCLE)) begin
      return OP_MEAN;
    end
    if (cycle == 8'(P_CYCLE)) begin
      return OP_P_MAGNITUDE;
    end
    if (cycle < 8'(NUMERATOR_CYCLE)) begin
      return OP_MULTIPLY;
    end
    if (cycle == 8'(NUMERATOR_CYCLE)) begin
      return OP_NUMERATOR;
    end
    if (cycle < 8'(ROOT_START_CYCLE)) begin
      return OP_DIVIDE;
    end
    if (cycle == 8'(ROOT_START_CYCLE)) begin
      return OP_ROOT_START;
    end
    if (cycle < 8'(ROOT_LAST_CYCLE)) begin
      return OP_ROOT;
    end
    if (cycle == 8'(ROOT_LAST_CYCLE)) begin
      return OP_ROOT_LAST;
    end
    if (cycle == 8'(SQUARE_CYCLE)) begin
      return OP_SQUARE;
    end
    return OP_IDLE;
  endfunction

  function automatic op_t threshold_op(input logic [7:0] cycle);
    if (cycle == 8'(FIRST_CYCLE)) begin
      return OP_FIRST_PRODUCT;
    end
    if (cycle < 8'(SECOND_CYCLE)) begin
      return OP_MULTIPLY;
    end
    if (cycle == 8'(SECOND_CYCLE)) begin
      return OP_SECOND_PRODUCT;
    end
    if (cycle < 8'(SUM_CYCLE)) begin
      return OP_MULTIPLY;
    end
    if (cycle == 8'(SUM_CYCLE)) begin
      return OP_THRESHOLD_SUM;
    end
    if (cycle == 8'(MAGNITUDE_CYCLE)) begin
      return OP_THRESHOLD_MAGNITUDE;
    end
    if (cycle == 8'(DIVISOR_CYCLE)) begin
      return OP_THRESHOLD_DIVISOR;
    end
    if (cycle < 8'(STORE_CYCLE)) begin
      return OP_DIVIDE;
    end
    if (cycle == 8'(STORE_CYCLE)) begin
      return OP_THRESHOLD_STORE;
    end
    if (cycle == 8'(GAP_CYCLE)) begin
      return OP_GAP;
    end
    if (cycle < 8'(SLOPE_LO_CYCLE)) begin
      return OP_MULTIPLY;
    end
    if (cycle == 8'(SLOPE_LO_CYCLE)) begin
      return OP_SLOPE_LO;
    end
    if (cycle < 8'(SLOPE_HI_CYCLE)) begin
      return OP_DIVIDE;
    end
    if (cycle == 8'(SLOPE_HI_CYCLE)) begin
      return OP_SLOPE_HI;
    end
    if (cycle < 8'(SLOPE_STORE_CYCLE)) begin
      return OP_DIVIDE;
    end
    if (cycle == 8'(SLOPE_STORE_CYCLE)) begin
      return OP_SLOPE_STORE;
    end
    return OP_IDLE;
  endfunction

  function automatic op_t offset_op(input logic [4:0] step);
    if (step == 5'd0) begin
      return OP_OFFSET_DIFFERENCE;
    end
    if (step == 5'd1) begin
      return OP_OFFSET_MAGNITUDE;
    end
    if (step < 5'd10) begin
      return OP_MULTIPLY;
    end
    if (step == 5'd10) begin
      return OP_OFFSET_DIVISOR;
    end
    if (step == 5'd11) begin
      return OP_OFFSET_COMPARE;
    end
    if (step < 5'd16) begin
      return OP_DIVIDE;
    end
    return OP_OFFSET_STORE;
  endfunction

  // Next operation
  op_t        op_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] pass_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0] pass_cycle;

  always_comb begin
    op_next = OP_IDLE;
    pass_next = 2'd0;
    pass_cycle = 5'(schedule_cycle - 8'(OFFSET_CYCLE));
    if (schedule_cycle >= 8'(OFFSET_CYCLE + 2 * OFFSET_PASS)) begin
      pass_next = 2'd2;
      pass_cycle = 5'(schedule_cycle - 8'(OFFSET_CYCLE + 2 * OFFSET_PASS));
    end else if (schedule_cycle >= 8'(OFFSET_CYCLE + OFFSET_PASS)) begin
      pass_next = 2'd1;
      pass_cycle = 5'(schedule_cycle - 8'(OFFSET_CYCLE + OFFSET_PASS));
    end
    if (!schedule_valid) begin
      op_next = OP_IDLE;
    end else if (schedule_cycle < 8'(FIRST_CYCLE)) begin
      op_next = level_op(schedule_cycle);
    end else if (!OFFSET_ROLE) begin
      op_next = threshold_op(schedule_cycle);
    end else if (schedule_cycle < 8'(OFFSET_CYCLE + 3 * OFFSET_PASS)) begin
      op_next = offset_op(pass_cycle);
    end
  end

  // ==========================================================================
  // Select registers
  // ==========================================================================

  // Each work register has its own one-hot copy of the step select, so that
  // every select flop drives a single multiplexer. The blocks carry keep,
  // because synthesis would otherwise merge the equal copies.
  logic control_clk;

  mnc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  // Register group enables
  logic work_enable;
  logic result_enable;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      work_enable   <= 1'b0;
      result_enable <= 1'b0;
    end else begin
      work_enable   <= (op_next != OP_IDLE);
      result_enable <= op_next inside {OP_MEAN, OP_ROOT_START, OP_ROOT, OP_ROOT_LAST, OP_SQUARE,
                                       OP_THRESHOLD_STORE, OP_SLOPE_HI, OP_SLOPE_STORE, OP_OFFSET_STORE};
    end
  end

  // Remainder
  logic remainder_kept;
  logic remainder_load;
  logic remainder_divide;
  logic remainder_root;
  logic remainder_multiply;
  logic remainder_numerator;
  logic remainder_scaled;
  logic remainder_magnitude;
  logic remainder_slope_hi;

  (* keep *)
  always_ff @(posedge control_clk) begin
    if (reset) begin
      remainder_kept      <= 1'b0;
      remainder_load      <= 1'b0;
      remainder_divide    <= 1'b0;
      remainder_root      <= 1'b0;
      remainder_multiply  <= 1'b0;
      remainder_numerator <= 1'b0;
      remainder_scaled    <= 1'b0;
    end else begin
      remainder_kept      <= op_next inside {OP_MEAN, OP_SQUARE, OP_THRESHOLD_SUM, OP_THRESHOLD_DIVISOR,
                                             OP_THRESHOLD_STORE, OP_SLOPE_STORE, OP_OFFSET_DIFFERENCE,
                                             OP_OFFSET_COMPARE, OP_OFFSET_STORE};
      remainder_load      <= (op_next == OP_LOAD);
      remainder_divide    <= (op_next == OP_DIVIDE);
      remainder_root      <= op_next inside {OP_ROOT, OP_ROOT_LAST};
      remainder_multiply  <= (op_next == OP_MULTIPLY);
      remainder_numerator <= (op_next == OP_NUMERATOR);
      remainder_scaled    <= op_next inside {OP_SLOPE_LO, OP_OFFSET_DIVISOR};
    end
  end

  // Shifter
  logic shifter_kept;
  logic shifter_load;
  logic shifter_divide;
  logic shifter_root;
  logic shifter_multiply;
  logic shifter_numerator;
  logic shifter_scale;
  logic shifter_scaled;
  logic shifter_first;
  logic shifter_second;
  logic shifter_magnitude;
  logic shifter_slope_hi;

  (* keep *)
  always_ff @(posedge control_clk) begin
    if (reset) begin
      shifter_kept      <= 1'b0;
      shifter_load      <= 1'b0;
      shifter_divide    <= 1'b0;
      shifter_root      <= 1'b0;
      shifter_multiply  <= 1'b0;
      shifter_numerator <= 1'b0;
      shifter_scale     <= 1'b0;
      shifter_scaled    <= 1'b0;
    end else begin
      shifter_kept      <= op_next inside {OP_MEAN, OP_P_MAGNITUDE, OP_ROOT_START, OP_SQUARE,
                                           OP_THRESHOLD_SUM, OP_THRESHOLD_DIVISOR, OP_THRESHOLD_STORE,
                                           OP_SLOPE_STORE, OP_OFFSET_DIFFERENCE, OP_OFFSET_COMPARE,
                                           OP_OFFSET_STORE};
      shifter_load      <= (op_next == OP_LOAD);
      shifter_divide    <= (op_next == OP_DIVIDE);
      shifter_root      <= op_next inside {OP_ROOT, OP_ROOT_LAST};
      shifter_multiply  <= (op_next == OP_MULTIPLY);
      shifter_numerator <= (op_next == OP_NUMERATOR);
      shifter_scale     <= op_next inside {OP_GAP, OP_OFFSET_MAGNITUDE};
      shifter_scaled    <= op_next inside {OP_SLOPE_LO, OP_OFFSET_DIVISOR};
    end
  end

  // Divisor
  logic divisor_kept;
  logic divisor_count;
  logic divisor_p_magnitude;
  logic divisor_first;
  logic divisor_second;
  logic divisor_threshold;
  logic divisor_gap;
  logic divisor_slope_lo;
  logic divisor_slope_hi;
  logic divisor_magnitude;
  logic divisor_offset;

  (* keep *)
  always_ff @(posedge control_clk) begin
    if (reset) begin
      divisor_kept        <= 1'b0;
      divisor_count       <= 1'b0;
      divisor_p_magnitude <= 1'b0;
    end else begin
      divisor_kept        <= op_next inside {OP_DIVIDE, OP_MULTIPLY, OP_ROOT, OP_ROOT_LAST, OP_MEAN,
                                             OP_ROOT_START, OP_SQUARE, OP_THRESHOLD_SUM,
                                             OP_THRESHOLD_MAGNITUDE, OP_THRESHOLD_STORE, OP_SLOPE_STORE,
                                             OP_OFFSET_DIFFERENCE, OP_OFFSET_COMPARE, OP_OFFSET_STORE};
      divisor_count       <= op_next inside {OP_LOAD, OP_NUMERATOR};
      divisor_p_magnitude <= (op_next == OP_P_MAGNITUDE);
    end
  end

  // Hold, sign and saturation flags
  logic hold_kept;
  logic hold_load;
  logic hold_sum;
  logic hold_second;
  logic hold_slope_lo;
  logic hold_difference;
  logic negative_kept;
  logic negative_magnitude;
  logic overflow_kept;
  logic overflow_compare;

  (* keep *)
  always_ff @(posedge control_clk) begin
    if (reset) begin
      hold_kept          <= 1'b0;
      hold_load          <= 1'b0;
      negative_kept      <= 1'b0;
      negative_magnitude <= 1'b0;
      overflow_kept      <= 1'b0;
      overflow_compare   <= 1'b0;
    end else begin
      hold_kept          <= !(op_next inside {OP_IDLE, OP_LOAD, OP_SECOND_PRODUCT, OP_THRESHOLD_SUM,
                                              OP_SLOPE_LO, OP_OFFSET_DIFFERENCE});
      hold_load          <= (op_next == OP_LOAD);
      negative_kept      <= !(op_next inside {OP_IDLE, OP_LOAD, OP_THRESHOLD_MAGNITUDE, OP_OFFSET_MAGNITUDE});
      negative_magnitude <= op_next inside {OP_THRESHOLD_MAGNITUDE, OP_OFFSET_MAGNITUDE};
      overflow_kept      <= !(op_next inside {OP_IDLE, OP_SLOPE_LO, OP_SLOPE_HI, OP_OFFSET_COMPARE});
      overflow_compare   <= op_next inside {OP_SLOPE_LO, OP_SLOPE_HI, OP_OFFSET_COMPARE};
    end
  end

  // Setup adder operands
  logic setup_x_p_magnitude;
  logic setup_x_square;
  logic setup_x_sigma;
  logic setup_x_sum;
  logic setup_x_gap;
  logic setup_x_slope_lo;
  logic setup_x_slope_hi;
  logic setup_x_compare;
  logic setup_y_load;
  logic setup_y_mean;
  logic setup_y_p_magnitude;
  logic setup_y_square;
  logic setup_y_magnitude;
  logic setup_y_sigma;
  logic setup_y_sum;
  logic setup_y_gap;
  logic setup_y_slope_lo;
  logic setup_y_slope_hi;
  logic setup_y_difference;
  logic setup_y_compare;
  logic setup_y_offset;

  (* keep *)
  always_ff @(posedge control_clk) begin
    if (reset) begin
      setup_x_p_magnitude <= 1'b0;
      setup_x_square      <= 1'b0;
      setup_x_sigma       <= 1'b0;
    end else begin
      setup_x_p_magnitude <= (op_next == OP_P_MAGNITUDE);
      setup_x_square      <= (op_next == OP_SQUARE);
      setup_x_sigma       <= op_next inside {OP_THRESHOLD_DIVISOR, OP_OFFSET_DIVISOR, OP_OFFSET_DIFFERENCE};
    end
  end

  (* keep *)
  always_ff @(posedge control_clk) begin
    if (reset) begin
      setup_y_load        <= 1'b0;
      setup_y_mean        <= 1'b0;
      setup_y_p_magnitude <= 1'b0;
      setup_y_square      <= 1'b0;
      setup_y_magnitude   <= 1'b0;
      setup_y_sigma       <= 1'b0;
    end else begin
      setup_y_load        <= (op_next == OP_LOAD);
      setup_y_mean        <= op_next inside {OP_MEAN, OP_THRESHOLD_STORE};
      setup_y_p_magnitude <= (op_next == OP_P_MAGNITUDE);
      setup_y_square      <= (op_next == OP_SQUARE);
      setup_y_magnitude   <= op_next inside {OP_THRESHOLD_MAGNITUDE, OP_OFFSET_MAGNITUDE};
      setup_y_sigma       <= op_next inside {OP_THRESHOLD_DIVISOR, OP_OFFSET_DIVISOR};
    end
  end

  // Results
  logic result_mean;
  logic result_root_start;
  logic result_root;
  logic result_root_last;
  logic result_square;
  /* verilator lint_off UNUSEDSIGNAL */
  logic result_threshold;
  logic result_slope_lo;
  logic result_slope_hi;
  logic result_offset;
  /* verilator lint_on UNUSEDSIGNAL */

  (* keep *)
  always_ff @(posedge control_clk) begin
    if (reset) begin
      result_mean       <= 1'b0;
      result_root_start <= 1'b0;
      result_root       <= 1'b0;
      result_root_last  <= 1'b0;
      result_square     <= 1'b0;
    end else begin
      result_mean       <= (op_next == OP_MEAN);
      result_root_start <= (op_next == OP_ROOT_START);
      result_root       <= (op_next == OP_ROOT);
      result_root_last  <= (op_next == OP_ROOT_LAST);
      result_square     <= (op_next == OP_SQUARE);
    end
  end

  // Selects of one role only
  // The other role ties its selects low instead of keeping flops that never
  // change.
  if (OFFSET_ROLE) begin : g_offset_select
    (* keep *)
    always_ff @(posedge control_clk) begin
      if (reset) begin
        divisor_magnitude <= 1'b0;
        divisor_offset    <= 1'b0;
      end else begin
        divisor_magnitude <= (op_next == OP_OFFSET_MAGNITUDE);
        divisor_offset    <= (op_next == OP_OFFSET_DIVISOR);
      end
    end

    (* keep *)
    always_ff @(posedge control_clk) begin
      if (reset) begin
        hold_difference <= 1'b0;
      end else begin
        hold_difference <= (op_next == OP_OFFSET_DIFFERENCE);
      end
    end

    (* keep *)
    always_ff @(posedge control_clk) begin
      if (reset) begin
        setup_x_compare <= 1'b0;
      end else begin
        setup_x_compare <= (op_next == OP_OFFSET_COMPARE);
      end
    end

    (* keep *)
    always_ff @(posedge control_clk) begin
      if (reset) begin
        setup_y_difference <= 1'b0;
        setup_y_compare    <= 1'b0;
        setup_y_offset     <= 1'b0;
      end else begin
        setup_y_difference <= (op_next == OP_OFFSET_DIFFERENCE);
        setup_y_compare    <= (op_next == OP_OFFSET_COMPARE);
        setup_y_offset     <= (op_next == OP_OFFSET_STORE);
      end
    end

    (* keep *)
    always_ff @(posedge control_clk) begin
      if (reset) begin
        result_offset <= 1'b0;
      end else begin
        result_offset <= (op_next == OP_OFFSET_STORE);
      end
    end

    assign remainder_magnitude = 1'b0;
    assign remainder_slope_hi  = 1'b0;
    assign shifter_first       = 1'b0;
    assign shifter_second      = 1'b0;
    assign shifter_magnitude   = 1'b0;
    assign shifter_slope_hi    = 1'b0;
    assign divisor_first       = 1'b0;
    assign divisor_second      = 1'b0;
    assign divisor_threshold   = 1'b0;
    assign divisor_gap         = 1'b0;
    assign divisor_slope_lo    = 1'b0;
    assign divisor_slope_hi    = 1'b0;
    assign hold_sum            = 1'b0;
    assign hold_second         = 1'b0;
    assign hold_slope_lo       = 1'b0;
    assign setup_x_sum         = 1'b0;
    assign setup_x_gap         = 1'b0;
    assign setup_x_slope_lo    = 1'b0;
    assign setup_x_slope_hi    = 1'b0;
    assign setup_y_sum         = 1'b0;
    assign setup_y_gap         = 1'b0;
    assign setup_y_slope_lo    = 1'b0;
    assign setup_y_slope_hi    = 1'b0;
    assign result_threshold    = 1'b0;
    assign result_slope_lo     = 1'b0;
    assign result_slope_hi     = 1'b0;
  end else begin : g_threshold_select
    (* keep *)
    always_ff @(posedge control_clk) begin
      if (reset) begin
        remainder_magnitude <= 1'b0;
        remainder_slope_hi  <= 1'b0;
      end else begin
        remainder_magnitude <= (op_next == OP_THRESHOLD_MAGNITUDE);
        remainder_slope_hi  <= (op_next == OP_SLOPE_HI);
      end
    end

    (* keep *)
    always_ff @(posedge control_clk) begin
      if (reset) begin
        shifter_first     <= 1'b0;
        shifter_second    <= 1'b0;
        shifter_magnitude <= 1'b0;
        shifter_slope_hi  <= 1'b0;
      end else begin
        shifter_first     <= (op_next == OP_FIRST_PRODUCT);
        shifter_second    <= (op_next == OP_SECOND_PRODUCT);
        shifter_magnitude <= (op_next == OP_THRESHOLD_MAGNITUDE);
        shifter_slope_hi  <= (op_next == OP_SLOPE_HI);
      end
    end

    (* keep *)
    always_ff @(posedge control_clk) begin
      if (reset) begin
        divisor_first     <= 1'b0;
        divisor_second    <= 1'b0;
        divisor_threshold <= 1'b0;
        divisor_gap       <= 1'b0;
        divisor_slope_lo  <= 1'b0;
        divisor_slope_hi  <= 1'b0;
      end else begin
        divisor_first     <= (op_next == OP_FIRST_PRODUCT);
        divisor_second    <= (op_next == OP_SECOND_PRODUCT);
        divisor_threshold <= (op_next == OP_THRESHOLD_DIVISOR);
        divisor_gap       <= (op_next == OP_GAP);
        divisor_slope_lo  <= (op_next == OP_SLOPE_LO);
        divisor_slope_hi  <= (op_next == OP_SLOPE_HI);
      end
    end

    (* keep *)
    always_ff @(posedge control_clk) begin
      if (reset) begin
        hold_sum      <= 1'b0;
        hold_second   <= 1'b0;
        hold_slope_lo <= 1'b0;
      end else begin
        hold_sum      <= (op_next == OP_THRESHOLD_SUM);
        hold_second   <= (op_next == OP_SECOND_PRODUCT);
        hold_slope_lo <= (op_next == OP_SLOPE_LO);
      end
    end

    (* keep *)
    always_ff @(posedge control_clk) begin
      if (reset) begin
        setup_x_sum      <= 1'b0;
        setup_x_gap      <= 1'b0;
        setup_x_slope_lo <= 1'b0;
        setup_x_slope_hi <= 1'b0;
      end else begin
        setup_x_sum      <= (op_next == OP_THRESHOLD_SUM);
        setup_x_gap      <= (op_next == OP_GAP);
        setup_x_slope_lo <= (op_next == OP_SLOPE_LO);
        setup_x_slope_hi <= (op_next == OP_SLOPE_HI);
      end
    end

    (* keep *)
    always_ff @(posedge control_clk) begin
      if (reset) begin
        setup_y_sum      <= 1'b0;
        setup_y_gap      <= 1'b0;
        setup_y_slope_lo <= 1'b0;
        setup_y_slope_hi <= 1'b0;
      end else begin
        setup_y_sum      <= (op_next == OP_THRESHOLD_SUM);
        setup_y_gap      <= (op_next == OP_GAP);
        setup_y_slope_lo <= (op_next == OP_SLOPE_LO);
        setup_y_slope_hi <= (op_next == OP_SLOPE_HI);
      end
    end

    (* keep *)
    always_ff @(posedge control_clk) begin
      if (reset) begin
        result_threshold <= 1'b0;
        result_slope_lo  <= 1'b0;
        result_slope_hi  <= 1'b0;
      end else begin
        result_threshold <= (op_next == OP_THRESHOLD_STORE);
        result_slope_lo  <= (op_next == OP_SLOPE_HI);
        result_slope_hi  <= (op_next == OP_SLOPE_STORE);
      end
    end

    assign divisor_magnitude  = 1'b0;
    assign divisor_offset     = 1'b0;
    assign hold_difference    = 1'b0;
    assign setup_x_compare    = 1'b0;
    assign setup_y_difference = 1'b0;
    assign setup_y_compare    = 1'b0;
    assign setup_y_offset     = 1'b0;
    assign result_offset      = 1'b0;
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  // Neighbour levels
  // Engines 0 to 2 pair their own level with the one above. Engine 3 walks
  // the three pairs, one per offset pass, and uses only the sigmas.
  logic signed [11:0] mean_lo;
  logic signed [11:0] mean_hi;
  logic [11:0]        sigma_lo;
  logic [11:0]        sigma_hi;
  logic [23:0]        square_lo;
  logic [23:0]        square_hi;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]         store_pass;
  /* verilator lint_on UNUSEDSIGNAL */

  if (OFFSET_ROLE) begin : g_pass
    logic [2:0] pass_select_next;
    logic [2:0] lo_pass;
    logic [2:0] hi_pass;

    assign pass_select_next = 3'd1 << pass_next;

    // One copy of the pass per user, for the same reason as the operation
    (* keep *)
    always_ff @(posedge control_clk) begin
      if (reset) begin
        lo_pass <= 3'd0;
      end else begin
        lo_pass <= pass_select_next;
      end
    end

    (* keep *)
    always_ff @(posedge control_clk) begin
      if (reset) begin
        hi_pass <= 3'd0;
      end else begin
        hi_pass <= pass_select_next;
      end
    end

    (* keep *)
    always_ff @(posedge control_clk) begin
      if (reset) begin
        store_pass <= 3'd0;
      end else begin
        store_pass <= pass_select_next;
      end
    end

    assign sigma_lo = ({12{lo_pass[0]}} & all_sigma[11:0])
                    | ({12{lo_pass[1]}} & all_sigma[23:12])
                    | ({12{lo_pass[2]}} & all_sigma[35:24]);
    assign sigma_hi = ({12{hi_pass[0]}} & all_sigma[23:12])
                    | ({12{hi_pass[1]}} & all_sigma[35:24])
                    | ({12{hi_pass[2]}} & all_sigma[47:36]);
    assign mean_lo   = 12'd0;
    assign mean_hi   = 12'd0;
    assign square_lo = 24'd0;
    assign square_hi = 24'd0;
  end else begin : g_pair
    assign mean_lo    = all_mean[12*LEVEL +: 12];
    assign mean_hi    = all_mean[12*(LEVEL+1) +: 12];
    assign sigma_lo   = all_sigma[12*LEVEL +: 12];
    assign sigma_hi   = all_sigma[12*(LEVEL+1) +: 12];
    assign square_lo  = all_square[24*LEVEL +: 24];
    assign square_hi  = all_square[24*(LEVEL+1) +: 24];
    assign store_pass = 3'd0;
  end

  // Work registers
  logic [31:0] remainder;
  logic [23:0] shifter;
  logic [31:0] divisor;
  logic [25:0] hold;
  logic        negative;
  logic        overflow;

  // Product words left by the multiply steps
  logic [41:0] long_product;
  logic [23:0] short_product;
  logic [19:0] scaled_product;

  assign long_product   = {remainder[29:0], shifter[23:12]};
  assign short_product  = {remainder[11:0], shifter[23:12]};
  assign scaled_product = {remainder[11:0], shifter[23:16]};

  // ==========================================================================
  // Step adders
  // ==========================================================================

  // Each step kind has its own adder, so that no operand select sits in
  // front of the carry chain. A divide or root step keeps both the shifted
  // and the reduced remainder and picks one with the borrow.
  logic [24:0] divide_x;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0] divide_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        divide_borrow;
  logic [14:0] root_x;
  logic [15:0] root_difference;
  logic        root_borrow;
  logic [32:0] multiply_sum;
  logic [31:0] multiply_remainder;
  logic        multiply_low;

  assign divide_x          = {remainder[23:0], shifter[23]};
  assign divide_difference = {1'b0, divide_x} - {2'b00, divisor[23:0]};
  assign divide_borrow     = divide_difference[25];

  assign root_x          = {remainder[12:0], shifter[23:22]};
  assign root_difference = {1'b0, root_x} - {2'b00, sigma, 2'b01};
  assign root_borrow     = root_difference[15];

  // The multiplier bit is a register, so it picks the sum or the shifted
  // remainder after the adder instead of gating its operand.
  assign multiply_sum       = {remainder[31], remainder} + {divisor[31], divisor};
  assign multiply_remainder = shifter[0] ? multiply_sum[32:1] : {remainder[31], remainder[31:1]};
  assign multiply_low       = shifter[0] ? multiply_sum[0] : remainder[0];

  // ==========================================================================
  // Setup adder
  // ==========================================================================

  logic [32:0] setup_x;
  logic [32:0] setup_y;
  logic        setup_carry;
  logic [32:0] setup_sum;
  logic        setup_unused;
  logic        setup_negative;

  // Operand x
  always_comb begin
    setup_x = ({33{setup_x_p_magnitude}} & {3'd0, hold, 4'd0})
            | ({33{setup_x_square}} & {9'd0, variance})
            | ({33{setup_x_sum}} & {{7{hold[25]}}, hold})
            | ({33{setup_x_sigma}} & {21'd0, sigma_lo})
            | ({33{setup_x_gap}} & {{21{mean_hi[11]}}, mean_hi})
            | ({33{setup_x_slope_lo}} & {17'd0, scaled_product[19:4]})
            | ({33{setup_x_slope_hi}} & {11'd0, hold[25:4]})
            | ({33{setup_x_compare}} & {1'b0, remainder});
  end

  // Operand y and carry
  always_comb begin
    setup_y = ({33{setup_y_load}} & ({{7{sample_sum[25]}}, sample_sum} ^ {33{sample_sum[25]}}))
            | ({33{setup_y_mean}} & ({21'd0, shifter[11:0]} ^ {33{negative}}))
            | ({33{setup_y_p_magnitude}} & {1'b0, remainder})
            | ({33{setup_y_square}} & ~{1'b0, remainder})
            | ({33{setup_y_sum}} & {{9{short_product[23]}}, short_product})
            | ({33{setup_y_magnitude}} & ({{7{hold[25]}}, hold} ^ {33{hold[25]}}))
            | ({33{setup_y_sigma}} & {21'd0, sigma_hi})
            | ({33{setup_y_gap}} & ~{{21{mean_lo[11]}}, mean_lo})
            | ({33{setup_y_slope_lo}} & ~{9'd0, square_lo})
            | ({33{setup_y_slope_hi}} & ~{9'd0, square_hi})
            | ({33{setup_y_difference}} & ~{21'd0, sigma_hi})
            | ({33{setup_y_compare}} & ~{1'b0, divisor})
            | ({33{setup_y_offset}} & ({29'd0, shifter[3:0]} ^ {33{negative}}));
    setup_carry = (setup_y_load & sample_sum[25])
                | ((setup_y_mean | setup_y_offset) & negative)
                | (setup_y_magnitude & hold[25])
                | setup_y_square
                | setup_y_gap
                | setup_y_slope_lo
                | setup_y_slope_hi
                | setup_y_difference
                | setup_y_compare;
  end

  assign {setup_sum, setup_unused} = {setup_x, 1'b1} + {setup_y, setup_carry};
  assign setup_negative = setup_sum[32];

  // Numerator
  // The only setup step wider than 33 bits has its own subtractor.
  logic [41:0] numerator;

  assign numerator = {2'd0, square_sum, 8'd0} - long_product;

  // ==========================================================================
  // Work registers
  // ==========================================================================

  logic [31:0] remainder_next;
  logic [23:0] shifter_next;
  logic [31:0] divisor_next;
  logic [25:0] hold_next;
  logic        negative_next;
  logic        overflow_next;

  // Remainder
  always_comb begin
    remainder_next = ({32{remainder_kept}} & remainder)
                   | ({32{remainder_load}} & {14'd0, setup_sum[25:8]})
                   | ({32{remainder_divide & divide_borrow}} & {8'd0, divide_x[23:0]})
                   | ({32{remainder_divide & ~divide_borrow}} & {8'd0, divide_difference[23:0]})
                   | ({32{remainder_root & root_borrow}} & {17'd0, root_x})
                   | ({32{remainder_root & ~root_borrow}} & {17'd0, root_difference[14:0]})
                   | ({32{remainder_multiply}} & multiply_remainder)
                   | ({32{remainder_numerator}} & {14'd0, numerator[41:24]})
                   | ({32{remainder_magnitude}} & {19'd0, setup_sum[24:12]})
                   | ({32{remainder_scaled}} & {16'd0, scaled_product[19:4]})
                   | ({32{remainder_slope_hi}} & {10'd0, hold[25:4]});
  end

  // Shifter
  always_comb begin
    shifter_next = ({24{shifter_kept}} & shifter)
                 | ({24{shifter_load}} & {setup_sum[7:0], 16'd0})
                 | ({24{shifter_divide}} & {shifter[22:0], ~divide_borrow})
                 | ({24{shifter_root}} & {shifter[21:0], 2'b00})
                 | ({24{shifter_multiply}} & {multiply_low, shifter[23:1]})
                 | ({24{shifter_numerator}} & numerator[23:0])
                 | ({24{shifter_first}} & {12'd0, sigma_hi})
                 | ({24{shifter_second}} & {12'd0, sigma_lo})
                 | ({24{shifter_magnitude}} & {setup_sum[11:0], 12'd0})
                 | ({24{shifter_scale}} & {16'd0, scale})
                 | ({24{shifter_scaled}} & {scaled_product[3:0], 20'd0})
                 | ({24{shifter_slope_hi}} & {hold[3:0], 20'd0});
  end

  // Divisor
  always_comb begin
    divisor_next = ({32{divisor_kept}} & divisor)
                 | ({32{divisor_count}} & {14'd0, count})
                 | ({32{divisor_p_magnitude}} & setup_sum[31:0])
                 | ({32{divisor_first}} & {{20{mean_lo[11]}}, mean_lo})
                 | ({32{divisor_second}} & {{20{mean_hi[11]}}, mean_hi})
                 | ({32{divisor_threshold}} & {19'd0, setup_sum[12:0]})
                 | ({32{divisor_gap & ~setup_negative}} & {20'd0, setup_sum[11:0]})
                 | ({32{divisor_slope_lo}} & {8'd0, square_lo})
                 | ({32{divisor_slope_hi}} & {8'd0, square_hi})
                 | ({32{divisor_magnitude}} & {20'd0, setup_sum[11:0]})
                 | ({32{divisor_offset}} & {16'd0, setup_sum[12:0], 3'd0});
  end

  // Hold, sign and saturation flags
  always_comb begin
    hold_next = ({26{hold_kept}} & hold)
              | ({26{hold_load | hold_sum}} & setup_sum[25:0])
              | ({26{hold_second}} & {{2{short_product[23]}}, short_product})
              | ({26{hold_slope_lo}} & {6'd0, scaled_product})
              | ({26{hold_difference}} & {{13{setup_sum[12]}}, setup_sum[12:0]});
    negative_next = (negative_kept & negative)
                  | (hold_load & sample_sum[25])
                  | (negative_magnitude & hold[25]);
    overflow_next = (overflow_kept & overflow)
                  | (overflow_compare & ~setup_negative);
  end

  logic work_clk;

  mnc_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (work_enable & advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk) begin
    remainder <= remainder_next;
    shifter   <= shifter_next;
    divisor   <= divisor_next;
    hold      <= hold_next;
    negative  <= negative_next;
    overflow  <= overflow_next;
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  logic result_clk;

  mnc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable & advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  // Level statistics
  // The root remainder gives Sg squared directly (V = Sg*Sg + remainder), and
  // a zero variance is the only case in which the sigma floor applies.
  always_ff @(posedge result_clk) begin
    if (result_mean) begin
      mean <= setup_sum[11:0];
    end
    if (result_root_start) begin
      variance <= shifter;
      sigma    <= 12'd0;
    end
    if (result_root) begin
      sigma <= {sigma[10:0], ~root_borrow};
    end
    if (result_root_last) begin
      sigma <= {sigma[10:0], ~root_borrow | (sigma[10:0] == 11'd0)};
    end
    if (result_square) begin
      sigma_square <= setup_sum[23:0] | {23'd0, variance == 24'd0};
    end
  end

  // Threshold, slopes or offsets
  if (OFFSET_ROLE) begin : g_offsets
    logic [4:0] offset_value;

    always_comb begin
      if (overflow) begin
        offset_value = negative ? 5'b10000 : 5'b01111;
      end else begin
        offset_value = setup_sum[4:0];
      end
    end

    always_ff @(posedge result_clk) begin
      if (result_offset & store_pass[0]) begin
        offsets[4:0] <= offset_value;
      end
      if (result_offset & store_pass[1]) begin
        offsets[9:5] <= offset_value;
      end
      if (result_offset & store_pass[2]) begin
        offsets[14:10] <= offset_value;
      end
    end

    assign threshold = 12'd0;
    assign slope_lo  = 8'd0;
    assign slope_hi  = 8'd0;
  end else begin : g_threshold
    always_ff @(posedge result_clk) begin
      if (result_threshold) begin
        threshold <= setup_sum[11:0];
      end
      if (result_slope_lo) begin
        slope_lo <= overflow ? 8'hFF : shifter[7:0];
      end
      if (result_slope_hi) begin
        slope_hi <= overflow ? 8'hFF : shifter[7:0];
      end
    end

    assign offsets = 15'd0;
  end

endmodule
