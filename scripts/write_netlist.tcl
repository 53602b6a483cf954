# Netlist of a placed database

# Read the stage
if {![info exists ::env(NETLIST_DB)] || ![file exists $::env(NETLIST_DB)]} {
  puts "ERROR: no database to write a netlist from (NETLIST_DB)"
  exit 1
}
read_db $::env(NETLIST_DB)

# Write it without supplies, as the cell models take none
write_verilog $::env(NETLIST_FILE)
puts "netlist: wrote $::env(NETLIST_FILE) from $::env(NETLIST_DB)"
