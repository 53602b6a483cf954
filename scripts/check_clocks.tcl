# Clock tree check

source [file join [file dirname [info script]] .. flow common.tcl]
source $flow_dir/scenes.tcl

read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDITS)] && $::env(CHECK_EDITS) ne ""} {
  puts "check: applying $::env(CHECK_EDITS)"
  source $::env(CHECK_EDITS)
}
set block [ord::get_db_block]
set clocks {clk_core clk_fft}
set scenes {func_slow func_fast}

set failed {}
proc judge {key ok text} {
  global failed
  if {$ok} {
    puts "PASS    clocks_$key: $text"
  } else {
    puts "FAIL    clocks_$key: $text"
    lappend failed $key
  }
}

proc is_block {inst} {
  [[sta::sta_to_db_inst $inst] getMaster] isBlock
}

proc stats {values} {
  if {![llength $values]} {
    return "none"
  }
  format "%.3f / %.3f / %.3f ns" [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]
}

# Time both modes at both corners with propagated clocks
read_scenes 1

# Take extracted parasitics on a routed database and estimates on a placed one
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "check: the database is routed, extracting parasitics"
  extract_for_timing $::env(EXTRACTION_RULES)
} else {
  puts "check: the database is not routed, estimating parasitics from the placement"
  estimate_parasitics -placement
}

# Read the rising edge of each clock
with_output_to_variable text {report_clock_properties}
foreach clock $clocks {
  if {![regexp -line "^\\s*$clock\\s+\[0-9.\]+\\s+(\[-0-9.\]+)\\s+\[-0-9.\]+\\s*$" $text -> rise]} {
    flow_error "no line for $clock in the clock report:\n$text"
  }
  set rise_edge($clock) $rise
}

# Check that the clocks are propagated and reach their sinks through a tree
set problems {}
foreach clock $clocks {
  if {![get_property [get_clocks $clock] is_propagated]} {
    lappend problems "$clock is ideal"
  }
}
judge propagated [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "[join $clocks { and }] are propagated"}]

# Sort the clock pins into registers and macros, leaving out clock gates and the recorded spare flops, which
# start and end no path (the tree clocks them like any flop, but a metal fix that uses one times it anew)
set spares [dict create]
if {[info exists ::env(SPARE_RECORD)] && $::env(SPARE_RECORD) ne ""} {
  set spares [read_spare_record $::env(SPARE_RECORD)]
}
set spare_sinks 0
foreach clock $clocks {
  set registers($clock) {}
  set macros($clock) {}
  set spare_pins($clock) {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [get_property $pin instance]
    if {[is_block $inst] || [get_property $inst is_clock_gate]} continue
    if {[dict exists $spares [get_full_name $inst]]} {
      incr spare_sinks
      lappend spare_pins($clock) $pin
      continue
    }
    lappend registers($clock) $pin
  }
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[is_block [get_property $pin instance]]} {
      lappend macros($clock) $pin
    }
  }
}

# Check that every sink, the spare flops too, hangs on a net that a tree buffer drives, or on a clock gate whose
# own clock a tree buffer drives (a macro port's gate drives its pin alone, and a gate of a few flops drives
# them without a buffer)
set problems {}
set summary {}
foreach clock $clocks {
  set leaves [dict create]
  set off_tree 0
  set example ""
  foreach pin [concat $registers($clock) $spare_pins($clock) $macros($clock)] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [expr {$net eq "NULL" ? "" : [output_iterm $net]}]
    set gate 0
    if {$driver ne "" && [regexp {__s?dlclkp_} [[[$driver getInst] getMaster] getName]]} {
      set gate_clock [[[$driver getInst] findITerm CLK] getNet]
      set gate_driver [expr {$gate_clock eq "NULL" ? "" : [output_iterm $gate_clock]}]
      set gate [expr {$gate_driver ne "" && [repeater_kind [$gate_driver getInst]] ne ""}]
    }
    if {$driver eq "" || ([repeater_kind [$driver getInst]] eq "" && !$gate)} {
      incr off_tree
      if {$example eq ""} {
        set example [get_full_name $pin]
      }
    } else {
      dict set leaves [$driver getInst] 1
    }
  }
  if {![llength $registers($clock)]} {
    lappend problems "$clock reaches no register"
  } elseif {$off_tree} {
    lappend problems "$off_tree of [expr {[llength $registers($clock)] + [llength $spare_pins($clock)] + [llength $macros($clock)]}] $clock sinks hang on no tree buffer (first $example)"
  }
  lappend summary "$clock [llength $registers($clock)] registers and [llength $macros($clock)] macro pins on [dict size $leaves] leaf buffers and gates"
}
judge tree [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "[join $summary {; }]; $spare_sinks recorded spare flops on the tree, left out of the figures below"}]

