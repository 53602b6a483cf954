# Netlist of a saved stage

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
puts "wrote $::env(NETLIST_OUT)"
