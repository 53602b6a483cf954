// Scan flush check

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int  CHAINS = 8;
  localparam real SHIFT_PERIOD_NS = 50.0;
  localparam real SAMPLE_GUARD_NS = 2.0;
  localparam int  LENGTH_LIMIT = 4000;
  localparam int  FLUSH_MARGIN = 16;
  localparam int  PATTERN_BITS = 64;
  localparam int  PROGRESS_SHIFTS = 500;

  logic       shift_clock = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire  [7:0] scan_out;
  wire        fft_ready;
  wire        dm_valid;
  wire        dm_last;
  wire [63:0] dm_data;

  // Hold the block in shift mode, both clocks on the shift clock and the resets inactive
  pdsch_rx dut (
    .clk_fft    (shift_clock),
    .rst_fft_n  (1'b1),
    .fft_valid  (1'b0),
    .fft_ready  (fft_ready),
    .fft_cfg    (1'b0),
    .fft_data   (160'd0),
    .dm_valid   (dm_valid),
    .dm_ready   (1'b0),
    .dm_last    (dm_last),
    .dm_data    (dm_data),
    .clk_core   (shift_clock),
    .rst_core_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int   recorded [CHAINS];
  int   measured [CHAINS];
  int   length [CHAINS];
  int   flush_shifts;
  int   total_shifts;
  logic pattern [CHAINS][PATTERN_BITS];
  logic applied [CHAINS][$];
  logic observed [CHAINS][$];

  // Give every chain its own pattern, led by a one so that the head marks the chain's length
  function automatic void make_patterns();
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ (16'h1357 * (chain + 1));
      pattern[chain][0] = 1'b1;
      for (int bit_index = 1; bit_index < PATTERN_BITS; bit_index++) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        pattern[chain][bit_index] = lfsr[0];
      end
    end
  endfunction

  // Apply one bit per chain after the falling edge and sample the outputs just before the next rising edge
  task automatic shift(input logic [7:0] bits);
    @(negedge shift_clock);
    #(1.0);
    scan_in = bits;
    #(SHIFT_PERIOD_NS / 2.0 - 1.0 - SAMPLE_GUARD_NS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      applied[chain].push_back(bits[chain]);
      observed[chain].push_back(scan_out[chain]);
    end
  endtask

  // Judge one chain: zeros from the flush, then the pattern after exactly its length, then zeros again
  function automatic bit judge(int chain);
    int    first_one;
    int    mismatches;
    int    first_mismatch;
    logic  expected;

    first_one = -1;
    for (int sample = flush_shifts; sample < total_shifts; sample++) begin
      if (observed[chain][sample] === 1'b1) begin
        first_one = sample;
        break;
      end
    end
    measured[chain] = first_one < 0 ? -1 : first_one - flush_shifts;
    length[chain] = recorded[chain] > 0 ? recorded[chain] : measured[chain];

    if (measured[chain] < 0) begin
      $display("chain %0d: FAIL, the pattern never reached scan_out[%0d] in %0d shifts (last value %b)",
               chain, chain, total_shifts - flush_shifts, observed[chain][total_shifts - 1]);
      return 1'b0;
    end
    if (recorded[chain] > 0 && measured[chain] != recorded[chain]) begin
      $display("chain %0d: FAIL, the pattern came out after %0d shifts, but the stitched chain has %0d flops",
               chain, measured[chain], recorded[chain]);
      return 1'b0;
    end

    mismatches = 0;
    first_mismatch = -1;
    for (int sample = length[chain]; sample < total_shifts; sample++) begin
      expected = applied[chain][sample - length[chain]];
      if (observed[chain][sample] !== expected) begin
        mismatches++;
        if (first_mismatch < 0) begin
          first_mismatch = sample;
        end
      end
    end
    if (mismatches != 0) begin
      $display("chain %0d: FAIL, %0d of %0d bits differ from the input %0d shifts earlier; the first at shift %0d, %b for %b",
               chain, mismatches, total_shifts - length[chain], length[chain], first_mismatch,
               observed[chain][first_mismatch], applied[chain][first_mismatch - length[chain]]);
      return 1'b0;
    end
    $display("chain %0d: PASS, %0d flops, the %0d-bit pattern came out after exactly %0d shifts",
             chain, length[chain], PATTERN_BITS, length[chain]);
    return 1'b1;
  endfunction

  always #(SHIFT_PERIOD_NS / 2.0) shift_clock = ~shift_clock;

  initial begin
    int          longest;
    bit          all_recorded;
    int          failures;
    logic [7:0]  bits;

    // Take the stitched lengths, where the flow recorded them
    longest = 0;
    all_recorded = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), recorded[chain])) begin
        recorded[chain] = 0;
      end
      if (recorded[chain] > 0) begin
        $display("chain %0d: %0d flops stitched", chain, recorded[chain]);
        longest = recorded[chain] > longest ? recorded[chain] : longest;
      end else begin
        $display("chain %0d: no stitched length given, taking the length from the marker", chain);
        all_recorded = 1'b0;
      end
    end
    if (!all_recorded) begin
      longest = LENGTH_LIMIT;
    end
    flush_shifts = longest + FLUSH_MARGIN;
    total_shifts = flush_shifts + PATTERN_BITS + longest + FLUSH_MARGIN;
    make_patterns();

    // Flush every chain with zeros
    $display("flushing with %0d zero shifts at a %0.1f ns shift clock", flush_shifts, SHIFT_PERIOD_NS);
    for (int cycle = 0; cycle < total_shifts; cycle++) begin
      if (cycle == flush_shifts) begin
        $display("shifting a %0d-bit pattern into each chain, then zeros", PATTERN_BITS);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = cycle >= flush_shifts && cycle < flush_shifts + PATTERN_BITS ? pattern[chain][cycle - flush_shifts] : 1'b0;
      end
      shift(bits);
      if ((cycle + 1) % PROGRESS_SHIFTS == 0) begin
        $display("%0d of %0d shifts, scan_out %b", cycle + 1, total_shifts, scan_out);
      end
    end

    // Judge each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!judge(chain)) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN FLUSH PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan flush failed");
    end
    $finish;
  end

endmodule
