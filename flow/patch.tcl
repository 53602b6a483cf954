# pdsch_rx functional ECO on the release 1.0 layout

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scenes.tcl

read_db $::env(START_DB)
read_scenes
set_dont_use $::env(PNR_DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(PATCH_DATA)

proc odb_name {name} {
  string map {\[ \\\[ \] \\\]} $name
}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    flow_error "patch: no cell $name in the start"
  }
  return $inst
}

proc location {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]
}

# Route as the release did: clock trunks on the upper layers, capacity off the lower ones
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer share} $::env(ROUTING_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $share
}
remove_fillers
global_route -start_incremental

# Copy the changed cones and create the new flops, as scan flops
set created {}
set created_names {}
foreach entry $patch_cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    flow_error "patch: no cell type $master_name"
  }
  lappend created [odb::dbInst_create $block $master [odb_name $name]]
  lappend created_names [odb_name $name]
}
puts "patch: [llength $created] cells created"

# Connect the new and the changed pins: to a new net, a port, or the net on a start cell's pin
set touched {}
set isolated [dict create]
set created_set [dict create]
foreach name $created_names {
  dict set created_set $name 1
}
foreach entry $patch_connections {
  lassign $entry name pin reference
  set iterm [[find_cell $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    flow_error "patch: $name has no pin $pin"
  }
  lassign $reference kind first second
  switch $kind {
    new {
      set net [$block findNet [odb_name $first]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [odb_name $first]]
      }
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL"} {
        flow_error "patch: no port $first"
      }
      set net [$bterm getNet]
    }
    pin {
      set source [[find_cell $first] findITerm $second]
      set net [$source getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [odb_name "eco_${first}_$second"]]
        $source connect $net
      }
      # New gates read a start register's output through a buffer of their own, so that the start's paths
      # keep their load
      if {$pin ni {CLK RESET_B SET_B} && [dict exists $created_set [odb_name $name]]} {
        if {![dict exists $isolated [$net getName]]} {
          set buffer [odb::dbInst_create $block [$db findMaster $::env(PATCH_ISOLATION_BUFFER)] eco_iso_[dict size $isolated]]
          set output [odb::dbNet_create $block eco_iso_[dict size $isolated]_net]
          [$buffer findITerm A] connect $net
          [$buffer findITerm X] connect $output
          dict set isolated [$net getName] $output
          lappend created $buffer
          lappend created_names [$buffer getName]
          dict set touched [$net getName] $net
        }
        set net [dict get $isolated [$net getName]]
      }
    }
    default {
      flow_error "patch: unknown reference $reference"
    }
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    dict set touched [$old getName] $old
  }
  $iterm connect $net
  dict set touched [$net getName] $net
}
puts "patch: [llength $patch_connections] pins connected, [dict size $isolated] start outputs read through a buffer"

# Remove the registers that the new RTL lacks; each scan chain skips over its flop
set bridged {}
foreach entry $patch_removed {
  set inst [find_cell [lindex $entry 0]]
  set scan_in [[$inst findITerm SCD] getNet]
  foreach pin {Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach load [input_iterms $net] {
      lappend bridged [list [[$load getInst] getName] [[$load getMTerm] getName] [$scan_in getName]]
      $load disconnect
      $load connect $scan_in
    }
    foreach bterm [$net getBTerms] {
      flow_error "patch: the removed register [$inst getName] drives the port [$bterm getName]"
    }
  }
  dict set touched [$scan_in getName] $scan_in
  odb::dbInst_destroy $inst
}
puts "patch: [llength $patch_removed] registers removed"

