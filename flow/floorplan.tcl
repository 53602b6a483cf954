# pdsch_rx floorplan

source [file join [file dirname [info script]] common.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite unithd]] ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set halo $::env(MACRO_HALO)
set row_margin $::env(MACRO_ROW_MARGIN)
set clearance [expr {$halo + $row_margin}]

# Sum the cells that placement starts from, with scan flops in place of the plain ones, and the macros with their halos
proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}
set synthesized_area 0.0
set cell_area 0.0
set macro_area 0.0
set sram_master [[ord::get_db] findMaster $::env(SRAM_MACRO)]
set macro_width [microns [$sram_master getWidth]]
set macro_height [microns [$sram_master getHeight]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + ($macro_width + 2 * $halo) * ($macro_height + 2 * $halo)}]
    continue
  }
  set synthesized_area [expr {$synthesized_area + [master_area $master]}]
  if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_\d+)$} [$master getName] -> function]} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__s$function]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}
set macro_count [llength [sram_macros]]
if {$macro_count != 8} {
  flow_error "floorplan: expected 8 SRAM macros, found $macro_count"
}
puts [format "floorplan: %.0f um2 of synthesized cells, %.0f um2 with scan flops, %.0f um2 of macros with halos" \
  $synthesized_area $cell_area $macro_area]

# The taps take one site in every stretch of twice their distance along each row
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set tap_share [expr {[master_area $tap_master] / (2 * $::env(TAP_DISTANCE) * $row_height)}]

