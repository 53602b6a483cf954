# pdsch_rx timing repair of the patch

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scenes.tcl

load_scene_stage 12_patch_route
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
set block [ord::get_db_block]

# Lock the release's cells and the spares, so that repair buffers nets and sizes new cells only
set patch_cells [dict create]
set record [open $::env(PNR_DIR)/patch_cells.txt]
foreach line [split [read $record] \n] {
  if {[lindex $line 0] eq "flop"} {
    dict set patch_cells [string map {\[ \\\[ \] \\\]} [lindex $line 1]] 1
  } elseif {[lindex $line 0] eq "new"} {
    dict set patch_cells [lindex $line 1] 1
  }
}
close $record
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco_* $name] || [dict exists $patch_cells $name]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    lappend locked $inst
  }
}
puts "patch repair: [llength $locked] start cells locked"

# The isolation buffers stay, and the nets between start cells and isolation buffers alone keep their loads, so
# that repair mends the new logic without changing the start's paths
set start_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match eco_* $name] && ![dict exists $patch_cells $name]} {
    dict set start_names $name 1
  }
}
set isolation [hold_isolation_buffers]
set start_nets [protect_start_nets [dict merge $start_names $isolation]]

# Repair limits, setup and hold on the wires extracted with sign-off's slow rules, in rounds that route what
# changed and keep a round only if it gains
extract_for_timing $::env(EXTRACTION_RULES)
report_scene_slack "patch before repair"
repair_routed $::env(EXTRACTION_RULES) $::env(SETUP_MARGIN) $::env(HOLD_MARGIN) $::env(ECO_SLEW_MARGIN)
cure_antennas patch_repair
foreach net $start_nets {
  $net setDoNotTouch 0
}
release_isolation_buffers $isolation

foreach inst $locked {
  if {![string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
  $inst setPlacementStatus PLACED
}

# Fill the rows again and count what is left
fill_and_count patch_repair 13_patch_antenna.rpt

save_stage 13_patch_repair

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
report_scene_slack "patch repaired"
write_timing_reports 13_patch_repair
