// ============================================================================
// mnc_control.sv
// Stall registers, block and read sequencing
// ============================================================================

module mnc_control (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        fec_stall,
  output logic [3:0]  advance,
  input  logic        config_taken,
  input  logic [53:0] core_config,
  output logic [53:0] block_config,
  output logic        reload,
  input  logic        dec_valid,
  input  logic        dec_first,
  output logic [2:0]  next_bank,
  output logic        read_valid,
  output logic [7:0]  read_address,
  output logic [2:0]  read_bank,
  output logic [2:0]  read_select,
  output logic        copy_load,
  input  logic [11:0] changed,
  output logic        lane_valid,
  output logic        lane_first,
  output logic [11:0] reslice_count
);

  // --------------------------------------------------------------------------
  // Stall registers
  // --------------------------------------------------------------------------

  // One flop per quadrant enable tree. Each block carries keep, because
  // synthesis merges equal flops unless the process itself is marked.
  (* keep *) logic stall_west;
  (* keep *) logic stall_centre;
  (* keep *) logic stall_east_south;
  (* keep *) logic stall_east_north;

  (* keep *)
  always_ff @(posedge clk) begin
    stall_west <= fec_stall;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stall_centre <= fec_stall;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stall_east_south <= fec_stall;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stall_east_north <= fec_stall;
  end

  assign advance[0] = ~stall_west;
  assign advance[1] = ~stall_centre;
  assign advance[2] = ~stall_east_south;
  assign advance[3] = ~stall_east_north;

  // Clock gates
  logic config_clk;
  logic sequence_clk;
  logic pipeline_clk;

  mnc_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_taken & advance[1]),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (config_clk)
  );

  mnc_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (advance[1]),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (sequence_clk)
  );

  mnc_clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (advance[2]),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (pipeline_clk)
  );

  // --------------------------------------------------------------------------
  // Block configuration
  // --------------------------------------------------------------------------

  always_ff @(posedge config_clk) begin
    block_config <= core_config;
  end

  // --------------------------------------------------------------------------
  // Block sequencer
  // --------------------------------------------------------------------------

  // Each block starts a timer at edge 2 that fires at edge 446, so the read
  // address register takes word 0 at edge 447. Blocks start at least 256
  // valid cycles apart, so two timers alternate.
  localparam logic [8:0] TimerStart = 9'd2;
  localparam logic [8:0] TimerFire  = 9'd446;

  logic            block_start;
  logic            slot_pointer;
  logic [1:0]      timer_active;
  logic [1:0][8:0] timer_count;
  logic [1:0][2:0] timer_bank;
  logic [1:0]      timer_fire;
  logic            read_first;
  logic            read_end;

  assign block_start = dec_valid & dec_first;
  assign read_end    = read_address == 8'd255;

  genvar s;

  for (s = 0; s < 2; s++) begin : g_fire
    assign timer_fire[s] = timer_active[s] & (timer_count[s] == TimerFire);
  end

  always_ff @(posedge sequence_clk) begin
    if (reset) begin
      reload       <= 1'b0;
      next_bank    <= 3'b001;
      slot_pointer <= 1'b0;
    end else begin
      reload <= config_taken & core_config[53];
      if (block_start) begin
        next_bank    <= {next_bank[1:0], next_bank[2]};
        slot_pointer <= ~slot_pointer;
      end
    end
  end

  for (s = 0; s < 2; s++) begin : g_timer
    always_ff @(posedge sequence_clk) begin
      if (reset) begin
        timer_active[s] <= 1'b0;
        timer_count[s]  <= 9'd0;
        timer_bank[s]   <= 3'd0;
      end else if (block_start & (slot_pointer == 1'(s))) begin
        timer_active[s] <= 1'b1;
        timer_count[s]  <= TimerStart;
        timer_bank[s]   <= next_bank;
      end else if (timer_fire[s]) begin
        timer_active[s] <= 1'b0;
      end else if (timer_active[s]) begin
        timer_count[s] <= timer_count[s] + 9'd1;
      end
    end
  end

  // Read address register
  always_ff @(posedge sequence_clk) begin
    if (reset) begin
      read_valid   <= 1'b0;
      read_first   <= 1'b0;
      read_address <= 8'd0;
      read_bank    <= 3'd0;
    end else if (timer_fire[0] | timer_fire[1]) begin
      read_valid   <= 1'b1;
      read_first   <= 1'b1;
      read_address <= 8'd0;
      read_bank    <= timer_fire[0] ? timer_bank[0] : timer_bank[1];
    end else if (read_valid) begin
      read_valid   <= ~read_end;
      read_first   <= 1'b0;
      read_address <= read_address + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Read and lane pipeline flags
  // --------------------------------------------------------------------------

  logic valid_448;
  logic first_448;
  logic last_448;
  logic valid_449;
  logic first_449;
  logic last_449;
  logic valid_450;
  logic first_450;
  logic last_450;
  logic valid_451;
  logic first_451;
  logic last_451;
  logic valid_452;
  logic first_452;
  logic last_452;

  assign copy_load = first_448;

  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      valid_448   <= 1'b0;
      first_448   <= 1'b0;
      last_448    <= 1'b0;
      read_select <= 3'd0;
      valid_449   <= 1'b0;
      first_449   <= 1'b0;
      last_449    <= 1'b0;
      valid_450   <= 1'b0;
      first_450   <= 1'b0;
      last_450    <= 1'b0;
      valid_451   <= 1'b0;
      first_451   <= 1'b0;
      last_451    <= 1'b0;
      valid_452   <= 1'b0;
      first_452   <= 1'b0;
      last_452    <= 1'b0;
      lane_valid  <= 1'b0;
      lane_first  <= 1'b0;
    end else begin
      valid_448   <= read_valid;
      first_448   <= read_valid & read_first;
      last_448    <= read_valid & read_end;
      read_select <= read_valid ? read_bank : 3'd0;
      valid_449   <= valid_448;
      first_449   <= first_448;
      last_449    <= last_448;
      valid_450   <= valid_449;
      first_450   <= first_449;
      last_450    <= last_449;
      valid_451   <= valid_450;
      first_451   <= first_450;
      last_451    <= last_450;
      valid_452   <= valid_451;
      first_452   <= first_451;
      last_452    <= last_451;
      lane_valid  <= valid_452;
      lane_first  <= first_452;
    end
  end

  // --------------------------------------------------------------------------
  // Re-slice counter
  // --------------------------------------------------------------------------

  // The changed flags of word w come from the lanes' subtract registers
  // (edge 450 + w), so the count of word 255 is in the accumulator after
  // edge 707 and in the count register after edge 708.
  logic [3:0]  changed_count;
  logic [3:0]  word_changes;
  logic [11:0] block_changes;

  always_comb begin
    changed_count = 4'd0;
    for (int i = 0; i < 12; i++) begin
      changed_count = changed_count + {3'd0, changed[i]};
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (reset) begin
      word_changes  <= 4'd0;
      block_changes <= 12'd0;
      reslice_count <= 12'd0;
    end else begin
      word_changes  <= valid_450 ? changed_count : 4'd0;
      block_changes <= first_451 ? {8'd0, word_changes} : block_changes + {8'd0, word_changes};
      reslice_count <= last_452 ? block_changes : reslice_count;
    end
  end

endmodule
