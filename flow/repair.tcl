# Repairs of the flow's own, on top of the layout tool's (release 3.0, runs r32, r34, r35 and r36): area given back
# where setup has room, the paths that still fail sized up one cell at a time, and the clock trees evened out
# on extracted wires. Each judges its changes by the timing in memory and takes back a change that breaks a
# limit or the margin. The procedures use OpenROAD's timing and database commands alone.

# Sizes of each kind of cell in the library, smallest first, without the cells that the flow does not use
proc cell_sizes {} {
  set sizes [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^(sky130_fd_sc_hd__.+)_([0-9]+)$} $name -> family drive]} continue
      set skip 0
      foreach pattern $::env(PNR_DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
          set skip 1
        }
      }
      if {!$skip} {
        dict lappend sizes $family [list $drive $master]
      }
    }
  }
  dict for {family list} $sizes {
    dict set sizes $family [lsort -integer -index 0 $list]
  }
  return $sizes
}

proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / 1e6}
}

# Size up the slowest stages of the paths with less setup slack than the margin, one cell at a time: each
# next size is kept only where it gains slack at its path's end and costs none at the worst end. The layout
# tool's setup repair sizes the whole design as soon as one end fails (RSZ-9969); after this, it finds none
# failing. parasitics is the estimate in use: placement or global_routing.
proc size_failing_paths {margin passes parasitics} {
  set block [ord::get_db_block]
  set sizes [cell_sizes]
  estimate_parasitics -$parasitics
  set total 0
  set tries 0
  set area 0.0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    with_output_to_variable text {report_checks -path_delay max -slack_max $margin -group_path_count 5000 \
      -endpoint_path_count 1 -digits 4}
    set paths [regexp -all -inline {Startpoint:.*?slack \((?:VIOLATED|MET)\)} $text]
    if {![llength $paths]} break
    set sized 0
    foreach path $paths {
      # Stages by their delay, from the lines of the path's output pins; the last line is the end's pin
      set endpoint ""
      set stages {}
      foreach line [split $path \n] {
        if {[regexp {^\s+([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)/(\S+)\s+\((\S+)\)} $line -> delay time inst pin master]} {
          if {$pin ni {CLK GATE GATE_N}} {
            lappend stages [list $delay $inst]
          }
          set endpoint "$inst/$pin"
        }
      }
      if {$endpoint eq ""} {
        flow_error "size_failing_paths: no end pin in a path of the report:\n$path"
      }
      set end [get_pins $endpoint]
      set slack [get_property $end slack_max]
      if {$slack >= $margin} continue
      foreach stage [lsort -real -decreasing -index 0 [lrange $stages 0 end-1]] {
        set inst [$block findInst [lindex $stage 1]]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        set old [$inst getMaster]
        if {[$old isBlock] || ![regexp {^(sky130_fd_sc_hd__.+)_([0-9]+)$} [$old getName] -> family drive]} continue
        if {[regexp {clk|dly} $family] || ![dict exists $sizes $family]} continue
        set worst [sta::worst_slack -max]
        foreach candidate [dict get $sizes $family] {
          lassign $candidate size new
          if {$size <= $drive} continue
          incr tries
          $inst swapMaster $new
          set new_slack [get_property $end slack_max]
          if {$new_slack > $slack + 0.001 && [sta::worst_slack -max] >= min($worst, $new_slack) - 0.0005} {
            set area [expr {$area + [master_area $new] - [master_area $old]}]
            set slack $new_slack
            incr sized
            break
          }
          $inst swapMaster $old
        }
        if {$slack >= $margin} break
      }
    }
    incr total $sized
    puts [format "size_failing_paths: pass %d, %d paths under %.3f ns, %d cells sized up, worst %.3f ns" \
      $pass [llength $paths] $margin $sized [sta::worst_slack -max]]
    if {$sized == 0} break
  }
  puts [format "size_failing_paths: %d cells sized up in %d tries, %+.0f um2" $total $tries $area]
}