# Sweep the gates that drive nothing now, and the diodes on nets that lost their driver
set swept {}
while 1 {
  set dead [open_output_cells]
  if {![llength $dead]} break
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
  }
}
foreach inst [$block getInsts] {
  if {![string match *__diode_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm DIODE] getNet]
  if {$net ne "NULL" && [output_iterm $net] eq "" && ![llength [$net getBTerms]]} {
    lappend swept [$inst getName]
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "patch: [llength $swept] cells swept"
set swept_names [dict create]
foreach name $swept {
  dict set swept_names $name 1
}
set created [lmap name $created_names {expr {[dict exists $swept_names $name] ? [continue] : [$block findInst $name]}}]
if {[llength $created] != [llength $created_names]} {
  flow_error "patch: [expr {[llength $created_names] - [llength $created]}] copied cells drive nothing"
}

# What a removed register's output fed and still stands must be a scan data pin or a buffer of the chain
foreach entry $bridged {
  lassign $entry name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {$pin ne "SCD" && [repeater_kind $inst] eq ""} {
    flow_error "patch: a removed register fed $name/$pin, which stands after the sweep"
  }
}

# Place each new cell at the mean of the placed cells it connects to, a few rounds for cells among new ones
proc place_by_logic {cells limit} {
  for {set round 0} {$round < 8} {incr round} {
    set open 0
    foreach inst $cells {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $limit} continue
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell eq $inst || ![$cell isPlaced]} continue
          lassign [location $cell] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
      } else {
        incr open
      }
    }
    if {!$open} {
      return 0
    }
  }
  return $open
}
if {[place_by_logic $created $::env(PATCH_FANOUT_LIMIT)]} {
  set open [lmap inst $created {expr {[$inst isPlaced] ? [continue] : [$inst getName]}}]
  puts "patch: placed by their large nets: $open"
  if {[place_by_logic $created 1000000]} {
    flow_error "patch: new cells connect to nothing placed"
  }
}

# Leaves of a clock or reset tree, below the net that a pin names
proc tree_leaves {root pin} {
  set leaves {}
  set queue [list $root]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    # A leaf feeds flip-flops alone: nets that also feed clock gates, macros or buffers sit higher in the tree
    set flops_only 1
    foreach load [input_iterms $net] {
      if {[[$load getMTerm] getName] ne $pin || ![regexp {__s?e?df[a-z]+_\d+$} [[[$load getInst] getMaster] getName]]} {
        set flops_only 0
      }
    }
    if {$flops_only && $net ne $root && [llength [input_iterms $net]]} {
      dict set leaves [$net getName] $net
    }
    foreach load [input_iterms $net] {
      set cell [$load getInst]
      if {[repeater_kind $cell] eq "buf"} {
        set output [[lindex [repeater_pins $cell] 1] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  dict values $leaves
}

# The root of the buffer tree that a net belongs to
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [output_iterm $net]
    if {$driver eq "" || [repeater_kind [$driver getInst]] ne "buf"} {
      return $net
    }
    set net [[lindex [repeater_pins [$driver getInst]] 0] getNet]
  }
  flow_error "patch: no root above [$net getName]"
}

# The box of a net's pins
proc leaf_box {net} {
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach iterm [$net getITerms] {
    lassign [location [$iterm getInst]] pin_x pin_y
    set x0 [expr {min($x0, $pin_x)}]
    set y0 [expr {min($y0, $pin_y)}]
    set x1 [expr {max($x1, $pin_x)}]
    set y1 [expr {max($y1, $pin_y)}]
  }
  list $x0 $y0 $x1 $y1
}

# Move a cell into the box of a leaf's pins: its origin goes to the point of the box nearest its centre, and
# legalisation places it from there
proc move_into_leaf {inst net} {
  lassign [location $inst] x y
  lassign [leaf_box $net] x0 y0 x1 y1
  $inst setLocation [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]
}

# The leaf whose pins' box lies nearest, which adds the least wire to the leaf, nearer its driver among equals.
# Each leaf takes a few added sinks at most, so that its slew and delay stay near the tree's.
set ::added_sinks [dict create]
proc nearest_leaf {leaves inst} {
  lassign [location $inst] x y
  set best ""
  set best_distance inf
  foreach net $leaves {
    if {[dict exists $::added_sinks [$net getName]] && [dict get $::added_sinks [$net getName]] >= $::env(PATCH_LEAF_SINKS)} continue
    lassign [location [[output_iterm $net] getInst]] driver_x driver_y
    lassign [leaf_box $net] x0 y0 x1 y1
    set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1) + 0.1 * (abs($driver_x - $x) + abs($driver_y - $y))}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    dict incr ::added_sinks [$best getName]
  }
  return $best
}

