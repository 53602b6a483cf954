# Timing scenes from the clock tree on

# Read both corners and both modes, and time each mode at each corner. The macro has a typical view
# only, so it serves both corners, derated by the constraints.
proc read_scenes {{tree_built 1}} {
  set ::clock_tree_built $tree_built
  read_liberty $::env(SLOW_LIB)
  read_liberty $::env(FAST_LIB)
  read_liberty $::env(SRAM_LIB)
  read_mode_constraints
  foreach sdc $::env(MODE_SDC_FILES) {
    set mode [file rootname [file tail $sdc]]
    define_scene ${mode}_slow -mode $mode -liberty [list $::env(SLOW_LIB) $::env(SRAM_LIB)]
    define_scene ${mode}_fast -mode $mode -liberty [list $::env(FAST_LIB) $::env(SRAM_LIB)]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Open a stage saved from the clock tree on
proc load_scene_stage {stage {tree_built 1}} {
  read_db $::env(PNR_DIR)/$stage.odb
  read_scenes $tree_built
  set_dont_use $::env(PNR_DONT_USE_CELLS)
}

# Cure the antennas that bridges leave with diodes, and route them in
proc cure_antennas {label} {
  for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas]
    puts "$label: $violations antenna violations before diode round $round"
    if {$violations == 0} break
    repair_antennas sky130_fd_sc_hd__diode_2 -diode_only
    route_detail
  }
}

# Fill the rows, join the supplies, and count the router markers, wiring faults and antennas left
proc fill_and_count {label report} {
  filler_placement $::env(FILL_CELLS)
  connect_supplies
  check_placement -verbose
  set markers [finish_route]
  set faults [check_wiring]
  check_antennas -report_file $::env(PNR_DIR)/reports/$report
  puts "$label: $markers router markers and $faults wiring faults left"
}

# Print the overflow of the global routes in memory, for the overflow check
proc report_route_overflow {label} {
  lassign [route_overflow] tracks edges
  puts "route overflow: $label: $tracks tracks on $edges gcell edges"
}

# Read each mode's constraints; after the tree their port budgets count from its mean arrival
proc read_mode_constraints {} {
  foreach sdc $::env(MODE_SDC_FILES) {
    read_sdc -mode [file rootname [file tail $sdc]] $sdc
  }
}

proc scene_names {} {
  lmap scene [sta::scenes] {$scene name}
}

# Worst and total negative slack of setup and hold in each scene, in ns
proc report_scene_slack {title} {
  foreach scene [scene_names] {
    set line [format "%s: %-11s" $title $scene]
    foreach {side label} {max setup min hold} {
      set worst inf
      foreach path [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
      }
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -scenes $scene -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        set total [expr {$total + [get_property $path slack]}]
        incr failing
      }
      append line [format "  %s WNS %7.3f TNS %9.3f (%d)" $label $worst $total $failing]
    }
    puts $line
  }
}

# Write the worst paths of every scene, and the limit checks, to the stage's reports
proc write_timing_reports {stage} {
  set report $::env(PNR_DIR)/reports/${stage}_timing.rpt
  set handle [open $report w]
  close $handle
  foreach scene [scene_names] {
    report_checks -scenes $scene -path_delay max -group_path_count 3 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 3 >> $report
    report_checks -scenes $scene -path_delay min -group_path_count 3 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 3 >> $report
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(PNR_DIR)/reports/${stage}_limits.rpt
  report_clock_skew > $::env(PNR_DIR)/reports/${stage}_skew.rpt
  report_clock_latency >> $::env(PNR_DIR)/reports/${stage}_skew.rpt
}

# Clock arrival at each macro's clock pins against the mean of the registers, in ns
proc report_macro_clocks {title} {
  foreach scene {func_slow func_fast} {
    set mean [mean_clock_arrival clk_core $scene]
    set offsets {}
    foreach entry [sram_macros] {
      set inst [lindex $entry 0]
      foreach pin {clk0 clk1} {
        with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_pins [$inst getName]/$pin]]
        if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
          lappend offsets [expr {($early + $late) / 2 - $mean}]
        }
      }
    }
    puts [format "%s: %-9s registers' mean %.3f ns, macro clock pins %+.3f to %+.3f ns from it" $title $scene $mean \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  }
}

