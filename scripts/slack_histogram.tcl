# Setup slack by endpoint

source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/scenes.tcl

read_db $::env(CHECK_DB)
read_scenes
set_dont_use $::env(PNR_DONT_USE_CELLS)
extract_for_timing $::env(EXTRACTION_RULES)

# Count each endpoint's worst setup slack in func at ss into bins
set bins {0.0 0.5 1.0 2.0 4.0}
set counts [lrepeat [expr {[llength $bins] + 1}] 0]
set total 0
foreach path [find_timing_paths -scenes func_slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1000] {
  set slack [get_property $path slack]
  set bin 0
  foreach edge $bins {
    if {$slack < $edge} break
    incr bin
  }
  lset counts $bin [expr {[lindex $counts $bin] + 1}]
  incr total
}
if {$total == 0} {
  flow_error "slack histogram: no setup endpoint found in func_slow"
}
puts "slack histogram: $total setup endpoints of func at ss on extracted wires"
set low ""
foreach edge $bins count [lrange $counts 0 end-1] {
  puts [format "slack histogram: %8s to %4.1f ns  %6d" [expr {$low eq "" ? "under" : [format %.1f $low]}] $edge $count]
  set low $edge
}
puts [format "slack histogram: %8s %4.1f ns     %6d" "over" [lindex $bins end] [lindex $counts end]]
