// Estimate track update

module est_track (
  input  logic          clk,
  input  logic          reset_n,
  input  logic          scan_enable,
  input  logic          clear,

  // Launch after a complete subframe
  input  logic          launch,
  input  logic [1:0]    launch_hop,
  input  logic          launch_parity,
  input  logic [9:0]    estimate_phase [4],
  input  logic [2:0]    pilot_shift,

  // Pilot sums of the subframe
  output logic          read_bank,
  input  logic [1151:0] sums,

  // Port 0 of the estimate macros
  output logic          read_select,
  output logic          write_select,
  output logic          select_high,
  output logic [7:0]    address,
  output logic [31:0]   write_data,
  input  logic [31:0]   read_low,
  input  logic [31:0]   read_high,

  // Drift estimator
  output logic          drift_start,
  output logic          drift_accumulate,
  output logic signed [17:0] drift_product_i,
  output logic signed [17:0] drift_product_q,
  output logic          drift_finish,
  input  logic          drift_result,

  // Status
  output logic [3:0]    track_valid,
  output logic          done,
  output logic          done_parity
);

  logic       gated_clock;
  logic       busy;
  logic       waiting;
  logic [7:0] cycle;
  logic [1:0] hop;
  logic [1:0] grid_offset;
  logic [1:0] count [4];
  logic [1:0] hop_count;
  logic [1:0] average_shift;
  logic signed [8:0] cosine;
  logic signed [8:0] sine;
  logic signed [8:0] lut_cosine;
  logic signed [8:0] lut_sine;
  logic [9:0] estimate_index [4];
  logic       first_odd;
  logic [1:0] phase_select;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clear | launch | busy | done | valid_b | valid_b2 | valid_c | valid_c2 | valid_d),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  // Each estimate is derotated at the phase of its pilots' time, chosen by its interpolation weights
  rotate_lut u_lut (
    .index  (estimate_index[phase_select]),
    .cosine (lut_cosine),
    .sine   (lut_sine)
  );

  assign hop_count = count[hop];
  assign average_shift = hop_count;

  // Stage A: select the pilots, then read the old word and weight the pilots
  logic       read_cycle;
  logic [6:0] read_subcarrier;
  logic [39:0] interpolated;
  logic       valid_b;
  logic       valid_b2;
  logic       valid_c;
  logic       valid_c2;
  logic       valid_d;
  logic [6:0] subcarrier_b;
  logic [39:0] interpolated_b;

  assign read_cycle = busy && !waiting && cycle[0] && cycle < 8'd145;
  assign read_subcarrier = cycle[7:1];

  freq_interp u_interp (
    .clk         (gated_clock),
    .sums        (sums),
    .subcarrier  (read_subcarrier),
    .grid_offset (grid_offset),
    .first_odd   (first_odd),
    .estimate    (interpolated),
    .phase_select (phase_select)
  );

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      valid_b <= 1'b0;
      valid_b2 <= 1'b0;
      valid_c <= 1'b0;
      valid_c2 <= 1'b0;
      valid_d <= 1'b0;
    end else begin
      valid_b <= read_cycle;
      valid_b2 <= valid_b;
      valid_c <= valid_b2;
      valid_c2 <= valid_c;
      valid_d <= valid_c2;
    end
  end

  always_ff @(posedge gated_clock) begin
    subcarrier_b <= read_subcarrier;
    interpolated_b <= interpolated;
  end

  // Stage B: old word from the macro, derotation products, then sums
  logic [6:0] subcarrier_b2;
  logic [6:0] subcarrier_c;
  logic [6:0] subcarrier_c2;
  logic [31:0] old_b2;
  logic [31:0] old_c;
  logic [31:0] new_c;
  logic [31:0] derotated;
  logic signed [18:0] rotation_product [2][4];

  for (genvar antenna = 0; antenna < 2; antenna++) begin : g_derotate
    logic signed [9:0]  estimate_i;
    logic signed [9:0]  estimate_q;
    logic signed [20:0] rotated_i;
    logic signed [20:0] rotated_q;
    logic signed [10:0] scaled_i;
    logic signed [10:0] scaled_q;

    assign estimate_i = interpolated_b[20*antenna +: 10];
    assign estimate_q = interpolated_b[20*antenna + 10 +: 10];

    always_ff @(posedge gated_clock) begin
      rotation_product[antenna][0] <= estimate_i * cosine;
      rotation_product[antenna][1] <= estimate_q * sine;
      rotation_product[antenna][2] <= estimate_q * cosine;
      rotation_product[antenna][3] <= estimate_i * sine;
    end

    assign rotated_i = 21'(rotation_product[antenna][0]) + 21'(rotation_product[antenna][1]);
    assign rotated_q = 21'(rotation_product[antenna][2]) - 21'(rotation_product[antenna][3]);
    assign scaled_i = 11'(rotated_i >>> 10);
    assign scaled_q = 11'(rotated_q >>> 10);

    // Saturate to the 8-bit track format
    always_comb begin
      derotated[16*antenna +: 8] = scaled_i[7:0];
      if (scaled_i > 11'sd127) begin
        derotated[16*antenna +: 8] = 8'h7f;
      end else if (scaled_i < -11'sd128) begin
        derotated[16*antenna +: 8] = 8'h80;
      end
      derotated[16*antenna + 8 +: 8] = scaled_q[7:0];
      if (scaled_q > 11'sd127) begin
        derotated[16*antenna + 8 +: 8] = 8'h7f;
      end else if (scaled_q < -11'sd128) begin
        derotated[16*antenna + 8 +: 8] = 8'h80;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    subcarrier_b2 <= subcarrier_b;
    old_b2 <= hop[1] ? read_high : read_low;
    subcarrier_c <= subcarrier_b2;
    old_c <= old_b2;
    new_c <= derotated;
  end

  // Stage C: difference to the track and correlation products, then the average and the sums
  logic [31:0] old_c2;
  logic [31:0] new_c2;
  logic [31:0] step_c2;
  logic signed [15:0] correlation_product [2][4];
  logic [6:0] subcarrier_d;
  logic [31:0] averaged;
  logic signed [17:0] product_i;
  logic signed [17:0] product_q;

  always_ff @(posedge gated_clock) begin
    subcarrier_c2 <= subcarrier_c;
    old_c2 <= old_c;
    new_c2 <= new_c;
    for (int part = 0; part < 4; part++) begin
      step_c2[8*part +: 8] <= 8'((9'($signed(new_c[8*part +: 8])) - 9'($signed(old_c[8*part +: 8]))) >>> average_shift);
    end
    for (int antenna = 0; antenna < 2; antenna++) begin
      correlation_product[antenna][0] <= $signed(new_c[16*antenna +: 8]) * $signed(old_c[16*antenna +: 8]);
      correlation_product[antenna][1] <= $signed(new_c[16*antenna + 8 +: 8]) * $signed(old_c[16*antenna + 8 +: 8]);
      correlation_product[antenna][2] <= $signed(new_c[16*antenna + 8 +: 8]) * $signed(old_c[16*antenna +: 8]);
      correlation_product[antenna][3] <= $signed(new_c[16*antenna +: 8]) * $signed(old_c[16*antenna + 8 +: 8]);
    end
  end

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      averaged[8*part +: 8] = hop_count == 2'd0 ? new_c2[8*part +: 8] : old_c2[8*part +: 8] + step_c2[8*part +: 8];
    end
    product_i = 18'(correlation_product[0][0]) + 18'(correlation_product[0][1])
              + 18'(correlation_product[1][0]) + 18'(correlation_product[1][1]);
    product_q = 18'(correlation_product[0][2]) - 18'(correlation_product[0][3])
              + 18'(correlation_product[1][2]) - 18'(correlation_product[1][3]);
  end

  always_ff @(posedge gated_clock) begin
    subcarrier_d <= subcarrier_c2;
    write_data <= averaged;
    drift_product_i <= product_i;
    drift_product_q <= product_q;
  end

  // Stage D: write the track word to both lanes
  assign write_select = valid_d;
  assign read_select = read_cycle;
  assign select_high = hop[1];
  assign address = valid_d ? {hop[0], subcarrier_d} : {hop[0], read_subcarrier};
  assign drift_accumulate = valid_d && hop_count != 2'd0;
  assign read_bank = done_parity;

  // Sequence the update
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      waiting <= 1'b0;
      cycle <= '0;
      hop <= '0;
      done <= 1'b0;
      done_parity <= 1'b0;
      drift_start <= 1'b0;
      drift_finish <= 1'b0;
      grid_offset <= '0;
      first_odd <= 1'b0;
      cosine <= '0;
      sine <= '0;
      for (int code = 0; code < 4; code++) begin
        estimate_index[code] <= '0;
      end
      for (int track = 0; track < 4; track++) begin
        count[track] <= '0;
      end
    end else begin
      done <= 1'b0;
      drift_start <= 1'b0;
      drift_finish <= 1'b0;
      cosine <= lut_cosine;
      sine <= lut_sine;
      if (clear) begin
        busy <= 1'b0;
        waiting <= 1'b0;
        for (int track = 0; track < 4; track++) begin
          count[track] <= '0;
        end
      end else if (launch) begin
        busy <= 1'b1;
        waiting <= 1'b0;
        cycle <= '0;
        hop <= launch_hop;
        done_parity <= launch_parity;
        grid_offset <= pilot_shift >= 3'd3 ? 2'(pilot_shift - 3'd3) : pilot_shift[1:0];
        first_odd <= pilot_shift >= 3'd3;
        for (int code = 0; code < 4; code++) begin
          estimate_index[code] <= estimate_phase[code];
        end
        drift_start <= 1'b1;
      end else if (busy && !waiting) begin
        cycle <= cycle + 8'd1;
        if (cycle == 8'd149) begin
          count[hop] <= hop_count == 2'd3 ? 2'd3 : hop_count + 2'd1;
          if (hop_count == 2'd0) begin
            busy <= 1'b0;
            done <= 1'b1;
          end else begin
            waiting <= 1'b1;
            drift_finish <= 1'b1;
          end
        end
      end else if (waiting && drift_result) begin
        busy <= 1'b0;
        waiting <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  for (genvar track = 0; track < 4; track++) begin : g_valid
    assign track_valid[track] = count[track] != 2'd0;
  end

endmodule
