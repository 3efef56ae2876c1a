# SYNTHESIS
set macro_masters {}
set synth_flavours {LVT}
set partition_modules {prach_slice prach_correlator}
set partition_macros {fakeregfile_64x64 fakeram_256x128 fakeregfile_128x64}
set synchronizer_flops 2

# FLOORPLAN
# The rows must hold the full-depth correlator, and one spare row at each edge keeps the edge
# rails inside the die.
set row_height 0.27
set core_margin $row_height
set die_height [expr {(ceil($strip_height / $row_height - 1e-6) + 2) * $row_height}]
set west_column 11.0                     ;# decoder end of the south band, reset and scan-in pins
set partition_gap 2.0                    ;# partial-sum hops, east edge to west edge
set partition_grid_x 0.048               ;# keeps partition pins on the top's M5 tracks
set partition_grid_y 0.048               ;# and on its M4 tracks
set partition_halo {1.0 0.54}            ;# no rows in the gaps, two rows clear of each edge
set min_south_band 8.0
set max_channel 10.0
set tap_cell TAPCELL_ASAP7_75t_L

# PINS
set pin_layer M5
set pin_size {0.024 0.192}
set west_pins {rst_n test_mode scan_en scan_in*}
set east_pins {report_valid report_ready report_data* scan_out*}
set pin_pitch 0.384                      ;# eight M5 tracks between south-edge pins

# POWER GRID
set rail_width 0.018
set m7_strap {width 0.544 pitch 10.8 offset 2.0}
set m8_strap {width 1.6 pitch 8.0 offset 2.0}
set m9_strap {width 1.6 pitch 8.0}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# BUMPS
set bump_pitch 40.0                      ;# per rail, an integration assumption
set bump_origin {10.0 7.0}               ;# first VDD bump; VSS is half a pitch east
set bump_pad 16.0
set bump_point_step 4.0

# PLACEMENT
set place_density 0.55
set min_routing_layer M2
set max_routing_layer M7
