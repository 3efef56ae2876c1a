# SYNTHESIS
set macro_masters {}
set synth_flavours {LVT}
set partition_modules {prach_slice prach_correlator}
set partition_macros {fakeregfile_64x64 fakeram_256x128 fakeregfile_128x64}
set synchronizer_flops 2
set reset_stages 6                        ;# reset re-registers, one a partition and one for the top

# FLOORPLAN
# The rows must hold the full-depth correlator, and one spare row at each edge keeps the edge
# rails inside the die.
set row_height 0.27
set core_margin $row_height
set die_height [expr {(ceil($strip_height / $row_height - 1e-6) + 2) * $row_height}]
set edge_rows_dropped 1                  ;# rows left out at the south and north edges, pins' clearance
set west_column 11.0                     ;# decoder end of the south band, reset and scan-in pins
set partition_gap 2.0                    ;# partial-sum hops, east edge to west edge
set partition_grid_x 0.048               ;# keeps partition pins on the top's M5 tracks
set partition_grid_y 0.048               ;# and on its M4 tracks
set partition_halo {1.0 0.54}            ;# no rows in the gaps, two rows clear of each edge
set partition_pin_depth 0.2              ;# partition blockages stop this far inside the edge
set min_south_band 8.0
set max_channel 10.0
set tap_cell TAPCELL_ASAP7_75t_L

# PINS
set pin_layer M5
set pin_size {0.024 0.192}
set west_pins {rst_n test_mode scan_en scan_in*}
set east_pins {report_valid report_ready report_data* scan_out*}
set pin_pitch 0.384                      ;# eight M5 tracks between south-edge pins
set tone_port_offset 0.072               ;# east of the slice pin that a tone port feeds

# POWER GRID
set rail_width 0.018
set m7_strap {width 0.544 pitch 5.4 offset 2.0}
set m8_strap {width 2.0 pitch 8.0 offset 2.0}     ;# widest that pdngen allows on M8 and M9
set m9_strap {width 2.0 pitch 8.0}
set correlator_m7_strap {width 0.544 pitch 2.7 offset 0.1}   ;# over the correlator, both rails
set m6_m7_cut_pitch 0.078
set band_stack_columns 1                 ;# cuts across a strap in the stacks from the bands' rails
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# BUMPS
set bump_pitch 40.0                      ;# per rail, an integration assumption
set bump_origin {36.256 7.0}             ;# a VDD bump; VSS is half a pitch east, and the lattice
                                         ;# puts one of each rail 10 um either side of the correlator's centre
set bump_pad 16.0
set bump_point_step 4.0

# PLACEMENT
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}
set place_density 0.40                  ;# 0.55 put the merge table at 48 to 64% and detailed routing stalled
set place_padding 1                     ;# sites left free on each side of a cell, for pin access on M2 and M3
set scan_chains 8
set west_column_open 50.0               ;# the west column takes cells only below this height
set min_routing_layer M2
set max_routing_layer M7

# ROUTING
set routing_adjustment 0.25               ;# tracks that pin access, vias and the grid take, as in the partitions
set setup_margin 10
set hold_margin 15
set hold_buffer_percent 10
set eco_hold_margin 5                 ;# ps on extracted parasitics, before the 5 that the reroute may take
set eco_rounds 5                       ;# repair rounds on extracted wires: slew, setup, hold, then slew again
set eco_unbuffer_slack 60                ;# ps of setup miss beyond which a path loses its hold buffers
set droute_end_iter 12                ;# the top stalled near 600 markers after eight iterations

# CLOCK TREE
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_spine_buffer BUFx12f_ASAP7_75t_L
set clock_pad_buffer BUFx4_ASAP7_75t_L
set clock_tap_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_tap_slew 30.0
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_tree_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_slew 60
set clock_rule_nets {clk clock_trunk clock_spine* clock_tap_* clock_correlator_feed clock_*_pad_net_* clock_top_gates
  clock_top_split_gates clock_top_flops}   ;# routed at double spacing
set clock_gate_cell ICGx4_ASAP7_75t_L
set clock_gate_clone_cell ICGx2_ASAP7_75t_L   ;# a copy of a gate drives one part's buffer
set clock_region_buffer BUFx8_ASAP7_75t_L
set clock_span_width 25.0                ;# x span of one part of a gated net
set clock_direct_sinks 16                ;# a part this small is one leaf of its buffer
set clock_cluster_size 16                ;# leaf size and diameter in the trees under the taps
set clock_cluster_diameter 20.0
set leaf_trim_slack 12.0                 ;# ps ahead of the target that a leaf may stay
set leaf_trim_stages 4                   ;# buffers at most in front of an early leaf
set gate_delay_stage {SS 46.0 FF 23.0}   ;# first guess of one BUFx4 chain stage, as measured on the wait chains
# Starting lengths of the delay chains, which the tree script then fits to the budgets
set slice_pad_stages 2
set correlator_pad_stages 6
set gate_pad_stages 2
set flop_pad_stages 6
# Insertion inside each partition, from its clk pin to the mean of its registers, from each
# partition's clock tree
set partition_insertion {prach_slice {SS 220 FF 131} prach_correlator {SS 345 FF 210}}

# DROP ESTIMATE
set ir_supply 0.70                       ;# TT
set ir_activity 0.1
# Vectorless power of each placed partition at the same activity, macros included
set partition_power_mw {prach_slice 47.0 prach_correlator 123.0}
