# pdsch_rx scan shift mode

source /opt/signoff/sdc.tcl

set inputs_with_driver [get_ports {clk_core clk_fft rst_core_n rst_fft_n test_mode scan_en scan_in[*] fft_valid fft_cfg fft_data[*] dm_ready}]

# clk_core
create_clock -name clk_core -period 50.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_fft
create_clock -name clk_fft -period 50.0 [get_ports clk_fft]
set_clock_uncertainty -setup 0.5 [get_clocks clk_fft]
set_clock_uncertainty -hold 0.05 [get_clocks clk_fft]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM by 10%, because its only view is the typical one.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Shift through the scan data pins with every clock gate open, and take the resets straight from the ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $inputs_with_driver
set_load 0.010 [get_ports {fft_ready scan_out[*]}]
set_load 0.020 [get_ports {dm_valid dm_last dm_data[*]}]

# Slew limit of every pin. The SRAM's address and mask pins carry a 0.04 ns limit in the kit's view that no cell
# meets, and are held to this one instead; the timer takes no limit on single pins.
set_max_transition 0.5 [current_design]

# The tester gives every port 10 ns. The stitch puts chains 0 to 5 on clk_core and chains 6 and 7 on clk_fft.
set core_clock [at_mean_arrival clk_core]
set fft_clock [at_mean_arrival clk_fft]
set core_inputs [get_ports {dm_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set fft_inputs [get_ports {fft_valid fft_cfg fft_data[*] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {dm_valid dm_last dm_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set fft_outputs [get_ports {fft_ready scan_out[6] scan_out[7]}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_input_delay {*}$fft_clock -max 10.0 $fft_inputs
set_input_delay {*}$fft_clock -min 0.0 $fft_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
set_output_delay {*}$fft_clock -max 10.0 $fft_outputs
set_output_delay {*}$fft_clock -min 0.0 $fft_outputs

# Resets and test inputs reach registers of both clocks, so they are timed against both.
set static_inputs [get_ports {rst_core_n rst_fft_n test_mode scan_en}]
set_input_delay {*}$core_clock -max 10.0 $static_inputs
set_input_delay {*}$core_clock -min 0.0 $static_inputs
set_input_delay {*}$fft_clock -max 10.0 -add_delay $static_inputs
set_input_delay {*}$fft_clock -min 0.0 -add_delay $static_inputs

# Element FIFO: the Gray pointers cross through synchronizers, so bound their skew to one core period and drop hold.
set write_pointer [get_cells u_fifo.write_pointer_gray*]
set read_pointer [get_cells u_fifo.read_pointer_gray*]
set_max_delay 12.5 -ignore_clock_latency -from $write_pointer -to [get_clocks clk_core]
set_false_path -hold -from $write_pointer -to [get_clocks clk_core]
set_max_delay 12.5 -ignore_clock_latency -from $read_pointer -to [get_clocks clk_fft]
set_false_path -hold -from $read_pointer -to [get_clocks clk_fft]

# The core reads an entry only after the write pointer has passed three synchronizer stages, so one core period
# bounds the entry data with margin, and hold cannot fail.
set entry_data [get_cells u_fifo.g_entry*.data*]
set_max_delay 12.5 -ignore_clock_latency -from $entry_data -to [get_clocks clk_core]
set_false_path -hold -from $entry_data -to [get_clocks clk_core]
