# pdsch_rx detailed routing

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scenes.tcl

load_scene_stage 8_global_route

# Route on met1 to met4, curing antennas on the way, and stop a run that does not converge in time
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(PNR_DIR)/reports/9_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) \
  -droute_time_limit $::env(DETAILED_ROUTE_SECONDS)

# Fill the rows and count what is left
fill_and_count route 9_antenna.rpt

# Save before extraction, which drops the router's patches
save_stage 9_route

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
report_scene_slack routed
write_timing_reports 9_route
