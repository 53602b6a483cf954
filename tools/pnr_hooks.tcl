# Layout tool's own commands and options

# The flow scripts keep to OpenROAD's commands. Where laypnr offers a command or an option that OpenROAD
# lacks, the flow reaches it through one of these procedures, which flow/common.tcl sources.

# Build each clock's tree with its skew bounded, since laypnr's builder otherwise spends skew on timing. The
# tree's nets get no non-default rule (release 2.0): by default the upper half of its levels is routed at
# double spacing, and those trunks alone overflowed the vertical capacity of the column channel at the
# last global route (run r24)
proc build_clock_trees {max_skew buffers root} {
  clock_tree_synthesis -max_skew $max_skew -buf_list $buffers -root_buf $root -apply_ndr none
}

# Route in detail on the signal layers, stop a run that does not converge in time, and cure antennas with
# metal bridges only, because laypnr's own cure may add load gates, which drive nothing
proc route_detail {args} {
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -droute_time_limit $::env(DETAILED_ROUTE_SECONDS) \
    -bridge_antennas {*}$args
}

# Repair limits and timing on routed wires extracted with the given rules, and route the changes
proc repair_routed {rules setup_margin hold_margin slew_margin} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] -setup_margin $setup_margin \
    -hold_margin $hold_margin -design_args [list -slew_margin $slew_margin] \
    -skip_antennas -route_args [list -bridge_antennas]
}

# Extract the routed wires for timing
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# Write the constraints of one mode
proc write_mode_sdc {mode file} {
  write_sdc -mode $mode $file
}

# Overflow of the global routes in memory, as tracks and gcell edges over the adjusted capacity. laypnr's route
# of edits returns both whatever the run time, and with no edit pending it changes no route.
proc route_overflow {} {
  lassign [grt::follow_edits] tracks edges
  list [expr {int(round($tracks))}] $edges
}

# Open a range of layers to one net, for the global and the detailed router
proc open_net_layers {net layers} {
  set_net_routing -layers $layers [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
}

# Repair setup on the failing paths alone, a few cells at a time and each change timed, where laypnr's full
# repair would size the whole design for a few failing ends (RSZ-9969); it closes near misses and leaves
# large ones as they are (run r32)
proc repair_failing_setup {margin} {
  repair_timing -setup -skip_pin_swap -few_cells -setup_margin $margin
}

# Give setup slack beyond the target to area and power, in placement and in setup repair
proc spend_slack_for_area {} {
  set_opt_config -spend_slack 1
}