# Cells at a clock's root: the clock port's loads move to the new cell's output, and the cell stands at the
# port's pin, inside the core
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

# Bring a clock's mean register insertion at ss near an aim with cells at its root. Each round tries every
# candidate of CLOCK_ROOT_CELLS between the port and the tree and keeps the one that brings the mean nearest
# the aim, until none brings it nearer by 5 ps. Trials are timed on placement estimates; offset is added to
# each, so that a routed tree is judged by its extracted mean. Returns the mean reached, offset included.
# With resize, the cells of the root chain (from the port through single buffers) then take, one at a time,
# the size of CLOCK_ROOT_CELLS that brings the mean nearest the aim, where that gains 2 ps or more: a cell
# added at the root moves the mean by 0.1 ns or more, and in r37 the routed ECO's cell took clk_core from
# -0.094 to +0.071 ns of release 1.1's, over the 0.07 ns limit of the clock check.
proc trim_clock_root {clock aim offset prefix title {resize 0}} {
  estimate_parasitics -placement
  set mean [expr {[mean_clock_arrival $clock func_slow] + $offset}]
  set round 0
  while {$round < 4} {
    set best ""
    set best_gap [expr {abs($aim - $mean)}]
    foreach master $::env(CLOCK_ROOT_CELLS) {
      set cell [insert_root_cell $clock $master ${prefix}_$round]
      estimate_parasitics -placement
      set trial [expr {[mean_clock_arrival $clock func_slow] + $offset}]
      remove_root_cell $clock $cell
      if {abs($aim - $trial) < $best_gap - 0.005} {
        set best $master
        set best_gap [expr {abs($aim - $trial)}]
      }
    }
    if {$best eq ""} break
    insert_root_cell $clock $best ${prefix}_$round
    estimate_parasitics -placement
    set mean [expr {[mean_clock_arrival $clock func_slow] + $offset}]
    puts [format "%s: %s_%d (%s) at the %s root, register mean %.3f ns at ss against the aim %.3f ns" \
      $title $prefix $round $best $clock $mean $aim]
    incr round
  }
  puts [format "%s: %d cells added at the %s root; register mean %.3f ns at ss, aim %.3f ns" $title $round $clock $mean $aim]
  if {$resize} {
    set mean [size_clock_root $clock $aim $offset $mean $title]
  }
  return $mean
}

# The buffers at a clock's root: from the port, each buffer that is its net's only load
proc clock_root_chain {clock} {
  set chain {}
  lassign [clock_port_loads $clock] net loads
  while {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[repeater_kind $inst] ne "buf"} break
    lappend chain $inst
    set net [[lindex [repeater_pins $inst] 1] getNet]
    set loads [input_iterms $net]
  }
  return $chain
}

proc size_clock_root {clock aim offset mean title} {
  set db [ord::get_db]
  foreach inst [clock_root_chain $clock] {
    set old [$inst getMaster]
    set best $old
    set best_gap [expr {abs($aim - $mean) - 0.002}]
    foreach name $::env(CLOCK_ROOT_CELLS) {
      set master [$db findMaster $name]
      if {$master eq $old} continue
      $inst swapMaster $master
      estimate_parasitics -placement
      set trial [expr {[mean_clock_arrival $clock func_slow] + $offset}]
      if {abs($aim - $trial) < $best_gap} {
        set best $master
        set best_gap [expr {abs($aim - $trial)}]
      }
    }
    $inst swapMaster $best
    estimate_parasitics -placement
    set mean [expr {[mean_clock_arrival $clock func_slow] + $offset}]
    if {$best ne $old} {
      puts [format "%s: %s at the %s root from %s to %s, register mean %.3f ns at ss against the aim %.3f ns" \
        $title [$inst getName] $clock [$old getName] [$best getName] $mean $aim]
    }
  }
  return $mean
}