# Clock arrival at the output of a leaf's driver, late, at the slow corner
set ::leaf_arrivals [dict create]
proc leaf_arrival {net} {
  if {![dict exists $::leaf_arrivals [$net getName]]} {
    set driver [output_iterm $net]
    set pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    with_output_to_variable text [list report_arrival -scene func_slow -digits 4 [get_pins $pin]]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      flow_error "patch: no clk_core arrival at $pin"
    }
    dict set ::leaf_arrivals [$net getName] $late
  }
  dict get $::leaf_arrivals [$net getName]
}

# The least setup slack of the paths that start at a leaf's flip-flops. A leaf that gains a sink gets its clock
# a little later, which these paths pay for.
set ::leaf_slacks [dict create]
proc leaf_slack {net} {
  if {![dict exists $::leaf_slacks [$net getName]]} {
    set slack inf
    foreach iterm [input_iterms $net] {
      set output [[$iterm getInst] findITerm Q]
      if {$output eq "NULL"} continue
      set value [get_property [get_pins "[[$iterm getInst] getName]/Q"] slack_max]
      if {[string is double -strict $value]} {
        set slack [expr {min($slack, $value)}]
      }
    }
    dict set ::leaf_slacks [$net getName] $slack
  }
  dict get $::leaf_slacks [$net getName]
}

# Among the leaves near a new flop that have room for a sink and slack at their flip-flops, the one whose clock
# comes earliest, so that the long new paths that start at new flops keep their time, or the nearest. Leaves
# count as near within a reach of the nearest one.
proc early_leaf {leaves inst {earliest 1}} {
  lassign [location $inst] x y
  set candidates {}
  foreach net $leaves {
    if {[dict exists $::added_sinks [$net getName]] && [dict get $::added_sinks [$net getName]] >= $::env(PATCH_LEAF_SINKS)} continue
    if {[leaf_slack $net] < $::env(PATCH_LEAF_SLACK)} continue
    lassign [leaf_box $net] x0 y0 x1 y1
    lappend candidates [list [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}] $net]
  }
  if {![llength $candidates]} {
    return ""
  }
  set candidates [lsort -real -index 0 $candidates]
  set reach [expr {[lindex $candidates 0 0] + [dbu $::env(PATCH_LEAF_REACH)]}]
  set best ""
  set best_arrival inf
  foreach candidate $candidates {
    lassign $candidate distance net
    if {$distance > $reach} break
    set arrival [expr {$earliest ? [leaf_arrival $net] : $distance}]
    if {$arrival < $best_arrival} {
      set best $net
      set best_arrival $arrival
    }
  }
  dict incr ::added_sinks [$best getName]
  return $best
}

# Start registers that a new flop reaches through gates alone, forward to what it feeds, else back to what it reads
proc reached_registers {flop direction new_cells} {
  set found [dict create]
  set seen [dict create]
  if {$direction eq "forward"} {
    set queue [list [[$flop findITerm Q] getNet]]
  } else {
    set queue [list [[$flop findITerm D] getNet]]
  }
  for {set steps 0} {[llength $queue] && $steps < 20000} {incr steps} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {$direction eq "forward"} {
      set cells [lmap iterm [input_iterms $net] {$iterm getInst}]
    } else {
      set driver [output_iterm $net]
      set cells [expr {$driver eq "" ? {} : [list [$driver getInst]]}]
    }
    foreach cell $cells {
      set master [$cell getMaster]
      if {[regexp {__s?e?df[a-z]+_\d+$} [$master getName]]} {
        if {![dict exists $new_cells [$cell getName]]} {
          dict set found [$cell getName] $cell
        }
      } elseif {![$master isBlock] && ![string match *dlclkp* [$master getName]]} {
        foreach iterm [$cell getITerms] {
          if {$direction eq "forward" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
            lappend queue [$iterm getNet]
          }
        }
      }
    }
  }
  dict values $found
}

