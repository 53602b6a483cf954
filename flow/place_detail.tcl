# pdsch_rx detailed placement

source [file join [file dirname [info script]] common.tcl]

load_stage 5_scan_stitch
set_dont_use $::env(PNR_DONT_USE_CELLS)

# Spare cells for a later fix in metal, placed with the design: a cluster at each point of a grid over the
# logic area, outside the notch and the macros' halos, inputs tied low by the cluster's own tie cell. The
# flops hang on the ungated clk_core net and join its tree; the other spares and the ties are kept from
# optimisation (a kept flop would stop the tree builder). Legalisation below places them with the rest.
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign [notch_box] notch_x notch_y
set clock_net [[$block findBTerm clk_core] getNet]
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
          if {[[$iterm getMTerm] getName] eq "CLK"} {
            $iterm connect $clock_net
          } else {
            $iterm connect $low
          }
        }
        lappend cells $inst
      }
    }
    foreach inst $cells {
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
      $inst setPlacementStatus PLACED
      if {[$inst findITerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
      }
      lappend spares $inst
    }
    $low setDoNotTouch 1
  }
}
puts "place: [llength $spares] spare cells in $cluster clusters"

# Put each macro port's clock gate next to the port's clock pin, just outside the macro's halo, so that the
# gated clock is a short wire that the tree balances with the register sinks
set gates 0
foreach entry [sram_macros] {
  set macro [lindex $entry 0]
  set box [$macro getBBox]
  foreach port {0 1} {
    set gate [$block findInst "[string range [$macro getName] 0 end-[string length u_macro]]u_port${port}_gate.u_gate"]
    if {$gate eq "NULL"} {
      flow_error "place: no clock gate for port $port of [$macro getName]"
    }
    set pin [[$macro findITerm clk$port] getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    # The pin lies on the bottom or the top edge: step out beyond the halo on that side
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - [dbu $::env(MACRO_HALO)] - [dbu 3.0]}]
    } else {
      set y [expr {[$box yMax] + [dbu $::env(MACRO_HALO)] + [dbu 0.5]}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr gates
  }
}
puts "place: $gates macro clock gates put by their clock pins"

# Put each estimate read register in its lane's read channel, across from the read pin that it takes: the
# macros' read data come half a cycle after the edge, so the registers take them at once
set registers 0
foreach lane {0 1} {
  foreach half {lo hi} word {low high} {
    set macro [find_sram $lane est $half]
    set box [$macro getBBox]
    for {set bit 0} {$bit < 32} {incr bit} {
      set name "g_lane\\\[$lane\\\].u_lane.estimate_${word}_4\\\[$bit\\\]\$_DFF_P_"
      set register [$block findInst $name]
      if {$register eq "NULL"} {
        set register [$block findInst [string map {\\ {}} $name]]
      }
      if {$register eq "NULL"} {
        flow_error "place: no read register estimate_${word}_4\[$bit\] in lane $lane"
      }
      set pin [[$macro findITerm "dout1\[$bit\]"] getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      # The lower macro's read pins face up, the upper one's down
      if {$half eq "lo"} {
        set y [expr {[$box yMax] + [dbu $::env(MACRO_HALO)] + [dbu 2.0]}]
      } else {
        set y [expr {[$box yMin] - [dbu $::env(MACRO_HALO)] - [dbu 6.0]}]
      }
      $register setLocation $x $y
      $register setPlacementStatus PLACED
      incr registers
    }
  }
}
puts "place: $registers estimate read registers put by their read pins"

# Keep a site free beside the tie cell and and2_0, whose poly cut layers break their spacing rule
# (npc.2) beside some cells
set_placement_padding -masters $::env(PADDED_CELLS) -left 1 -right 1

# Take out the buffers that global placement kept, and legalize before any repair, so that limits and setup
# are repaired on the cells' real places (release 3.0). Release 2.1 kept 15,208 of them (run r29). The command
# removes buffers alone, so the placer's inverters stay (RSZ-0097 names some of them), and so do its sizes.
set kept_buffers [lmap inst [get_cells -quiet rebuffer*] {get_full_name $inst}]
if {[llength $kept_buffers] == 0} {
  flow_error "place: global placement kept no buffers"
}
remove_buffers {*}$kept_buffers
set left [llength [get_cells -quiet rebuffer*]]
puts "place: [expr {[llength $kept_buffers] - $left}] of the [llength $kept_buffers] buffers and inverters of global placement removed, $left inverters left in place"
detailed_placement
estimate_parasitics -placement
report_clock_slack legalized

# Buffer the scan enable and the other long nets, and repair slew, load and fanout. scan_en and test_mode
# hold a constant in every mode, so their case analysis is lifted here; else their trees are never timed,
# and sign-off, which judges their slew, found eleven scan-enable pins at 0.66 ns on the routed layout.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Repair setup against the ideal clocks from the placed paths, sizing first, then buffering where sizing
# leaves a miss, so that the logic keeps its form
estimate_parasitics -placement
report_clock_slack "limits repaired"
repair_timing -setup -skip_pin_swap -skip_buffering
repair_timing -setup -skip_pin_swap

# Legalize the repaired cells
detailed_placement
optimize_mirroring
check_placement -verbose

# Hold the spares where they were legalised, for the rest of the flow, and list them for the record
set listing [open $::env(PNR_DIR)/spare_cells_placed.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts $listing [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}
close $listing

estimate_parasitics -placement
report_clock_slack placed
report_checks -path_delay max -to [get_clocks clk_core] -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $::env(PNR_DIR)/reports/place_setup.rpt
report_checks -path_delay max -to [get_clocks clk_fft] -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $::env(PNR_DIR)/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $::env(PNR_DIR)/reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(PNR_DIR)/reports/place_drv.rpt
report_design_area

save_stage 6_place_detail