# Give back area where setup has room: in rounds, every cell with more than the margin and half a nanosecond
# of setup slack through its output takes its next smaller size; a cell whose output then has less slack
# than the margin or a slew over slew_limit, or that drives a net over its slew or capacitance limit, takes
# its size back. Tree cells, clock gates, hold cells, ties, diodes, the held spares and cells without a
# finite slack keep theirs.
proc recover_area {margin slew_limit rounds parasitics} {
  set block [ord::get_db_block]
  set sizes [cell_sizes]
  estimate_parasitics -$parasitics
  set saved 0.0
  set kept_total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set changed {}
    foreach inst [$block getInsts] {
      if {[$inst isDoNotTouch] || [$inst getPlacementStatus] in {FIRM LOCKED}} continue
      set master [$inst getMaster]
      if {[$master isBlock] || ![regexp {^(sky130_fd_sc_hd__.+)_([0-9]+)$} [$master getName] -> family drive]} continue
      if {[regexp {clk|dly|conb|tap|fill|diode|decap|dlclkp|dlx|lpflow} $family] || ![dict exists $sizes $family]} continue
      set smaller ""
      foreach candidate [dict get $sizes $family] {
        if {[lindex $candidate 0] < $drive} {
          set smaller [lindex $candidate 1]
        }
      }
      if {$smaller eq ""} continue
      set out ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          set out $iterm
        }
      }
      if {$out eq ""} continue
      set pin [get_pins -quiet [$inst getName]/[[$out getMTerm] getName]]
      if {$pin eq ""} continue
      # A cell whose output holds a constant or is not timed has no slack to judge it by (the scan enable and
      # test mode trees, tie nets): it keeps its size, since sign-off times their slew (r37)
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack] || $slack > 1e6 || $slack < $margin + 0.5} continue
      lappend changed [list $inst $master $smaller $pin]
    }
    foreach entry $changed {
      lassign $entry inst old new pin
      $inst swapMaster $new
    }
    # Take back what breaks the margin or the slew at the cell's output, then what drives a net over a limit
    set back 0
    set kept [dict create]
    foreach entry $changed {
      lassign $entry inst old new pin
      set slack [get_property $pin slack_max]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slack < $margin || $slew > $slew_limit} {
        $inst swapMaster $old
        incr back
      } else {
        dict set kept [$inst getName] $entry
      }
    }
    with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
    foreach line [split $limits \n] {
      if {![regexp {^\s*(\S+/\S+)\s+.*\(VIOLATED\)} $line -> pin_name]} continue
      set violating [get_pins -quiet $pin_name]
      if {$violating eq ""} continue
      set net [[sta::sta_to_db_pin $violating] getNet]
      if {$net eq "NULL"} continue
      set driver [output_iterm $net]
      if {$driver eq ""} continue
      set name [[$driver getInst] getName]
      if {[dict exists $kept $name]} {
        lassign [dict get $kept $name] inst old new pin
        $inst swapMaster $old
        dict unset kept $name
        incr back
      }
    }
    dict for {name entry} $kept {
      lassign $entry inst old new pin
      set saved [expr {$saved + [master_area $old] - [master_area $new]}]
    }
    incr kept_total [dict size $kept]
    puts [format "recover_area: round %d, %d cells tried, %d kept, worst setup %.3f ns" $round [llength $changed] \
      [dict size $kept] [sta::worst_slack -max]]
    if {[dict size $kept] == 0} break
  }
  puts [format "recover_area: %d cells sized down, %.0f um2" $kept_total $saved]
}

# Clock latency of a register's clock pin at one scene, midway between early and late, from the clock's edge
proc clock_latency {pin clock scene edge} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  set head [string first "($clock ^)" $text]
  if {$head < 0} {
    return ""
  }
  set line [lindex [split [string range $text $head end] "\n"] 0]
  if {[regexp {\mr ([-0-9.]+):([-0-9.]+)} $line -> early late]} {
    return [expr {($early + $late) / 2.0 - $edge}]
  }
  return ""
}

proc clock_register_latencies {pins clock scene edge} {
  set latency [dict create]
  foreach pin $pins {
    set time [clock_latency $pin $clock $scene $edge]
    if {$time eq ""} {
      flow_error "even_clock_tree: no arrival of $clock at [get_full_name $pin] in $scene"
    }
    dict set latency [get_full_name $pin] $time
  }
  return $latency
}

# The worst clock slew at the given register clock pins, in ns, over the scenes
proc clock_pin_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

proc latency_spread {latency} {
  set values [dict values $latency]
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc latency_extreme {latency which} {
  set best ""
  dict for {name time} $latency {
    if {$best eq "" || ($which eq "min" ? $time < $best_time : $time > $best_time)} {
      set best $name
      set best_time $time
    }
  }
  return $best
}

# The tree cells from a register's clock pin up to the clock's root, nearest first
proc clock_ancestors {pin_name} {
  set cells {}
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [output_iterm $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    lappend cells $inst
    set iterm ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set iterm $candidate
      }
    }
    if {$iterm eq ""} break
  }
  return $cells
}

