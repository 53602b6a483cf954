# Open-output check

source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDITS)] && $::env(CHECK_EDITS) ne ""} {
  puts "check: applying $::env(CHECK_EDITS)"
  source $::env(CHECK_EDITS)
}

check_open_outputs check $::env(SPARE_RECORD)
puts "check: PASS, no cell but the recorded spares drives nothing"
