# pdsch_rx final database, netlists and constraints

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scenes.tcl

if {![info exists ::env(FINAL_INPUT)]} {
  flow_error "FINAL_INPUT names no stage to finish"
}
read_db $::env(PNR_DIR)/$::env(FINAL_INPUT).odb
read_scenes

# Count the physical-only cells, whose masters have supply pins alone (taps, fill and decap)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
set physical_count 0
set instance_count 0
foreach inst [[ord::get_db_block] getInsts] {
  incr instance_count
  if {[[$inst getMaster] getName] in $physical} {
    incr physical_count
  }
}
puts "final: $instance_count instances, $physical_count of them physical-only"

# Stop on cells whose output drives nothing, but for the recorded spares
check_open_outputs final $::env(SPARE_RECORD)

save_stage final

# Write the netlist as placed, and a copy for simulation without the physical-only cells, since the fill and
# tap cells have no Liberty view
write_verilog $::env(PNR_DIR)/final.v
write_verilog -remove_cells $physical $::env(PNR_DIR)/final_sim.v
puts "wrote $::env(PNR_DIR)/final.v and $::env(PNR_DIR)/final_sim.v"

# Write the functional mode's constraints with the tree built
write_mode_sdc func $::env(PNR_DIR)/final.sdc
puts "wrote $::env(PNR_DIR)/final.sdc"
