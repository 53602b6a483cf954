# pdsch_rx scan flops

source [file join [file dirname [info script]] common.tcl]

load_stage 2_pdn 0
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  flow_error "scan swap: the port scan_en drives no net"
}

# Swap each flip-flop for the mux-D flop of the same function and size (dfxtp to sdfxtp, dfrtp to sdfrtp,
# edfxtp to sedfxtp), keeping its name and connections, and select the scan data with scan_en
set swapped 0
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_\d+)$} [$master getName] -> function]} continue
  set scan_name sky130_fd_sc_hd__s$function
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    flow_error "scan swap: [$inst getName] is a [$master getName], which has no scan flop"
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  dict incr counts "[$master getName] to $scan_name"
  incr swapped
}

dict for {swap count} $counts {
  puts [format "scan swap: %6d %s" $count $swap]
}
puts "scan swap: $swapped flip-flops take scan data when scan_en is high"

connect_supplies
save_stage 3_scan_swap