# Place each new flop among the leaves of its clock tree, beside the start registers that it feeds through gates,
# or those that it reads where it feeds only new flops, and keep it there while the gates spread. Its clock
# leaf is chosen here and joined later.
set new_cells [dict create]
foreach inst $created {
  dict set new_cells [$inst getName] 1
}
set leaves_of [dict create]
set clock_leaf [dict create]
set anchored {}
estimate_parasitics -placement
foreach entry $patch_new_flops {
  set flop [find_cell [lindex $entry 0]]
  set registers [reached_registers $flop forward $new_cells]
  if {![llength $registers]} {
    set registers [reached_registers $flop backward $new_cells]
  }
  if {[llength $registers]} {
    set sum_x 0
    set sum_y 0
    foreach register $registers {
      lassign [location $register] x y
      incr sum_x $x
      incr sum_y $y
    }
    $flop setLocation [expr {$sum_x / [llength $registers]}] [expr {$sum_y / [llength $registers]}]
  }
  set clock [$flop findITerm CLK]
  set root [tree_root [$clock getNet]]
  if {![dict exists $leaves_of "[$root getName] CLK"]} {
    dict set leaves_of "[$root getName] CLK" [tree_leaves $root CLK]
  }
  set leaf [early_leaf [dict get $leaves_of "[$root getName] CLK"] $flop]
  if {$leaf eq ""} {
    flow_error "patch: no clock leaf for [$flop getName]"
  }
  dict set clock_leaf [$flop getName] $leaf
  move_into_leaf $flop $leaf
  $flop setPlacementStatus LOCKED
  lappend anchored $flop
}
puts "patch: [llength $anchored] new flops placed among their clock leaves"

# Spread the new gates from there with every start cell locked, to the density that the start's rows leave
set locked {}
set start_places [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]]} continue
  dict set start_places [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
    lappend locked $inst
  }
}

# From here to the end of the repair at placement, the isolation buffers stay, and in placement and repair, whose
# buffering would otherwise take start outputs off their nets, the nets between start cells and isolation
# buffers alone keep their loads. They are free while new flops join the tree leaves, since no pin joins a
# net that is kept.
set isolation [hold_isolation_buffers]
set start_nets [protect_start_nets [dict merge $start_places $isolation]]
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1
global_placement -incremental -density $::env(PATCH_DENSITY) {*}$::env(PATCH_PLACEMENT)
foreach inst $locked {
  $inst setDoNotTouch 0
}
foreach flop $anchored {
  $flop setPlacementStatus PLACED
}

# Legalise them before any reset or chain is chosen by distance
detailed_placement
foreach net $start_nets {
  $net setDoNotTouch 0
}

