# SYNTHESIS
set macro_masters {fakeregfile_64x64}
set synth_flavours {LVT}
set keep_hierarchy_cost 2000

# FLOORPLAN
set die_height [expr {$strip_height - $south_band - $north_band}]
# 0.575 sizes the die at 80.028 um wide (5,281.8 um2) from the 2,543 um2 of cells after
# synthesis and scan, under the 5,300 um2 goal.
set target_utilization 0.575
set core_margin 0.918                ;# 17 sites, so that the core starts where asked and the macros snap onto its sites
set macro_halo 1.0

# The two weight macros stand back to back at the south centre. The west one
# (R0) faces its pins to the west lanes, the east one (MY) to the east lanes.
proc macro_plan {core_box} {
  lassign $core_box core_lx core_ly core_ux core_uy
  set weights [find_macros fakeregfile_64x64]
  set width [macro_width fakeregfile_64x64]
  set centre [expr {($core_lx + $core_ux) / 2.0}]
  return [list \
    [list [lindex $weights 0] R0 [expr {$centre - $width}] $core_ly] \
    [list [lindex $weights 1] MY $centre $core_ly]]
}

# Each row is {edge layer from to pins}, with from and to measured along the
# edge from its west or south end. The tone bus runs antenna by antenna west
# to east, so each lane's antennas lie above it.
proc pin_plan {width height} {
  global psum_span
  lassign $psum_span psum_low psum_high
  set hop {valid tag[0:15] beam[0:2] re[0:31] im[0:31]}
  set middle [expr {$width / 2.0}]
  set chains_west {}
  set chains_east {}
  foreach chain {0 1 2 3} {
    lappend chains_west scan_in\[$chain\] scan_out\[$chain\]
    lappend chains_east scan_in\[[expr {$chain + 4}]\] scan_out\[[expr {$chain + 4}]\]
  }
  return [list \
    [list north M5 1.0 [expr {$width - 1.0}] {tone_data[0:255] tone_valid tone_info[0:15] tone_data[256:511]}] \
    [list west M4 $psum_low $psum_high [lmap bit $hop {string cat psum_in_ $bit}]] \
    [list east M4 $psum_low $psum_high [lmap bit $hop {string cat psum_out_ $bit}]] \
    [list south M5 $middle $middle {clk}] \
    [list south M5 [expr {0.03 * $width}] [expr {0.24 * $width}] [concat $chains_west {status_early status_ignored status_refused status_chain slice_id[0:1]}]] \
    [list south M5 [expr {0.26 * $width}] [expr {$middle - 0.5}] {cfg_valid cfg_addr[0:7] cfg_data[0:31]}] \
    [list south M5 [expr {$middle + 0.5}] [expr {0.74 * $width}] {cfg_data[32:63] rst_n scan_en test_mode}] \
    [list south M5 [expr {0.76 * $width}] [expr {0.97 * $width}] $chains_east]]
}

# PLACEMENT
# Flavours that timing repair may use beyond LVT (SLVT at most 25% of cells)
set repair_flavours {}
set place_density 0.64

# CLOCK TREE
set clock_max_slew 60
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_tree_options {}
# The route stage moves a clock gate whose flops sit this far off the mean, and one that leads on
# purpose must stay inside it: at 10 ps it put the tone gate back behind a buffer (-25.1 ps) in the
# eleventh pass's first build, and the ECO then took 2,526 hold buffers where CTS had left 1,522.
# The gates that it must move come out about 30 ps late (u_weights.u_current_gate, +30.0 ps).
set gate_trim_tolerance 28        ;# ps off the flops' mean before a gate is moved
set gate_trim_buffer BUFx4_ASAP7_75t_L
set macro_clock_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_lead_target 13
set macro_feed_reach 30           ;# um from a macro clock pin to its feed's driver
set gate_leads {*u_tone_gate* 20}  ;# the tone registers' lead on the flops' mean, ps at SS
set macro_buffer_delay 30           ;# ps at SS from a feed's driver to the macro pin, first guess
set clock_insertion_target 230     ;# ps at SS, flops' mean from the clk pin

# TIMING REPAIR
set setup_margin 15
set hold_margin 5
set hold_buffer_percent 25

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set routing_adjustment 0.25
set route_setup_limit 30           ;# ps at SS after global routing, or no detailed route
set droute_end_iter 64
set eco_hold_margin 2              ;# ps, on extracted parasitics
