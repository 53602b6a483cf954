# pdsch_rx detailed placement

source [file join [file dirname [info script]] common.tcl]

load_stage 5_scan_stitch
set_dont_use $::env(PNR_DONT_USE_CELLS)

# Buffer the scan enable and the other long nets, and repair slew, load and fanout. scan_en and test_mode
# hold a constant in every mode, so their case analysis is lifted here; else their trees are never timed,
# and sign-off, which judges their slew, found eleven scan-enable pins at 0.66 ns on the routed layout.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair setup against the ideal clocks, resizing and buffering only, so that the logic keeps its form
estimate_parasitics -placement
report_clock_slack "before repair"
repair_timing -setup -skip_pin_swap

# Keep a site free beside the tie cell and and2_0, whose poly cut layers break their spacing rule
# (npc.2) beside some cells
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_slack placed
report_checks -path_delay max -to [get_clocks clk_core] -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $::env(PNR_DIR)/reports/place_setup.rpt
report_checks -path_delay max -to [get_clocks clk_fft] -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $::env(PNR_DIR)/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $::env(PNR_DIR)/reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(PNR_DIR)/reports/place_drv.rpt
report_design_area

save_stage 6_place_detail
