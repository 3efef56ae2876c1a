source flow/setup.tcl
source flow/corners.tcl

# Sign-off judges clock-pin slew at the typical corner, so it is loaded beside the slow and fast ones.
set flow_corners {SS TT FF}
read_corner_libraries $flow_corners
read_db $build/7_eco2.odb
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}
unset_dont_use [get_lib_cells HB*xp67_ASAP7*]
set block [ord::get_db_block]
set dbu [block_dbu]
set report $reports/eco_clock.rpt
file delete $report

# EXTRACTED PARASITICS
# Extracted in a session of its own, since extract_parasitics drops the router's patches from the
# database that this session may write.
exec env LEVEL=$level BUILD_DIR=$build EXTRACT_DB=$build/7_eco2.odb EXTRACT_SPEF=$build/7_eco3_input.spef \
  openroad -threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}] -no_init -exit \
  flow/extract.tcl >@ stdout 2>@ stderr
foreach corner $flow_corners {
  read_spef -corner $corner $build/7_eco3_input.spef
}
set ::source_latency $clock_latency(slow)

# NAMES AND PLACES
proc sta_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc pin_name {iterm} {
  return [sta_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [location $iterm] pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {int($x / [llength $iterms])}] [expr {int($y / [llength $iterms])}]]
}

proc single_input_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

proc register {inst} {
  return [string match *DF* [[$inst getMaster] getName]]
}

# Slew at a pin at one corner, the worse edge, in ps
proc pin_slew {pin corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set scenes [list [sta::find_scene $corner]]
  return [expr {max([$vertex slew_scenes_string rise $scenes max 0 2], [$vertex slew_scenes_string fall $scenes max 0 2])}]
}

# Worst slack through a pin at one corner, in ps, in the mode that is set
proc pin_slack {pin corner side} {
  set paths [find_timing_paths -path_delay $side -through [get_pins $pin] -scenes $corner]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
}

# Register clock arrivals and their means at every corner, in ps from the clk pin
proc register_arrivals {} {
  lassign [::clock_arrival::measure clk] name flops means
  set arrivals {}
  dict for {pin corners} $flops {
    dict for {corner time} $corners {
      dict set arrivals [get_full_name $pin] $corner [expr {[sta::time_sta_ui $time] - $::source_latency}]
    }
  }
  set mean {}
  dict for {corner time} $means {
    dict set mean $corner [expr {[sta::time_sta_ui $time] - $::source_latency}]
  }
  return [list $arrivals $mean]
}

# Every net whose connections change is routed again, so each edit records its nets.
set touched {}
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}

proc move_pin {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

proc add_cell {master name location input {sig_type SIGNAL}} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType $sig_type
  lassign $location x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $input }
    if {[$iterm isOutputSignal]} { $iterm connect $net }
  }
  touch $input
  touch $net
  return $net
}

# MEASURED MISSES
lassign [register_arrivals] arrivals mean
set period [get_property [get_clocks clk] period]
# Sign-off holds port registers to 5% of the period from the registers' mean arrival on ASAP7.
set port_skew_limit [expr {0.05 * $period}]
set port_skew_margin 8
# As in the ECO, hold is kept 8 ps above the level's margin, which the reroute can take back.
set hold_target [expr {$eco_hold_margin + 8}]
report_to $report puts "ROUTED"
report_corner_slack $report

