# pdsch_rx last setup repair of the patch

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scenes.tcl
source $::env(PNR_CLOSE_HOOKS)

load_scene_stage 13_patch_repair
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
set block [ord::get_db_block]
remove_fillers
extract_for_timing $::env(EXTRACTION_RULES)
report_scene_slack "patch before closing"

# The cells on the paths that miss setup or come within a margin of it, read from the timing report
set failing [dict create]
foreach scene [scene_names] {
  with_output_to_variable text {report_checks -scenes $scene -path_delay max -slack_max $::env(PATCH_CLOSE_SLACK) -group_path_count 200 -endpoint_path_count 3 -digits 3}
  foreach line [split $text \n] {
    if {[regexp {^\s+[-0-9.]+\s+[-0-9.]+ [v^] (\S+)/\S+ \((sky130_fd_sc_hd__\S+)\)} $line -> name master]} {
      dict set failing $name $master
    }
  }
}

# Start cells on those paths may be sized, and moved by the legaliser if a larger size needs room; the patch's
# own cells may be repaired; every other cell of the start, as its DEF names them, stays locked and unsized
set start [dict create]
set handle [open $::env(START_DEF)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s+- (\S+) sky130_fd_sc_hd__\S+ } $line -> name]} {
    dict set start $name 1
  }
  if {[string match "END COMPONENTS*" $line]} break
}
close $handle
set locked {}
set open {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict exists $failing [string map {\\ {}} $name]] && ![string match *clkbuf* [[$inst getMaster] getName]] &&
      ![regexp {__s?e?df[a-z]+_\d+$} [[$inst getMaster] getName]]} {
    lappend open [list $name [[$inst getMaster] getName] [$inst getLocation]]
    continue
  }
  $inst setPlacementStatus LOCKED
  $inst setDoNotTouch 1
  lappend locked $inst
}
# Size up the start cells that sign-off's limit checks named, one drive strength, and let them move like the rest
foreach name $::env(PATCH_UPSIZE_CELLS) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    flow_error "patch close: no cell $name to size up"
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_(\d+)$} $master -> function drive]} {
    flow_error "patch close: $master has no drive strength"
  }
  set larger ""
  foreach step {2 4 8 12 16} {
    if {$step > $drive && [[ord::get_db] findMaster ${function}_$step] ne "NULL"} {
      set larger ${function}_$step
      break
    }
  }
  if {$larger eq ""} {
    flow_error "patch close: no larger size of $master"
  }
  set index [lsearch -exact $locked $inst]
  if {$index >= 0} {
    set locked [lreplace $locked $index $index]
  }
  lappend open [list $name $master [$inst getLocation]]
  $inst setDoNotTouch 0
  $inst setPlacementStatus PLACED
  $inst swapMaster [[ord::get_db] findMaster $larger]
  puts "patch close: $name sized up from $master to $larger"
}

# Their neighbours within a few microns may move aside, unsized, so that a larger size finds room
set room [dbu $::env(PATCH_CLOSE_ROOM)]
set boxes [lmap entry $open {[$block findInst [lindex $entry 0]] getBBox}]
set neighbours {}
foreach inst $locked {
  if {[regexp {__(clkbuf|clkinv|s?dlclkp|s?e?df[a-z]+)_\d+$} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach open_box $boxes {
    if {[$box xMax] > [$open_box xMin] - $room && [$box xMin] < [$open_box xMax] + $room &&
        [$box yMax] > [$open_box yMin] - $room && [$box yMin] < [$open_box yMax] + $room} {
      $inst setPlacementStatus PLACED
      lappend neighbours [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
      break
    }
  }
}
puts "patch close: [llength $open] start cells on paths within $::env(PATCH_CLOSE_SLACK) ns of failing may be sized, [llength $neighbours] neighbours may move aside"

set isolation [hold_isolation_buffers]
repair_routed_last $::env(EXTRACTION_RULES) $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $::env(PATCH_CLOSE_SLEW_MARGIN)
cure_antennas patch_close
release_isolation_buffers $isolation

foreach inst $locked {
  if {![string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Record each start cell that the repair sized or moved
set record [open $::env(PNR_DIR)/patch_close_cells.txt w]
foreach entry [concat $open $neighbours] {
  lassign $entry name master place
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts $record "repaired $name removed by the repair"
    puts "patch close: $name removed by the repair"
    continue
  }
  set changes {}
  if {[[$inst getMaster] getName] ne $master} {
    lappend changes "sized from $master to [[$inst getMaster] getName]"
  }
  if {[$inst getLocation] ne $place} {
    lappend changes "moved from $place to [$inst getLocation]"
  }
  if {[llength $changes]} {
    puts $record "repaired [$inst getName] [join $changes {, }]"
    puts "patch close: [$inst getName] [join $changes {, }]"
  }
}
close $record

# Fill the rows again and count what is left
fill_and_count patch_close 14_patch_antenna.rpt

save_stage 14_patch_close

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
report_scene_slack "patch closed"
write_timing_reports 14_patch_close
