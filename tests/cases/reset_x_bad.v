// Deliberately bad netlist for the four-state reset check: fft_ready comes from a flop without reset
module pdsch_rx (
  input clk_fft, input rst_fft_n, input fft_valid, output fft_ready, input fft_cfg, input [159:0] fft_data,
  output dm_valid, input dm_ready, output dm_last, output [63:0] dm_data,
  input clk_core, input rst_core_n, input test_mode, input scan_en, input [7:0] scan_in, output [7:0] scan_out
);
  reg ready_q;
  always @(posedge clk_fft) ready_q <= ready_q;
  assign fft_ready = ready_q;
  assign dm_valid = 1'b0;
  assign dm_last = 1'b0;
  assign dm_data = 64'd0;
  assign scan_out = 8'd0;
endmodule
