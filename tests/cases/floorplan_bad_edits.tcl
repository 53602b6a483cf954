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

# Add a plain flip-flop that is on no chain and no listed spare
set plain [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dfxtp_1] check_plain_flop]
lassign [[lindex [$block getRows] 0] getOrigin] row_x row_y
$plain setLocation $row_x $row_y
$plain setPlacementStatus PLACED

# Route signals up to met5
set ::env(MAX_ROUTING_LAYER) met5

# Split the clk_core flops badly by swapping the tails of chains 0 and 1 after flops 200 and 800, and their scan
# outputs.
# The walk passes the buffers and inverter pairs that repair puts on the chains.
proc next_on_chain {net} {
  set front [list $net]
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return $iterm
        }
        if {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf)} [[$inst getMaster] getName]]} {
          foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend next [$pin getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return ""
}
proc scan_pin_after {chain count} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]
  for {set index 0} {$index <= $count} {incr index} {
    set pin [next_on_chain $net]
    set net [[[$pin getInst] findITerm Q] getNet]
  }
  return $pin
}
set first_pin [scan_pin_after 0 200]
set second_pin [scan_pin_after 1 800]
set first_net [$first_pin getNet]
set second_net [$second_pin getNet]
$first_pin disconnect
$second_pin disconnect
$first_pin connect $second_net
$second_pin connect $first_net
set first_out [$block findBTerm {scan_out[0]}]
set second_out [$block findBTerm {scan_out[1]}]
set first_net [$first_out getNet]
set second_net [$second_out getNet]
$first_out disconnect
$second_out disconnect
$first_out connect $second_net
$second_out connect $first_net