# Every failing path counts, not only the worst of each endpoint: in the third pass power_first[28]
# reached the window's endpoints through delay cells of its own, 8 ps behind power_first[31]. The
# pins of each path are taken at once, since the next path search frees the paths.
set failing {}
set failing_ends {}
# Paths just above zero count too: the first run of this stage mended the 41 failing paths, and
# its own edits then took a path through a delay cell (hold6001) to -0.16 ps.
set setup_reach 5.0
foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 -endpoint_path_count 100 \
    -unique_paths_to_endpoint -slack_max $setup_reach] {
  lappend failing [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
  dict set failing_ends [get_full_name [get_property $path endpoint]] 1
}
set slow_pins {}
dict for {pin corners} $arrivals {
  set slew [pin_slew $pin TT]
  if {$slew > $clock_max_slew} { dict set slow_pins $pin $slew }
}

# Port registers: those that an input reaches and those that drive an output, scan aside
set inputs [lmap port [all_inputs -no_clocks] {
  if {[string match {scan_*} [get_full_name $port]] || [get_full_name $port] eq "test_mode"} continue
  set port
}]
set outputs [lmap port [all_outputs] {expr {[string match {scan_*} [get_full_name $port]] ? [continue] : $port}}]
set port_pins {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  if {[string match *DF* [get_property $cell ref_name]]} { dict set port_pins [get_full_name $cell]/CLK 1 }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {[dict exists $arrivals [get_full_name $pin]]} { dict set port_pins [get_full_name $pin] 1 }
}
set skewed {}
foreach pin [dict keys $port_pins] {
  if {![dict exists $arrivals $pin]} continue
  foreach corner $flow_corners {
    if {abs([dict get $arrivals $pin $corner] - [dict get $mean $corner]) > $port_skew_limit - $port_skew_margin} {
      dict set skewed $pin 1
    }
  }
}
puts [format "eco clock: %d setup endpoints below 0 at SS, %d clock pins over %.0f ps at TT, %d of %d port registers within %.0f ps of the %.1f ps limit" \
  [dict size $failing_ends] [dict size $slow_pins] $clock_max_slew [dict size $skewed] [dict size $port_pins] $port_skew_margin $port_skew_limit]

# Every decision below is taken on the extracted parasitics, before the first edit.
set edits {}

# SETUP LOADS BEHIND HOLD DELAY CELLS
# The ECO's hold repair puts delay cells on a driver's net when one of its loads needs hold. In the
# third pass two of them (160 ps at SS) sat on the butterfly's power_first[31], ahead of an inverter
# that feeds both a register file's write data (50 ps of hold) and the window's comparators, and 40
# of the window's endpoints missed setup by up to 32 ps. The setup-critical loads behind that first
# cell take a copy of it fed from ahead of the delay cells, where their hold slack at every corner
# covers the delay that they skip.
proc chain_delay {first last corner} {
  set paths [find_timing_paths -path_delay min -through [get_pins $first] -through [get_pins $last] -scenes $corner]
  set arrival {}
  if {[llength $paths]} {
    foreach point [get_property [lindex $paths 0] points] {
      dict set arrival [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
  }
  if {![dict size $arrival]} { return 1e6 }
  return [expr {[dict get $arrival $last] - [dict get $arrival $first]}]
}

# A single delay cell that no critical load can skip takes the fastest of the smaller delay cells
# that keeps the hold slack through it at every corner. In the eighth pass the repair's HB4xp67 on
# the slice's cfg_addr[6] took 91.8 ps at SS on the way to the weight macros' write registers,
# which missed setup by 25.3 ps, while the hold slack through it was 41.5 ps at FF.
set delay_swap_masters {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
proc smaller_delay_cell {cell output} {
  set old_master [get_property $cell ref_name]
  set old_setup [pin_slack $output SS max]
  set chosen ""
  foreach master $::delay_swap_masters {
    if {$master eq $old_master} break
    replace_cell $cell $master
    hold_in_both_modes
    set hold_kept 1
    foreach corner $::flow_corners {
      if {[pin_slack $output $corner min] < $::hold_target} { set hold_kept 0 }
    }
    functional_mode
    if {$hold_kept && [pin_slack $output SS max] > $old_setup} {
      set chosen $master
      break
    }
  }
  if {$chosen eq ""} {
    replace_cell $cell $old_master
    puts "eco clock: [get_full_name $cell] keeps $old_master"
    return ""
  }
  puts [format "eco clock: %s from %s to %s, %.1f ps more setup slack through it at SS" [get_full_name $cell] \
    $old_master $chosen [expr {[pin_slack $output SS max] - $old_setup}]]
  return [sta::sta_to_db_inst $cell]
}

set chains {}
set long_launches {}
foreach pins $failing {
  set first -1
  set last -1
  for {set k 0} {$k < [llength $pins]} {incr k} {
    set pin [get_pins -quiet [lindex $pins $k]]
    if {![llength $pin]} continue
    if {[string match HB* [get_property [get_cells -of_objects $pin] ref_name]]} {
      if {$first < 0} { set first $k }
      set last $k
    } elseif {$first >= 0} {
      break
    }
  }
  if {$first >= 0 && $last + 2 < [llength $pins]} {
    dict set chains [lindex $pins $first] [lrange $pins $first [expr {$last + 2}]]
  } elseif {$first < 0} {
    dict set long_launches [lindex $pins 0] 1
  }
}

dict for {chain_input chain} $chains {
  set chain_output [lindex $chain end-2]
  set load_pin [lindex $chain end-1]
  set first_cell [sta::sta_to_db_inst [get_cells -of_objects [get_pins $load_pin]]]
  # The loads behind the first cell, through any buffers
  set leaves {}
  set copied [single_input_buffer $first_cell]
  if {$copied} {
    set front [list [[$first_cell findITerm Y] getNet]]
    while {[llength $front]} {
      set next {}
      foreach net $front {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[string match BUF* [[$inst getMaster] getName]]} {
            if {[[$inst findITerm Y] getNet] ne "NULL"} { lappend next [[$inst findITerm Y] getNet] }
          } else {
            lappend leaves $iterm
          }
        }
      }
      set front $next
    }
  } else {
    set leaves [list [sta::sta_to_db_pin [get_pins $load_pin]]]
  }
  set critical [lmap leaf $leaves {expr {[pin_slack [pin_name $leaf] SS max] < $setup_margin ? $leaf : [continue]}}]
  # Hold is judged with scan_en free, as in the ECO's repair.
  hold_in_both_modes
  set delays {}
  foreach corner $flow_corners { dict set delays $corner [chain_delay $chain_input $chain_output $corner] }
  set movable {}
  foreach leaf $critical {
    set safe 1
    foreach corner $flow_corners {
      if {[pin_slack [pin_name $leaf] $corner min] - [dict get $delays $corner] < $hold_target} { set safe 0 }
    }
    if {$safe} { lappend movable $leaf }
  }
  functional_mode
  puts [format "eco clock: %s, %.1f ps at SS through %d delay cells, %d of %d loads behind %s move ahead" $chain_input \
    [dict get $delays SS] [expr {([llength $chain] - 2) / 2}] [llength $movable] [llength $leaves] [$first_cell getName]]
  # A load on the delay cells' own net moves to the net ahead of them, without a copy.
  if {[llength $movable]} {
    lappend edits [list [expr {$copied ? "ahead" : "direct"}] [sta::sta_to_db_pin [get_pins $chain_input]] $first_cell $movable]
  } elseif {[llength $critical] && [llength $chain] == 4} {
    set swap [smaller_delay_cell [get_cells -of_objects [get_pins $chain_input]] $chain_output]
    if {$swap ne ""} { lappend edits [list swap $swap] }
  }
}

# LONG LAUNCH WIRES
# Scan flops are kept from repair (SDF* is not used), so one that drives a long wire stays at x1. In
# the third pass the butterfly's multiplicand[11], north of the IDFT buffers, drove its adder input
# 40 um away across two accumulation macros with 187 ps of slew at SS and missed setup by 4.5 ps.
# Where such an edge is slow, its far loads get a buffer beside the register.
set launch_slew 100.0              ;# ps at SS
set launch_reach 10.0              ;# um from the register to a load that stays on its pin
set launch_buffer BUFx4_ASAP7_75t_L
foreach start [dict keys $long_launches] {
  if {![llength [get_pins -quiet $start]]} continue
  set driver [sta::sta_to_db_pin [get_pins $start]]
  if {![register [$driver getInst]] || [pin_slew $start SS] < $launch_slew} continue
  set far {}
  foreach iterm [[$driver getNet] getITerms] {
    if {[$iterm isInputSignal] && [distance [location $iterm] [location $driver]] > $launch_reach * $dbu} { lappend far $iterm }
  }
  puts "eco clock: $start launches a failing path, [llength $far] loads further than $launch_reach um"
  if {[llength $far]} { lappend edits [list launch $driver $far] }
}

# FAR SINKS ON A CLOCK NET
# The tree builder can leave a group of registers on a leaf buffer far away. In the third pass two
# leaves of the accumulator's u_last gate stood in the channel at x = 140 um while six and five of
# their registers (last_addr, last_macro) sat at x = 42 to 54 um, behind 90 um of wire, with up to
# 168 ps of slew at TT against 60. The group round each slow pin gets a copy of its leaf buffer,
# fed from the leaf's own feed and placed among the group, so it keeps the leaf's place in the tree.
set group_diameter 20.0            ;# um, as the tree builder's sink clusters
set done {}
set slow_nets {}
dict for {pin slew} $slow_pins {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  dict lappend slow_nets [[$iterm getNet] getName] $iterm
}
dict for {net_name slow} $slow_nets {
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    puts "eco clock: $net_name is slow and has no buffer to copy"
    continue
  }
  set middle [centroid $slow]
  set group {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [distance [location $iterm] $middle] <= $group_diameter * $dbu} { lappend group $iterm }
  }
  foreach iterm $group { dict set done [pin_name $iterm] 1 }
  puts [format "eco clock: %s drives %d slow clock pins; %d sinks %.1f um from its driver take a leaf of their own" \
    $net_name [llength $slow] [llength $group] [expr {[distance $middle [location $driver]] / double($dbu)}]]
  lappend edits [list leaf [$driver getInst] [[[$driver getInst] findITerm A] getNet] $group]
}

