# outline
set target_utilization 0.52
set aspect_ratio 1.6
set utilization_range {0.42 0.53}
set core_margin 2.16
set die_outline {165.456 265.68}

# growth from the scan netlist to the routed database (clock tree, repair, sizing)
set growth_after_synthesis 0.12
set hold_buffers_per_sram_input 5
set spare_fraction 0.025

# macros
set macro_halo 2.0
set pin_channel 11.0
set feed_channel 19.44

# rows and taps
set tap_distance 25

# clock tree
set gate_group 20
set gate_span 30
set sram_clock_lead 2
set hold_margin 10
set shift_hold_margin 3

# routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# scan
set scan_chains 16
set scan_band 10

# ECO on the routed database
set eco_hold_margin 8
