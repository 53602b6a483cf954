# pdsch_rx detailed routing of the patch

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scenes.tcl

load_scene_stage 11_patch

# Route the nets that the patch changed, curing antennas with bridges and then diodes
route_detail -output_drc $::env(PNR_DIR)/reports/12_patch_route_drc.rpt
cure_antennas patch_route

save_stage 12_patch_route

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
report_scene_slack "patch routed"
write_timing_reports 12_patch_route
