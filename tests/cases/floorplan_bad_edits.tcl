# Floorplan faults for the floorplan check

set block [ord::get_db_block]

# Turn lane 0's upper estimate macro back to N
set macro [find_sram 0 est hi]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM

# Swap the first two data pins of the FFT stream
set first [lindex [[$block findBTerm {fft_data[0]}] getBPins] 0]
set second [lindex [[$block findBTerm {fft_data[1]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set shift [expr {[$second_box xMin] - [$first_box xMin]}]
foreach pin [list $first $second] sign {1 -1} {
  foreach box [$pin getBoxes] {
    set layer [$box getTechLayer]
    set x0 [expr {[$box xMin] + $sign * $shift}]
    set x1 [expr {[$box xMax] + $sign * $shift}]
    set y0 [$box yMin]
    set y1 [$box yMax]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
  }
}

# Move one cell into the notch
lassign [notch_box] notch_x notch_y
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__sdfxtp_1"} {
    $inst setLocation [expr {$notch_x + 100000}] [expr {$notch_y + 100000}]
    break
  }
}

# Route signals up to met5
set ::env(MAX_ROUTING_LAYER) met5
