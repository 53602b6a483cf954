# pdsch_rx clock trunk ECO

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scenes.tcl

load_scene_stage 10_eco

# Nets of the clock trees, from each clock port through buffers, inverters and clock gates to the sinks, as
# {nets trunks}: a trunk is a net that drives a buffer, an inverter or a clock gate's clock pin
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set queue [lmap clock $::env(TRUNK_CLOCKS) {[$block findBTerm $clock] getNet}]
  set nets {}
  set trunks {}
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend nets $net
    set trunk 0
    foreach iterm [input_iterms $net] {
      set cell [$iterm getInst]
      if {[repeater_kind $cell] ne ""} {
        lappend queue [[lindex [repeater_pins $cell] 1] getNet]
        set trunk 1
      } elseif {[regexp {dlclkp_} [[$cell getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$cell findITerm GCLK] getNet]
        set trunk 1
      }
    }
    if {$trunk} {
      lappend trunks $net
    }
  }
  list $nets $trunks
}

# The column channel between the estimate macros, from the lower macros' feet to the upper macros' heads
proc est_column_channel {} {
  set west_lower [[find_sram 0 est lo] getBBox]
  set west_upper [[find_sram 0 est hi] getBBox]
  set east_lower [[find_sram 1 est lo] getBBox]
  list [$west_lower xMax] [$west_lower yMin] [$east_lower xMin] [$west_upper yMax]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
report_route_overflow "trunk ECO, 2.0 routes"

# Find the trunks, and those that keep the default rule
lassign [clock_tree_nets] clock_nets trunks
set kept [dict create]
set handle [open $::env(TRUNK_EXCEPTIONS)]
foreach line [split [read $handle] \n] {
  if {[regexp {^(\S+)\s+(.+)$} $line -> name reason] && [string index $name 0] ne "#"} {
    dict set kept $name $reason
  }
}
close $handle
set ruled {}
foreach net $trunks {
  if {[dict exists $kept [$net getName]]} {
    puts "trunk ECO: [$net getName] keeps the default rule: [dict get $kept [$net getName]]"
    dict unset kept [$net getName]
  } else {
    lappend ruled $net
  }
}
if {[dict size $kept]} {
  flow_error "trunk ECO: $::env(TRUNK_EXCEPTIONS) names nets that are no trunks: [dict keys $kept]"
}
puts "trunk ECO: [llength $clock_nets] clock nets, [llength $trunks] trunks, [llength $ruled] of them get the rule"

# Give the trunks twice the kit's spacing at its width
create_ndr -name $::env(TRUNK_RULE) -spacing [list $::env(MIN_ROUTING_LAYER):$::env(MAX_ROUTING_LAYER) *2]
foreach net $ruled {
  assign_ndr -ndr $::env(TRUNK_RULE) -net [$net getName]
}

# Open met2 to the trunks with a pin in the column channel, where the clocks had met4 alone
lassign [est_column_channel] x0 y0 x1 y1
set channel_trunks {}
foreach net $ruled {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      lappend channel_trunks $net
      break
    }
  }
}
foreach net $channel_trunks {
  set_net_routing -layers $::env(CHANNEL_TRUNK_LAYERS) [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
}
puts "trunk ECO: [llength $channel_trunks] trunks in the column channel may take $::env(CHANNEL_TRUNK_LAYERS)"

# Remove the trunks' wires and route them again
global_route -start_incremental
foreach net $ruled {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# A trial of the trunk exceptions ends here, with the congestion of its route
if {[info exists ::env(TRUNK_TRIAL_REPORT)]} {
  global_route -end_incremental -congestion_report_file $::env(TRUNK_TRIAL_REPORT)
  report_route_overflow "trunk ECO, before detailed routing"
  exit
}
global_route -end_incremental
report_route_overflow "trunk ECO, before detailed routing"

# Route in detail; the router moves the wires of other nets where the trunks need room
route_detail -output_drc $::env(PNR_DIR)/reports/11_trunks_drc.rpt
set markers [finish_route]
set faults [check_wiring]
set antennas [check_antennas -report_file $::env(PNR_DIR)/reports/11_trunks_antenna.rpt]
puts "trunk ECO: $markers router markers, $faults wiring faults and $antennas antenna violations left"
check_placement -verbose
if {$markers || $faults || $antennas} {
  flow_error "trunk ECO: the routed trunks leave $markers markers, $faults wiring faults and $antennas antenna violations"
}

# Save before extraction, which drops the router's patches
save_stage 11_trunks

# Time the rerouted trunks on wires extracted with sign-off's slow rules
extract_for_timing $::env(EXTRACTION_RULES)
report_scene_slack "trunk ECO"
report_macro_clocks "trunk ECO"
foreach {clock reference} $::env(CLOCK_TRIM_REFERENCES) {
  puts [format "trunk ECO: %s register mean %.3f ns at ss, reference %.3f ns" $clock [mean_clock_arrival $clock func_slow] $reference]
}
write_timing_reports 11_trunks

# A path that the rerouted trunks make miss stops the stage; the trunks that feed it must keep the default rule
foreach scene [scene_names] {
  foreach side {max min} {
    foreach path [find_timing_paths -scenes $scene -path_delay $side -slack_max 0 -group_path_count 10 -endpoint_path_count 1] {
      lappend misses "[get_full_name [get_property $path endpoint]] ($scene, [expr {$side eq "max" ? "setup" : "hold"}], [format %.3f [get_property $path slack]] ns)"
    }
  }
}
if {[info exists misses]} {
  flow_error "trunk ECO: paths miss on the rerouted trunks: [join $misses {, }]"
}
