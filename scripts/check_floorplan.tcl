# Floorplan and scan check

source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDITS)] && $::env(CHECK_EDITS) ne ""} {
  puts "check: applying $::env(CHECK_EDITS)"
  source $::env(CHECK_EDITS)
}
set block [ord::get_db_block]

# Report one target. A miss that signoff/pending lists with its key is pending, not failed.
set failed {}
set pending_keys {}
if {[file exists signoff/pending]} {
  set handle [open signoff/pending]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(floorplan_[a-z_]+)\s} $line -> key]} {
      lappend pending_keys $key
    }
  }
  close $handle
}
proc judge {key ok text} {
  global failed pending_keys
  if {$ok} {
    puts "PASS    floorplan_$key: $text"
  } elseif {"floorplan_$key" in $pending_keys} {
    puts "PENDING floorplan_$key: $text"
  } else {
    puts "FAIL    floorplan_$key: $text"
    lappend failed $key
  }
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

set die [$block getDieArea]
set core [$block getCoreArea]
lassign [notch_box] notch_x notch_y die_x1 die_y1
lassign [notch_wire_box] wire_x wire_y
set halo [dbu $::env(MACRO_HALO)]
set clearance [dbu [expr {$::env(MACRO_HALO) + $::env(MACRO_ROW_MARGIN)}]]

# Sort the instances into macros and cells
set macros {}
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
    if {[regexp {__(fill|decap)_} [$master getName]]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# Utilization of the L's free area
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + ([microns [$box getDX]] + 2 * $::env(MACRO_HALO)) * ([microns [$box getDY]] + 2 * $::env(MACRO_HALO))}]
}
set l_area [expr {[microns [$core getDX]] * [microns [$core getDY]] - [microns [expr {[$core xMax] - $notch_x}]] * [microns [expr {[$core yMax] - $notch_y}]]}]
set free_area [expr {$l_area - $macro_area}]
set property [odb::dbDoubleProperty_find $block outline_cell_area]
set sized_for [expr {$property eq "NULL" ? 0.0 : [$property getValue]}]
set target $::env(CORE_UTILIZATION)
judge utilization [expr {abs($sized_for / $free_area - $target) <= 0.01}] [format \
  "outline sized for %.0f um2 of cells, %.1f%% of the %.0f um2 that the macros, halos and notch leave free (target %.0f%%); placed cells fill %.1f%%" \
  $sized_for [expr {100 * $sized_for / $free_area}] $free_area [expr {100 * $target}] [expr {100 * $cell_area / $free_area}]]

# Notch: no row, cell, supply wire or signal wire, and blockages for cells and every routing layer
set in_notch 0
foreach inst $cells {
  if {[overlaps [$inst getBBox] $notch_x $notch_y $die_x1 $die_y1]} {
    incr in_notch
  }
}
set rows_in_notch 0
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $notch_x $notch_y $die_x1 $die_y1]} {
    incr rows_in_notch
  }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $notch_x && [$box yMin] <= $notch_y && [$box xMax] >= $die_x1 && [$box yMax] >= $die_y1} {
    set placement_blocked 1
  }
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $wire_x && [$box yMin] <= $wire_y && [$box xMax] >= $die_x1 && [$box yMax] >= $die_y1} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getRoutingLevel] > 0 && [$layer getName] ni $blocked_layers} {
    lappend open_layers [$layer getName]
  }
}
set wires_in_notch 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $wire_x $wire_y $die_x1 $die_y1]} {
        incr wires_in_notch
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[overlaps $shape $wire_x $wire_y $die_x1 $die_y1]} {
        incr wires_in_notch
      }
    }
  }
}
judge notch [expr {!$in_notch && !$rows_in_notch && $placement_blocked && ![llength $open_layers] && !$wires_in_notch}] \
  "$in_notch cells, $rows_in_notch rows and $wires_in_notch wires in the notch; cell blockage [expr {$placement_blocked ? "present" : "missing"}]; routing layers without blockage: [expr {[llength $open_layers] ? $open_layers : "none"}]"

# Macros: count, orientation, groups, grid, clearances and halos
set withdrawn 0
foreach inst [concat $macros $cells] {
  if {[[$inst getMaster] getName] eq $::env(WITHDRAWN_MACRO)} {
    incr withdrawn
  }
}
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findMaster $::env(WITHDRAWN_MACRO)] ne "NULL"} {
    incr withdrawn
  }
}
judge withdrawn_macro [expr {!$withdrawn}] "$withdrawn instances or library views of $::env(WITHDRAWN_MACRO)"

