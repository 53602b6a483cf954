# Clock tree fault for the clock check

set block [ord::get_db_block]

# Find the leaf buffers: repeaters whose output reaches a register clock pin
set leaves {}
foreach inst [$block getInsts] {
  if {[repeater_kind $inst] eq ""} continue
  set net [[lindex [repeater_pins $inst] 1] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend leaves [$inst getName]
      break
    }
  }
}
if {![llength $leaves]} {
  flow_error "clocks_bad_edits: no leaf clock buffer to swap"
}

# Swap two leaves for a delay cell with the same pins: the first by name, and the one over the register
# that drives dm_data[0], which is on a port path
set output_register [$block findInst {u_out.dm_data[0]$_DFFE_PP_}]
if {$output_register eq "NULL"} {
  flow_error "clocks_bad_edits: no register drives dm_data\[0\]"
}
set output_leaf [[output_iterm [[$output_register findITerm CLK] getNet]] getInst]
set delay_cell [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
foreach leaf [list [$block findInst [lindex [lsort $leaves] 0]] $output_leaf] {
  if {[$leaf getMaster] eq $delay_cell} continue
  puts "clocks_bad_edits: [$leaf getName] from [[$leaf getMaster] getName] to [$delay_cell getName]"
  if {![$leaf swapMaster $delay_cell]} {
    flow_error "clocks_bad_edits: [$leaf getName] refuses the delay cell"
  }
}
