# pdsch_rx global routing

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scenes.tcl

load_scene_stage 7_cts
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1

# Keep clock trunks on the upper signal layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Rule the trunks again, with the layers open to them in the column channel
rule_trunks "global route"

# Take capacity off the lower layers for the detailed router's pin access. The global placement stage sets
# the same shares for its own routes (release 2.0), and they are set here again for the global routes.
foreach {layer share} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}

# Route, and write the congestion for the picture and the overflow report. Nets are routed by congestion alone,
# not by slack (the setting holds for the incremental routes that follow): setup meets with room at global
# route and the routed ECO repairs on extracted wires, while routes weighted by slack kept 1 to 2 tracks over.
global_route -critical_nets_percentage 0 -congestion_report_file $::env(PNR_DIR)/reports/8_congestion.rpt -verbose
report_route_overflow "global route, first"
estimate_parasitics -global_routing
report_scene_slack "routed globally"

# Repair limits and timing on the routed wires, and route the changes again
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -skip_buffering -setup_margin $::env(SETUP_MARGIN)
repair_timing -skip_pin_swap -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)

# Give back area where setup has room, size up what then fails, and repair the limits again. The layout
# tool's repairs size the whole design whenever one end fails (RSZ-9969): in r31 placement's resized 12,277
# cells for 88 failing ends and this stage's 5,616 for 11, while 15,452 of 18,493 ends kept over 4 ns of
# slack (r29). The trials of r34 gave back about 37,000 um2 here.
source $flow_dir/repair.tcl
recover_area $::env(AREA_RECOVERY_MARGIN) $::env(AREA_RECOVERY_SLEW) 4 global_routing
size_failing_paths $::env(FAILING_PATH_MARGIN) 20 global_routing
repair_failing_setup $::env(SETUP_MARGIN)
repair_design
size_tie_buffers $::env(TIE_BUFFER_CELL) "global route"
report_scene_slack "area recovered"
# Legalize, then anneal the placement for wire length, timing and room for routes: the last route before
# detailed routing left 13 tracks on horizontal edges under the notch's south edge (r34, r36), and the
# annealing took them to 4 (trial X25 of r37)
detailed_placement
improve_placement_holding {scan_en test_mode} "global route"
global_route -end_incremental -congestion_report_file $::env(PNR_DIR)/reports/8_congestion_repaired.rpt
report_route_overflow "global route, repaired"
estimate_parasitics -global_routing
report_scene_slack "repaired"

# Protect the gates against long wires with diodes alone, with a margin on the ratio, and route them in. The
# repair's other cures include load gates, which are cells whose output drives nothing.
global_route -start_incremental
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $::env(ANTENNA_RATIO_MARGIN) -diode_only
detailed_placement
improve_placement_holding {scan_en test_mode} "global route"
# The route that detailed routing takes up, which the overflow check judges. While it overflows, anneal the
# placement again and route what moved, three rounds at most (trials X26 and X27 of r37: 2 tracks after the
# diodes, none after the third round).
global_route -end_incremental
for {set round 1} {$round <= 3} {incr round} {
  lassign [route_overflow] tracks edges
  if {$tracks == 0} break
  report_route_overflow "global route, annealing round $round"
  global_route -start_incremental
  improve_placement_holding {scan_en test_mode} "global route"
  global_route -end_incremental
}
report_route_overflow "global route, before detailed routing"
check_antennas -report_file $::env(PNR_DIR)/reports/8_antenna.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_scene_slack "global route"
write_timing_reports 8_global_route
report_design_area

save_stage 8_global_route