set problems {}
set srams [sram_macros]
if {[llength $srams] != 8 || [llength $macros] != 8} {
  lappend problems "[llength $srams] SRAMs among [llength $macros] macros, not 8"
}
foreach entry $srams {
  lassign $entry inst lane kind half
  set box [$inst getBBox]
  set name "$kind $half of lane $lane"
  set where($lane,$kind,$half) $box
  set expected [expr {$kind eq "est" && $half eq "hi" ? "MX" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    lappend problems "$name is [$inst getOrient], not $expected"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is not fixed"
  }
  set above [expr {fmod([microns [$box yMax]] - $::env(MACRO_TOP_OFFSET), $::env(MACRO_TOP_GRID))}]
  if {min($above, $::env(MACRO_TOP_GRID) - $above) > 0.001} {
    lappend problems [format "the top edge of %s lies %.3f um off its grid" $name $above]
  }
  if {[$box xMin] - $clearance < [$core xMin] || [$box yMin] - $clearance < [$core yMin] ||
      [$box xMax] + $clearance > [$core xMax] || [$box yMax] + $clearance > [$core yMax]} {
    lappend problems "$name is nearer than its halo and rows to a core edge"
  }
  if {[overlaps $box [expr {$notch_x - $clearance}] [expr {$notch_y - $clearance}] $die_x1 $die_y1]} {
    lappend problems "$name is nearer than its halo and rows to the notch"
  }
  foreach other $srams {
    set other_box [[lindex $other 0] getBBox]
    if {[lindex $other 0] eq $inst} continue
    set gap [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax],
                       [$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    if {$gap < 2 * $halo + [dbu $::env(MACRO_ROW_MARGIN)]} {
      lappend problems [format "%s is %.2f um from another macro" $name [microns $gap]]
    }
  }
  set in_halo 0
  foreach cell $cells {
    if {[overlaps [$cell getBBox] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]} {
      incr in_halo
    }
  }
  if {$in_halo} {
    lappend problems "$in_halo cells lie in the halo of $name"
  }
}
if {![llength $problems]} {
  foreach lane {0 1} {
    if {[$where($lane,est,lo) xMin] != [$where($lane,est,hi) xMin]} {
      lappend problems "lane $lane's estimate macros do not form a column"
    }
    if {[$where($lane,est,hi) yMin] - [$where($lane,est,lo) yMax] < [dbu $::env(EST_PAIR_CHANNEL)]} {
      lappend problems "lane $lane's upper estimate macro is not above the lower one across the channel"
    }
    if {[$where($lane,est,hi) xMax] + $clearance > $notch_x} {
      lappend problems "lane $lane's estimate column is not in the west arm"
    }
  }
  if {[$where(0,est,lo) xMax] >= [$where(1,est,lo) xMin]} {
    lappend problems "lane 0's estimate column is not west of lane 1's"
  }
  set row_order [list $where(0,acc,lo) $where(0,acc,hi) $where(1,acc,lo) $where(1,acc,hi)]
  foreach west [lrange $row_order 0 end-1] east [lrange $row_order 1 end] {
    if {[$west yMin] != [$east yMin] || [$west xMax] >= [$east xMin]} {
      lappend problems "the accumulator macros do not stand in one row, lane 0 west of lane 1"
    }
  }
  if {[$where(0,acc,lo) yMin] - [$core yMin] < [dbu $::env(ACC_SOUTH_GAP)]} {
    lappend problems "the accumulator row is under $::env(ACC_SOUTH_GAP) um above the south edge"
  }
}
judge macros [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems "; "] : "8 SRAMs in their groups, orientations N and FS, on the 6.9 um grid, halos clear"}]

