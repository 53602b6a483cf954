# Pin order of the block's edges

# FFT stream, west to east along the notch's south-facing edge
set fft_pin_order {clk_fft rst_fft_n fft_valid fft_ready fft_cfg}
for {set bit 0} {$bit < 160} {incr bit} {
  lappend fft_pin_order "fft_data\[$bit\]"
}

# Demapper port, west to east on the south edge between the accumulator pairs
set demapper_pin_order {dm_valid dm_ready dm_last}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend demapper_pin_order "dm_data\[$bit\]"
}

# Core clock, reset, test and scan, south to north on the west edge
set west_pin_order {clk_core rst_core_n test_mode scan_en}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend west_pin_order "scan_in\[$chain\]" "scan_out\[$chain\]"
}
