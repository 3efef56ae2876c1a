# SYNTHESIS
set macro_masters {fakeram_256x128 fakeregfile_128x64}
set synth_flavours {LVT}
set keep_hierarchy_cost 2000

# FLOORPLAN
set die_height $strip_height
# At 0.50 the cells of main's RTL (5,057.4 um2 after scan) gave a die of 219.456 x 94 um,
# 20,629 um2 against the goal of 20,350; 0.52 gives 215.568 um.
set target_utilization 0.52
set core_margin 1.08
set macro_halo 1.0
set channel_width 12.0             ;# logic between the two macros of a pair

# West to east: the logic region, the two IDFT buffers stacked with their pins
# to the west, then three accumulation pairs. Each pair faces its pins into
# its own channel (MY on the west, R0 on the east), and neighbouring pairs
# stand back to back. Everything sits on the south edge, leaving a band of
# rows along the north edge for the clock entry and for crossings.
proc macro_plan {core_box} {
  global channel_width macro_halo
  lassign $core_box core_lx core_ly core_ux core_uy
  set ram_width [macro_width fakeram_256x128]
  set buffer_width [macro_width fakeregfile_128x64]
  set buffer_height [macro_height fakeregfile_128x64]
  set pairs_width [expr {3 * (2 * $ram_width + $channel_width)}]
  set x [expr {$core_ux - $pairs_width - $buffer_width}]
  set plan {}
  set y $core_ly
  foreach buffer [find_macros fakeregfile_128x64] {
    lappend plan [list $buffer R0 $x $y]
    set y [expr {$y + $buffer_height + 2 * $macro_halo}]
  }
  set x [expr {$x + $buffer_width}]
  set rams [find_macros fakeram_256x128]
  foreach pair {0 1 2} {
    lappend plan [list [lindex $rams [expr {2 * $pair}]] MY $x $core_ly]
    set x [expr {$x + $ram_width + $channel_width}]
    lappend plan [list [lindex $rams [expr {2 * $pair + 1}]] R0 $x $core_ly]
    set x [expr {$x + $ram_width}]
  }
  return $plan
}

# Each row is {edge layer from to pins}, measured from the west or south end.
# The correlator spans the strip's full depth, so the top reaches it only
# across its west edge: the south-west ports face the top's south band, the
# clock faces the north band, and psum_in lines up with slice 3's psum_out.
proc pin_plan {width height} {
  global psum_span south_band north_band
  lassign $psum_span psum_low psum_high
  set hop {valid tag[0:15] beam[0:2] re[0:31] im[0:31]}
  set south_west {det_valid det_ready det_data[0:63] status_refused cfg_valid cfg_addr[0:7] cfg_data[0:63] rst_n scan_en test_mode scan_in[0:7] scan_out[0:7]}
  set clock_height [expr {$height - $north_band / 2.0}]
  return [list \
    [list west M4 0.5 [expr {$south_band - 0.5}] $south_west] \
    [list west M4 [expr {$psum_low + $south_band}] [expr {$psum_high + $south_band}] [lmap bit $hop {string cat psum_in_ $bit}]] \
    [list west M4 $clock_height $clock_height {clk}]]
}

# PLACEMENT
# Flavours that timing repair may use beyond LVT (SLVT at most 25% of cells)
set repair_flavours {SLVT}
set place_density 0.60

# CLOCK TREE
set clock_max_slew 60
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_tree_options {-sink_clustering_max_diameter 20 -sink_clustering_size 10 -distance_between_buffers 30}
# On the grid with the rail mend before placement, the trim moved five gates that the global
# route's setup repair had left 19 to 44 ps late, and took setup at SS from -45.6 to -67.8 ps,
# past the guard below; the clock ECO judges such branches on extracted parasitics instead.
# At 0.52 the global route's trim moved the butterfly's add gate (+48.1 ps off the mean) up its
# feed: the flops' deviation shrank, and setup at SS went from -67.6 to -145.5 ps, since that gate's
# registers both capture the factor and launch into the part rows. At 60 the tree stage, whose worst
# gate stood 32.8 ps off, moves nothing either, and the clock ECO judges the branch on extracted
# parasitics with the setup slack on both sides.
set gate_trim_tolerance 60        ;# ps off the flops' mean before a gate is moved
set gate_trim_buffer BUFx4_ASAP7_75t_L
set gate_trim_levels 4             ;# feed levels a late gate may climb, or buffers an early one takes
set gate_trim_stage 16.0          ;# ps at SS, first guess of one trim buffer
set macro_clock_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_lead_target 13
set macro_feed_reach 120          ;# um from a macro clock pin to its feed's driver; at 30 the
                                  ;# accumulation macros 2 to 5 found no feed earlier than 400 ps,
                                  ;# and at 80 macros 4 and 5 none earlier than 387 against 353
set macro_buffer_delay 30           ;# ps at SS from a feed's driver to the macro pin, first guess
set clock_insertion_target 345     ;# ps at SS, flops' mean from the clk pin

# TIMING REPAIR
set setup_margin 15
set hold_margin 5
set hold_buffer_percent 25

# ROUTING
set min_routing_layer M2
set max_routing_layer M6
set routing_adjustment 0.25
# The route stage stops short of detailed routing when setup at SS after global routing is worse
# than this. A branch of the tree can launch a path 100 ps after its capture at that point, as
# u_accum/lookup_valid_reg did into the occasion counters (-55.9 ps) in the eleventh pass, and the
# clock ECO after routing mends such branches, so the limit leaves room for that. At 0.52 the worst
# path after the global route's repair, -67.6 ps, ran from the butterfly's digits registers (add
# gate) to its part rows: both gates hang on one leaf buffer that the tree builder placed in the
# channel east of accumulation macro 2, 100 um of wire from its feed. The global route takes that
# wire round the macros' south edge (56 ps there against 19 ps on placement estimates), and a leaf
# of the add gate's tree took 128 ps against 63. The clock ECO moves such branch buffers to their
# leaves on extracted parasitics.
set route_setup_limit 75           ;# ps at SS after global routing, or no detailed route
set droute_end_iter 64
set eco_hold_margin 5              ;# ps, on extracted parasitics; at 2 the reroute left -1.4 ps

# STRAY SINKS
# The tree builder left some flops on a branch net among its leaf buffers: in the first pass, 12
# of the butterfly's multiplicand registers hung 40 um from a BUFx12f at the end of a trunk wire,
# with 111 ps of clock slew at TT against 60. After the tree is built, a flop on a net that also
# feeds buffers, further than this from the net's driver, moves to the nearest of those buffers.
set stray_sink_distance 15.0       ;# um

proc level_tree_steps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match *DF* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set driver ""
    set buffers {}
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {$driver eq "" || ![llength $buffers]} continue
    lassign [$pin getAvgXY] found x y
    lassign [$driver getAvgXY] found driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $::stray_sink_distance * $dbu} continue
    set nearest ""
    foreach buffer $buffers {
      set output [$buffer findITerm Y]
      if {[$output getNet] eq "NULL"} continue
      lassign [$output getAvgXY] found buffer_x buffer_y
      set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest [$output getNet]
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} continue
    $pin disconnect
    $pin connect $nearest
    incr moved
  }
  puts "stray sinks: $moved flops moved from branch nets to their nearest leaf buffer"
}
