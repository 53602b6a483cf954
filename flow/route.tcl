# pdsch_rx detailed routing

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scenes.tcl

read_db $::env(PNR_DIR)/8_global_route.odb
read_scenes
set_dont_use $::env(PNR_DONT_USE_CELLS)

# Route on met1 to met4, curing antennas on the way, and stop a run that does not converge in time
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(PNR_DIR)/reports/9_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -droute_time_limit $::env(DETAILED_ROUTE_SECONDS)

# Fill the gaps in the rows
filler_placement $::env(FILL_CELLS)
connect_supplies
check_placement -verbose

# Count what is left: router markers, opens by metal, antennas
set markers [finish_route]
set faults [check_wiring]
check_antennas -report_file $::env(PNR_DIR)/reports/9_antenna.rpt
puts "route: $markers router markers and $faults wiring faults left"

# Save before extraction, which drops the router's patches
save_stage 9_route

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
report_scene_slack routed
write_timing_reports 9_route
