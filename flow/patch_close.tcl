# pdsch_rx last repair of the patch: the patch's own cells alone, with every start cell locked and unsized

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scenes.tcl
source $::env(PNR_CLOSE_HOOKS)

load_scene_stage 13_patch_repair
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
set block [ord::get_db_block]
remove_fillers
extract_for_timing $::env(EXTRACTION_RULES)
report_scene_slack "patch before closing"

# Every cell of the start, as its DEF names them, stays locked and unsized; the patch's own cells may be repaired
set start [dict create]
set handle [open $::env(START_DEF)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s+- (\S+) sky130_fd_sc_hd__\S+ } $line -> name]} {
    dict set start $name 1
  }
  if {[string match "END COMPONENTS*" $line]} break
}
close $handle
set places [dict create]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} continue
  dict set places $name [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  $inst setDoNotTouch 1
  lappend locked $inst
}
puts "patch close: [llength $locked] start cells locked"

set isolation [hold_isolation_buffers]
repair_routed_last $::env(EXTRACTION_RULES) $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $::env(PATCH_CLOSE_SLEW_MARGIN)
cure_antennas patch_close
release_isolation_buffers $isolation

foreach inst $locked {
  if {![string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
  $inst setPlacementStatus PLACED
}

# Record each start cell that the repair sized, moved or removed; the stage fails on any
set record [open $::env(PNR_DIR)/patch_close_cells.txt w]
set changed 0
dict for {name entry} $places {
  lassign $entry master place
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set changes "removed by the repair"
  } else {
    set changes {}
    if {[[$inst getMaster] getName] ne $master} {
      lappend changes "sized from $master to [[$inst getMaster] getName]"
    }
    if {[$inst getLocation] ne $place} {
      lappend changes "moved from $place to [$inst getLocation]"
    }
    set changes [join $changes {, }]
  }
  if {$changes ne ""} {
    puts $record "repaired $name $changes"
    puts "patch close: $name $changes"
    incr changed
  }
}
close $record
if {$changed} {
  flow_error "patch close: the repair changed $changed start cells"
}
puts "patch close: no start cell sized, moved or removed"

# Fill the rows again and count what is left
fill_and_count patch_close 14_patch_antenna.rpt

save_stage 14_patch_close

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
report_scene_slack "patch closed"
write_timing_reports 14_patch_close
