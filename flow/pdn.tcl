# pdsch_rx power grid

source [file join [file dirname [info script]] common.tcl]

load_stage 1_floorplan
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on met1, straps on met4 and met5 over the L; the notch's blockages cut them
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: the met5 straps cross each macro and drop onto the met4 sides of its supply rings
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MACRO) -grid_over_boundary \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)]
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
