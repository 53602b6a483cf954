# pdsch_rx routed ECO

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scenes.tcl

load_scene_stage 9_route
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1

remove_fillers

# Trim each clock's mean register insertion at ss to its reference, release 1.1's (DR-23), on the routed tree:
# the tree stage aimed under it, since routing and extraction add a rise that is not the same from one
# layout to the next. The mean is read on wires extracted with sign-off's slow rules, and each trial cell at
# the root is judged by the change that it brings on placement estimates. The router takes up the cells and
# the nets that they change, and the port budgets follow the trimmed tree.
extract_for_timing $::env(EXTRACTION_RULES)

# Even out each clock's routed tree first, resizing tree cells above its earliest and latest registers on the
# extracted wires: routing spread the tree by 0.06 to 0.11 ns over the global route's estimate, and took
# clk_core past the 0.25 ns bar on three trial layouts of r32 (0.262 to 0.264 ns) and one of r34 (0.259 ns). The root trim below then
# counts the mean of the evened tree.
source $flow_dir/repair.tcl
foreach {clock target} $::env(CLOCK_EVEN_TARGETS) {
  even_clock_tree $clock func_slow $target 20 "eco"
}
foreach {clock reference} $::env(CLOCK_TRIM_REFERENCES) {
  set routed_mean($clock) [mean_clock_arrival $clock func_slow]
}
global_route -start_incremental
estimate_parasitics -placement
foreach {clock reference} $::env(CLOCK_TRIM_REFERENCES) {
  set offset [expr {$routed_mean($clock) - [mean_clock_arrival $clock func_slow]}]
  puts [format "eco: %s register mean %.3f ns at ss on extracted wires, reference %.3f ns" $clock $routed_mean($clock) $reference]
  trim_clock_root $clock $reference $offset eco_root_$clock "eco" 1
}
rule_trunks "eco"
detailed_placement
global_route -end_incremental
report_route_overflow "routed ECO, clock roots"
read_mode_constraints

# Repair the slew of the nets that hold a constant in every mode, the trees of scan_en and test_mode,
# again on their routed wires. Placement sized them, but extraction leaves them out and the case analysis
# hides their transitions, while sign-off times their slew. Time them from their places with the case
# analysis lifted, and route what changes.
global_route -start_incremental
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports {scan_en test_mode}]
}
estimate_parasitics -placement
repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
read_mode_constraints
size_tie_buffers $::env(TIE_BUFFER_CELL) "eco"
detailed_placement
global_route -end_incremental
report_route_overflow "routed ECO, before detailed routing"
route_detail

# Repair limits and timing on wires extracted with the slow rules that sign-off uses, setup and hold to
# margins of their own (ECO_SETUP_MARGIN, ECO_HOLD_MARGIN). The flow's own rules read up to a quarter less capacitance than these. Its
# routes cure antennas with bridges, and diodes follow, as in routing.
repair_routed $::env(EXTRACTION_RULES) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $::env(ECO_SLEW_MARGIN)
report_route_overflow "routed ECO, repaired"
cure_antennas eco

# Fill the rows again and count what is left
fill_and_count eco 10_eco_antenna.rpt

save_stage 10_eco

extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
report_scene_slack "after the ECO"
write_timing_reports 10_eco
