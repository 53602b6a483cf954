# Scan chain order

source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(CHECK_DB)
set chains [scan_chains]
set order [open $::env(SCAN_ORDER) w]
puts $order "# Scan chains of pdsch_rx: chain, position (0 next to scan_in), flip-flop. Written by scripts/scan_order.tcl."
for {set index 0} {$index < [llength $chains]} {incr index} {
  set flops [lindex $chains $index]
  puts [format "scan order: chain %d on %-8s %d flops" $index [clock_domain [lindex $flops 0]] [llength $flops]]
  set position 0
  foreach flop $flops {
    puts $order "$index $position [string map {\\ {}} [$flop getName]]"
    incr position
  }
}
close $order
puts "scan order: wrote $::env(SCAN_ORDER)"