# Join each new flop's clock to its leaf, and its reset to the nearest leaf of the reset tree
set moved_pins 0
foreach entry $patch_new_flops {
  set flop [find_cell [lindex $entry 0]]
  foreach pin {CLK RESET_B SET_B} {
    set iterm [$flop findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    if {$pin eq "CLK"} {
      set leaf [dict get $clock_leaf [$flop getName]]
    } else {
      set root [tree_root [$iterm getNet]]
      set key "[$root getName] $pin"
      if {![dict exists $leaves_of $key]} {
        dict set leaves_of $key [tree_leaves $root $pin]
      }
      set leaf [nearest_leaf [dict get $leaves_of $key] $flop]
    }
    if {$leaf ne ""} {
      $iterm disconnect
      $iterm connect $leaf
      dict set touched [$leaf getName] $leaf
      incr moved_pins
    }
  }
}
puts "patch: $moved_pins clock and reset pins of new flops joined to tree leaves"

# Repair the new logic on placement estimates, with a margin for the routes to come, while the start cells
# stay locked and unsized, and the nets between start cells and isolation buffers alone keep their loads again
foreach inst $locked {
  $inst setPlacementStatus LOCKED
  $inst setDoNotTouch 1
}
set start_nets [protect_start_nets [dict merge $start_places $isolation]]
estimate_parasitics -placement
report_scene_slack "patch placed"
repair_design
repair_timing -setup -setup_margin $::env(PATCH_SETUP_MARGIN)
detailed_placement
estimate_parasitics -placement
report_scene_slack "patch repaired at placement"
foreach inst $locked {
  $inst setDoNotTouch 0
}
foreach net $start_nets {
  $net setDoNotTouch 0
}
release_isolation_buffers $isolation

# Insert the new flops into the clk_core chains, keeping the chains within the balance rule. A flop whose output
# feeds one flop's data pin alone (a shift stage) must be followed on its chain by that flop, so such new flops
# go in as a group with their next stage, and no group goes between a start flop and its next stage.
set chains [scan_chains]
set lengths [dict create]
set member [dict create]
for {set index 0} {$index < [llength $chains]} {incr index} {
  if {[clock_domain [lindex $chains $index 0]] ne "clk_core"} continue
  dict set lengths $index [llength [lindex $chains $index]]
  foreach flop [lindex $chains $index] {
    dict set member [$flop getName] $index
  }
}
set limit [expr {int(floor([tcl::mathfunc::min {*}[dict values $lengths]] * (1 + $::env(SCAN_BALANCE))))}]
set new_flops [lmap entry $patch_new_flops {find_cell [lindex $entry 0]}]
set new_names [dict create]
foreach flop $new_flops {
  dict set new_names [$flop getName] 1
}
set followed [dict create]
foreach flop $new_flops {
  set next [next_stage $flop]
  if {$next ne "" && [dict exists $new_names [$next getName]]} {
    dict set followed [$next getName] 1
  }
}
set groups {}
foreach flop $new_flops {
  if {[dict exists $followed [$flop getName]]} continue
  set group [list $flop]
  while {[set next [next_stage [lindex $group end]]] ne "" && [dict exists $new_names [$next getName]]} {
    lappend group $next
  }
  lappend groups $group
}
set inserted {}
foreach group $groups {
  set last [lindex $group end]
  set bound [next_stage $last]
  lassign [location [lindex $group 0]] x y
  set best ""
  set best_distance inf
  foreach name [expr {$bound ne "" ? [list [$bound getName]] : [dict keys $member]}] {
    if {![dict exists $member $name]} {
      flow_error "patch: [$last getName] must be followed by [$bound getName], which is on no clk_core chain"
    }
    set index [dict get $member $name]
    if {[dict get $lengths $index] + [llength $group] > $limit} continue
    set chain [lindex $chains $index]
    set position [lsearch -exact [lmap flop $chain {$flop getName}] $name]
    if {$position > 0 && [next_stage [lindex $chain [expr {$position - 1}]]] eq [lindex $chain $position]} continue
    lassign [location [lindex $chain $position]] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best [list $index $position]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    flow_error "patch: no place on a clk_core chain for the group of [[lindex $group 0] getName]"
  }
  lassign $best index position
  set chain [lindex $chains $index]
  set successor [lindex $chain $position]
  set scan_data [$successor findITerm SCD]
  set net [$scan_data getNet]
  dict set touched [$net getName] $net
  foreach flop $group {
    [$flop findITerm SCD] connect $net
    [$flop findITerm SCE] connect [[$successor findITerm SCE] getNet]
    set net [[$flop findITerm Q] getNet]
    dict set touched [$net getName] $net
    dict set member [$flop getName] $index
  }
  $scan_data disconnect
  $scan_data connect $net
  lset chains $index [linsert $chain $position {*}$group]
  dict incr lengths $index [llength $group]
  lappend inserted "[join [lmap flop $group {$flop getName}] {, }] before [$successor getName] on chain $index"
}
foreach line $inserted {
  puts "patch: scan $line"
}

# Report the chains as stitched now, as the scan stitch reports them
set chains [scan_chains]
for {set index 0} {$index < [llength $chains]} {incr index} {
  set flops [lindex $chains $index]
  puts [format "scan stitch: chain %d on %-8s %d flops" $index [clock_domain [lindex $flops 0]] [llength $flops]]
}

# Legalise the given cells alone: every other placed cell is locked while the legaliser runs
proc legalise_alone {cells} {
  set movable [dict create]
  foreach inst $cells {
    dict set movable [$inst getName] 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Spare cells for a later fix in metal: a cluster at each point of a grid over the logic area, inputs tied
# low, each flop clocked from the nearest ungated clk_core leaf, all kept from optimisation
set core [$block getCoreArea]
lassign [notch_box] notch_x notch_y
set core_leaves [tree_leaves [[$block findBTerm clk_core] getNet] CLK]
set spares {}
set cluster 0
for {set row 0} {$row < $::env(SPARE_ROWS)} {incr row} {
  for {set column 0} {$column < $::env(SPARE_COLUMNS)} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $::env(SPARE_COLUMNS)}]
    set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $::env(SPARE_ROWS)}]
    if {$x > $notch_x && $y > $notch_y} continue
    set on_macro 0
    foreach entry [sram_macros] {
      set box [[lindex $entry 0] getBBox]
      if {$x > [$box xMin] - [dbu $::env(MACRO_HALO)] && $x < [$box xMax] + [dbu $::env(MACRO_HALO)] &&
          $y > [$box yMin] - [dbu $::env(MACRO_HALO)] && $y < [$box yMax] + [dbu $::env(MACRO_HALO)]} {
        set on_macro 1
      }
    }
    if {$on_macro} continue
    set prefix [format "spare_%02d" $cluster]
    incr cluster
    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${prefix}_tie]
    set low [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm LO] connect $low
    set cells [list $tie]
    foreach {type count} $::env(SPARE_CELLS) {
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$type] ${prefix}_${type}_$copy]
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          if {[[$iterm getMTerm] getName] ne "CLK"} {
            $iterm connect $low
          }
        }
        lappend cells $inst
      }
    }
    foreach inst $cells {
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
      $inst setPlacementStatus PLACED
      lappend spares $inst
    }
  }
}
puts "patch: [llength $spares] spare cells in $cluster clusters"

