// Combining lane

module comb_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_enable,

  // Element pair at row 2
  input  logic        pair_valid,
  input  logic        pair_pad,
  input  logic        pair_second,
  input  logic [6:0]  pair_subcarrier,
  input  logic [3:0]  pair_symbol,
  input  logic [1:0]  pair_hop,
  input  logic        pair_contributing,
  input  logic        pair_use_base,
  input  logic        pair_final,
  input  logic        pair_last,
  input  logic [159:0] beat_word,
  input  logic [23:0] phase,

  // Track writes on port 0 of the estimate macros
  input  logic        track_select_low_n,
  input  logic        track_select_high_n,
  input  logic        track_write_n,
  input  logic [7:0]  track_address,
  input  logic [31:0] track_write_data,
  output logic [31:0] track_read_low,
  output logic [31:0] track_read_high,

  // Combined element at row 11
  output logic        result_valid,
  output logic        result_final,
  output logic        result_last,
  output logic [31:0] result_word
);

  logic gated_clock;
  logic row_clock [3:11];
  logic estimate_low_clock;
  logic estimate_high_clock;
  logic accumulator_low_clock;
  logic accumulator_high_clock;
  logic busy;

  // Row 2: estimate read address, lane input
  logic        valid_3;
  logic        pad_3;
  logic [6:0]  subcarrier_3;
  logic [3:0]  symbol_3;
  logic        hop_high_3;
  logic        contributing_3;
  logic        use_base_3;
  logic        final_3;
  logic        last_3;
  logic [39:0] sample_3;
  logic [7:0]  estimate_address;
  logic [31:0] estimate_low;
  logic [31:0] estimate_high;

  assign estimate_address = {pair_hop[0], pair_subcarrier[6:1], 1'(LANE)};

  sram_256x32 u_est_lo (
    .clk              (clk),
    .scan_enable      (scan_enable),
    .port0_select_n   (track_select_low_n),
    .port0_write_n    (track_write_n),
    .port0_address    (track_address),
    .port0_write_data (track_write_data),
    .port0_read_data  (track_read_low),
    .port1_select_n   (~(pair_valid & ~pair_hop[1])),
    .port1_address    (estimate_address),
    .port1_read_data  (estimate_low)
  );

  sram_256x32 u_est_hi (
    .clk              (clk),
    .scan_enable      (scan_enable),
    .port0_select_n   (track_select_high_n),
    .port0_write_n    (track_write_n),
    .port0_address    (track_address),
    .port0_write_data (track_write_data),
    .port0_read_data  (track_read_high),
    .port1_select_n   (~(pair_valid & pair_hop[1])),
    .port1_address    (estimate_address),
    .port1_read_data  (estimate_high)
  );

  clock_gate u_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= pair_valid;
    end
  end

  always_ff @(posedge row_clock[3]) begin
    pad_3 <= pair_pad;
    subcarrier_3 <= pair_subcarrier;
    symbol_3 <= pair_symbol;
    hop_high_3 <= pair_hop[1];
    contributing_3 <= pair_contributing;
    use_base_3 <= pair_use_base;
    final_3 <= pair_final;
    last_3 <= pair_last;
    sample_3 <= pair_second ? beat_word[80 + 40*LANE +: 40] : beat_word[40*LANE +: 40];
  end

  // Row 3: estimate data registered at the macro, phase to cosine and sine
  logic        valid_4;
  logic        pad_4;
  logic [6:0]  subcarrier_4;
  logic [3:0]  symbol_4;
  logic [3:0]  hop_high_4;
  logic        contributing_4;
  logic        use_base_4;
  logic        final_4;
  logic        last_4;
  logic [39:0] sample_4;
  logic [31:0] estimate_low_4;
  logic [31:0] estimate_high_4;
  logic signed [8:0] cosine_3;
  logic signed [8:0] sine_3;
  logic signed [8:0] cosine_4;
  logic signed [8:0] sine_4;

  rotate_lut u_lut (
    .index  (phase[23:14]),
    .cosine (cosine_3),
    .sine   (sine_3)
  );

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge row_clock[4]) begin
    pad_4 <= pad_3;
    subcarrier_4 <= subcarrier_3;
    symbol_4 <= symbol_3;
    hop_high_4 <= {4{hop_high_3}};
    contributing_4 <= contributing_3;
    use_base_4 <= use_base_3;
    final_4 <= final_3;
    last_4 <= last_3;
    sample_4 <= sample_3;
    cosine_4 <= cosine_3;
    sine_4 <= sine_3;
  end

  // Each estimate register loads only from the macro of its hop pair, which the pair read (release 2.0)
  always_ff @(posedge estimate_low_clock) begin
    estimate_low_4 <= estimate_low;
  end

  always_ff @(posedge estimate_high_clock) begin
    estimate_high_4 <= estimate_high;
  end

  // Row 4: bank select by hop pair, products per antenna
  logic        valid_5;
  logic        pad_5;
  logic [6:0]  subcarrier_5;
  logic [3:0]  symbol_5;
  logic        contributing_5;
  logic        use_base_5;
  logic        final_5;
  logic        last_5;
  logic signed [8:0] cosine_5;
  logic signed [8:0] sine_5;
  logic [31:0] estimate_4;
  logic signed [19:0] real_5 [2];
  logic signed [19:0] imag_5 [2];
  logic [16:0] power_5 [2];

  // One select copy per byte, to keep the select's fan-out off the multiplier path
  for (genvar part = 0; part < 4; part++) begin : g_estimate_select
    assign estimate_4[8*part +: 8] = hop_high_4[part] ? estimate_high_4[8*part +: 8] : estimate_low_4[8*part +: 8];
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
    end
  end

  always_ff @(posedge row_clock[5]) begin
    pad_5 <= pad_4;
    subcarrier_5 <= subcarrier_4;
    symbol_5 <= symbol_4;
    contributing_5 <= contributing_4;
    use_base_5 <= use_base_4;
    final_5 <= final_4;
    last_5 <= last_4;
    cosine_5 <= cosine_4;
    sine_5 <= sine_4;
  end

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
    logic signed [7:0] track_i;
    logic signed [7:0] track_q;
    logic signed [9:0] sample_i;
    logic signed [9:0] sample_q;
    logic signed [16:0] track_i_wide;
    logic signed [16:0] track_q_wide;

    assign track_i = estimate_4[16*antenna +: 8];
    assign track_q = estimate_4[16*antenna + 8 +: 8];
    assign sample_i = sample_4[20*antenna +: 10];
    assign sample_q = sample_4[20*antenna + 10 +: 10];
    assign track_i_wide = 17'(track_i);
    assign track_q_wide = 17'(track_q);

    always_ff @(posedge row_clock[5]) begin
      real_5[antenna] <= track_i * sample_i + track_q * sample_q;
      imag_5[antenna] <= track_i * sample_q - track_q * sample_i;
      power_5[antenna] <= 17'(track_i_wide * track_i_wide + track_q_wide * track_q_wide);
    end
  end

  // Row 5: combine the antennas, scale, weight
  logic        valid_6;
  logic        pad_6;
  logic [6:0]  subcarrier_6;
  logic [3:0]  symbol_6;
  logic        contributing_6;
  logic        use_base_6;
  logic        final_6;
  logic        last_6;
  logic signed [8:0] cosine_6;
  logic signed [8:0] sine_6;
  logic signed [20:0] real_sum;
  logic signed [20:0] imag_sum;
  logic [17:0] power_sum;
  logic signed [11:0] combined_i_6;
  logic signed [11:0] combined_q_6;
  logic [7:0]  weight_6;

  assign real_sum = 21'(real_5[0]) + 21'(real_5[1]);
  assign imag_sum = 21'(imag_5[0]) + 21'(imag_5[1]);
  assign power_sum = 18'(power_5[0]) + 18'(power_5[1]);

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_6 <= 1'b0;
    end else begin
      valid_6 <= valid_5;
    end
  end

  always_ff @(posedge row_clock[6]) begin
    pad_6 <= pad_5;
    subcarrier_6 <= subcarrier_5;
    symbol_6 <= symbol_5;
    contributing_6 <= contributing_5;
    use_base_6 <= use_base_5;
    final_6 <= final_5;
    last_6 <= last_5;
    cosine_6 <= cosine_5;
    sine_6 <= sine_5;
    combined_i_6 <= 12'(real_sum >>> 8);
    combined_q_6 <= 12'(imag_sum >>> 8);
    weight_6 <= 8'(power_sum >> 9);
  end

  // Row 6: rotation products, accumulator read address
  logic        valid_7;
  logic        pad_7;
  logic [6:0]  subcarrier_7;
  logic [3:0]  symbol_7;
  logic        contributing_7;
  logic        use_base_7;
  logic        final_7;
  logic        last_7;
  logic [7:0]  weight_7;
  logic signed [20:0] product_ic_7;
  logic signed [20:0] product_qs_7;
  logic signed [20:0] product_qc_7;
  logic signed [20:0] product_is_7;
  logic [7:0]  accumulator_address_7;
  logic [2:0]  symbol_in_half_6;
  logic [7:0]  accumulator_address_6;

  assign symbol_in_half_6 = symbol_6 >= 4'd7 ? 3'(symbol_6 - 4'd7) : symbol_6[2:0];
  assign accumulator_address_6 = 8'(symbol_in_half_6) * 8'd36 + {2'b00, subcarrier_6[6:1]};

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_7 <= 1'b0;
    end else begin
      valid_7 <= valid_6;
    end
  end

  always_ff @(posedge row_clock[7]) begin
    pad_7 <= pad_6;
    subcarrier_7 <= subcarrier_6;
    symbol_7 <= symbol_6;
    contributing_7 <= contributing_6;
    use_base_7 <= use_base_6;
    final_7 <= final_6;
    last_7 <= last_6;
    weight_7 <= weight_6;
    product_ic_7 <= combined_i_6 * cosine_6;
    product_qs_7 <= combined_q_6 * sine_6;
    product_qc_7 <= combined_q_6 * cosine_6;
    product_is_7 <= combined_i_6 * sine_6;
    accumulator_address_7 <= accumulator_address_6;
  end

  // Row 7: rotation sums; the accumulator macro captures the read address
  logic        valid_8;
  logic        pad_8;
  logic [3:0]  symbol_8;
  logic        use_base_8;
  logic        final_8;
  logic        last_8;
  logic [7:0]  accumulator_address_8;
  logic signed [11:0] term_i_8;
  logic signed [11:0] term_q_8;
  logic [7:0]  term_weight_8;
  logic signed [21:0] rotated_i;
  logic signed [21:0] rotated_q;
  logic        read_low_n;
  logic        read_high_n;
  logic [31:0] accumulator_low;
  logic [31:0] accumulator_high;

  assign rotated_i = 22'(product_ic_7) + 22'(product_qs_7);
  assign rotated_q = 22'(product_qc_7) - 22'(product_is_7);
  assign read_low_n = ~(valid_7 & (symbol_7 < 4'd7));
  assign read_high_n = ~(valid_7 & (symbol_7 >= 4'd7));

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_8 <= 1'b0;
    end else begin
      valid_8 <= valid_7;
    end
  end

  // Keep only contributing pairs
  always_ff @(posedge row_clock[8]) begin
    pad_8 <= pad_7;
    symbol_8 <= symbol_7;
    use_base_8 <= use_base_7;
    final_8 <= final_7;
    last_8 <= last_7;
    accumulator_address_8 <= accumulator_address_7;
    term_i_8 <= contributing_7 ? 12'(rotated_i >>> 8) : 12'sd0;
    term_q_8 <= contributing_7 ? 12'(rotated_q >>> 8) : 12'sd0;
    term_weight_8 <= contributing_7 ? weight_7 : 8'd0;
  end

  // Row 8: accumulator data registered at the macro
  logic        valid_9;
  logic        pad_9;
  logic [2:0]  symbol_high_9;
  logic [2:0]  use_base_9;
  logic        final_9;
  logic        last_9;
  logic [7:0]  accumulator_address_9;
  logic signed [11:0] term_i_9;
  logic signed [11:0] term_q_9;
  logic [7:0]  term_weight_9;
  logic [31:0] accumulator_low_9;
  logic [31:0] accumulator_high_9;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_9 <= 1'b0;
    end else begin
      valid_9 <= valid_8;
    end
  end

  always_ff @(posedge row_clock[9]) begin
    pad_9 <= pad_8;
    symbol_high_9 <= {3{symbol_8 >= 4'd7}};
    use_base_9 <= {3{use_base_8}};
    final_9 <= final_8;
    last_9 <= last_8;
    accumulator_address_9 <= accumulator_address_8;
    term_i_9 <= term_i_8;
    term_q_9 <= term_q_8;
    term_weight_9 <= term_weight_8;
  end

  // Each accumulator register loads only from the macro of its symbol half, which the pair read (release 2.0)
  always_ff @(posedge accumulator_low_clock) begin
    accumulator_low_9 <= accumulator_low;
  end

  always_ff @(posedge accumulator_high_clock) begin
    accumulator_high_9 <= accumulator_high;
  end

  // Row 9: bank select by symbol half, add and saturate
  logic        valid_10;
  logic        symbol_high_10;
  logic        final_10;
  logic        last_10;
  logic [7:0]  accumulator_address_10;
  logic [31:0] sum_10;
  logic [31:0] base_9;
  logic signed [12:0] sum_i;
  logic signed [12:0] sum_q;
  logic [8:0]  sum_weight;
  logic signed [11:0] saturated_i;
  logic signed [11:0] saturated_q;
  logic [7:0]  saturated_weight;

  // One select copy per field of the word
  assign base_9[11:0] = !use_base_9[0] ? 12'd0 : symbol_high_9[0] ? accumulator_high_9[11:0] : accumulator_low_9[11:0];
  assign base_9[23:12] = !use_base_9[1] ? 12'd0 : symbol_high_9[1] ? accumulator_high_9[23:12] : accumulator_low_9[23:12];
  assign base_9[31:24] = !use_base_9[2] ? 8'd0 : symbol_high_9[2] ? accumulator_high_9[31:24] : accumulator_low_9[31:24];
  assign sum_i = 13'($signed(base_9[11:0])) + 13'(term_i_9);
  assign sum_q = 13'($signed(base_9[23:12])) + 13'(term_q_9);
  assign sum_weight = 9'(base_9[31:24]) + 9'(term_weight_9);

  always_comb begin
    saturated_i = sum_i[11:0];
    if (sum_i > 13'sd2047) begin
      saturated_i = 12'sd2047;
    end else if (sum_i < -13'sd2048) begin
      saturated_i = -12'sd2048;
    end
    saturated_q = sum_q[11:0];
    if (sum_q > 13'sd2047) begin
      saturated_q = 12'sd2047;
    end else if (sum_q < -13'sd2048) begin
      saturated_q = -12'sd2048;
    end
    saturated_weight = sum_weight[8] ? 8'd255 : sum_weight[7:0];
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_10 <= 1'b0;
    end else begin
      valid_10 <= valid_9;
    end
  end

  // Pad pairs carry zero elements
  always_ff @(posedge row_clock[10]) begin
    symbol_high_10 <= symbol_high_9[0];
    final_10 <= final_9;
    last_10 <= last_9;
    accumulator_address_10 <= accumulator_address_9;
    sum_10 <= pad_9 ? 32'd0 : {saturated_weight, saturated_q, saturated_i};
  end

  // Row 10: write data registered at the macro
  logic        valid_11;
  logic        symbol_high_11;
  logic        final_11;
  logic        last_11;
  logic [7:0]  accumulator_address_11;
  logic [31:0] write_data_11;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_11 <= 1'b0;
    end else begin
      valid_11 <= valid_10;
    end
  end

  always_ff @(posedge row_clock[11]) begin
    symbol_high_11 <= symbol_high_10;
    final_11 <= final_10;
    last_11 <= last_10;
    accumulator_address_11 <= accumulator_address_10;
    write_data_11 <= sum_10;
  end

  // Row 11: the accumulator macro captures the write
  sram_256x32 u_acc_lo (
    .clk              (clk),
    .scan_enable      (scan_enable),
    .port0_select_n   (~(valid_11 & ~symbol_high_11)),
    .port0_write_n    (1'b0),
    .port0_address    (accumulator_address_11),
    .port0_write_data (write_data_11),
    .port0_read_data  (),
    .port1_select_n   (read_low_n),
    .port1_address    (accumulator_address_7),
    .port1_read_data  (accumulator_low)
  );

  sram_256x32 u_acc_hi (
    .clk              (clk),
    .scan_enable      (scan_enable),
    .port0_select_n   (~(valid_11 & symbol_high_11)),
    .port0_write_n    (1'b0),
    .port0_address    (accumulator_address_11),
    .port0_write_data (write_data_11),
    .port0_read_data  (),
    .port1_select_n   (read_high_n),
    .port1_address    (accumulator_address_7),
    .port1_read_data  (accumulator_high)
  );

  // Row gates (release 2.0): the data registers of row k load only when the pair behind them is valid,
  // from the valid register that the row already carries. The valid chain stays on the lane's gate, and
  // every consumer of a row's data is qualified by that row's valid, so a row that holds its last pair
  // in place of a bubble changes no port.
  logic row_enable [3:11];

  assign row_enable[3] = pair_valid;
  assign row_enable[4] = valid_3;
  assign row_enable[5] = valid_4;
  assign row_enable[6] = valid_5;
  assign row_enable[7] = valid_6;
  assign row_enable[8] = valid_7;
  assign row_enable[9] = valid_8;
  assign row_enable[10] = valid_9;
  assign row_enable[11] = valid_10;

  for (genvar row = 3; row <= 11; row++) begin : g_row_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_enable[row]),
      .test_enable (scan_enable),
      .gated_clock (row_clock[row])
    );
  end

  // Bank gates (release 2.0): of the two macros of a pair, only the one that was read loads its register, and
  // the bank select of the next row reads that one, so the other may hold an older word
  clock_gate u_estimate_low_gate (
    .clk         (clk),
    .enable      (valid_3 & ~hop_high_3),
    .test_enable (scan_enable),
    .gated_clock (estimate_low_clock)
  );

  clock_gate u_estimate_high_gate (
    .clk         (clk),
    .enable      (valid_3 & hop_high_3),
    .test_enable (scan_enable),
    .gated_clock (estimate_high_clock)
  );

  clock_gate u_accumulator_low_gate (
    .clk         (clk),
    .enable      (valid_8 & (symbol_8 < 4'd7)),
    .test_enable (scan_enable),
    .gated_clock (accumulator_low_clock)
  );

  clock_gate u_accumulator_high_gate (
    .clk         (clk),
    .enable      (valid_8 & (symbol_8 >= 4'd7)),
    .test_enable (scan_enable),
    .gated_clock (accumulator_high_clock)
  );

  assign busy = pair_valid | valid_3 | valid_4 | valid_5 | valid_6 | valid_7 | valid_8 | valid_9 | valid_10 | valid_11;
  assign result_valid = valid_11;
  assign result_final = final_11;
  assign result_last = last_11;
  assign result_word = write_data_11;

endmodule
