# Common steps of the flow scripts

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/pin_order.tcl
source $::env(PNR_HOOKS)

proc flow_error {message} {
  puts "ERROR: $message"
  exit 1
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc microns {units} {
  expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Read the timing views and constraints, at the slow corner
proc read_timing {} {
  read_liberty $::env(SLOW_LIB)
  read_liberty $::env(SRAM_LIB)
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Open the database that an earlier stage saved
proc load_stage {stage {timing 1}} {
  read_db $::env(PNR_DIR)/$stage.odb
  if {$timing} {
    read_timing
  }
}

# Worst and total negative setup slack of the paths that each clock captures, in ns
proc report_clock_slack {title} {
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set worst inf
    set total 0.0
    foreach path [find_timing_paths -path_delay max -to [get_clocks $clock] -group_path_count 1000000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    puts [format "%s: %-8s WNS %7.3f ns  TNS %9.3f ns" $title $clock $worst $total]
  }
}

proc save_stage {stage} {
  write_db $::env(PNR_DIR)/$stage.odb
  write_def $::env(PNR_DIR)/$stage.def
  puts "saved $::env(PNR_DIR)/$stage.odb"
}

# The SRAM instances as {instance lane kind half}, classified by name
proc sram_macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MACRO)} continue
    set name [$inst getName]
    if {![regexp {g_lane\\?\[(\d+)\\?\].*u_(est|acc)_(lo|hi)\M} $name -> lane kind half]} {
      flow_error "SRAM instance $name is neither an estimate nor an accumulator macro of a lane"
    }
    lappend found [list $inst $lane $kind $half]
  }
  return $found
}

proc find_sram {lane kind half} {
  foreach entry [sram_macros] {
    lassign $entry inst entry_lane entry_kind entry_half
    if {$entry_lane == $lane && $entry_kind eq $kind && $entry_half eq $half} {
      return $inst
    }
  }
  flow_error "no $kind $half SRAM in lane $lane"
}

# The notch: the north-east quarter of the die, its corner snapped to the rows and sites
proc notch_box {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set x [expr {[$core xMin] + round(([$die xMax] / 2.0 - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + round(([$die yMax] / 2.0 - [$core yMin]) / $row_height) * $row_height}]
  list $x $y [$die xMax] [$die yMax]
}

# The part of the notch that wires and straps keep out of: above the rail of the top row below it
proc notch_wire_box {} {
  lassign [notch_box] x y x1 y1
  list $x [expr {$y + [dbu 1.0]}] $x1 $y1
}

# Tie every supply pin to the block's two nets
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VPWR$} -power
  add_global_connection -net VDD -pin_pattern {^VPB$}
  add_global_connection -net VDD -pin_pattern {^vccd1$}
  add_global_connection -net VSS -pin_pattern {^VGND$} -ground
  add_global_connection -net VSS -pin_pattern {^VNB$}
  add_global_connection -net VSS -pin_pattern {^vssd1$}
  global_connect
}

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Cells with signal outputs none of which reaches a load or a port. Cells without signal outputs (taps,
# fill, decap, diodes) are not counted; tie cells and macros are, but only when every output is open.
proc open_output_cells {} {
  set found {}
  set checked 0
  foreach inst [[ord::get_db_block] getInsts] {
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] || [llength [lsearch -all -inline -not -exact [input_iterms $net] $iterm]]} {
        incr used
      }
    }
    if {$outputs == 0} continue
    incr checked
    if {!$used} {
      lappend found $inst
    }
  }
  if {$checked == 0} {
    flow_error "no cell with an output was found, so the open outputs were not counted"
  }
  return $found
}

# The spare cells of the record: each name with its cell type and place in microns
proc read_spare_record {path} {
  set spares [dict create]
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 4} {
      flow_error "spare record: cannot read the line '$line'"
    }
    lassign $line name master x y
    dict set spares $name [list $master $x $y]
  }
  close $handle
  return $spares
}

# Report the cells whose outputs drive nothing, and stop if there are any. The recorded spares, and they
# alone, are exempt; each must stand in the layout as recorded.
proc check_open_outputs {label {record ""}} {
  set spares [dict create]
  if {$record ne ""} {
    set spares [read_spare_record $record]
    dict for {name entry} $spares {
      lassign $entry master x y
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL"} {
        flow_error "$label: the recorded spare $name is not in the layout"
      }
      lassign [$inst getLocation] inst_x inst_y
      if {[[$inst getMaster] getName] ne $master || abs([microns $inst_x] - $x) > 0.001 || abs([microns $inst_y] - $y) > 0.001} {
        flow_error "$label: the spare $name is not the recorded $master at $x $y"
      }
    }
    puts "$label: [dict size $spares] recorded spare cells are exempt"
  }
  set cells [lmap inst [open_output_cells] {expr {[dict exists $spares [$inst getName]] ? [continue] : $inst}}]
  puts "$label: [llength $cells] cells whose output drives nothing"
  foreach inst [lrange $cells 0 19] {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getNet] getName]
      }
    }
    puts "  [$inst getName] ([[$inst getMaster] getName]) from [join $inputs {, }]"
  }
  if {[llength $cells]} {
    flow_error "$label: [llength $cells] cells drive nothing"
  }
}

# Buffers and inverters, which repair puts on nets, as buf or inv; other cells give ""
proc repeater_kind {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {__(bufinv|clkinv|clkinvlp|inv)_\d+$} $name]} {
    return inv
  }
  if {[regexp {__(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$} $name]} {
    return buf
  }
  return ""
}

