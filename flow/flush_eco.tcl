# pdsch_rx flush ECO

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scenes.tcl

# Release 3.0's routed database, timed with this tree's constraints
load_scene_stage 10_eco
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
set block [ord::get_db_block]

remove_fillers
global_route -start_incremental

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    flow_error "flush ECO: no cell $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    flow_error "flush ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc add_cell {name master_name near} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    flow_error "flush ECO: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    flow_error "flush ECO: net $name exists"
  }
  return $net
}

proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

set eco_cells {}

# Registers of the sequencer and the flush, as synthesis named them
set flush_register [find_inst {flush_second$_DFF_PP0_}]
set state_registers [lmap bit {0 1 2 3} {find_inst "u_seq.state\[$bit\]\$_DFFE_PP0P_"}]
set waiting_register [find_inst {u_seq.config_waiting$_DFFE_PP0P_}]
set flush_net [pin_net $flush_register Q]
set state_nets [lmap register $state_registers {pin_net $register Q}]
set waiting_net [pin_net $waiting_register Q]

# The flush reaches the core's logic through one inverter of flush_second, the flush's only load. Replace it
# by flush | flush_held, so that every reader of the flush, elem_seq and the FIFO's read side, takes the
# held flush as the RTL gives it.
set loads [input_iterms $flush_net]
if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getName] ne "sky130_fd_sc_hd__inv_1"} {
  flow_error "flush ECO: flush_second drives [llength $loads] pins, not the one inverter of the flush"
}
set flush_inverter [[lindex $loads 0] getInst]
set seen_net [pin_net $flush_inverter Y]
puts "flush ECO: [$flush_inverter getName] drives [$seen_net getName] to [llength [input_iterms $seen_net]] pins"

# The scan chain also passes the flush through that inverter and an even number of repeaters after it, to the
# next flop's scan input. That input takes flush_second itself instead, with the same polarity.
proc scan_path_inversions {net target depth} {
  foreach load [input_iterms $net] {
    if {$load eq $target} {
      return 0
    }
    set cell [$load getInst]
    set kind [repeater_kind $cell]
    if {$kind ne "" && $depth < 16} {
      set found [scan_path_inversions [[lindex [repeater_pins $cell] 1] getNet] $target [expr {$depth + 1}]]
      if {$found >= 0} {
        return [expr {$found + ($kind eq "inv")}]
      }
    }
  }
  return -1
}
lassign [chain_next $flush_net] kind successor
if {$kind ne "flop"} {
  flow_error "flush ECO: the scan chain after flush_second reaches no flop"
}
set successor_scan [$successor findITerm SCD]
set inversions [scan_path_inversions $flush_net $successor_scan 0]
if {$inversions < 0 || $inversions % 2} {
  flow_error "flush ECO: the scan path from flush_second to [$successor getName] has $inversions inversions"
}
puts "flush ECO: the scan chain reaches [$successor getName] through $inversions inverters, which its scan input now skips"
set held_net [add_net u_seq.flush_held]
set seen_cell [add_cell eco_flush_seen sky130_fd_sc_hd__or2b_1 $flush_inverter]
odb::dbInst_destroy $flush_inverter
join_pin $seen_cell A $held_net
join_pin $seen_cell B_N $flush_net
join_pin $seen_cell X $seen_net
join_pin $successor SCD $flush_net

# Hold the flush in APPLY, BLOCK_WAIT, SUBFRAME_PREP and BEAT_SECOND (states 1, 2, 4 and 6), and in PAD
# (state 7) when a configuration beat is waiting:
# held = !state[3] & (state[2] ? !state[0] | state[1] & config_waiting : state[1] ^ state[0]) & flush_seen
lassign $state_nets state0 state1 state2 state3
set low_net [add_net eco_flush_hold_low_out]
set high_net [add_net eco_flush_hold_high_out]
set state_net [add_net eco_flush_hold_state_out]
set next_net [add_net eco_flush_held_next_out]
set low_cell [add_cell eco_flush_hold_low sky130_fd_sc_hd__xor2_1 $waiting_register]
join_pin $low_cell A $state1
join_pin $low_cell B $state0
join_pin $low_cell X $low_net
set high_cell [add_cell eco_flush_hold_high sky130_fd_sc_hd__a21bo_1 $waiting_register]
join_pin $high_cell A1 $state1
join_pin $high_cell A2 $waiting_net
join_pin $high_cell B1_N $state0
join_pin $high_cell X $high_net
set select_cell [add_cell eco_flush_hold_state sky130_fd_sc_hd__mux2_1 $waiting_register]
join_pin $select_cell A0 $low_net
join_pin $select_cell A1 $high_net
join_pin $select_cell S $state2
join_pin $select_cell X $state_net
set next_cell [add_cell eco_flush_held_next sky130_fd_sc_hd__and3b_1 $waiting_register]
join_pin $next_cell A_N $state3
join_pin $next_cell B $state_net
join_pin $next_cell C $seen_net
join_pin $next_cell X $next_net

# The held flush's register takes the sequencer's clock, reset and scan enable, and joins the scan chain
# just ahead of config_waiting
set held_register [add_cell {u_seq.flush_held$_DFF_PP0_} sky130_fd_sc_hd__sdfrtp_1 $waiting_register]
join_pin $held_register D $next_net
join_pin $held_register Q $held_net
foreach pin {CLK RESET_B SCE SCD} {
  join_pin $held_register $pin [pin_net $waiting_register $pin]
}
join_pin $waiting_register SCD $held_net
connect_supplies
puts "flush ECO: [llength $eco_cells] cells added, 1 removed"

# Legalize the new cells alone
set moved {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $eco_cells} {
    $inst setPlacementStatus LOCKED
    lappend moved $inst
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
foreach inst $eco_cells {
  lassign [$inst getLocation] x y
  puts [format "flush ECO: %-28s %-26s at %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}

# Record the chains as the stitch does, for the scan flush
set index 0
foreach chain [scan_chains] {
  puts [format "scan stitch: chain %d on %-8s %5d flops" $index [clock_domain [lindex $chain 0]] [llength $chain]]
  incr index
}

global_route -end_incremental
report_route_overflow "flush ECO, before detailed routing"
route_detail

# Repair limits and timing on wires extracted with sign-off's slow rules, as the routed ECO does
repair_routed $::env(EXTRACTION_RULES) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(ECO_SLEW_MARGIN)
report_route_overflow "flush ECO, repaired"
cure_antennas "flush ECO"

fill_and_count "flush ECO" 11_flush_eco_antenna.rpt

save_stage 11_flush_eco

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
report_scene_slack "after the flush ECO"
write_timing_reports 11_flush_eco
