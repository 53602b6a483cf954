# Synthesis of pdsch_rx

# Read the slow corner first, since it sets the units, and the SRAM's run-time view last
set_thread_count $::env(THREADS)
read_liberty -dont_use $::env(DONT_USE_CELLS) $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB)

# Take wire loads from the layers rather than the library's wire load model
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(SC_LEF)
read_lef -library $::env(SRAM_LEF)

# Keep every register of the source under its name, with its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)
link_design $::env(TOP)

# Keep the clock gates that the wrappers instantiate, enabled or not
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
puts "synthesis: keeping [llength $clock_gates] clock gates"
set_dont_touch $clock_gates

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# Keep the stages, which the equivalence check takes as hints
synthesize -stages $::env(STAGES_DIR)
write_netlist $::env(SYNTH_NETLIST)
report_cell_usage > $::env(SYNTH_DIR)/cells.rpt
report_design_area > $::env(SYNTH_DIR)/area.rpt
report_checks -path_count 5 > $::env(SYNTH_DIR)/timing.rpt
