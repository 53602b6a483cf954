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

  // Sums of one bank for the track update
  input  logic          read_bank,
  output logic [1151:0] read_sums
);

  logic [1151:0] sums [2];
  logic          gated_clock;
  logic          pilot_symbol;
  logic          shifted_symbol;
  logic [2:0]    target_residue;
  logic [2:0]    base_residue;
  logic [2:0]    position;
  logic          pilot_present;
  logic [6:0]    subcarrier;
  logic [4:0]    grid_index;

  // Find the pilot of this beat, if any
  assign pilot_symbol = symbol == 4'd0 || symbol == 4'd4 || symbol == 4'd7 || symbol == 4'd11;
  assign shifted_symbol = symbol == 4'd4 || symbol == 4'd11;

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

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clear | pilot_present | add_valid),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  // Register the pilot and its grid place, then add
  logic        add_valid;
  logic        add_bank;
  logic [4:0]  add_index;
  logic [47:0] add_observed;
  logic [47:0] observed;

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_observe
    logic signed [9:0] sample_i;
    logic signed [9:0] sample_q;

    // Multiply by the conjugate of 1+j
    assign sample_i = beat_word[40*position[1:0] + 20*antenna +: 10];
    assign sample_q = beat_word[40*position[1:0] + 20*antenna + 10 +: 10];
    assign observed[24*antenna +: 12] = 12'(sample_i) + 12'(sample_q);
    assign observed[24*antenna + 12 +: 12] = 12'(sample_q) - 12'(sample_i);
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= pilot_present;
    end
  end

  always_ff @(posedge gated_clock) begin
    add_bank <= bank;
    add_index <= grid_index;
    add_observed <= observed;
  end

  for (genvar index = 0; index < 24; index++) begin : g_index
    for (genvar half = 0; half < 2; half++) begin : g_bank
      always_ff @(posedge gated_clock) begin
        if (clear && clear_bank == half) begin
          sums[half][48*index +: 48] <= '0;
        end else if (add_valid && add_bank == half && add_index == index) begin
          for (int part = 0; part < 4; part++) begin
            sums[half][48*index + 12*part +: 12] <= sums[half][48*index + 12*part +: 12] + add_observed[12*part +: 12];
          end
        end
      end
    end
  end

  assign read_sums = sums[read_bank];

endmodule