# PORT REGISTERS OFF THE MEAN
# Port registers sit within 5% of the period of the registers' mean. In the third pass the
# accumulator's ce[0] to ce[5] hung on two leaves in the channel at x = 145 um, fed across two
# macros from a branch buffer at x = 104 um, and came 58 ps after the mean at SS. Each group of such
# registers gets a leaf of its own on the net one or two levels above its leaf that lands it
# nearest the mean. A feed nearer the root would slow every register below it.
proc feed_chain {leaf} {
  set feeds {}
  set net [[$leaf findITerm A] getNet]
  for {set level 0} {$level < 2 && $net ne "NULL"} {incr level} {
    lappend feeds $net
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $feeds
}

proc driver_arrival {net corner} {
  return [clock_insertion [pin_name [net_driver $net]] $corner]
}

set groups {}
foreach pin [dict keys $skewed] {
  if {[dict exists $done $pin]} continue
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set leaf [[net_driver [$iterm getNet]] getInst]
  if {![string match BUF* [[$leaf getMaster] getName]]} continue
  set feed [[$leaf findITerm A] getNet]
  set placed 0
  foreach key [dict keys $groups] {
    lassign [dict get $groups $key] group_feed members
    if {$group_feed eq [$feed getName] && [distance [location $iterm] [location [lindex $members 0]]] <= $group_diameter * $dbu} {
      dict set groups $key [list $group_feed [concat $members [list $iterm]]]
      set placed 1
      break
    }
  }
  if {!$placed} { dict set groups [dict size $groups] [list [$feed getName] [list $iterm]] }
}

dict for {key entry} $groups {
  lassign $entry feed_name members
  set leaf [[net_driver [[lindex $members 0] getNet]] getInst]
  set feeds [feed_chain $leaf]
  set nearest ""
  foreach feed $feeds {
    # The stage from the leaf's feed to the registers, long wire included, is taken to stay.
    set worst 0.0
    set shifts {}
    foreach corner $flow_corners {
      set stage 0.0
      foreach iterm $members {
        set stage [expr {$stage + [dict get $arrivals [pin_name $iterm] $corner] - [driver_arrival [lindex $feeds 0] $corner]}]
      }
      set predicted [expr {[driver_arrival $feed $corner] + $stage / [llength $members]}]
      set worst [expr {max($worst, abs($predicted - [dict get $mean $corner]))}]
      dict set shifts $corner [expr {[driver_arrival $feed $corner] - [driver_arrival [lindex $feeds 0] $corner]}]
    }
    if {$nearest eq "" || $worst < $nearest_worst} {
      set nearest $feed
      set nearest_worst $worst
      set nearest_shifts $shifts
    }
  }
  puts [format "eco clock: %d port registers under %s, by a first guess %.1f ps off the mean at worst on %s" [llength $members] \
    [$leaf getName] $nearest_worst [$nearest getName]]
  if {$nearest eq [lindex $feeds 0] || $nearest_worst > $port_skew_limit - $port_skew_margin} {
    puts "eco clock: no feed brings them inside the limit"
    continue
  }
  set setup_kept 1
  foreach iterm $members {
    if {[pin_slack [sta_name [[$iterm getInst] getName]]/D SS max] + [dict get $nearest_shifts SS] < $setup_margin} { set setup_kept 0 }
  }
  if {!$setup_kept} {
    puts "eco clock: the earlier clock would cost setup into these registers"
    continue
  }
  lappend edits [list port $leaf $nearest $members]
}

# BRANCHES AWAY FROM THEIR LEAVES
# The tree builder can leave a branch buffer far from the leaf buffers that it drives. In the
# correlator of the third pass two branch buffers of the register tree stood at x = 104 um, west of
# the accumulation macros, and drove ten and eight leaves at x = 144 to 189 um: the wire took 35 to
# 50 ps, the leaves' slow input edges another 15 to 25, and their registers came at 499 to 535 ps at
# SS where the rest of the tree's registers came at 455 to 481, so that flat timing read 115 ps of
# skew against 100. A branch buffer whose leaves stand further than branch_reach from it goes to the
# middle of its leaves; leaves that stand apart from the rest get a copy of it, fed from its own
# input. The tree builder's dummy loads on such a branch go, since they would hang on a long wire.
# A branch moves only where its registers come late, and where the setup slack into them covers
# the earlier clock.
set branch_reach 30.0              ;# um from a branch buffer to the middle of its leaves
set branch_group 25.0              ;# um from a group's first leaf that a leaf may stand
set branch_setup 60.0              ;# ps of setup slack at SS that each register below must keep
set branch_late 20.0               ;# ps after the registers' mean at SS that the latest register below comes
proc clock_dummy {inst} {
  set output [$inst findITerm Y]
  return [expr {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ($output eq "NULL" || [$output getNet] eq "NULL")}]
}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
  set leaves {}
  set dummies {}
  set branch 1
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[clock_dummy $load]} {
      lappend dummies $load
    } elseif {[string match BUF* [[$load getMaster] getName]] && [[$load findITerm Y] getNet] ne "NULL"} {
      # Only a buffer whose loads are registers, gates or dummies counts as a leaf: a branch above
      # branches, or above a macro's feed, stays where the tree builder put it.
      foreach below [[[$load findITerm Y] getNet] getITerms] {
        if {[$below isInputSignal] && [string match BUF* [[[$below getInst] getMaster] getName]] && ![clock_dummy [$below getInst]]} { set branch 0 }
        if {[$below isInputSignal] && [[[$below getInst] getMaster] isBlock]} { set branch 0 }
      }
      lappend leaves $iterm
    } else {
      set branch 0
    }
  }
  if {!$branch || [llength $leaves] < 2} continue
  if {[distance [centroid $leaves] [location [$inst findITerm A]]] <= $branch_reach * $dbu} continue
  # The registers below, and their setup slack
  set worst_setup 1e6
  set registers 0
  set latest -1e6
  foreach leaf $leaves {
    foreach iterm [[[[$leaf getInst] findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal] || ![register [$iterm getInst]]} continue
      incr registers
      set worst_setup [expr {min($worst_setup, [pin_slack [sta_name [[$iterm getInst] getName]]/D SS max])}]
      if {[dict exists $arrivals [pin_name $iterm]]} {
        set latest [expr {max($latest, [dict get $arrivals [pin_name $iterm] SS] - [dict get $mean SS])}]
      }
    }
  }
  # Only late registers gain from an earlier clock; a branch above early ones stays.
  if {$latest < $branch_late} continue
  if {$worst_setup < $branch_setup} {
    puts [format "eco clock: branch %s stands %.1f um from its leaves, but its registers have %.1f ps of setup" [$inst getName] \
      [expr {[distance [centroid $leaves] [location [$inst findITerm A]]] / double($dbu)}] $worst_setup]
    continue
  }
  set groups {}
  foreach leaf [lsort -command {apply {{a b} {expr {[lindex [location $a] 0] - [lindex [location $b] 0]}}}} $leaves] {
    set found -1
    for {set k 0} {$k < [llength $groups]} {incr k} {
      if {[distance [location $leaf] [location [lindex $groups $k 0]]] <= $branch_group * $dbu} { set found $k; break }
    }
    if {$found < 0} {
      lappend groups [list $leaf]
    } else {
      lset groups $found [concat [lindex $groups $found] [list $leaf]]
    }
  }
  puts [format "eco clock: branch %s stands %.1f um from its %d leaves (%d registers, setup %.1f ps), goes to them in %d groups" \
    [$inst getName] [expr {[distance [centroid $leaves] [location [$inst findITerm A]]] / double($dbu)}] [llength $leaves] \
    $registers $worst_setup [llength $groups]]
  lappend edits [list branch $inst $groups $dummies]
}

