# Clock tree fault for the clock check's insertion: the first buffer of the clk_core tree becomes a delay cell,
# which moves every clk_core sink, and so the mean, later

set block [ord::get_db_block]
set port_net [[$block findBTerm clk_core] getNet]
set root ""
foreach iterm [$port_net getITerms] {
  if {[repeater_kind [$iterm getInst]] ne ""} {
    set root [$iterm getInst]
    break
  }
}
if {$root eq ""} {
  flow_error "clocks_insertion_bad_edits: no buffer on the clk_core port's net"
}
set delay_cell [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
puts "clocks_insertion_bad_edits: [$root getName] from [[$root getMaster] getName] to [$delay_cell getName]"
if {![$root swapMaster $delay_cell]} {
  flow_error "clocks_insertion_bad_edits: [$root getName] refuses the delay cell"
}