# Size the core so that the cells and taps fill the utilization target of the L's free area, at the plan's
# aspect ratio; a placed cell area typed in at RTL freeze takes the place of the estimate
if {$::env(OUTLINE_CELL_AREA) ne ""} {
  set cell_area $::env(OUTLINE_CELL_AREA)
  set free_area [expr {$cell_area / $::env(CORE_UTILIZATION)}]
} else {
  set free_area [expr {$cell_area / ($::env(CORE_UTILIZATION) - $tap_share)}]
  set cell_area [expr {$cell_area + $tap_share * $free_area}]
}
puts [format "floorplan: the outline is sized for %.0f um2 of cells and taps" $cell_area]
set outline_area [expr {($free_area + $macro_area) / 0.75}]
set aspect [expr {double($::env(ASPECT_WIDTH)) / $::env(ASPECT_HEIGHT)}]
set core_width [expr {ceil(sqrt($outline_area * $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil(sqrt($outline_area / $aspect) / $row_height) * $row_height}]
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/make_tracks.tcl

# Cut the rows over the notch, and keep cells, wires and straps out of it. The rows end short of the notch's
# west face, so that no cell (and no tap) stands where its pins would meet the notch's routing obstruction.
lassign [notch_box] notch_x notch_y die_x die_y
set row_end [expr {$notch_x - [dbu $::env(NOTCH_KEEPOUT)]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $notch_y || [$box xMax] <= $row_end} continue
  set name [$row getName]
  set origin [$row getOrigin]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set sites [expr {($row_end - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $row_site {*}$origin $orient HORIZONTAL $sites $spacing
  }
}
odb::dbBlockage_create $block $notch_x $notch_y $die_x $die_y

foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    odb::dbObstruction_create $block $layer {*}[notch_wire_box]
  }
}
set notch_x [microns $notch_x]
set notch_y [microns $notch_y]
puts [format "floorplan: notch from (%.2f, %.2f) to the north-east corner" $notch_x $notch_y]

# Snap a macro's left edge to the sites, and its top edge to 0.8 um above a multiple of 6.9 um
proc snap_x {x {direction ceil}} {
  global margin_x site_width
  expr {$margin_x + [tcl::mathfunc::$direction [expr {($x - $margin_x) / $site_width}]] * $site_width}
}
proc bottom_below {top} {
  global macro_height
  set step $::env(MACRO_TOP_GRID)
  set offset $::env(MACRO_TOP_OFFSET)
  expr {floor(($top - $offset) / $step) * $step + $offset - $macro_height}
}
proc bottom_above {bottom} {
  global macro_height
  set step $::env(MACRO_TOP_GRID)
  set offset $::env(MACRO_TOP_OFFSET)
  expr {ceil(($bottom + $macro_height - $offset) / $step) * $step + $offset - $macro_height}
}

# Estimate macros: one column a lane in the west arm, the lower unflipped and the upper flipped,
# their dout1 edges facing across the channel that holds the read registers
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
# The strip west of the block carries the upper macros' port-0 wires to the top strip, so it gets wider rows
set est_x(0) [snap_x [expr {$core_x0 + $halo + $::env(EST_WEST_STRIP)}]]
set est_x(1) [snap_x [expr {$est_x(0) + $macro_width + $::env(EST_COLUMN_CHANNEL)}]]
set est_upper_y [bottom_below [expr {$core_y1 - $::env(EST_TOP_STRIP)}]]
set est_lower_y [bottom_below [expr {$est_upper_y - $::env(EST_PAIR_CHANNEL)}]]
set placements {}
foreach lane {0 1} {
  lappend placements [list [find_sram $lane est lo] $est_x($lane) $est_lower_y R0]
  lappend placements [list [find_sram $lane est hi] $est_x($lane) $est_upper_y MX]
}

# Accumulator macros: one row above the south edge, lane 0's pair west and lane 1's east,
# with the demapper port in the gap between the pairs
set acc_y [bottom_above [expr {$core_y0 + $::env(ACC_SOUTH_GAP)}]]
set acc_x(0,lo) [snap_x [expr {$core_x0 + $clearance}]]
set acc_x(0,hi) [snap_x [expr {$acc_x(0,lo) + $macro_width + $::env(ACC_PAIR_CHANNEL)}]]
set acc_x(1,hi) [snap_x [expr {$core_x1 - $clearance - $macro_width}] floor]
set acc_x(1,lo) [snap_x [expr {$acc_x(1,hi) - $macro_width - $::env(ACC_PAIR_CHANNEL)}] floor]
foreach lane {0 1} {
  foreach half {lo hi} {
    lappend placements [list [find_sram $lane acc $half] $acc_x($lane,$half) $acc_y R0]
  }
}

# Check that every macro keeps its halo and rows inside the L, and that the channels between them hold rows
set misfits {}
foreach placement $placements {
  lassign $placement inst x y orient
  set name [$inst getName]
  set x1 [expr {$x + $macro_width}]
  set y1 [expr {$y + $macro_height}]
  if {$x - $clearance < $core_x0 - 1e-6 || $y - $clearance < $core_y0 - 1e-6 ||
      $x1 + $clearance > $core_x1 + 1e-6 || $y1 + $clearance > $core_y1 + 1e-6} {
    lappend misfits "$name and its $clearance um of halo and rows leave the core"
  }
  if {$x1 + $clearance > $notch_x && $y1 + $clearance > $notch_y} {
    lappend misfits "$name and its $clearance um of halo and rows reach into the notch"
  }
  foreach other $placements {
    lassign $other other_inst other_x other_y
    if {$other_inst eq $inst} continue
    set gap_x [expr {max($other_x - $x1, $x - $other_x - $macro_width)}]
    set gap_y [expr {max($other_y - $y1, $y - $other_y - $macro_height)}]
    set gap [expr {max($gap_x, $gap_y)}]
    if {$gap < 2 * $halo + $row_margin - 1e-6 && [$inst getName] < [$other_inst getName]} {
      lappend misfits [format "the channel between %s and %s is %.2f um, under %.2f um" \
        $name [$other_inst getName] $gap [expr {2 * $halo + $row_margin}]]
    }
  }
}
set demapper_gap [expr {$acc_x(1,lo) - $acc_x(0,hi) - $macro_width - 2 * $halo}]
set demapper_span [expr {[llength $demapper_pin_order] * $::env(DEMAPPER_PIN_PITCH)}]
if {$demapper_gap < $demapper_span} {
  lappend misfits [format "the gap between the accumulator pairs holds %.2f um of pins, under the %.2f um of the demapper port" \
    $demapper_gap $demapper_span]
}
if {[llength $misfits]} {
  foreach misfit $misfits {
    puts "floorplan: $misfit"
  }
  flow_error [format "floorplan: the macros do not fit the %.2f x %.2f um outline that %.0f um2 of cells give at %.0f%% utilization" \
    $die_width $die_height $cell_area [expr {100 * $::env(CORE_UTILIZATION)}]]
}

# Place and fix the macros
foreach placement $placements {
  lassign $placement inst x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s at (%8.2f, %8.2f) %s" [$inst getName] $x $y $orient]
}

# Keep cells out of the channels between the pairs that face each other with their side pins; only
# buffers may enter, so that global routing does not overflow at their mouths.
set est_column_channel [list [expr {$est_x(0) + $macro_width + $halo}] [expr {$est_lower_y - $halo}] \
  [expr {$est_x(1) - $halo}] [expr {$est_upper_y + $macro_height + $halo}]]
create_blockage -region $est_column_channel -soft
# and out of the rows before the column channel's mouth (release 2.0), where the read words leave the channel
# and turn west into the logic strip under the lower estimate macros: cells packed there left the turns two
# rows of gcells, and the last global route overflowed by 7 tracks at the mouth
create_blockage -soft -region [list [expr {$est_x(0) + $macro_width - $::env(EST_MOUTH_WIDTH)}] \
  [expr {$est_lower_y - $halo - $::env(EST_MOUTH_DEPTH)}] [expr {$est_x(1) + $::env(EST_MOUTH_WIDTH)}] [expr {$est_lower_y - $halo}]]
foreach lane {0 1} {
  create_blockage -soft -region [list [expr {$acc_x($lane,lo) + $macro_width + $halo}] [expr {$acc_y - $halo}] \
    [expr {$acc_x($lane,hi) - $halo}] [expr {$acc_y + $macro_height + $halo}]]
}

# Keep cells out of each lane's read channel but for its read registers, which the placement puts there by
# the macros' read pins (release 2.0): logic that the placer drew into the channel, such as adders of the
# lane's products, sent its operands and results across the block's latitude
foreach lane {0 1} {
  create_blockage -soft -region [list [expr {$est_x($lane) - $halo}] [expr {$est_lower_y + $macro_height}] \
    [expr {$est_x($lane) + $macro_width + $halo}] $est_upper_y]
}

# Keep cells out of the strip south of each accumulator pair (release 2.0): it carries the write and read
# buses to the macros' south pins, and out_stream, which spread into it from the demapper port, overflowed it
create_blockage -soft -region [list $core_x0 $core_y0 [expr {$acc_x(0,hi) + $macro_width + $halo}] [expr {$acc_y - $halo}]]
create_blockage -soft -region [list [expr {$acc_x(1,lo) - $halo}] $core_y0 $core_x1 [expr {$acc_y - $halo}]]
# and out of the rows between the outer accumulator macros and the core's edges, which only vertical wires reach
create_blockage -soft -region [list $core_x0 [expr {$acc_y - $halo}] [expr {$acc_x(0,lo) - $halo}] [expr {$acc_y + $macro_height + $halo}]]
create_blockage -soft -region [list [expr {$acc_x(1,hi) + $macro_width + $halo}] [expr {$acc_y - $halo}] $core_x1 [expr {$acc_y + $macro_height + $halo}]]

# Keep cells out of the strip west of the estimate block, which with the column channel and the corridor
# by the notch is one of the three ways north past the block
set est_block_y0 [expr {$est_lower_y - $halo}]
set est_block_y1 [expr {$est_upper_y + $macro_height + $halo}]
create_blockage -soft -region [list $core_x0 $est_block_y0 [expr {$est_x(0) - $halo}] $est_block_y1]

# Keep cells out of the corridor by the notch and the strip north of the block as well (release 2.0): the
# wires that pass the block are the macros' own, and logic placed beyond the block, in the corridor or the
# top strip, drew its fan-in across the block's latitude (199 nets crossed the corridor at y = 1,050 um, 145
# of them between gates).
create_blockage -soft -region [list [expr {$est_x(1) + $macro_width + $halo}] $est_block_y0 [expr {$notch_x - $::env(NOTCH_KEEPOUT)}] $core_y1]
create_blockage -soft -region [list $core_x0 $est_block_y1 [expr {$notch_x - $::env(NOTCH_KEEPOUT)}] $core_y1]

# Cut the rows under the macros and their halos, and place the taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x $halo -halo_width_y $halo

# Place the FFT stream along the notch's south-facing edge, west to east in the FFT's order
proc track_x {x} {
  expr {0.23 + round(($x - 0.23) / 0.46) * 0.46}
}
set pin_length 2.0
set fft_start [expr {$notch_x + 10.0}]
set fft_pitch [expr {($die_x - [dbu 10.0] - [dbu $fft_start]) / double([dbu 1.0]) / ([llength $fft_pin_order] - 1)}]
set index 0
foreach pin $fft_pin_order {
  set x [track_x [expr {$fft_start + $index * $fft_pitch}]]
  place_pin -pin_name $pin -layer met2 -location [list $x [expr {$notch_y - $pin_length / 2}]] -pin_size [list 0.28 $pin_length]
  incr index
}

# Place the demapper port on the south edge, in the gap between the accumulator pairs
set demapper_pitch $::env(DEMAPPER_PIN_PITCH)
set demapper_start [expr {($acc_x(0,hi) + $macro_width + $acc_x(1,lo)) / 2 - $demapper_pitch * ([llength $demapper_pin_order] - 1) / 2}]
set index 0
foreach pin $demapper_pin_order {
  set x [track_x [expr {$demapper_start + $index * $demapper_pitch}]]
  place_pin -pin_name $pin -layer met2 -location [list $x 0] -pin_size [list 0.28 $pin_length] -force_to_die_boundary
  incr index
}

# Place the core clock, resets, test and scan pins on the west edge, beside the logic between the macros. They
# stay where releases 1.0 and 1.1 put them, centred on that logic with the read channel of those releases, since
# the chip keeps the block's pins.
set west_low [expr {$acc_y + $macro_height + $clearance}]
set west_high [expr {[bottom_below [expr {$est_upper_y - $::env(WEST_PIN_READ_CHANNEL)}]] - $clearance}]
set west_pitch [expr {min(10.0, ($west_high - $west_low) / [llength $west_pin_order])}]
set west_start [expr {($west_low + $west_high) / 2 - $west_pitch * ([llength $west_pin_order] - 1) / 2}]
set index 0
foreach pin $west_pin_order {
  set y [expr {0.34 + round(($west_start + $index * $west_pitch - 0.34) / 0.68) * 0.68}]
  place_pin -pin_name $pin -layer met3 -location [list 0 $y] -pin_size [list $pin_length 0.30] -force_to_die_boundary
  incr index
}

# Record the cell area from which the outline was sized, for the floorplan check
odb::dbDoubleProperty_create $block outline_cell_area $cell_area

set l_area [expr {$core_width * $core_height - ($core_x1 - $notch_x) * ($core_y1 - $notch_y)}]
puts [format "floorplan: L %.0f um2, free %.0f um2, cells %.1f%% of the free area" \
  $l_area [expr {$l_area - $macro_area}] [expr {100 * $cell_area / ($l_area - $macro_area)}]]

save_stage 1_floorplan
