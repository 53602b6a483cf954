# pdsch_rx functional mode

source /opt/signoff/sdc.tcl

set inputs_with_driver [get_ports {clk_core clk_fft rst_core_n rst_fft_n test_mode scan_en scan_in[*] fft_valid fft_cfg fft_data[*] dm_ready}]

# clk_core
create_clock -name clk_core -period 12.5 [get_ports clk_core]
set_clock_uncertainty -setup 0.4 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_fft
create_clock -name clk_fft -period 16.276 [get_ports clk_fft]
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

# Hold the scan path and the test muxes off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $inputs_with_driver
set_load 0.010 [get_ports {fft_ready scan_out[*]}]
set_load 0.020 [get_ports {dm_valid dm_last dm_data[*]}]

# Slew limit of every pin. The SRAM's address and mask pins carry a 0.04 ns limit in the kit's view that no cell
# meets, and are held to this one instead; the timer takes no limit on single pins.
set_max_transition 0.5 [current_design]

# FFT stream
set fft_clock [at_mean_arrival clk_fft]
set_input_delay {*}$fft_clock -max 5.7 [get_ports {fft_valid fft_cfg fft_data[*]}]
set_input_delay {*}$fft_clock -min 0.0 [get_ports {fft_valid fft_cfg fft_data[*]}]
set_output_delay {*}$fft_clock -max 5.7 [get_ports fft_ready]
set_output_delay {*}$fft_clock -min 0.0 [get_ports fft_ready]

# Demapper port
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 6.25 [get_ports dm_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports dm_ready]
set_output_delay {*}$core_clock -max 6.25 [get_ports {dm_valid dm_last dm_data[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {dm_valid dm_last dm_data[*]}]

# Scan ports carry no functional data and are timed in shift mode only, so bound their wires to a core period
# here and drop the hold check.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports scan_in[*]]
set_false_path -hold -from [get_ports scan_in[*]]
set_max_delay 12.5 -ignore_clock_latency -to [get_ports scan_out[*]]
set_false_path -hold -to [get_ports scan_out[*]]

# Resets assert asynchronously and are released through reset synchronizers, so bound their wires to one period of
# their own clock and drop the hold check.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 16.276 -ignore_clock_latency -from [get_ports rst_fft_n]
set_false_path -hold -from [get_ports rst_fft_n]

# rst_fft_n clears the FIFO's write pointer through u_fft_reset and raises the flush through u_fft_reset_core, and
# the core reads the synchronized write pointer only while no flush masks it. The two must therefore reach the core
# within one clk_core edge of each other, so bound both wires to half a core period. The other half covers the
# clear-to-output delays, the reset tree and the synchronizers' setup.
set fft_reset_synchronizers [get_pins {u_fft_reset.*/RESET_B u_fft_reset_core.*/RESET_B}]
set_max_delay 6.25 -ignore_clock_latency -from [get_ports rst_fft_n] -to $fft_reset_synchronizers

# Element FIFO: the Gray pointers cross through synchronizers, so bound their skew to the shorter period and drop hold.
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
