// Pilot least-squares sums

module pilot_ls (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_enable,

  // Subframe start clears its bank
  input  logic          clear,
  input  logic          clear_bank,

  // Element beat at row 2
  input  logic          beat_valid,
  input  logic [159:0]  beat_word,
  input  logic [3:0]    symbol,
  input  logic [4:0]    beat_in_symbol,
  input  logic          bank,
  input  logic [2:0]    pilot_shift,

  // Reference bits of the next pilot of symbols 0, 4, 7 and 11
  input  logic [7:0]    reference_bits,
  input  logic [3:0]    reference_ready,
  output logic [3:0]    reference_advance,

  // Sums of one bank for the track update
  input  logic          read_bank,
  output logic [1151:0] read_sums
);

  // A packed array: the sums are written by a process for each group of places, each on its own gated clock,
  // which the readers of an unpacked array would take for a memory with a write port a group
  logic [1:0][1151:0] sums;
  logic          gated_clock;
  logic          store_clock;
  logic          pilot_symbol;
  logic          shifted_symbol;
  logic          stored_symbol;
  logic          paired_symbol;
  logic [1:0]    reference_index;
  logic [2:0]    target_residue;
  logic [2:0]    base_residue;
  logic [2:0]    position;
  logic          pilot_present;
  logic [6:0]    subcarrier;
  logic [4:0]    grid_index;
  logic          load_valid;
  logic          add_valid;

  // Find the pilot of this beat, if any
  assign pilot_symbol = symbol == 4'd0 || symbol == 4'd4 || symbol == 4'd7 || symbol == 4'd11;
  assign shifted_symbol = symbol == 4'd4 || symbol == 4'd11;
  assign stored_symbol = symbol == 4'd0;
  assign paired_symbol = symbol == 4'd7;

  always_comb begin
    target_residue = pilot_shift;
    if (shifted_symbol) begin
      target_residue = pilot_shift >= 3'd3 ? pilot_shift - 3'd3 : pilot_shift + 3'd3;
    end
    case (beat_in_symbol % 5'd3)
      5'd0: base_residue = 3'd0;
      5'd1: base_residue = 3'd4;
      default: base_residue = 3'd2;
    endcase
    position = target_residue >= base_residue ? target_residue - base_residue : target_residue + 3'd6 - base_residue;
  end

  assign pilot_present = beat_valid && pilot_symbol && position < 3'd4;
  assign subcarrier = {beat_in_symbol, position[1:0]};
  assign grid_index = 5'((16'(subcarrier) * 16'd171) >> 9);

  // Pick the reference of the pilot's symbol, whose bits come in pilot order
  always_comb begin
    case (symbol)
      4'd4: reference_index = 2'd1;
      4'd7: reference_index = 2'd2;
      4'd11: reference_index = 2'd3;
      default: reference_index = 2'd0;
    endcase
  end

  assign reference_advance[0] = pilot_present & paired_symbol;
  assign reference_advance[1] = pilot_present & (symbol == 4'd4);
  assign reference_advance[2] = pilot_present & paired_symbol;
  assign reference_advance[3] = pilot_present & (symbol == 4'd11);

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clear | pilot_present | load_valid | add_valid),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  // Sign-extend a sample, inverted when it is to be negated; the carry that completes the negation is added later
  function automatic logic [11:0] term(input logic [9:0] sample, input logic negate);
    return {{2{sample[9]}}, sample} ^ {12{negate}};
  endfunction

  // Multiply by the conjugate of the reference, giving sa I + sb Q and sa Q - sb I, each limited to 1023. A part
  // reaches 1024 only from -512 in both I and Q, so that case is found from the inputs and one is taken off.
  function automatic logic [23:0] derotate(input logic [19:0] sample, input logic [1:0] bits);
    logic        corner;
    logic        negate_i;
    logic        limit_i;
    logic        limit_q;
    logic [11:0] part_i;
    logic [11:0] part_q;
    corner = sample[9:0] == 10'h200 && sample[19:10] == 10'h200;
    negate_i = ~bits[1];
    limit_i = corner & bits[0] & bits[1];
    limit_q = corner & bits[0] & negate_i;
    part_i = term(sample[9:0], bits[0]) + term(sample[19:10], bits[1]) + 12'(bits[0]) + 12'(bits[1]) - 12'(limit_i);
    part_q = term(sample[19:10], bits[0]) + term(sample[9:0], negate_i) + 12'(bits[0]) + 12'(negate_i) - 12'(limit_q);
    return {part_q, part_i};
  endfunction

  // Register the pilot, its grid place and its reference bits, and in symbol 7 its partner from symbol 0, derotated
  logic        load_bank;
  logic [4:0]  load_index;
  logic [39:0] load_pilot;
  logic        load_store;
  logic        load_pair;
  logic [1:0]  load_bits;
  logic [47:0] load_partner;
  logic [39:0] first_pilots [12];
  logic [47:0] partner;

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_partner
    assign partner[24*antenna +: 24] = derotate(first_pilots[0][20*antenna +: 20], reference_bits[1:0]);
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= pilot_present;
    end
  end

  always_ff @(posedge gated_clock) begin
    load_bank <= bank;
    load_index <= grid_index;
    load_pilot <= beat_word[40*position[1:0] +: 40];
    load_store <= stored_symbol;
    load_pair <= paired_symbol;
    load_bits <= reference_bits[2*reference_index +: 2];
    load_partner <= paired_symbol ? partner : '0;
  end

  // Keep the pilots of symbol 0 in order until their partners in symbol 7 arrive, because the reference of
  // symbol 0 is not ready when the first of them comes in
  clock_gate u_store_gate (
    .clk         (clk),
    .enable      (load_valid & (load_store | load_pair)),
    .test_enable (scan_enable),
    .gated_clock (store_clock)
  );

  always_ff @(posedge store_clock) begin
    for (int entry = 0; entry < 11; entry++) begin
      first_pilots[entry] <= first_pilots[entry + 1];
    end
    first_pilots[11] <= load_pilot;
  end

  // Derotate the pilot and add its partner
  logic        add_bank;
  logic [4:0]  add_index;
  logic [47:0] add_observed;
  logic [47:0] observed;

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_observe
    logic [23:0] own;

    assign own = derotate(load_pilot[20*antenna +: 20], load_bits);
    assign observed[24*antenna +: 12] = own[11:0] + load_partner[24*antenna +: 12];
    assign observed[24*antenna + 12 +: 12] = own[23:12] + load_partner[24*antenna + 12 +: 12];
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= load_valid & ~load_store;
    end
  end

  always_ff @(posedge gated_clock) begin
    add_bank <= load_bank;
    add_index <= load_index;
    add_observed <= observed;
  end

  // The sums have clock gates of their own (release 2.0), one for each bank and group of six grid places: a
  // group loads only when the subframe start clears its bank or a pilot of one of its places is added, where
  // the unit's gate kept all 2,304 registers clocked through every pilot beat. Within a group, an entry that
  // is not added to holds its value, so every entry takes the same values on the same edges as before.
  localparam int GroupSize = 6;

  for (genvar half = 0; half < 2; half++) begin : g_bank
    for (genvar group = 0; group < 24 / GroupSize; group++) begin : g_group
      logic group_clear;
      logic group_add;
      logic group_clock;

      assign group_clear = clear && clear_bank == half;
      assign group_add = add_valid && add_bank == half && add_index >= 5'(GroupSize * group)
        && add_index < 5'(GroupSize * (group + 1));

      clock_gate u_group_gate (
        .clk         (clk),
        .enable      (group_clear | group_add),
        .test_enable (scan_enable),
        .gated_clock (group_clock)
      );

      for (genvar index = GroupSize * group; index < GroupSize * (group + 1); index++) begin : g_index
        always_ff @(posedge group_clock) begin
          if (group_clear) begin
            sums[half][48*index +: 48] <= '0;
          end else if (add_index == index) begin
            for (int part = 0; part < 4; part++) begin
              sums[half][48*index + 12*part +: 12] <= sums[half][48*index + 12*part +: 12] + add_observed[12*part +: 12];
            end
          end
        end
      end
    end
  end

  assign read_sums = sums[read_bank];

  // Check that every derotated pilot finds its reference complete
  assert property (@(posedge clk) disable iff (!reset_n) pilot_present && !stored_symbol |-> reference_ready[reference_index]);
  assert property (@(posedge clk) disable iff (!reset_n) pilot_present && paired_symbol |-> reference_ready[0]);

endmodule
