# pdsch_rx hand-off views

source [file join [file dirname [info script]] common.tcl]

set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
read_db $::env(PNR_DIR)/final.odb

# Count the signal nets with two pins or more, and those that have wires
set connected 0
set wired 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr connected
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
}
puts "views: $wired of $connected signal nets are routed"
if {$wired != 0 && $wired != $connected} {
  flow_error "the database is partly routed"
}
set routed [expr {$wired == $connected}]

switch $::env(VIEW) {
  lef {
    # Block every layer in use over the die, so that the top routes no wire across the block
    write_abstract_lef -bloat_occupied_layers $views_dir/$::env(TOP).lef
    puts "wrote $views_dir/$::env(TOP).lef"
  }

  spef {
    if {!$routed} {
      flow_error "the database has no routing to extract"
    }
    # Take the vias' resistance from the platform's values, which the LEF lacks
    source $::env(PLATFORM_DIR)/setRC.tcl
    extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
    write_spef $views_dir/$::env(TOP).spef
    puts "wrote $views_dir/$::env(TOP).spef"
  }

  lib {
    # Read one corner a session, because with both loaded the fast model takes the slow clock-to-output and
    # hides hold misses
    set corner $::env(VIEWS_CORNER)
    switch $corner {
      slow {read_liberty $::env(SLOW_LIB)}
      fast {read_liberty $::env(FAST_LIB)}
      default {flow_error "VIEWS_CORNER is $corner, not slow or fast"}
    }
    read_liberty $::env(SRAM_LIB)

    # Drop the driving cells from a copy of the constraints, since the model would count the clock port's
    # driver into every arc
    set source [open $::env(SDC_FILE)]
    set lines [split [read $source] \n]
    close $source
    set reduced_sdc $::env(PNR_DIR)/views_func_${corner}.sdc
    set kept {}
    set dropped 0
    set continued 0
    foreach line $lines {
      if {$continued || [regexp {^\s*set_driving_cell\M} $line]} {
        set continued [regexp {\\$} $line]
        incr dropped
        continue
      }
      lappend kept $line
    }
    set target [open $reduced_sdc w]
    puts -nonewline $target [join $kept \n]
    close $target
    puts "views: $dropped set_driving_cell lines left out of $reduced_sdc"

    set ::clock_tree_built 1
    read_sdc $reduced_sdc
    source $::env(PLATFORM_DIR)/setRC.tcl

    # Time the routed block on its extracted parasitics, or an early block on placement estimates
    if {$routed} {
      set spef $views_dir/$::env(TOP).spef
      if {![file exists $spef] || [file mtime $spef] < [file mtime $::env(PNR_DIR)/final.odb]} {
        flow_error "$spef is missing or older than the database; write the spef view first"
      }
      read_spef $spef
    } else {
      puts "views: NOTE the database is not routed, so the $corner model is timed on placement estimates"
      estimate_parasitics -placement
    }
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    write_timing_model -library_name $::env(TOP)_$corner $views_dir/$::env(TOP)_$corner.lib
    puts "wrote $views_dir/$::env(TOP)_$corner.lib"
  }

  default {
    flow_error "VIEW is $::env(VIEW), not lef, spef or lib"
  }
}
