# pdsch_rx clock trees

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scenes.tcl

load_scene_stage 6_place_detail 0
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1

# Buffer the data ports
buffer_ports -inputs -outputs
detailed_placement

# Build one tree per clock port. The macros' clock pins stay on the register nets, so that they are
# balanced with the flops they exchange data with.
build_clock_trees $::env(CTS_MAX_SKEW) $::env(CTS_BUFFERS) $::env(CTS_ROOT_BUFFER)

report_cts -out_file $::env(PNR_DIR)/reports/7_cts_tree.rpt

# Rule every trunk from the tree's build on (release 3.0)
rule_trunks "tree built"

# Count the port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
report_scene_slack "tree built"
report_macro_clocks "tree built"

# Hold clk_core's mean register insertion at ss at the reference that the chip balances its tree to (release
# 1.1's, DR-23). The tree builder's insertion follows the placement and the gates, so cells at the root make up
# what the tree lacks. The aim here is the reference less the largest rise that routing and extraction were
# seen to add (CLOCK_ROUTED_RISE), so that the routed tree does not land above the reference; the routed ECO
# trims both clocks to the reference on extracted wires.
set aim [expr {$::env(CLOCK_ROOT_REFERENCE) - $::env(CLOCK_ROUTED_RISE)}]
set mean [trim_clock_root clk_core $aim 0.0 clock_root "tree built"]
puts [format "tree built: register mean %.3f ns at ss, aim %.3f ns (reference %.3f ns less %.3f ns of routing)" \
  $mean $aim $::env(CLOCK_ROOT_REFERENCE) $::env(CLOCK_ROUTED_RISE)]
report_macro_clocks "root trimmed"

# Repair setup and hold in both modes at both corners, sizing before buffering
repair_timing -setup -skip_pin_swap -skip_buffering -setup_margin $::env(SETUP_MARGIN)
repair_timing -skip_pin_swap -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scene_slack "repaired"
write_timing_reports 7_cts
report_design_area

save_stage 7_cts
