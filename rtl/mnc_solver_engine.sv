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
  input  logic [47:0] all_mean,
  input  logic [47:0] all_sigma,
  input  logic [95:0] all_square,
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
  logic [1:0] pass_next;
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

  // Operation register
  // The step kinds are kept decoded in their own flops, because they select
  // the step adder operands of every cycle.
  logic       control_clk;
  op_t        op;
  logic [1:0] pass;
  logic       step_divide;
  logic       step_root;

  mnc_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (advance),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      op          <= OP_IDLE;
      pass        <= 2'd0;
      step_divide <= 1'b0;
      step_root   <= 1'b0;
    end else begin
      op          <= op_next;
      pass        <= pass_next;
      step_divide <= (op_next == OP_DIVIDE);
      step_root   <= (op_next == OP_ROOT) | (op_next == OP_ROOT_LAST);
    end
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  // Neighbour levels
  // Engines 0 to 2 pair their own level with the one above. Engine 3 walks
  // the three pairs, one per offset pass.
  logic [1:0]         lo_index;
  logic [1:0]         hi_index;
  logic signed [11:0] mean_lo;
  logic signed [11:0] mean_hi;
  logic [11:0]        sigma_lo;
  logic [11:0]        sigma_hi;
  logic [23:0]        square_lo;
  logic [23:0]        square_hi;

  assign lo_index  = OFFSET_ROLE ? pass : 2'(LEVEL);
  assign hi_index  = lo_index + 2'd1;
  assign mean_lo   = all_mean[12*lo_index +: 12];
  assign mean_hi   = all_mean[12*hi_index +: 12];
  assign sigma_lo  = all_sigma[12*lo_index +: 12];
  assign sigma_hi  = all_sigma[12*hi_index +: 12];
  assign square_lo = all_square[24*lo_index +: 24];
  assign square_hi = all_square[24*hi_index +: 24];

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
  // Step adder
  // ==========================================================================

  // Divide and root add the inverted divisor with a carry in, so one adder
  // serves all three step kinds. The carry enters as an extra low bit.
  logic [32:0] step_x;
  logic [32:0] step_y;
  logic        step_carry;
  logic [32:0] step_sum;
  logic        step_unused;
  logic        step_borrow;

  always_comb begin
    if (step_root) begin
      step_x     = {18'd0, remainder[12:0], shifter[23:22]};
      step_y     = ~{19'd0, sigma, 2'b01};
      step_carry = 1'b1;
    end else if (step_divide) begin
      step_x     = {8'd0, remainder[23:0], shifter[23]};
      step_y     = ~{9'd0, divisor[23:0]};
      step_carry = 1'b1;
    end else begin
      step_x     = {remainder[31], remainder};
      step_y     = shifter[0] ? {divisor[31], divisor} : 33'd0;
      step_carry = 1'b0;
    end
  end

  assign {step_sum, step_unused} = {step_x, 1'b1} + {step_y, step_carry};
  assign step_borrow = step_sum[32];

  // ==========================================================================
  // Setup adder
  // ==========================================================================

  logic [42:0] setup_x;
  logic [42:0] setup_y;
  logic        setup_carry;
  logic [42:0] setup_sum;
  logic        setup_unused;
  logic        setup_negative;

  always_comb begin
    setup_x     = 43'd0;
    setup_y     = 43'd0;
    setup_carry = 1'b0;
    case (op)
      OP_LOAD: begin
        setup_y     = {{17{sample_sum[25]}}, sample_sum} ^ {43{sample_sum[25]}};
        setup_carry = sample_sum[25];
      end
      OP_MEAN: begin
        setup_y     = {31'd0, shifter[11:0]} ^ {43{negative}};
        setup_carry = negative;
      end
      OP_P_MAGNITUDE: begin
        setup_x = {13'd0, hold, 4'd0};
        setup_y = {11'd0, remainder};
      end
      OP_NUMERATOR: begin
        setup_x     = {3'd0, square_sum, 8'd0};
        setup_y     = ~{1'b0, long_product};
        setup_carry = 1'b1;
      end
      OP_SQUARE: begin
        setup_x     = {19'd0, variance};
        setup_y     = ~{11'd0, remainder};
        setup_carry = 1'b1;
      end
      OP_THRESHOLD_SUM: begin
        setup_x = {{17{hold[25]}}, hold};
        setup_y = {{19{short_product[23]}}, short_product};
      end
      OP_THRESHOLD_MAGNITUDE, OP_OFFSET_MAGNITUDE: begin
        setup_y     = {{17{hold[25]}}, hold} ^ {43{hold[25]}};
        setup_carry = hold[25];
      end
      OP_THRESHOLD_DIVISOR, OP_OFFSET_DIVISOR: begin
        setup_x = {31'd0, sigma_lo};
        setup_y = {31'd0, sigma_hi};
      end
      OP_THRESHOLD_STORE: begin
        setup_y     = {31'd0, shifter[11:0]} ^ {43{negative}};
        setup_carry = negative;
      end
      OP_GAP: begin
        setup_x     = {{31{mean_hi[11]}}, mean_hi};
        setup_y     = ~{{31{mean_lo[11]}}, mean_lo};
        setup_carry = 1'b1;
      end
      OP_SLOPE_LO: begin
        setup_x     = {27'd0, scaled_product[19:4]};
        setup_y     = ~{19'd0, square_lo};
        setup_carry = 1'b1;
      end
      OP_SLOPE_HI: begin
        setup_x     = {21'd0, hold[25:4]};
        setup_y     = ~{19'd0, square_hi};
        setup_carry = 1'b1;
      end
      OP_OFFSET_DIFFERENCE: begin
        setup_x     = {31'd0, sigma_lo};
        setup_y     = ~{31'd0, sigma_hi};
        setup_carry = 1'b1;
      end
      OP_OFFSET_COMPARE: begin
        setup_x     = {11'd0, remainder};
        setup_y     = ~{11'd0, divisor};
        setup_carry = 1'b1;
      end
      OP_OFFSET_STORE: begin
        setup_y     = {39'd0, shifter[3:0]} ^ {43{negative}};
        setup_carry = negative;
      end
      default: begin
        setup_x     = 43'd0;
        setup_y     = 43'd0;
        setup_carry = 1'b0;
      end
    endcase
  end

  assign {setup_sum, setup_unused} = {setup_x, 1'b1} + {setup_y, setup_carry};
  assign setup_negative = setup_sum[42];

  // ==========================================================================
  // Work registers
  // ==========================================================================

  logic [31:0] remainder_next;
  logic [23:0] shifter_next;
  logic [31:0] divisor_next;
  logic [25:0] hold_next;
  logic        negative_next;
  logic        overflow_next;

  always_comb begin
    remainder_next = remainder;
    shifter_next   = shifter;
    divisor_next   = divisor;
    hold_next      = hold;
    negative_next  = negative;
    overflow_next  = overflow;
    case (op)
      OP_LOAD: begin
        hold_next      = setup_sum[25:0];
        negative_next  = sample_sum[25];
        remainder_next = {14'd0, setup_sum[25:8]};
        shifter_next   = {setup_sum[7:0], 16'd0};
        divisor_next   = {14'd0, count};
      end
      OP_DIVIDE: begin
        remainder_next = step_borrow ? {8'd0, step_x[23:0]} : {8'd0, step_sum[23:0]};
        shifter_next   = {shifter[22:0], ~step_borrow};
      end
      OP_ROOT, OP_ROOT_LAST: begin
        remainder_next = step_borrow ? {17'd0, step_x[14:0]} : {17'd0, step_sum[14:0]};
        shifter_next   = {shifter[21:0], 2'b00};
      end
      OP_MULTIPLY: begin
        remainder_next = step_sum[32:1];
        shifter_next   = {step_sum[0], shifter[23:1]};
      end
      OP_P_MAGNITUDE: begin
        divisor_next   = setup_sum[31:0];
        remainder_next = 32'd0;
      end
      OP_NUMERATOR: begin
        remainder_next = {14'd0, setup_sum[41:24]};
        shifter_next   = setup_sum[23:0];
        divisor_next   = {14'd0, count};
      end
      OP_ROOT_START: begin
        remainder_next = 32'd0;
      end
      OP_FIRST_PRODUCT: begin
        remainder_next = 32'd0;
        shifter_next   = {12'd0, sigma_hi};
        divisor_next   = {{20{mean_lo[11]}}, mean_lo};
      end
      OP_SECOND_PRODUCT: begin
        hold_next      = {{2{short_product[23]}}, short_product};
        remainder_next = 32'd0;
        shifter_next   = {12'd0, sigma_lo};
        divisor_next   = {{20{mean_hi[11]}}, mean_hi};
      end
      OP_THRESHOLD_SUM: begin
        hold_next = setup_sum[25:0];
      end
      OP_THRESHOLD_MAGNITUDE: begin
        negative_next  = hold[25];
        remainder_next = {19'd0, setup_sum[24:12]};
        shifter_next   = {setup_sum[11:0], 12'd0};
      end
      OP_THRESHOLD_DIVISOR: begin
        divisor_next = {19'd0, setup_sum[12:0]};
      end
      OP_GAP: begin
        divisor_next   = setup_negative ? 32'd0 : {20'd0, setup_sum[11:0]};
        remainder_next = 32'd0;
        shifter_next   = {16'd0, scale};
      end
      OP_SLOPE_LO: begin
        hold_next      = {6'd0, scaled_product};
        remainder_next = {16'd0, scaled_product[19:4]};
        shifter_next   = {scaled_product[3:0], 20'd0};
        divisor_next   = {8'd0, square_lo};
        overflow_next  = ~setup_negative;
      end
      OP_SLOPE_HI: begin
        remainder_next = {10'd0, hold[25:4]};
        shifter_next   = {hold[3:0], 20'd0};
        divisor_next   = {8'd0, square_hi};
        overflow_next  = ~setup_negative;
      end
      OP_OFFSET_DIFFERENCE: begin
        hold_next = {{13{setup_sum[12]}}, setup_sum[12:0]};
      end
      OP_OFFSET_MAGNITUDE: begin
        negative_next  = hold[25];
        divisor_next   = {20'd0, setup_sum[11:0]};
        remainder_next = 32'd0;
        shifter_next   = {16'd0, scale};
      end
      OP_OFFSET_DIVISOR: begin
        divisor_next   = {16'd0, setup_sum[12:0], 3'd0};
        remainder_next = {16'd0, scaled_product[19:4]};
        shifter_next   = {scaled_product[3:0], 20'd0};
      end
      OP_OFFSET_COMPARE: begin
        overflow_next = ~setup_negative;
      end
      default: begin
        remainder_next = remainder;
      end
    endcase
  end

  logic work_clk;

  mnc_clock_gate u_work_gate (
    .clk         (clk),
    .enable      ((op != OP_IDLE) & advance),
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

  logic result_enable;
  logic result_clk;

  assign result_enable = (op == OP_MEAN) | (op == OP_ROOT_START) | step_root | (op == OP_SQUARE) | (op == OP_THRESHOLD_STORE) | (op == OP_SLOPE_HI) | (op == OP_SLOPE_STORE) | (op == OP_OFFSET_STORE);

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
    if (op == OP_MEAN) begin
      mean <= setup_sum[11:0];
    end
    if (op == OP_ROOT_START) begin
      variance <= shifter;
      sigma    <= 12'd0;
    end
    if (op == OP_ROOT) begin
      sigma <= {sigma[10:0], ~step_borrow};
    end
    if (op == OP_ROOT_LAST) begin
      sigma <= {sigma[10:0], ~step_borrow | (sigma[10:0] == 11'd0)};
    end
    if (op == OP_SQUARE) begin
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
      if ((op == OP_OFFSET_STORE) & (pass == 2'd0)) begin
        offsets[4:0] <= offset_value;
      end
      if ((op == OP_OFFSET_STORE) & (pass == 2'd1)) begin
        offsets[9:5] <= offset_value;
      end
      if ((op == OP_OFFSET_STORE) & (pass == 2'd2)) begin
        offsets[14:10] <= offset_value;
      end
    end

    assign threshold = 12'd0;
    assign slope_lo  = 8'd0;
    assign slope_hi  = 8'd0;
  end else begin : g_threshold
    always_ff @(posedge result_clk) begin
      if (op == OP_THRESHOLD_STORE) begin
        threshold <= setup_sum[11:0];
      end
      if (op == OP_SLOPE_HI) begin
        slope_lo <= overflow ? 8'hFF : shifter[7:0];
      end
      if (op == OP_SLOPE_STORE) begin
        slope_hi <= overflow ? 8'hFF : shifter[7:0];
      end
    end

    assign offsets = 15'd0;
  end

endmodule