# The input and the output pin of a buffer or inverter
proc repeater_pins {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  list $input $output
}

# Trace a clock pin back through buffers, inverters and clock gates to its port, as "port" or "port inverted"
proc clock_domain {flop} {
  set inverted 0
  set pin [$flop findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$flop findITerm CLK_N]
    set inverted 1
  }
  set net [$pin getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {$inverted ? "[$bterm getName] inverted" : [$bterm getName]}]
    }
    set driver [output_iterm $net]
    if {$driver eq ""} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {dlclkp_} $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[set kind [repeater_kind $cell]] ne ""} {
      set inverted [expr {$inverted ^ ($kind eq "inv")}]
      set net [[lindex [repeater_pins $cell] 0] getNet]
    } else {
      break
    }
  }
  flow_error "the clock of [$flop getName] comes from no clock port"
}

# The loads of a net but for scan data pins and the buffers before the scan outputs
proc functional_loads {net} {
  set loads {}
  foreach iterm [input_iterms $net] {
    if {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_out_buffer_* [[$iterm getInst] getName]]} continue
    lappend loads $iterm
  }
  return $loads
}

# The flop whose data pin alone reads this flop's output, directly or through buffers and inverter pairs:
# a synchronizer's next stage or a plain shift, which a chain must visit next so that the stage feeds nothing else
proc next_stage {flop} {
  set net [[$flop findITerm Q] getNet]
  set inversions 0
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return ""
    }
    set loads [functional_loads $net]
    if {[llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    set cell [$load getInst]
    set kind [repeater_kind $cell]
    if {$kind eq ""} {
      break
    }
    incr inversions [expr {$kind eq "inv"}]
    set net [[lindex [repeater_pins $cell] 1] getNet]
  }
  if {$net eq "NULL" || $inversions % 2 || [[$load getMTerm] getName] ne "D" || [$cell findITerm SCD] eq "NULL"} {
    return ""
  }
  return $cell
}

# Scan chains in order, from each scan input through data pins and buffers
proc chain_next {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "OUTPUT"} {
      return [list port [lindex [$net getBTerms] 0]]
    }
    foreach load [input_iterms $net] {
      if {[[$load getMTerm] getName] eq "SCD"} {
        return [list flop [$load getInst]]
      }
      if {[repeater_kind [$load getInst]] ne ""} {
        lappend queue [[lindex [repeater_pins [$load getInst]] 1] getNet]
      }
    }
  }
  return {}
}

proc scan_chains {} {
  set block [ord::get_db_block]
  set chains {}
  for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while 1 {
      lassign [chain_next $net] kind item
      if {$kind eq "flop"} {
        lappend flops $item
        set net [[$item findITerm Q] getNet]
      } elseif {$kind eq "port"} {
        break
      } else {
        set loads [lmap load [input_iterms $net] {concat [[$load getInst] getName] [[$load getMTerm] getName]}]
        flow_error "scan chain $index ends at [$net getName] after [llength $flops] flops, loads: $loads"
      }
    }
    lappend chains $flops
  }
  return $chains
}

set_thread_count $::env(THREADS)

# Nets of the clock trees, from each clock port through buffers, inverters and clock gates to the sinks, as
# {nets trunks}: a trunk is a net that drives a buffer, an inverter or a clock gate's clock pin
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set queue [lmap clock $::env(TRUNK_CLOCKS) {[$block findBTerm $clock] getNet}]
  set nets {}
  set trunks {}
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend nets $net
    set trunk 0
    foreach iterm [input_iterms $net] {
      set cell [$iterm getInst]
      if {[repeater_kind $cell] ne ""} {
        lappend queue [[lindex [repeater_pins $cell] 1] getNet]
        set trunk 1
      } elseif {[regexp {dlclkp_} [[$cell getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [[$cell findITerm GCLK] getNet]
        set trunk 1
      }
    }
    if {$trunk} {
      lappend trunks $net
    }
  }
  list $nets $trunks
}

# The column channel between the estimate macros, from the lower macros' feet to the upper macros' heads
proc est_column_channel {} {
  set west_lower [[find_sram 0 est lo] getBBox]
  set west_upper [[find_sram 0 est hi] getBBox]
  set east_lower [[find_sram 1 est lo] getBBox]
  list [$west_lower xMax] [$west_lower yMin] [$east_lower xMin] [$west_upper yMax]
}

# Give every trunk of the clock trees twice the kit's spacing at its width, and open the channel layers to the
# trunks with a pin in the column channel; leaf nets keep the default rule. Returns the number of trunks.
proc rule_trunks {label} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule $::env(TRUNK_RULE)] eq "NULL"} {
    create_ndr -name $::env(TRUNK_RULE) -spacing [list $::env(MIN_ROUTING_LAYER):$::env(MAX_ROUTING_LAYER) *2]
  }
  lassign [clock_tree_nets] clock_nets trunks
  lassign [est_column_channel] x0 y0 x1 y1
  set channel 0
  foreach net $trunks {
    assign_ndr -ndr $::env(TRUNK_RULE) -net [$net getName]
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        open_net_layers $net $::env(CHANNEL_TRUNK_LAYERS)
        incr channel
        break
      }
    }
  }
  puts "$label: [llength $clock_nets] clock nets, [llength $trunks] trunks with $::env(TRUNK_RULE), $channel of them may take $::env(CHANNEL_TRUNK_LAYERS) in the column channel"
  llength $trunks
}