# Hold misses that the routed database has already are left to the ECO that owns them.
proc hold_misses {} {
  hold_in_both_modes
  # Sign-off holds scan_en constant in each mode, so its own paths into the SE pins are never timed.
  set_false_path -hold -from [get_ports scan_en]
  set misses {}
  foreach corner $::flow_corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 500 -endpoint_path_count 1 \
        -slack_max $::eco_hold_margin] {
      dict set misses [get_full_name [get_property $path endpoint]] $corner [get_property $path slack]
    }
  }
  unset_path_exceptions -hold -from [get_ports scan_en]
  functional_mode
  return $misses
}
# With nothing to mend the routed database goes on as it is, since written from this session it
# would lose the router's patches.
if {![llength $edits]} {
  puts "eco clock: nothing to mend"
  file copy -force $build/7_eco2.odb $build/7_eco3.odb
  exit
}
set old_misses [hold_misses]
puts "eco clock: [dict size $old_misses] hold endpoints below $eco_hold_margin ps before the ECO"

# EDITS
proc lock_placed {} {
  set ::before {}
  set ::masters {}
  foreach inst [$::block getInsts] {
    dict set ::before [$inst getName] [$inst getLocation]
    dict set ::masters [$inst getName] [[$inst getMaster] getName]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  set ::touched {}
  global_route -start_incremental
}

# Only the new cells move, and every net that changed or lies on a moved cell is routed again.
# The router can stop on a pin of an untouched net that the new cells left without an access
# point (DRT-1231). That net loses its wires too, and the route is run again.
proc route_touched {} {
  global block
  global_connect
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  check_placement -verbose
  foreach inst [$block getInsts] {
    if {[dict exists $::before [$inst getName]] && [dict get $::before [$inst getName]] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
  }
  foreach net [dict values $::touched] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco clock: [dict size $::touched] nets to route again"
  global_route -end_incremental
  global_connect
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::reports/eco_clock_drc.rpt -droute_end_iter $::droute_end_iter -verbose 1} message]} break
    if {$attempt >= 5 || ![regexp {Pin (\S+) does not have access point} [exec tail -c 20000 $::build/logs/7_eco3.log] -> pin]} {
      error "eco clock: detailed routing stopped: $message"
    }
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} [file dirname $pin]]] }
    if {$inst eq "NULL"} { error "eco clock: no instance for $pin" }
    set db_net [[$inst findITerm [file tail $pin]] getNet]
    puts "eco clock: $pin has no access point, [$db_net getName] is routed again"
    global_route -start_incremental
    if {[$db_net getWire] ne "NULL"} { odb::dbWire_destroy [$db_net getWire] }
    global_route -end_incremental
  }
}

