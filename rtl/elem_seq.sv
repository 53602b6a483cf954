// Subframe sequencer and flow control

module elem_seq (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_enable,
  input  logic         flush,
  output logic         flush_active,

  // Element FIFO
  input  logic         fifo_valid,
  input  logic [160:0] fifo_word,
  output logic         fifo_read,
  output logic [159:0] beat_word,

  // Configuration
  output logic         config_capture,
  output logic         config_apply,
  input  logic         hops_four,
  input  logic [10:0]  last_repetition,
  input  logic         next_new_channel,
  input  logic         next_hops_four,
  input  logic         next_pattern_change,
  input  logic [1:0]   next_first_hop,
  input  logic [3:0]   next_first_subframe,

  // Block and subframe events
  output logic         block_start,
  output logic         track_clear,
  input  logic         phase_busy,
  output logic         subframe_start,
  output logic         subframe_abort,
  output logic [1:0]   subframe_hop,
  output logic [3:0]   subframe_number,
  output logic         subframe_parity,

  // Track updates
  input  logic [3:0]   track_valid,
  output logic         update_launch,
  output logic [1:0]   update_hop,
  output logic         update_parity,
  input  logic         update_done,
  input  logic         update_done_parity,

  // Output credits
  input  logic         credit_return,

  // Element pair at row 2
  output logic         pair_valid,
  output logic         pair_pad,
  output logic         pair_second,
  output logic [6:0]   pair_subcarrier,
  output logic [3:0]   pair_symbol,
  output logic [1:0]   pair_hop,
  output logic         pair_parity,
  output logic         pair_contributing,
  output logic         pair_use_base,
  output logic         pair_final,
  output logic         pair_last
);

  typedef enum logic [3:0] {
    DISCARD,
    APPLY,
    BLOCK_WAIT,
    SUBFRAME_CHECK,
    SUBFRAME_PREP,
    BEAT_FIRST,
    BEAT_SECOND,
    PAD
  } state_t;

  state_t     state;
  logic [1:0] prep_count;
  logic [10:0] repetition;
  logic [3:0] symbol;
  logic [4:0] beat_in_symbol;
  logic       pad_second;
  logic [1:0] hop;
  logic [3:0] subframe;
  logic       parity;
  logic       contributing;
  logic       final_repetition;
  logic       use_base;
  logic       contribution_seen;
  logic       config_waiting;
  logic       flush_held;
  logic       flush_seen;
  logic [4:0] credits;
  logic [1:0] update_pending;
  logic [1:0] pending_hop [2];

  // Head of the FIFO
  logic head_config;
  logic head_element;
  logic start_allowed;
  logic last_beat;
  logic final_pad_needed;
  logic read_beat;
  logic send_pad;
  logic credit_taken;
  logic [1:0] credit_needed;

  assign head_config = fifo_valid & fifo_word[160];
  assign head_element = fifo_valid & ~fifo_word[160];
  assign last_beat = symbol == 4'd13 && beat_in_symbol == 5'd17;
  assign final_pad_needed = final_repetition && (symbol != 4'd0 || beat_in_symbol != 5'd0);
  assign credit_needed = final_repetition ? 2'd2 : 2'd0;

  // Start a subframe only when the update of two subframes ago and any update of its hop are done
  assign start_allowed = ~update_pending[parity]
                         & ~(update_pending[~parity] & pending_hop[~parity] == hop);

  // Hold a flush until a state that acts on it
  //
  // A flush can last only two cycles, and APPLY, BLOCK_WAIT, SUBFRAME_PREP, BEAT_SECOND and PAD do not act on it.
  // So the flush is held through those states, and the FIFO's read side stays empty while it is held.
  // SUBFRAME_CHECK then ends a block whose configuration beat was read, BEAT_FIRST takes back a subframe whose
  // first beat was not read, and pads that a configuration beat started still lead to that beat's block.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      flush_held <= 1'b0;
    end else begin
      case (state)
        APPLY, BLOCK_WAIT, SUBFRAME_PREP, BEAT_SECOND: flush_held <= flush_seen;
        PAD: flush_held <= flush_seen && config_waiting;
        default: flush_held <= 1'b0;
      endcase
    end
  end

  assign flush_seen = flush | flush_held;
  assign flush_active = flush_seen;

  assign read_beat = state == BEAT_FIRST && !flush_seen && head_element && credits >= {3'd0, credit_needed};

  // A flush before the subframe's first beat is read takes back its start
  assign subframe_abort = state == BEAT_FIRST && flush_seen && symbol == 4'd0 && beat_in_symbol == 5'd0;
  assign send_pad = state == PAD && credits != 5'd0;

  // Read the FIFO
  always_comb begin
    fifo_read = 1'b0;
    config_capture = 1'b0;
    case (state)
      DISCARD: begin
        fifo_read = fifo_valid;
        config_capture = head_config;
      end
      SUBFRAME_CHECK, BEAT_FIRST: begin
        if (!flush_seen && head_config) begin
          fifo_read = 1'b1;
          config_capture = 1'b1;
        end else begin
          fifo_read = read_beat;
        end
      end
      default: begin
        fifo_read = 1'b0;
      end
    endcase
  end

  assign config_apply = state == APPLY;
  assign block_start = state == APPLY;
  assign track_clear = state == APPLY && (next_new_channel || next_pattern_change);

  // Sequence blocks and subframes
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= DISCARD;
      prep_count <= '0;
      repetition <= '0;
      symbol <= '0;
      beat_in_symbol <= '0;
      pad_second <= 1'b0;
      hop <= '0;
      subframe <= '0;
      parity <= 1'b0;
      contributing <= 1'b0;
      final_repetition <= 1'b0;
      use_base <= 1'b0;
      contribution_seen <= 1'b0;
      config_waiting <= 1'b0;
      subframe_start <= 1'b0;
      update_launch <= 1'b0;
      update_hop <= '0;
      update_parity <= 1'b0;
    end else begin
      subframe_start <= 1'b0;
      update_launch <= 1'b0;
      case (state)
        DISCARD: begin
          if (head_config) begin
            state <= APPLY;
          end
        end

        APPLY: begin
          repetition <= '0;
          symbol <= '0;
          beat_in_symbol <= '0;
          hop <= next_first_hop;
          subframe <= next_first_subframe;
          contribution_seen <= 1'b0;
          final_repetition <= 1'b0;
          state <= BLOCK_WAIT;
        end

        BLOCK_WAIT: begin
          if (!phase_busy) begin
            state <= SUBFRAME_CHECK;
          end
        end

        SUBFRAME_CHECK: begin
          if (flush_seen) begin
            state <= DISCARD;
          end else if (head_config) begin
            state <= APPLY;
          end else if (head_element && start_allowed) begin
            subframe_start <= 1'b1;
            contributing <= track_valid[hop];
            final_repetition <= repetition == last_repetition;
            use_base <= contribution_seen;
            contribution_seen <= contribution_seen | track_valid[hop];
            prep_count <= 2'd1;
            state <= SUBFRAME_PREP;
          end
        end

        SUBFRAME_PREP: begin
          prep_count <= prep_count - 2'd1;
          if (prep_count == 2'd0) begin
            state <= BEAT_FIRST;
          end
        end

        BEAT_FIRST: begin
          if (flush_seen) begin
            config_waiting <= 1'b0;
            pad_second <= 1'b0;
            if (!subframe_abort) begin
              parity <= ~parity;
            end
            state <= final_pad_needed ? PAD : DISCARD;
          end else if (head_config) begin
            config_waiting <= 1'b1;
            pad_second <= 1'b0;
            parity <= ~parity;
            state <= final_pad_needed ? PAD : APPLY;
          end else if (read_beat) begin
            state <= BEAT_SECOND;
          end
        end

        BEAT_SECOND: begin
          if (beat_in_symbol == 5'd17) begin
            beat_in_symbol <= '0;
            symbol <= symbol + 4'd1;
          end else begin
            beat_in_symbol <= beat_in_symbol + 5'd1;
          end
          if (last_beat) begin
            symbol <= '0;
            update_launch <= 1'b1;
            update_hop <= hop;
            update_parity <= parity;
            repetition <= repetition + 11'd1;
            parity <= ~parity;
            if (hops_four) begin
              hop <= hop + 2'd1;
            end else begin
              hop <= {1'b0, ~hop[0]};
            end
            subframe <= subframe == 4'd9 ? 4'd0 : subframe + 4'd1;
            state <= final_repetition ? DISCARD : SUBFRAME_CHECK;
          end else begin
            state <= BEAT_FIRST;
          end
        end

        PAD: begin
          if (send_pad) begin
            pad_second <= ~pad_second;
            if (pad_second) begin
              if (beat_in_symbol == 5'd17) begin
                beat_in_symbol <= '0;
                symbol <= symbol + 4'd1;
              end else begin
                beat_in_symbol <= beat_in_symbol + 5'd1;
              end
              if (last_beat) begin
                symbol <= '0;
                state <= config_waiting ? APPLY : DISCARD;
              end
            end
          end
        end

        default: begin
          state <= DISCARD;
        end
      endcase
    end
  end

  // Count output credits
  assign credit_taken = (final_repetition && (read_beat || state == BEAT_SECOND)) || send_pad;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      credits <= 5'd16;
    end else begin
      credits <= credits - {4'd0, credit_taken} + {4'd0, credit_return};
    end
  end

  // Track pending updates by subframe parity
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      update_pending <= '0;
      pending_hop[0] <= '0;
      pending_hop[1] <= '0;
    end else if (track_clear) begin
      update_pending <= '0;
    end else begin
      if (update_done) begin
        update_pending[update_done_parity] <= 1'b0;
      end
      if (state == BEAT_SECOND && last_beat) begin
        update_pending[parity] <= 1'b1;
        pending_hop[parity] <= hop;
      end
    end
  end

  assign subframe_hop = hop;
  assign subframe_number = subframe;
  assign subframe_parity = parity;

  // Hold the beat for its two element pairs. A beat is read only in BEAT_FIRST, so the beat register's
  // gate opens in that state (release 2.0); the read condition, which depends on the FIFO and the credits,
  // stays in the data path.
  logic beat_clock;

  clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (state == BEAT_FIRST),
    .test_enable (scan_enable),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (read_beat) begin
      beat_word <= fifo_word[159:0];
    end
  end

  // Register the element pair for the lanes
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pair_valid <= 1'b0;
      pair_pad <= 1'b0;
      pair_second <= 1'b0;
      pair_subcarrier <= '0;
      pair_symbol <= '0;
      pair_hop <= '0;
      pair_parity <= 1'b0;
      pair_contributing <= 1'b0;
      pair_use_base <= 1'b0;
      pair_final <= 1'b0;
      pair_last <= 1'b0;
    end else begin
      pair_valid <= read_beat || state == BEAT_SECOND || send_pad;
      pair_pad <= send_pad;
      pair_second <= state == BEAT_SECOND || (state == PAD && pad_second);
      pair_subcarrier <= {beat_in_symbol, state == BEAT_SECOND || (state == PAD && pad_second), 1'b0};
      pair_symbol <= symbol;
      pair_hop <= hop;
      pair_parity <= parity;
      pair_contributing <= contributing;
      pair_use_base <= use_base;
      pair_final <= final_repetition;
      pair_last <= final_repetition && last_beat && (state == BEAT_SECOND || (state == PAD && pad_second));
    end
  end

  // The lane reads the estimate of a beat's first pair one cycle after the FIFO read, the second pair a cycle later
  assert property (@(posedge clk) disable iff (!reset_n) $past(read_beat) |-> pair_valid && !pair_pad && !pair_second);
  assert property (@(posedge clk) disable iff (!reset_n) $past(read_beat, 2) |-> pair_valid && !pair_pad && pair_second);

endmodule
