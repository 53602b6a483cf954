// Demapper output stream

module out_stream #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_enable,

  // Combined pair at row 11
  input  logic        push,
  input  logic        push_last,
  input  logic [63:0] push_data,

  // Demapper port
  output logic        dm_valid,
  input  logic        dm_ready,
  output logic        dm_last,
  output logic [63:0] dm_data,
  output logic        credit_return
);

  // A packed array: each entry is written by a process of its own, on its own gated clock, which the
  // readers of an unpacked array would take for a memory with one write port an entry
  logic [DEPTH-1:0][64:0] entry;
  logic [3:0]  write_index;
  logic [3:0]  read_index;
  logic [4:0]  stored;
  logic        head_load;
  logic        pop;

  assign pop = dm_valid & dm_ready;
  assign head_load = stored != 5'd0 && (!dm_valid || pop);
  assign credit_return = pop;

  // Queue behind the output register. Each entry has its own clock gate (release 2.0), opened by the
  // push that writes it, so that an entry's flops see an edge only when they load.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index == 4'(index)),
      .test_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry[index] <= {push_last, push_data};
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_index <= '0;
      read_index <= '0;
      stored <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 4'd1;
      end
      if (head_load) begin
        read_index <= read_index + 4'd1;
      end
      stored <= stored + {4'd0, push} - {4'd0, head_load};
    end
  end

  // Output register at the pins
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dm_valid <= 1'b0;
      dm_last <= 1'b0;
    end else if (head_load) begin
      dm_valid <= 1'b1;
      dm_last <= entry[read_index][64];
    end else if (pop) begin
      dm_valid <= 1'b0;
    end
  end

  // The output data register loads only on head_load, which needs a stored entry: its gate opens while
  // the queue holds one (release 2.0). The load condition itself stays in the data path, since it
  // depends on dm_ready, which arrives late.
  logic data_clock;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (stored != 5'd0),
    .test_enable (scan_enable),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (head_load) begin
      dm_data <= entry[read_index][63:0];
    end
  end

endmodule
