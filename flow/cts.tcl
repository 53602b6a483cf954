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

# Count the port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
report_scene_slack "tree built"
report_macro_clocks "tree built"

# Hold clk_core's mean register insertion at ss at the reference that the chip balances its tree to (release
# 1.1's, DR-23). The tree builder's insertion follows the placement and the gates, so cells at the root make up
# what the tree lacks: each round tries every candidate between the port and the tree and keeps the one that
# brings the mean nearest the aim, until no candidate brings it nearer. The aim is the reference less the rise
# that routing and extraction add to the tree stage's estimate (CLOCK_ROUTED_RISE).
proc clock_port_loads {clock} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  list $net [$net getITerms]
}
proc insert_root_cell {clock master name} {
  set block [ord::get_db_block]
  lassign [clock_port_loads $clock] net loads
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $out
  set pin [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set core [$block getCoreArea]
  $cell setLocation [expr {max($x, [$core xMin] + [dbu 2.0])}] [expr {max($y, [$core yMin])}]
  $cell setPlacementStatus PLACED
  return $cell
}
proc remove_root_cell {clock cell} {
  set block [ord::get_db_block]
  lassign [clock_port_loads $clock] net
  set out [[$cell findITerm X] getNet]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] eq $cell} continue
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $out
}
set aim [expr {$::env(CLOCK_ROOT_REFERENCE) - $::env(CLOCK_ROUTED_RISE)}]
set mean [mean_clock_arrival clk_core func_slow]
set round 0
while {$round < 4} {
  set best ""
  set best_gap [expr {abs($aim - $mean)}]
  foreach master $::env(CLOCK_ROOT_CELLS) {
    set cell [insert_root_cell clk_core $master clock_root_$round]
    estimate_parasitics -placement
    set trial [mean_clock_arrival clk_core func_slow]
    remove_root_cell clk_core $cell
    if {abs($aim - $trial) < $best_gap - 0.005} {
      set best $master
      set best_gap [expr {abs($aim - $trial)}]
    }
  }
  if {$best eq ""} break
  insert_root_cell clk_core $best clock_root_$round
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk_core func_slow]
  puts [format "tree built: clock_root_%d (%s) at the clk_core root, register mean %.3f ns at ss against the aim %.3f ns" \
    $round $best $mean $aim]
  incr round
}
puts [format "tree built: %d cells at the clk_core root; register mean %.3f ns at ss, aim %.3f ns (reference %.3f ns less %.3f ns of routing)" \
  $round $mean $aim $::env(CLOCK_ROOT_REFERENCE) $::env(CLOCK_ROUTED_RISE)]
report_macro_clocks "root trimmed"

# Repair setup and hold in both modes at both corners
repair_timing -skip_pin_swap -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scene_slack "repaired"
write_timing_reports 7_cts
report_design_area

save_stage 7_cts
