// 256x32 SRAM wrapper

module sram_256x32 (
  input  logic        clk,
  input  logic        port0_select_n,
  input  logic        port0_write_n,
  input  logic [7:0]  port0_address,
  input  logic [31:0] port0_write_data,
  output logic [31:0] port0_read_data,
  input  logic        port1_select_n,
  input  logic [7:0]  port1_address,
  output logic [31:0] port1_read_data
);

  // Port 0 reads and writes, port 1 reads
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (port0_select_n),
    .web0   (port0_write_n),
    .wmask0 (4'b1111),
    .addr0  (port0_address),
    .din0   (port0_write_data),
    .dout0  (port0_read_data),
    .clk1   (clk),
    .csb1   (port1_select_n),
    .addr1  (port1_address),
    .dout1  (port1_read_data)
  );

endmodule
