// Four-state reset check

`timescale 1ns/1ps

module reset_x_tb;

  logic         clk_core = 1'b0;
  logic         clk_fft = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fft_n = 1'b0;
  logic         fft_ready;
  logic         dm_valid;
  logic         dm_last;
  logic [63:0]  dm_data;
  logic [7:0]   scan_out;
  int           unknown = 0;

  pdsch_rx dut (
    .clk_fft    (clk_fft),
    .rst_fft_n  (rst_fft_n),
    .fft_valid  (1'b0),
    .fft_ready  (fft_ready),
    .fft_cfg    (1'b0),
    .fft_data   (160'd0),
    .dm_valid   (dm_valid),
    .dm_ready   (1'b1),
    .dm_last    (dm_last),
    .dm_data    (dm_data),
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  always #6.25 clk_core = ~clk_core;
  always #8.138 clk_fft = ~clk_fft;

  // Check the control outputs at every core edge after the resets have acted
  task automatic check_outputs(input string when);
    if ($isunknown({fft_ready, dm_valid, dm_last})) begin
      $display("unknown control output %s: fft_ready=%b dm_valid=%b dm_last=%b", when, fft_ready, dm_valid, dm_last);
      unknown++;
    end
  endtask

  initial begin
    $display("holding both resets for 10 core cycles");
    repeat (10) @(posedge clk_core);
    #1 check_outputs("during reset");
    rst_core_n = 1'b1;
    rst_fft_n = 1'b1;
    $display("released, checking 200 core cycles");
    repeat (200) begin
      @(posedge clk_core);
      #1 check_outputs("after reset");
    end
    if (unknown == 0 && fft_ready === 1'b1 && dm_valid === 1'b0) begin
      $display("RESET-X PASS: no unknown control output, fft_ready high, dm_valid low");
    end else begin
      $display("RESET-X FAIL: %0d unknown samples, fft_ready=%b dm_valid=%b", unknown, fft_ready, dm_valid);
      $fatal(1);
    end
    $finish;
  end

endmodule
