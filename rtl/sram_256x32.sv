// 256x32 SRAM wrapper

module sram_256x32 (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic        port0_select_n,
  input  logic        port0_write_n,
  input  logic [7:0]  port0_address,
  input  logic [31:0] port0_write_data,
  output logic [31:0] port0_read_data,
  input  logic        port1_select_n,
  input  logic [7:0]  port1_address,
  output logic [31:0] port1_read_data
);

  logic port0_clock;
  logic port1_clock;

  // One clock gate a port, opened by the select that drives the port's chip select, so that a
  // deselected port sees no edge (release 2.0, DR-22); scan_en opens both in shift. The macro takes
  // its pins only on an edge with the port selected, so the function is unchanged. Read data of a
  // port that is not clocked holds its last value instead of going unknown.
  clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (~port0_select_n),
    .test_enable (scan_enable),
    .gated_clock (port0_clock)
  );

  clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (~port1_select_n),
    .test_enable (scan_enable),
    .gated_clock (port1_clock)
  );

  // Port 0 reads and writes, port 1 reads
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (port0_clock),
    .csb0   (port0_select_n),
    .web0   (port0_write_n),
    .wmask0 (4'b1111),
    .addr0  (port0_address),
    .din0   (port0_write_data),
    .dout0  (port0_read_data),
    .clk1   (port1_clock),
    .csb1   (port1_select_n),
    .addr1  (port1_address),
    .dout1  (port1_read_data)
  );

endmodule