# Pins: sides, and the FFT's order along the notch
set problems {}
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} {
      return [$pin getBBox]
    }
  }
  return ""
}
set previous ""
foreach name $fft_pin_order {
  set box [pin_box $name]
  if {$box eq ""} {
    lappend problems "$name is not placed"
    continue
  }
  if {[$box yMax] != $notch_y || [$box xMin] < $notch_x || [$box xMax] > $die_x1} {
    lappend problems "$name is not on the notch's south-facing edge"
  }
  if {$previous ne "" && [$box xMin] <= [$previous xMin]} {
    lappend problems "$name is not east of the pin before it in the FFT's order"
  }
  set previous $box
}
foreach name $demapper_pin_order {
  set box [pin_box $name]
  if {$box eq "" || [$box yMin] != [$die yMin]} {
    lappend problems "$name is not on the south edge"
  } elseif {[info exists where(0,acc,hi)] && ([$box xMin] < [$where(0,acc,hi) xMax] || [$box xMax] > [$where(1,acc,lo) xMin])} {
    lappend problems "$name is not between the accumulator pairs"
  }
}
foreach name $west_pin_order {
  set box [pin_box $name]
  if {$box eq "" || [$box xMin] != [$die xMin]} {
    lappend problems "$name is not on the west edge"
  }
}
set listed [concat $fft_pin_order $demapper_pin_order $west_pin_order]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $listed} {
    lappend problems "[$bterm getName] has no edge"
  }
}
judge pins [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "[llength $listed] pins on their edges, the FFT's in order"}]

# Scan: every scan flop on one chain from scan_in to scan_out, one clock a chain, scan_en on every select
set scan_enable [[$block findBTerm scan_en] getNet]
# Follow a net back through the buffers and inverters that repair puts in, and return {net inversions}
proc driven_from {net} {
  set inversions 0
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [output_iterm $net]
    if {$driver eq "" || "INPUT" in [lmap bterm [$net getBTerms] {$bterm getIoType}]} break
    set kind [repeater_kind [$driver getInst]]
    if {$kind eq ""} break
    incr inversions [expr {$kind eq "inv"}]
    set net [[lindex [repeater_pins [$driver getInst]] 0] getNet]
  }
  list $net [expr {$inversions % 2}]
}

