# Overflow line of a congested route

source [file join [file dirname [info script]] .. .. flow common.tcl]
source $flow_dir/scenes.tcl

# Load the routes of the global-route stage
read_db $::env(OVERFLOW_BAD_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Take more capacity off every layer than the flow does, so that the same routes overflow
foreach {layer share} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer [expr {min($share + 0.15, 0.95)}]
}
report_route_overflow $::env(OVERFLOW_BAD_LABEL)