# Even out a clock's register arrivals at one scene by resizing cells of its tree: a buffer, inverter or clock
# gate above the earliest registers takes its next smaller size, which makes them later, or one above the
# latest its next larger size, the nearest to the registers first. A change is kept only where it narrows the
# spread over all the clock's registers and leaves no register clock pin with a slower edge than the tree's
# worst before the changes (in r37 smaller leaves gave 47 pins 175 ps at tt, against sign-off's 150 ps), and
# the loop ends at the target, after max_changes or where no
# change narrows it. Routing spreads the tree by 0.06 to 0.11 ns over the estimate of global route, gated
# branches as a whole (r32); on extracted wires a resized cell changes its own delay and its load on the net
# above, so the change holds once the router takes up the new cells. Registers, macros and the recorded spare
# flops are measured as the clock check measures them. Returns the spread reached.
proc even_clock_tree {clock scene target max_changes title} {
  set spares [dict create]
  if {[info exists ::env(SPARE_RECORD)] && $::env(SPARE_RECORD) ne "" && [file exists $::env(SPARE_RECORD)]} {
    set spares [read_spare_record $::env(SPARE_RECORD)]
  }
  with_output_to_variable text {report_clock_properties}
  if {![regexp -line "^\\s*$clock\\s+\[0-9.\]+\\s+(\[-0-9.\]+)\\s+\[-0-9.\]+\\s*$" $text -> edge]} {
    flow_error "$title: no line for $clock in the clock report"
  }
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [get_property $pin instance]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] || [get_property $inst is_clock_gate]} continue
    if {[dict exists $spares [get_full_name $inst]]} continue
    lappend pins $pin
  }
  if {![llength $pins]} {
    flow_error "$title: $clock reaches no register"
  }
  set kinds [dict create]
  dict for {family list} [cell_sizes] {
    if {[regexp {__(clkbuf|clkinv|sdlclkp)$} $family]} {
      dict set kinds $family [lmap entry $list {lindex $entry 1}]
    }
  }
  set latency [clock_register_latencies $pins $clock $scene $edge]
  set spread [latency_spread $latency]
  set slew_bound [clock_pin_slew $pins]
  puts [format "%s: %s at %s, register spread %.3f ns, worst clock slew %.3f ns" $title $clock $scene $spread $slew_bound]
  set changes 0
  set tried [dict create]
  while {$spread > $target && $changes < $max_changes} {
    set improved 0
    foreach which {min max} step {-1 1} {
      foreach inst [clock_ancestors [latency_extreme $latency $which]] {
        set old [$inst getMaster]
        if {![regexp {^(sky130_fd_sc_hd__(?:clkbuf|clkinv|sdlclkp))_([0-9]+)$} [$old getName] -> kind]} continue
        if {![dict exists $kinds $kind] || [dict exists $tried [$inst getName],$which,[$old getName]]} continue
        dict set tried [$inst getName],$which,[$old getName] 1
        set list [dict get $kinds $kind]
        set next [expr {[lsearch -exact $list $old] + $step}]
        if {$next < 0 || $next >= [llength $list]} continue
        set new [lindex $list $next]
        $inst swapMaster $new
        set trial [clock_register_latencies $pins $clock $scene $edge]
        set new_spread [latency_spread $trial]
        if {$new_spread < $spread - 0.001 && [clock_pin_slew $pins] <= $slew_bound} {
          puts [format "%s: %s %s to %s, spread %.3f ns" $title [$inst getName] [$old getName] [$new getName] $new_spread]
          set latency $trial
          set spread $new_spread
          incr changes
          set improved 1
          break
        }
        $inst swapMaster $old
      }
      if {$improved} break
    }
    if {!$improved} break
  }
  puts [format "%s: %s register spread %.3f ns at %s after %d changes" $title $clock $spread $scene $changes]
  return $spread
}

# Give every buffer that a tie cell drives at least the given size. The flow's timing holds a tie cell's net
# constant and reads no slew on it or behind a buffer on it, while sign-off does: in run r35 a clkbuf_2 that
# the limit repair had put behind a tie cell drove four register inputs across the die at 0.646 ns.
proc size_tie_buffers {master_name title} {
  set block [ord::get_db_block]
  set target [[ord::get_db] findMaster $master_name]
  if {$target eq "NULL"} {
    flow_error "$title: no cell $master_name"
  }
  set sized 0
  set seen 0
  foreach inst [$block getInsts] {
    if {[repeater_kind $inst] ne "buf" || [$inst isDoNotTouch]} continue
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set driver [output_iterm [$input getNet]]
    if {$driver eq "" || ![string match *__conb_* [[[$driver getInst] getMaster] getName]]} continue
    incr seen
    if {[master_area [$inst getMaster]] < [master_area $target]} {
      $inst swapMaster $target
      incr sized
    }
  }
  puts "$title: $seen buffers behind tie cells, $sized of them sized up to $master_name"
}

# The repeaters of the trees that hold a constant in every mode (from the given ports, through buffers and
# inverters) and the tie cells with the buffers behind them. The flow's timing reads no slew on these nets,
# so steps that move cells for timing and wire length leave them where they stand: in r37 the placer's
# annealing stretched a scan enable net to 0.576 ns at sign-off.
proc constant_net_cells {ports} {
  set block [ord::get_db_block]
  set cells [dict create]
  set nets {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      flow_error "constant_net_cells: no port $port"
    }
    lappend nets [$bterm getNet]
  }
  foreach inst [$block getInsts] {
    if {[string match *__conb_* [[$inst getMaster] getName]]} {
      dict set cells [$inst getName] $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [input_iterms $net] {
      set inst [$iterm getInst]
      if {[repeater_kind $inst] eq ""} continue
      dict set cells [$inst getName] $inst
      set output [[lindex [repeater_pins $inst] 1] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return [dict values $cells]
}

# Anneal the placement with the cells on constant nets held where they stand
proc improve_placement_holding {ports title} {
  set held {}
  foreach inst [constant_net_cells $ports] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  puts "$title: [llength $held] cells on constant nets held in place"
  improve_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
