// Element FIFO across clk_fft and clk_core

module elem_fifo (
  input  logic         fft_clk,
  input  logic         fft_reset_n,
  input  logic         fft_valid,
  output logic         fft_ready,
  input  logic [160:0] fft_word,
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         core_flush,
  input  logic         scan_enable,
  output logic         read_valid,
  output logic [160:0] read_word,
  input  logic         read_enable
);

  localparam int DEPTH = 8;

  // Write side
  logic [3:0] write_pointer;
  logic [3:0] write_pointer_gray;
  logic [3:0] read_pointer_gray_fft;
  logic       write_open;
  logic       full;
  logic       write_accept;
  logic [3:0] write_pointer_next;
  logic [160:0] entry_data [DEPTH];

  assign full = write_pointer_gray == {~read_pointer_gray_fft[3:2], read_pointer_gray_fft[1:0]};
  assign fft_ready = write_open & ~full;
  assign write_accept = fft_valid & fft_ready;
  assign write_pointer_next = write_pointer + 4'd1;

  // Open the write port one edge after reset
  always_ff @(posedge fft_clk or negedge fft_reset_n) begin
    if (!fft_reset_n) begin
      write_open <= 1'b0;
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else begin
      write_open <= 1'b1;
      if (write_accept) begin
        write_pointer <= write_pointer_next;
        write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
    end
  end

  // Store entries behind one clock gate each
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         entry_clock;
    logic [160:0] data;

    clock_gate u_entry_gate (
      .clk         (fft_clk),
      .enable      (write_accept && write_pointer[2:0] == entry),
      .test_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= fft_word;
    end

    assign entry_data[entry] = data;
  end

  sync_2ff #(.WIDTH(4), .STAGES(2)) u_read_sync (
    .clk      (fft_clk),
    .reset_n  (fft_reset_n),
    .data_in  (read_pointer_gray),
    .data_out (read_pointer_gray_fft)
  );

  // Read side
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_gray;
  logic [3:0] write_pointer_gray_core;
  logic [3:0] read_pointer_next;

  // Three stages, so a flush from an FFT reset arrives before the cleared pointer
  sync_2ff #(.WIDTH(4), .STAGES(3)) u_write_sync (
    .clk      (core_clk),
    .reset_n  (core_reset_n),
    .data_in  (write_pointer_gray),
    .data_out (write_pointer_gray_core)
  );

  assign read_valid = ~core_flush & (read_pointer_gray != write_pointer_gray_core);
  assign read_word = entry_data[read_pointer[2:0]];
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else if (core_flush) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else if (read_enable && read_valid) begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

endmodule
