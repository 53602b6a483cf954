# pdsch_rx power grid

source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on met1, straps on met4 and met5 over the L; the notch's blockages cut them. The met4 straps stand
# 54.28 um apart (27.14 um until release 2.0): each drops a via stack onto every rail it crosses, and these
# stacks took met2 and met3 tracks from the gcells where the last global route overflowed; the met5 straps,
# whose ends are the supply pins, keep their 27.2 um
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch $::env(MET4_STRAP_PITCH) -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: the met5 straps cross each macro and drop onto the met4 sides of its supply rings
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MACRO) -grid_over_boundary \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Run the met5 straps out to the outline, and make the ends there the block's supply pins. met5 is the
# kit's top metal, so the chip can reach the grid only at these ends; pdngen's own pins cover whole straps.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
lassign [notch_box] notch_x notch_y
set layer [[ord::get_db_tech] findLayer [lindex $::env(POWER_LAYERS) end]]
set reach [expr {max([$core xMin] - [$die xMin], [$die xMax] - [$core xMax])}]
set pin_length [dbu $::env(SUPPLY_PIN_LENGTH)]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$net eq "NULL" || $bterm eq "NULL"} {
    flow_error "pdn: no net or pin $name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }

  # Find the straps that end within reach of the outline: the west edge, and the east edge or the notch
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "STRIPE"} continue
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {$y0 < $notch_y && $y1 > $notch_y} {
        flow_error "pdn: the $name strap from y [microns $y0] um runs along the notch's edge"
      }
      set east [expr {$y0 >= $notch_y ? $notch_x : [$die xMax]}]
      set west_end [expr {[$box xMin] - [$die xMin] <= $reach}]
      set east_end [expr {$east - [$box xMax] <= $reach}]
      if {$west_end || $east_end} {
        set x0 [expr {$west_end ? [$die xMin] : [$box xMin]}]
        set x1 [expr {$east_end ? $east : [$box xMax]}]
        lappend straps [list $swire $box $x0 $x1 $y0 $y1 $west_end $east_end]
      }
    }
  }

  # Redraw each such strap as one wire out to the outline, and put a pin on each end there. One wire keeps
  # the ends on the strap itself, where the IR analysis places its nodes; an abutting piece got none.
  set ends 0
  foreach strap $straps {
    lassign $strap swire box x0 x1 y0 y1 west_end east_end
    odb::dbSBox_destroy $box
    odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 STRIPE
    foreach side {west east} at_end [list $west_end $east_end] {
      if {!$at_end} continue
      set pin [odb::dbBPin_create $bterm]
      if {$side eq "west"} {
        odb::dbBox_create $pin $layer $x0 $y0 [expr {$x0 + $pin_length}] $y1
      } else {
        odb::dbBox_create $pin $layer [expr {$x1 - $pin_length}] $y0 $x1 $y1
      }
      $pin setPlacementStatus FIRM
      incr ends
    }
  }
  if {!$ends} {
    flow_error "pdn: no $name strap reaches the outline"
  }
  puts "pdn: $name has $ends pins at met5 strap ends on the outline"
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
