// Frequency interpolation across 72 subcarriers

module freq_interp (
  input  logic          clk,
  input  logic [1151:0] sums,
  input  logic [6:0]    subcarrier,
  input  logic [1:0]    grid_offset,
  input  logic          first_odd,
  output logic [39:0]   estimate,
  output logic [1:0]    phase_select
);

  logic [6:0] distance;
  logic [4:0] low_index;
  logic [4:0] high_index;
  logic [1:0] fraction;
  logic [8:0] low_weight;
  logic [8:0] high_weight;

  // Locate the subcarrier on the pilot grid
  always_comb begin
    distance = subcarrier - 7'(grid_offset);
    low_index = 5'((16'(distance) * 16'd171) >> 9);
    fraction = 2'(distance - 7'(low_index) * 7'd3);
    high_index = low_index + 5'd1;
    if (subcarrier <= 7'(grid_offset)) begin
      low_index = 5'd0;
      high_index = 5'd0;
      fraction = 2'd0;
    end else if (subcarrier >= 7'd69 + 7'(grid_offset)) begin
      low_index = 5'd23;
      high_index = 5'd23;
      fraction = 2'd0;
    end
    case (fraction)
      2'd1: begin
        low_weight = 9'd171;
        high_weight = 9'd85;
      end
      2'd2: begin
        low_weight = 9'd85;
        high_weight = 9'd171;
      end
      default: begin
        low_weight = 9'd256;
        high_weight = 9'd0;
      end
    endcase
  end

  // Select the two neighbours, then weight them a cycle later. Grid points of symbols 0 and 7 (even ones,
  // or odd ones where the first pilot is in the second half of the grid) carry the phase at 144 pairs, those
  // of symbols 4 and 11 that at 288; the estimate takes 144 + 48 x code pairs as its weights give it.
  logic [8:0] low_weight_held;
  logic [8:0] high_weight_held;
  logic       low_early;

  assign low_early = low_index[0] == first_odd;

  always_ff @(posedge clk) begin
    low_weight_held <= low_weight;
    high_weight_held <= high_weight;
    phase_select <= low_early ? fraction : 2'd3 - fraction;
  end

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_antenna
    for (genvar component = 0; component < 2; component++) begin : g_component
      logic signed [11:0] low_sum;
      logic signed [11:0] high_sum;
      logic signed [9:0]  low_pilot;
      logic signed [9:0]  high_pilot;
      logic signed [19:0] weighted;

      always_ff @(posedge clk) begin
        low_sum <= sums[(32'(low_index) * 2 + antenna) * 24 + component * 12 +: 12];
        high_sum <= sums[(32'(high_index) * 2 + antenna) * 24 + component * 12 +: 12];
      end

      assign low_pilot = 10'(low_sum >>> 2);
      assign high_pilot = 10'(high_sum >>> 2);
      assign weighted = low_pilot * $signed({1'b0, low_weight_held}) + high_pilot * $signed({1'b0, high_weight_held});
      assign estimate[20*antenna + 10*component +: 10] = 10'(weighted >>> 8);
    end
  end

endmodule