lock_placed

set count 0
foreach edit $edits {
  switch [lindex $edit 0] {
    ahead {
      lassign $edit kind chain_input first_cell loads
      set name eco_ahead_[incr count]
      set net [add_cell [[$first_cell getMaster] getName] $name [location [$first_cell findITerm Y]] [$chain_input getNet]]
      foreach load $loads { move_pin $load $net }
    }
    direct {
      lassign $edit kind chain_input first_cell loads
      foreach load $loads { move_pin $load [$chain_input getNet] }
    }
    swap {
      lassign $edit kind inst
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
    launch {
      lassign $edit kind driver loads
      set name eco_launch_[incr count]
      set net [add_cell $launch_buffer $name [location $driver] [$driver getNet]]
      foreach load $loads { move_pin $load $net }
    }
    branch {
      lassign $edit kind branch groups dummies
      foreach dummy $dummies {
        foreach iterm [$dummy getITerms] { touch [$iterm getNet] }
        odb::dbInst_destroy $dummy
      }
      set feed [[$branch findITerm A] getNet]
      for {set k 0} {$k < [llength $groups]} {incr k} {
        set group [lindex $groups $k]
        if {$k == 0} {
          lassign [centroid $group] x y
          $branch setPlacementStatus PLACED
          $branch setLocation $x $y
          touch $feed
          touch [[$branch findITerm Y] getNet]
        } else {
          set net [add_cell [[$branch getMaster] getName] eco_branch_[incr count] [centroid $group] $feed CLOCK]
          foreach leaf $group { move_pin $leaf $net }
        }
      }
    }
    leaf - port {
      lassign $edit kind leaf feed sinks
      set name eco_leaf_[incr count]
      set net [add_cell [[$leaf getMaster] getName] $name [centroid $sinks] $feed CLOCK]
      foreach sink $sinks { move_pin $sink $net }
    }
  }
}
puts "eco clock: [llength $edits] edits"
route_touched
write_db $build/7_eco3.odb

# HOLD AFTER THE CLOCK MOVES
# The new leaves' arrivals are known only once they are routed: in the third pass ce[0] to ce[5]
# came 80 ps earlier at SS than their old leaves, not the 30 ps that the first guess gave, and five
# paths from them into the macros' ce_in pins and a scan input missed hold by up to 25 ps at FF.
# The routed database is extracted once more, and each endpoint that the ECO took below the hold
# margin gets delay cells in front of it, as far as its setup allows.
exec env LEVEL=$level BUILD_DIR=$build EXTRACT_DB=$build/7_eco3.odb EXTRACT_SPEF=$build/7_eco3_routed.spef \
  openroad -threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}] -no_init -exit \
  flow/extract.tcl >@ stdout 2>@ stderr