# The scan data pins that a net reaches through buffers and inverter pairs
proc scan_loads {net} {
  set found {}
  set front [list [list $net 0]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net inversions
      foreach iterm [input_iterms $net] {
        set cell [$iterm getInst]
        set kind [repeater_kind $cell]
        if {[[$iterm getMTerm] getName] eq "SCD" && !$inversions} {
          lappend found $cell
        } elseif {$kind ne ""} {
          # Skip the buffers with an open output that antenna repair hangs on long nets as loads
          set output [[lindex [repeater_pins $cell] 1] getNet]
          if {$output ne "NULL"} {
            lappend next [list $output [expr {($inversions + ($kind eq "inv")) % 2}]]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# Every flip-flop is a scan flop, or a spare that the record lists
set spares [dict create]
if {[info exists ::env(SPARE_RECORD)] && [file exists $::env(SPARE_RECORD)]} {
  set spares [read_spare_record $::env(SPARE_RECORD)]
}
set plain {}
foreach inst $cells {
  if {[regexp {__s?e?df[a-z]+_\d+$} [[$inst getMaster] getName]] && [$inst findITerm SCD] eq "NULL" &&
      ![dict exists $spares [$inst getName]]} {
    lappend plain [$inst getName]
  }
}

set flops {}
set unselected 0
foreach inst $cells {
  if {[$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
    set select [[$inst findITerm SCE] getNet]
    if {$select eq "NULL" || [driven_from $select] ne [list $scan_enable 0]} {
      incr unselected
    }
  }
}
set problems {}
if {$unselected} {
  lappend problems "$unselected scan flops do not select with scan_en"
}
set on_chain [dict create]
set lengths {}
set domains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set net [expr {$in_port eq "NULL" ? "NULL" : [$in_port getNet]}]
  set length 0
  set chain_domain ""
  set last ""
  while {$net ne "NULL"} {
    set next [scan_loads $net]
    if {[llength $next] != 1} break
    set flop [lindex $next 0]
    if {[dict exists $on_chain $flop]} {
      lappend problems "chain $chain loops back through [$flop getName]"
      break
    }
    if {$last ne "" && [set stage [next_stage $last]] ne "" && $stage ne $flop} {
      lappend problems "chain $chain leaves the synchronizer or shift stage [$last getName] for another flop"
    }
    dict set on_chain $flop $chain
    set flop_domain [clock_domain $flop]
    if {$chain_domain eq ""} {
      set chain_domain $flop_domain
    } elseif {$flop_domain ne $chain_domain} {
      lappend problems "chain $chain crosses from $chain_domain to $flop_domain at [$flop getName]"
    }
    incr length
    set last $flop
    set net [[$flop findITerm Q] getNet]
  }
  set reaches 0
  if {$last ne "" && $out_port ne "NULL" && [$out_port getNet] ne "NULL"} {
    set reaches [expr {[driven_from [$out_port getNet]] eq [list [[$last findITerm Q] getNet] 0]}]
  }
  if {!$reaches} {
    lappend problems "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]"
  } elseif {[next_stage $last] ne ""} {
    lappend problems "chain $chain ends on [$last getName], which feeds the next stage of a synchronizer or shift"
  }
  set expected [expr {$chain < $::env(SCAN_CORE_CHAINS) ? "clk_core" : "clk_fft"}]
  if {$length && $chain_domain ne $expected} {
    lappend problems "chain $chain runs on $chain_domain, where the constraints time it on $expected"
  }
  lappend lengths $length
  dict lappend domains $chain_domain $length
}
set missed [expr {[llength $flops] - [dict size $on_chain]}]
if {$missed} {
  lappend problems "$missed scan flops are on no chain"
}
if {[llength $plain]} {
  lappend problems "[llength $plain] plain flip-flops are on no chain and not listed spares, first [lindex $plain 0]"
}
judge chains [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "[llength $flops] scan flops on $::env(SCAN_CHAINS) chains of [join $lengths /] flops, one clock each"}]

# Balance: chains of one clock within 10%, and the split between the clocks the one with the shortest longest chain
set spread_within {}
set flops_of {}
set chains_of {}
dict for {domain list} $domains {
  lappend spread_within [expr {double([tcl::mathfunc::max {*}$list]) / max(1, [tcl::mathfunc::min {*}$list]) - 1}]
  dict set flops_of $domain [tcl::mathfunc::round [::tcl::mathop::+ {*}$list]]
  dict set chains_of $domain [llength $list]
}
set core_flops [expr {[dict exists $flops_of clk_core] ? [dict get $flops_of clk_core] : 0}]
set fft_flops [expr {[dict exists $flops_of clk_fft] ? [dict get $flops_of clk_fft] : 0}]
set best_core_chains 0
set best_longest 0
for {set core_chains 1} {$core_chains < $::env(SCAN_CHAINS)} {incr core_chains} {
  set fft_chains [expr {$::env(SCAN_CHAINS) - $core_chains}]
  set longest [expr {max(($core_flops + $core_chains - 1) / $core_chains, ($fft_flops + $fft_chains - 1) / $fft_chains)}]
  if {!$best_core_chains || $longest < $best_longest} {
    set best_core_chains $core_chains
    set best_longest $longest
  }
}
set core_chains [expr {[dict exists $chains_of clk_core] ? [dict get $chains_of clk_core] : 0}]
set worst_within [tcl::mathfunc::max {*}$spread_within]
judge chain_balance [expr {[dict size $domains] == 2 && $worst_within <= 0.10 && $core_chains == $best_core_chains}] [format \
  "%d clk_core chains for %d flops and %d clk_fft chains for %d flops (the shortest longest chain needs %d and %d, %d flops), chains of one clock within %.1f%% (target 10%%)" \
  $core_chains $core_flops [expr {$::env(SCAN_CHAINS) - $core_chains}] $fft_flops $best_core_chains \
  [expr {$::env(SCAN_CHAINS) - $best_core_chains}] $best_longest [expr {100 * $worst_within}]]

# Layers: signals on met1 to met4, the grid on met4 and met5 over met1 rails
set problems {}
if {$::env(MIN_ROUTING_LAYER) ne "met1" || $::env(MAX_ROUTING_LAYER) ne "met4"} {
  lappend problems "the flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
if {[lsort $::env(POWER_LAYERS)] ne {met4 met5}} {
  lappend problems "the flow's grid layers are $::env(POWER_LAYERS)"
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer met4] getRoutingLevel]
set supply_layers [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && max([$box getDX], [$box getDY]) > [dbu 10.0]} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend problems "[$net getName] is routed on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
foreach layer [dict keys $supply_layers] {
  if {$layer ni {met1 met4 met5}} {
    lappend problems "the grid has straps on $layer"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend problems "pin [$bterm getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
judge layers [expr {![llength $problems]}] [expr {[llength $problems] ? [join [lrange $problems 0 9] "; "] : "signals on met1 to met4, the grid on [join [lsort [dict keys $supply_layers]] {, }]"}]

if {[llength $failed]} {
  puts "check: FAILED: [join $failed {, }]"
  exit 1
}
puts "check: all floorplan and scan targets met or pending"
