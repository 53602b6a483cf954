// pdsch_rx testbench package

package pdsch_rx_tb_pkg;

  typedef struct {
    int          macro;
    int          port;
    logic        select;
    logic        write;
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  mask;
    realtime     captured;
  } access_t;

  // Macro instances by id, and their port accesses in the order performed
  string       macro_paths[$];
  access_t     accesses[$];
  int unsigned collisions = 0;

  function automatic int register_macro(string path);
    macro_paths.push_back(path);
    return macro_paths.size() - 1;
  endfunction

  function automatic void publish(int macro, int port, logic select, logic write, logic [7:0] address,
                                  logic [31:0] data, logic [3:0] mask, realtime captured);
    access_t access;
    access.macro = macro;
    access.port = port;
    access.select = select;
    access.write = write;
    access.address = address;
    access.data = data;
    access.mask = mask;
    access.captured = captured;
    accesses.push_back(access);
  endfunction

endpackage
