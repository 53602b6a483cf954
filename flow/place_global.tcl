# pdsch_rx global placement

source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan_swap
set_dont_use $::env(PNR_DONT_USE_CELLS)

# Place for timing, with the clocks still ideal
global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_place_global
