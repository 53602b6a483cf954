# Layout tool's options for the last repair of the patch

# Repair timing on routed wires as repair_routed does, keeping every round that gains and taking more rounds,
# for the last few paths
proc repair_routed_last {rules setup_margin hold_margin slew_margin} {
  repair_routed_timing -extract_args [list -ext_model_file $rules] -setup_margin $setup_margin \
    -hold_margin $hold_margin -design_args [list -slew_margin $slew_margin] \
    -skip_antennas -route_args [list -bridge_antennas] -all_gains -more_rounds -rounds 8
}
