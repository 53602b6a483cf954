// PDSCH hop-combining receiver

module pdsch_rx (
  // FFT element stream
  input  logic         clk_fft,
  input  logic         rst_fft_n,
  input  logic         fft_valid,
  output logic         fft_ready,
  input  logic         fft_cfg,
  input  logic [159:0] fft_data,

  // Demapper port
  output logic         dm_valid,
  input  logic         dm_ready,
  output logic         dm_last,
  output logic [63:0]  dm_data,

  // Core clock, reset and test
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  import pdsch_pkg::*;

  // Resets of the FFT side, from either port
  logic fft_reset_n;

  reset_sync u_fft_reset (
    .clk         (clk_fft),
    .reset_in_n  (rst_fft_n & rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (fft_reset_n)
  );

  // Resets of the core side
  logic core_reset_n;
  logic core_fft_reset_n;
  logic flush_first;
  logic flush_second;
  logic flush;
  logic sequencer_flush;

  reset_sync u_core_reset (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_fft_reset_core (
    .clk         (clk_core),
    .reset_in_n  (rst_fft_n),
    .test_mode   (test_mode),
    .reset_out_n (core_fft_reset_n)
  );

  // Turn the FFT reset into a synchronous flush, so no core flop is cleared asynchronously by it
  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      flush_first <= 1'b0;
      flush_second <= 1'b0;
    end else begin
      flush_first <= core_fft_reset_n;
      flush_second <= flush_first;
    end
  end

  assign flush = ~flush_second;

  // Element FIFO
  logic         fifo_valid;
  logic [160:0] fifo_word;
  logic         fifo_read;

  elem_fifo u_fifo (
    .fft_clk      (clk_fft),
    .fft_reset_n  (fft_reset_n),
    .fft_valid    (fft_valid),
    .fft_ready    (fft_ready),
    .fft_word     ({fft_cfg, fft_data}),
    .core_clk     (clk_core),
    .core_reset_n (core_reset_n),
    .core_flush   (sequencer_flush),
    .scan_enable  (scan_en),
    .read_valid   (fifo_valid),
    .read_word    (fifo_word),
    .read_enable  (fifo_read)
  );

  // Configuration
  logic        config_capture;
  logic        config_apply;
  logic        hops_four;
  logic [10:0] last_repetition;
  logic [2:0]  pilot_shift;
  logic [3:0]  kp_shift;
  logic [3:0]  ki_shift;
  logic [8:0]  cell_id;
  logic [2:0]  bandwidth;
  logic [15:0] narrowbands;
  logic        next_new_channel;
  logic        next_hops_four;
  logic        next_pattern_change;
  logic [1:0]  next_first_hop;
  logic [7:0]  next_gap;
  logic [3:0]  next_first_subframe;
  logic        configured;

  cfg_decode u_cfg (
    .clk                 (clk_core),
    .reset_n             (core_reset_n),
    .scan_enable         (scan_en),
    .capture             (config_capture),
    .packet              (fifo_word[159:0]),
    .apply               (config_apply),
    .hops_four           (hops_four),
    .last_repetition     (last_repetition),
    .pilot_shift         (pilot_shift),
    .kp_shift            (kp_shift),
    .ki_shift            (ki_shift),
    .cell_id             (cell_id),
    .bandwidth           (bandwidth),
    .narrowbands         (narrowbands),
    .next_new_channel    (next_new_channel),
    .next_hops_four      (next_hops_four),
    .next_pattern_change (next_pattern_change),
    .next_first_hop      (next_first_hop),
    .next_gap            (next_gap),
    .next_first_subframe (next_first_subframe),
    .configured          (configured)
  );

  // Sequencer
  logic [159:0] beat_word;
  logic         block_start;
  logic         track_clear;
  logic         phase_busy;
  logic         subframe_start;
  logic         subframe_abort;
  logic [1:0]   subframe_hop;
  logic [3:0]   subframe_number;
  logic         subframe_parity;
  logic [3:0]   track_valid;
  logic         update_launch;
  logic [1:0]   update_hop;
  logic         update_parity;
  logic         update_done;
  logic         update_done_parity;
  logic         credit_return;
  logic         pair_valid;
  logic         pair_pad;
  logic         pair_second;
  logic [6:0]   pair_subcarrier;
  logic [3:0]   pair_symbol;
  logic [1:0]   pair_hop;
  logic         pair_parity;
  logic         pair_contributing;
  logic         pair_use_base;
  logic         pair_final;
  logic         pair_last;

  elem_seq u_seq (
    .clk                 (clk_core),
    .reset_n             (core_reset_n),
    .scan_enable         (scan_en),
    .flush               (flush),
    .flush_active        (sequencer_flush),
    .fifo_valid          (fifo_valid),
    .fifo_word           (fifo_word),
    .fifo_read           (fifo_read),
    .beat_word           (beat_word),
    .config_capture      (config_capture),
    .config_apply        (config_apply),
    .hops_four           (hops_four),
    .last_repetition     (last_repetition),
    .next_new_channel    (next_new_channel),
    .next_hops_four      (next_hops_four),
    .next_pattern_change (next_pattern_change),
    .next_first_hop      (next_first_hop),
    .next_first_subframe (next_first_subframe),
    .block_start         (block_start),
    .track_clear         (track_clear),
    .phase_busy          (phase_busy),
    .subframe_start      (subframe_start),
    .subframe_abort      (subframe_abort),
    .subframe_hop        (subframe_hop),
    .subframe_number     (subframe_number),
    .subframe_parity     (subframe_parity),
    .track_valid         (track_valid),
    .update_launch       (update_launch),
    .update_hop          (update_hop),
    .update_parity       (update_parity),
    .update_done         (update_done),
    .update_done_parity  (update_done_parity),
    .credit_return       (credit_return),
    .pair_valid          (pair_valid),
    .pair_pad            (pair_pad),
    .pair_second         (pair_second),
    .pair_subcarrier     (pair_subcarrier),
    .pair_symbol         (pair_symbol),
    .pair_hop            (pair_hop),
    .pair_parity         (pair_parity),
    .pair_contributing   (pair_contributing),
    .pair_use_base       (pair_use_base),
    .pair_final          (pair_final),
    .pair_last           (pair_last)
  );

  // Pilot references of the subframe
  logic [7:0] reference_bits;
  logic [3:0] reference_ready;
  logic [3:0] reference_advance;

  pilot_ref u_reference (
    .clk             (clk_core),
    .reset_n         (core_reset_n),
    .scan_enable     (scan_en),
    .start           (subframe_start),
    .cell_id         (cell_id),
    .subframe_number (subframe_number),
    .hop             (subframe_hop),
    .bandwidth       (bandwidth),
    .narrowbands     (narrowbands),
    .advance         (reference_advance),
    .reference_bits  (reference_bits),
    .ready           (reference_ready)
  );

  // Pilot sums
  logic          read_bank;
  logic [1151:0] pilot_sums;

  pilot_ls u_pilot (
    .clk               (clk_core),
    .reset_n           (core_reset_n),
    .scan_enable       (scan_en),
    .clear             (subframe_start),
    .clear_bank        (subframe_parity),
    .beat_valid        (pair_valid & ~pair_pad & ~pair_second),
    .beat_word         (beat_word),
    .symbol            (pair_symbol),
    .beat_in_symbol    (pair_subcarrier[6:2]),
    .bank              (pair_parity),
    .pilot_shift       (pilot_shift),
    .reference_bits    (reference_bits),
    .reference_ready   (reference_ready),
    .reference_advance (reference_advance),
    .read_bank         (read_bank),
    .read_sums         (pilot_sums)
  );

  // Phase accumulator
  logic [9:0]  estimate_phase [4];
  logic [23:0] lane_phase [LANES];
  logic        drift_valid;
  logic        drift_parity;
  logic [1:0]  drift_hop;
  logic [23:0] drift_offset_step;
  logic [23:0] drift_frequency_step;

  phase_acc #(.LANES(LANES)) u_phase (
    .clk                   (clk_core),
    .reset_n               (core_reset_n),
    .scan_enable           (scan_en),
    .block_start           (block_start),
    .clear_drift           (next_new_channel),
    .clear_offsets         (next_pattern_change),
    .gap                   (next_gap),
    .busy                  (phase_busy),
    .subframe_start        (subframe_start),
    .subframe_abort        (subframe_abort),
    .subframe_hop          (subframe_hop),
    .subframe_parity       (subframe_parity),
    .estimate_phase        (estimate_phase),
    .pair_valid            (pair_valid),
    .pair_pad              (pair_pad),
    .pair_subcarrier       (pair_subcarrier),
    .pair_hop              (pair_hop),
    .lane_phase            (lane_phase),
    .result_valid          (drift_valid),
    .result_parity         (drift_parity),
    .result_hop            (drift_hop),
    .result_offset_step    (drift_offset_step),
    .result_frequency_step (drift_frequency_step)
  );

  // Track update and drift estimate
  logic        track_read_select;
  logic        track_write_select;
  logic        track_select_high;
  logic [7:0]  track_address;
  logic [31:0] track_write_data;
  logic [31:0] track_read_low [LANES];
  logic [31:0] track_read_high [LANES];
  logic        drift_start;
  logic        drift_accumulate;
  logic signed [17:0] drift_product_i;
  logic signed [17:0] drift_product_q;
  logic        drift_finish;

  est_track u_track (
    .clk              (clk_core),
    .reset_n          (core_reset_n),
    .scan_enable      (scan_en),
    .clear            (track_clear),
    .launch           (update_launch),
    .launch_hop       (update_hop),
    .launch_parity    (update_parity),
    .estimate_phase   (estimate_phase),
    .pilot_shift      (pilot_shift),
    .read_bank        (read_bank),
    .sums             (pilot_sums),
    .read_select      (track_read_select),
    .write_select     (track_write_select),
    .select_high      (track_select_high),
    .address          (track_address),
    .write_data       (track_write_data),
    .read_low         (track_read_low[0]),
    .read_high        (track_read_high[0]),
    .drift_start      (drift_start),
    .drift_accumulate (drift_accumulate),
    .drift_product_i  (drift_product_i),
    .drift_product_q  (drift_product_q),
    .drift_finish     (drift_finish),
    .drift_result     (drift_valid),
    .track_valid      (track_valid),
    .done             (update_done),
    .done_parity      (update_done_parity)
  );

  drift_est u_drift (
    .clk                   (clk_core),
    .reset_n               (core_reset_n),
    .scan_enable           (scan_en),
    .clear                 (track_clear),
    .start                 (drift_start),
    .start_hop             (update_hop),
    .start_parity          (update_parity),
    .start_kp_shift        (kp_shift),
    .start_ki_shift        (ki_shift),
    .accumulate            (drift_accumulate),
    .product_i             (drift_product_i),
    .product_q             (drift_product_q),
    .finish                (drift_finish),
    .result_valid          (drift_valid),
    .result_parity         (drift_parity),
    .result_hop            (drift_hop),
    .result_offset_step    (drift_offset_step),
    .result_frequency_step (drift_frequency_step)
  );

  // Combining lanes
  logic        lane_result_valid [LANES];
  logic        lane_result_final [LANES];
  logic        lane_result_last [LANES];
  logic [31:0] lane_result_word [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic track_select_n;

    // Lane 0 also serves the track reads
    if (lane == 0) begin : g_reader
      assign track_select_n = ~(track_read_select | track_write_select);
    end else begin : g_writer
      assign track_select_n = ~track_write_select;
    end

    comb_lane #(.LANE(lane)) u_lane (
      .clk                 (clk_core),
      .reset_n             (core_reset_n),
      .scan_enable         (scan_en),
      .pair_valid          (pair_valid),
      .pair_pad            (pair_pad),
      .pair_second         (pair_second),
      .pair_subcarrier     (pair_subcarrier),
      .pair_symbol         (pair_symbol),
      .pair_hop            (pair_hop),
      .pair_contributing   (pair_contributing),
      .pair_use_base       (pair_use_base),
      .pair_final          (pair_final),
      .pair_last           (pair_last),
      .beat_word           (beat_word),
      .phase               (lane_phase[lane]),
      .track_select_low_n  (track_select_n | track_select_high),
      .track_select_high_n (track_select_n | ~track_select_high),
      .track_write_n       (~track_write_select),
      .track_address       (track_address),
      .track_write_data    (track_write_data),
      .track_read_low      (track_read_low[lane]),
      .track_read_high     (track_read_high[lane]),
      .result_valid        (lane_result_valid[lane]),
      .result_final        (lane_result_final[lane]),
      .result_last         (lane_result_last[lane]),
      .result_word         (lane_result_word[lane])
    );
  end

  // Demapper stream
  out_stream #(.DEPTH(OUT_DEPTH)) u_out (
    .clk           (clk_core),
    .reset_n       (core_reset_n),
    .scan_enable   (scan_en),
    .push          (lane_result_valid[0] & lane_result_final[0]),
    .push_last     (lane_result_last[0]),
    .push_data     ({lane_result_word[1], lane_result_word[0]}),
    .dm_valid      (dm_valid),
    .dm_ready      (dm_ready),
    .dm_last       (dm_last),
    .dm_data       (dm_data),
    .credit_return (credit_return)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
