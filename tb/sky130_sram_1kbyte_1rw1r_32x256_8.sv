// 256x32 1RW+1R SRAM macro model

module sky130_sram_1kbyte_1rw1r_32x256_8 (
`ifdef USE_POWER_PINS
  inout               vccd1,
  inout               vssd1,
`endif
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  import pdsch_rx_tb_pkg::*;

  // Output goes unknown this long after the rising edge, and read data is valid this long after the falling edge
  localparam real HOLD_NS = 0.5;
  localparam real ACCESS_NS = 1.0;

  logic [31:0] memory [0:255];
  int          macro = -1;

  logic        select0;
  logic        write0;
  logic [3:0]  mask0;
  logic [7:0]  address0;
  logic [31:0] data0;
  realtime     captured0 = -1.0;

  logic        select1;
  logic [7:0]  address1;
  realtime     captured1 = -1.0;

  initial macro = register_macro($sformatf("%m"));

  // Capture port 0
  always @(posedge clk0) begin
    select0 = !csb0;
    write0 = !web0;
    mask0 = wmask0;
    address0 = addr0;
    data0 = din0;
    captured0 = $realtime;
    dout0 <= #(HOLD_NS) 'x;
  end

  // Capture port 1
  always @(posedge clk1) begin
    select1 = !csb1;
    address1 = addr1;
    captured1 = $realtime;
    dout1 <= #(HOLD_NS) 'x;
  end

  // Perform port 0, once a rising edge has captured its pins
  always @(negedge clk0) begin
    if (captured0 < 0.0 || macro < 0) begin
      dout0 <= #(ACCESS_NS) 'x;
    end else if (select0 === 1'b1 && write0 === 1'b1) begin
      for (int part = 0; part < 4; part++) begin
        if (mask0[part]) begin
          memory[address0][8*part +: 8] = data0[8*part +: 8];
        end
      end
      publish(macro, 0, select0, write0, address0, data0, mask0, captured0);
    end else if (select0 === 1'b1 && write0 === 1'b0) begin
      dout0 <= #(ACCESS_NS) memory[address0];
      publish(macro, 0, select0, write0, address0, memory[address0], mask0, captured0);
    end else if (select0 !== 1'b0) begin
      publish(macro, 0, select0, write0, address0, data0, mask0, captured0);
    end
  end

  // Perform port 1, once a rising edge has captured its pins
  always @(negedge clk1) begin
    if (captured1 < 0.0 || macro < 0) begin
      dout1 <= #(ACCESS_NS) 'x;
    end else if (select1 === 1'b1) begin
      // A write on port 0 to the same address in the same cycle leaves the read undefined
      if (select0 === 1'b1 && write0 === 1'b1 && captured0 == captured1 && address0 == address1) begin
        collisions++;
        $error("%m: port 1 read and port 0 write of address %0d in the cycle captured at %0.3f ns", address1, captured1);
        dout1 <= #(ACCESS_NS) 'x;
      end else begin
        dout1 <= #(ACCESS_NS) memory[address1];
      end
      publish(macro, 1, select1, 1'b0, address1, memory[address1], 4'h0, captured1);
    end else if (select1 !== 1'b0) begin
      publish(macro, 1, select1, 1'b0, address1, 'x, 4'h0, captured1);
    end
  end

endmodule
