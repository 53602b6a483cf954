// Phase accumulator with per-hop offsets

module phase_acc #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_enable,

  // Block start
  input  logic        block_start,
  input  logic        clear_drift,
  input  logic        clear_offsets,
  input  logic [7:0]  gap,
  output logic        busy,

  // Subframe start
  input  logic        subframe_start,
  input  logic        subframe_abort,
  input  logic [1:0]  subframe_hop,
  input  logic        subframe_parity,
  output logic [9:0]  estimate_phase [4],

  // Element pair at row 2
  input  logic        pair_valid,
  input  logic        pair_pad,
  input  logic [6:0]  pair_subcarrier,
  input  logic [1:0]  pair_hop,
  output logic [23:0] lane_phase [LANES],

  // Drift correction of a finished update
  input  logic        result_valid,
  input  logic        result_parity,
  input  logic [1:0]  result_hop,
  input  logic [23:0] result_offset_step,
  input  logic [23:0] result_frequency_step
);

  logic [23:0] theta;
  logic        theta_valid;
  logic [23:0] frequency;
  logic [23:0] offset [4];
  logic [23:0] accumulator;
  logic [23:0] symbol_step;
  logic [23:0] estimate_base;
  logic        prepare;
  logic [1:0]  prepare_hop;
  logic [3:0]  gap_step;
  logic [7:0]  gap_bits;
  logic        held_valid [2];
  logic [1:0]  held_hop [2];
  logic [23:0] held_offset_step [2];
  logic [23:0] held_frequency_step [2];
  logic [23:0] frequency_subframe;
  logic [23:0] gap_term;
  logic [23:0] saved_theta;
  logic        saved_theta_valid;
  logic [23:0] saved_frequency;
  logic        saved_held;
  logic        saved_parity;
  logic [1:0]  saved_hop;
  logic [23:0] saved_offset;

  // Advance of one subframe (504 pairs), the same in every symbol's phase since a symbol is 36 pairs
  assign frequency_subframe = (frequency << 9) - (frequency << 3);
  assign estimate_base = theta + offset[prepare_hop];
  assign gap_term = gap_bits[0] ? frequency_subframe << gap_step : 24'd0;
  assign busy = gap_step != 4'd8;

  // Clock gates by register group (release 2.0). Each gate opens on every condition under which its group
  // loads, from the registers and strobes that already qualify the loads, and the load conditions stay in
  // the data path; prepare, which loads every cycle, stays on the clock.
  logic phase_clock;
  logic held_clock;
  logic step_clock;
  logic accumulator_clock;
  logic saved_clock;
  logic copy_clock;

  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (result_valid | block_start | busy | subframe_abort | subframe_start),
    .test_enable (scan_enable),
    .gated_clock (phase_clock)
  );

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_enable),
    .gated_clock (held_clock)
  );

  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (prepare),
    .test_enable (scan_enable),
    .gated_clock (step_clock)
  );

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (prepare | pair_valid),
    .test_enable (scan_enable),
    .gated_clock (accumulator_clock)
  );

  clock_gate u_saved_gate (
    .clk         (clk),
    .enable      (subframe_start),
    .test_enable (scan_enable),
    .gated_clock (saved_clock)
  );

  clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (pair_valid),
    .test_enable (scan_enable),
    .gated_clock (copy_clock)
  );

  // Form the estimate phases and the data phase in the cycle after a subframe start
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      prepare <= 1'b0;
    end else begin
      prepare <= 1'b0;
      if (subframe_start) begin
        prepare <= 1'b1;
      end
    end
  end

  // Phase, frequency, offsets, gap and the flags of the held corrections
  always_ff @(posedge phase_clock or negedge reset_n) begin
    if (!reset_n) begin
      theta <= '0;
      theta_valid <= 1'b0;
      frequency <= '0;
      prepare_hop <= '0;
      gap_step <= 4'd8;
      gap_bits <= '0;
      for (int hop = 0; hop < 4; hop++) begin
        offset[hop] <= '0;
      end
      for (int slot = 0; slot < 2; slot++) begin
        held_valid[slot] <= 1'b0;
      end
    end else begin
      // Store a correction until the subframe two later starts
      if (result_valid) begin
        held_valid[result_parity] <= 1'b1;
      end

      if (block_start) begin
        if (clear_drift) begin
          theta <= '0;
          theta_valid <= 1'b0;
          frequency <= '0;
        end
        if (clear_drift || clear_offsets) begin
          for (int hop = 0; hop < 4; hop++) begin
            offset[hop] <= '0;
          end
          held_valid[0] <= 1'b0;
          held_valid[1] <= 1'b0;
        end
        gap_bits <= gap;
        gap_step <= (theta_valid && !clear_drift) ? 4'd0 : 4'd8;
      end else if (busy) begin
        // Advance the phase over idle subframe slots, one gap bit a cycle
        theta <= theta + gap_term;
        gap_bits <= gap_bits >> 1;
        gap_step <= gap_step + 4'd1;
      end

      // Undo the start of a subframe that a flush ends before its first beat
      if (subframe_abort) begin
        theta <= saved_theta;
        theta_valid <= saved_theta_valid;
        frequency <= saved_frequency;
        if (saved_held) begin
          held_valid[saved_parity] <= 1'b1;
          offset[saved_hop] <= saved_offset;
        end
      end

      // Advance one subframe and apply the correction from two subframes ago
      if (subframe_start) begin
        theta <= theta_valid ? theta + frequency_subframe : 24'd0;
        theta_valid <= 1'b1;
        if (held_valid[subframe_parity]) begin
          held_valid[subframe_parity] <= 1'b0;
          frequency <= frequency + held_frequency_step[subframe_parity];
          offset[held_hop[subframe_parity]] <= offset[held_hop[subframe_parity]] + held_offset_step[subframe_parity];
        end
        prepare_hop <= subframe_hop;
      end
    end
  end

  // The held corrections themselves
  always_ff @(posedge held_clock or negedge reset_n) begin
    if (!reset_n) begin
      for (int slot = 0; slot < 2; slot++) begin
        held_hop[slot] <= '0;
        held_offset_step[slot] <= '0;
        held_frequency_step[slot] <= '0;
      end
    end else if (result_valid) begin
      held_hop[result_parity] <= result_hop;
      held_offset_step[result_parity] <= result_offset_step;
      held_frequency_step[result_parity] <= result_frequency_step;
    end
  end

  // Form the step of one symbol (36 pairs) and the estimate phases at 144, 192, 240 and 288 pairs, since F
  // moves only at a subframe's start
  always_ff @(posedge step_clock or negedge reset_n) begin
    if (!reset_n) begin
      symbol_step <= '0;
      for (int code = 0; code < 4; code++) begin
        estimate_phase[code] <= '0;
      end
    end else if (prepare) begin
      symbol_step <= (frequency << 5) + (frequency << 2);
      estimate_phase[0] <= 10'((estimate_base + (frequency << 7) + (frequency << 4)) >> 14);
      estimate_phase[1] <= 10'((estimate_base + (frequency << 7) + (frequency << 6)) >> 14);
      estimate_phase[2] <= 10'((estimate_base + (frequency << 8) - (frequency << 4)) >> 14);
      estimate_phase[3] <= 10'((estimate_base + (frequency << 8) + (frequency << 5)) >> 14);
    end
  end

  // Start the data phase at the middle of symbol 0 (18 pairs)
  always_ff @(posedge accumulator_clock or negedge reset_n) begin
    if (!reset_n) begin
      accumulator <= '0;
    end else if (prepare) begin
      accumulator <= theta + (frequency << 4) + (frequency << 1);
    end else if (pair_valid && !pair_pad && pair_subcarrier == 7'd70) begin
      // Step to the next symbol's middle after the row-2 pair at subcarriers 70 and 71
      accumulator <= accumulator + symbol_step;
    end
  end

  // Keep what a subframe start changes until its first beat is read
  always_ff @(posedge saved_clock) begin
    if (subframe_start) begin
      saved_theta <= theta;
      saved_theta_valid <= theta_valid;
      saved_frequency <= frequency;
      saved_held <= held_valid[subframe_parity];
      saved_parity <= subframe_parity;
      saved_hop <= held_hop[subframe_parity];
      saved_offset <= offset[held_hop[subframe_parity]];
    end
  end

  // One copy of the symbol's phase at each lane, taken with the pair that the lane rotates
  for (genvar lane = 0; lane < LANES; lane++) begin : g_copy
    always_ff @(posedge copy_clock) begin
      if (pair_valid) begin
        lane_phase[lane] <= accumulator + offset[pair_hop];
      end
    end

    // The lanes' phase changes only at a symbol's first pair
    assert property (@(posedge clk) disable iff (!reset_n)
      pair_valid && pair_subcarrier != 7'd0 |=> $stable(lane_phase[lane]));
  end

endmodule