foreach corner $flow_corners {
  read_spef -corner $corner $build/7_eco3_routed.spef
}
set pad_cell HB4xp67_ASAP7_75t_L
set pad_delay {SS 60.0 TT 40.0 FF 25.0}       ;# ps, a first guess of one delay cell
set pads {}
dict for {endpoint slacks} [hold_misses] {
  if {[dict exists $old_misses $endpoint]} continue
  if {![llength [get_pins -quiet $endpoint]]} {
    puts "eco clock: output $endpoint misses hold"
    continue
  }
  set count 1
  dict for {corner slack} $slacks {
    set count [expr {max($count, int(ceil(($hold_target - $slack) / [dict get $pad_delay $corner])))}]
  }
  if {[pin_slack $endpoint SS max] < $count * [dict get $pad_delay SS] + $setup_margin} {
    puts "eco clock: $endpoint misses hold and lacks the setup slack for $count delay cells"
    continue
  }
  dict set pads $endpoint $count
}
puts "eco clock: [dict size $pads] endpoints get delay cells for hold"

# SETUP AFTER THE CLOCK MOVES
# A moved branch buffer takes its feed's wire with it. In the first run of the branch moves, the
# butterfly's add_clk feed was routed again and a branch beside the moved one came 5.9 ps later,
# so that a path from multiplicand[55] that had 5.5 ps missed by 0.7 ps. Paths that now miss
# setup, or come within the stage's reach of it, have their cells sized; nothing is added or taken.
set late_paths [llength [find_timing_paths -path_delay max -scenes SS -group_path_count 100 -slack_max $setup_reach]]
puts "eco clock: $late_paths paths within $setup_reach ps of setup after the moves"
if {[dict size $pads] || $late_paths} {
  lock_placed
  dict for {endpoint count} $pads {
    set iterm [sta::sta_to_db_pin [get_pins $endpoint]]
    for {set k 0} {$k < $count} {incr k} {
      set name eco_pad_[incr pad_number]
      move_pin $iterm [add_cell $pad_cell $name [location $iterm] [$iterm getNet]]
    }
  }
  if {$late_paths} {
    repair_timing -setup -setup_margin $setup_reach -skip_buffering -skip_buffer_removal -skip_gate_cloning \
      -skip_pin_swap -skip_size_down
    # A resized cell is unlocked, so that legalization can make room for it.
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name] && [$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getName] ne [dict get $masters $name]} {
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] { touch [$iterm getNet] }
      }
    }
  }
  route_touched
  write_db $build/7_eco3.odb
}

# REPORTS
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/7_eco3_check.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build/7_eco3_check.spef
}
report_to $report puts "AFTER CLOCK ECO"
report_corner_slack $report
lassign [register_arrivals] arrivals mean
set worst_slew 0.0
set worst_skew 0.0
dict for {pin corners} $arrivals {
  set worst_slew [expr {max($worst_slew, [pin_slew $pin TT])}]
  if {![dict exists $port_pins $pin]} continue
  foreach corner $flow_corners {
    set worst_skew [expr {max($worst_skew, abs([dict get $corners $corner] - [dict get $mean $corner]))}]
  }
}
set line [format "register clock-pin slew at most %.1f ps at TT, port registers at most %.1f ps off the mean" $worst_slew $worst_skew]
puts "eco clock: $line"
set stream [open $report a]
puts $stream $line
close $stream
