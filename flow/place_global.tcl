# pdsch_rx global placement

source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan_swap
set_dont_use $::env(PNR_DONT_USE_CELLS)

# Keep cells out of the corridor between the estimate block and the notch while the cells are spread, so
# that it stays free for the estimate words on their way south. The first global route overflowed there,
# where the placer had packed the pilot sums. The blockage goes before legalization, which would otherwise
# count the fixed taps under it as misplaced.
set block [ord::get_db_block]
set est_lower [find_sram 1 est lo]
set halo [dbu $::env(MACRO_HALO)]
lassign [notch_box] notch_x
set corridor [odb::dbBlockage_create $block [expr {[[$est_lower getBBox] xMax] + $halo}] \
  [expr {[[$est_lower getBBox] yMin] - $halo}] $notch_x [[$block getCoreArea] yMax]]
$corridor setMaxDensity $::env(EST_CORRIDOR_DENSITY)

# Place for timing and for routes, with the clocks still ideal. The placer judges the routes on global routes
# of its own, with the router's layer adjustments, and swells the cells where demand passes the target share
# of capacity (release 2.0): without it, the pilot sums and the lanes' rows left 1 to 4 tracks of overflow at
# the last global route.
foreach {layer share} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
# The placer's timing-driven repair is kept while it places, so that it spreads the cells for the buffers
# that the limits will need; placement then takes those buffers out and repairs on the legal placement
# (release 3.0). Without them the placer packed the middle rows, whose global route overflowed by 1,163
# tracks with the rule on every trunk (run r30).
global_placement -timing_driven -routability_driven -routability_target_rc_metric $::env(PLACE_ROUTABILITY_TARGET) \
  -density $::env(PLACE_DENSITY)
odb::dbBlockage_destroy $corridor

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_place_global