# Measure the latency of each sink's rising edge, midway between early and late
proc latency {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  set head [string first "($clock ^)" $text]
  if {$head < 0} {
    return ""
  }
  set line [lindex [split [string range $text $head end] "\n"] 0]
  foreach edge {r f} {
    if {[regexp "\\m$edge (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
      return [expr {($early + $late) / 2.0 - $::rise_edge($clock)}]
    }
  }
  return ""
}

set unparsed 0
set unparsed_example ""
foreach clock $clocks {
  foreach scene $scenes {
    foreach kind {registers macros} {
      set times($clock,$scene,$kind) {}
      foreach pin [set ${kind}($clock)] {
        set time [latency $pin $clock $scene]
        if {$time eq ""} {
          incr unparsed
          if {$unparsed_example eq ""} {
            set unparsed_example "[get_full_name $pin] in $scene"
          }
          continue
        }
        set arrival($clock,$scene,[get_full_name $pin]) $time
        lappend times($clock,$scene,$kind) $time
      }
    }
  }
}
judge arrivals [expr {!$unparsed}] [expr {$unparsed ? "$unparsed clock arrivals could not be read (first $unparsed_example)" : "every sink has a rising-edge arrival at both corners"}]

# Report the insertion delay, min / mean / max
foreach clock $clocks {
  foreach scene $scenes {
    puts [format "INFO    clocks_insertion: %-8s %-9s registers %s, SRAM clock pins %s" $clock $scene \
      [stats $times($clock,$scene,registers)] [stats $times($clock,$scene,macros)]]
  }
}

# Judge the spread over all registers
set skew_limit ""
if {[info exists ::env(CLOCK_SKEW_LIMIT)] && [string is double -strict $::env(CLOCK_SKEW_LIMIT)]} {
  set skew_limit $::env(CLOCK_SKEW_LIMIT)
}
set over 0
set spreads {}
foreach clock $clocks {
  foreach scene $scenes {
    set values $times($clock,$scene,registers)
    if {![llength $values]} {
      lappend spreads "$clock $scene none"
      incr over
      continue
    }
    set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    set mean($clock,$scene) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend spreads [format "%s %s %.3f ns" $clock $scene $spread]
    if {$skew_limit ne "" && $spread > $skew_limit} {
      incr over
    }
  }
}
judge skew [expr {$skew_limit ne "" && !$over}] [format "register spread %s; %s" [join $spreads ", "] \
  [expr {$skew_limit eq "" ? "CLOCK_SKEW_LIMIT is not set to a number" : "limit $skew_limit ns, $over over it"}]]

# Judge each clock's mean register insertion at each corner against the reference (release 1.1's, run r18),
# which the chip balances its own tree to: the port budgets count from it
set reference {}
if {[info exists ::env(CLOCK_INSERTION_REFERENCE)]} {
  set reference $::env(CLOCK_INSERTION_REFERENCE)
}
set insertion_limit ""
if {[info exists ::env(CLOCK_INSERTION_LIMIT)] && [string is double -strict $::env(CLOCK_INSERTION_LIMIT)]} {
  set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
}
set problems {}
set summary {}
foreach clock $clocks {
  foreach scene $scenes {
    set index [lsearch -exact $reference "$clock,$scene"]
    if {$index < 0 || ![string is double -strict [lindex $reference [expr {$index + 1}]]]} {
      lappend problems "no reference for $clock in $scene"
      continue
    }
    set wanted [lindex $reference [expr {$index + 1}]]
    if {![info exists mean($clock,$scene)]} {
      lappend problems "no mean for $clock in $scene"
      continue
    }
    set offset [expr {$mean($clock,$scene) - $wanted}]
    lappend summary [format "%s %s %.3f ns (reference %.3f, %+.3f)" $clock $scene $mean($clock,$scene) $wanted $offset]
    if {$insertion_limit eq "" || abs($offset) > $insertion_limit} {
      lappend problems [format "%s %s mean %.3f ns is %+.3f ns from the reference %.3f" $clock $scene $mean($clock,$scene) $offset $wanted]
    }
  }
}
if {$insertion_limit eq ""} {
  lappend problems "CLOCK_INSERTION_LIMIT is not set to a number"
}
judge insertion [expr {![llength $problems]}] [format "%s; limit %s ns" \
  [join [expr {[llength $problems] ? $problems : $summary}] "; "] $insertion_limit]

# Report the macros against the registers' mean
foreach clock $clocks {
  foreach scene $scenes {
    if {![info exists mean($clock,$scene)]} continue
    set offsets [lmap time $times($clock,$scene,macros) {expr {$time - $mean($clock,$scene)}}]
    if {[llength $offsets]} {
      puts [format "INFO    clocks_macros: %-8s %-9s SRAM clock pins %+.3f to %+.3f ns from the registers' mean of %.3f ns" \
        $clock $scene [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean($clock,$scene)]
    }
  }
}

# Collect the clock pins on port paths: registers that capture clocked inputs or launch clocked outputs
set data_inputs {}
set data_outputs {}
foreach port [get_ports *] {
  if {[get_property $port is_clock]} continue
  if {[get_property $port direction] eq "input"} {
    lappend data_inputs $port
  } else {
    lappend data_outputs $port
  }
}
set port_pins [dict create]
set gates_on_ports 0
foreach path [find_timing_paths -scenes func_slow -from $data_inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set clock [get_property $path endpoint_clock]
  if {[get_property $path startpoint_clock] eq "" || $clock eq ""} continue
  set pin [get_property $path endpoint_clock_pin]
  if {[get_property [get_property $pin instance] is_clock_gate]} {
    incr gates_on_ports
    continue
  }
  dict set port_pins [get_full_name $pin] [get_name $clock]
}
foreach path [find_timing_paths -scenes func_slow -to $data_outputs -path_delay max -group_path_count 1000000 \
                -endpoint_path_count 1000000 -unique_paths_to_endpoint] {
  set clock [get_property $path startpoint_clock]
  if {[get_property $path endpoint_clock] eq "" || $clock eq ""} continue
  set clock [get_name $clock]
  set inst [get_property [get_property $path startpoint] instance]
  foreach pin [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
    if {[info exists arrival($clock,func_slow,[get_full_name $pin])]} {
      dict set port_pins [get_full_name $pin] $clock
    }
  }
}

# Judge the port-path pins against their clock's mean at every corner. The bars are the sign-off's clock rule:
# 300 ps for registers and 500 ps for macros.
set register_bar 0.3
set macro_bar 0.5
set problems {}
set counts [dict create]
set worst [dict create]
dict for {name clock} $port_pins {
  set bar [expr {[is_block [get_property [get_pins $name] instance]] ? $macro_bar : $register_bar}]
  dict incr counts $clock
  foreach scene $scenes {
    if {![info exists arrival($clock,$scene,$name)] || ![info exists mean($clock,$scene)]} {
      lappend problems "$name has no $clock arrival in $scene"
      continue
    }
    set offset [expr {$arrival($clock,$scene,$name) - $mean($clock,$scene)}]
    if {![dict exists $worst $clock] || abs($offset) > abs([lindex [dict get $worst $clock] 0])} {
      dict set worst $clock [list $offset $name $scene]
    }
    if {abs($offset) > $bar} {
      lappend problems [format "%s %+.3f ns from the %s mean in %s" $name $offset $clock $scene]
    }
  }
}
foreach clock $clocks {
  if {![dict exists $counts $clock]} {
    lappend problems "no $clock register is on a port path"
  }
}
set summary {}
dict for {clock entry} $worst {
  lassign $entry offset name scene
  lappend summary [format "%d %s pins, worst %+.3f ns (%s, %s)" [dict get $counts $clock] $clock $offset $name $scene]
}
if {[llength $problems] > 10} {
  set problems [concat [lrange $problems 0 9] [list "and [expr {[llength $problems] - 10}] more"]]
}
judge port_registers [expr {![llength $problems]}] [format "%s; bar %.0f ps from the mean (%.0f ps for macros), %d clock gates on port paths not judged" \
  [join [expr {[llength $problems] ? $problems : $summary}] "; "] [expr {1000 * $register_bar}] [expr {1000 * $macro_bar}] $gates_on_ports]

if {[llength $failed]} {
  puts "check: FAILED: [join $failed {, }]"
  exit 1
}
puts "check: all clock targets met"