# Give each spare flop the nearest leaf of the ungated clk_core tree that has room and slack, and move it into
# that leaf's box, so that it adds little wire to the leaf. Then legalise the spares with every other cell locked.
set spare_leaf [dict create]
foreach inst $spares {
  if {[$inst findITerm CLK] eq "NULL"} continue
  set leaf [early_leaf $core_leaves $inst 0]
  if {$leaf eq ""} {
    flow_error "patch: no clock leaf for [$inst getName]"
  }
  dict set spare_leaf [$inst getName] $leaf
  move_into_leaf $inst $leaf
}
legalise_alone $spares
dict for {name leaf} $spare_leaf {
  [[$block findInst $name] findITerm CLK] connect $leaf
}

# Split the start nets that sign-off finds too slow where the flow's timer sees a constant (a tie's chain of
# buffers, which it does not time): a buffer of the patch's own at the middle of the wire from the start driver
# to its loads, legalised with every other cell locked, and kept from repair, so that no start cell is sized
foreach name $::env(PATCH_SPLIT_DRIVERS) {
  set driver [$block findInst $name]
  if {$driver eq "NULL"} {
    flow_error "patch: no cell $name to split the net of"
  }
  set output ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  lassign [location $driver] x0 y0
  set loads 0
  set x1 0
  set y1 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} continue
    lassign [location [$iterm getInst]] x y
    set x1 [expr {$x1 + $x}]
    set y1 [expr {$y1 + $y}]
    incr loads
  }
  if {!$loads} {
    flow_error "patch: the net of $name has no load"
  }
  set index [lsearch -exact $::env(PATCH_SPLIT_DRIVERS) $name]
  set buffer [odb::dbInst_create $block [$db findMaster $::env(PATCH_ISOLATION_BUFFER)] eco_split_$index]
  set input [odb::dbNet_create $block eco_split_${index}_net]
  $output disconnect
  $output connect $input
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {round(($x0 + $x1 / $loads) / 2)}] [expr {round(($y0 + $y1 / $loads) / 2)}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  dict set touched [$net getName] $net
  dict set touched [$input getName] $input
  legalise_alone [list $buffer]
  puts "patch: the net of $name split by [$buffer getName] at [location $buffer]"
}

# Check that no start cell moved, and unlock the start cells
set moved 0
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne $place} {
    puts "patch: start cell $name moved from $place to [$inst getLocation]"
    incr moved
  }
}
if {$moved} {
  flow_error "patch: $moved start cells moved"
}
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "PLACED"} continue
  $inst setPlacementStatus PLACED
}
foreach inst $spares {
  $inst setDoNotTouch 1
}
check_placement

# Route the nets that changed
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(PNR_DIR)/reports/11_congestion.rpt
puts "patch: [dict size $touched] nets rerouted"
estimate_parasitics -global_routing
report_scene_slack "patch routed globally"

# Record the spares, the removed and the swept cells
set record [open $::env(PNR_DIR)/patch_cells.txt w]
foreach inst $spares {
  lassign [$inst getLocation] x y
  puts $record [format "spare %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
foreach name $swept {
  puts $record "swept $name"
}
foreach entry $patch_removed {
  puts $record "removed [lindex $entry 0]"
}
foreach entry $patch_new_flops {
  puts $record "flop [lindex $entry 0]"
}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]] && ![string match spare_* [$inst getName]]} {
    puts $record "new [$inst getName]"
  }
}
close $record

save_stage 11_patch
