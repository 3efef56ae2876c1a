source flow/top_setup.tcl

read_corner_views
read_db $build/5_place.odb
set_top_padding
read_constraints func
set_top_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [block_dbu]
set clock_report $reports/cts_clock.txt
file delete $clock_report $reports/cts_timing.rpt

# SINKS OFF THE PORT NET
# Every load of clk leaves it, so that the net from the port reaches only the root buffer.
set partition_pins {}
set gate_pins {}
set flop_pins {}
set lockup_pins {}
foreach iterm [[$block findNet clk] getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict set partition_pins [$inst getName] $iterm
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_pins $iterm
  } elseif {[string match DLL* [[$inst getMaster] getName]]} {
    lappend lockup_pins $iterm
  } else {
    lappend flop_pins $iterm
  }
}
foreach iterm [concat [dict values $partition_pins] $gate_pins $flop_pins $lockup_pins] { $iterm disconnect }

# PLACES
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double([block_dbu])}] [expr {$y / double([block_dbu])}]]
}

lassign [[$block findBTerm clk] getFirstPinLocation] found clock_x clock_y
set clock_x [expr {$clock_x / double($dbu)}]
set south_top [expr {[[[$block findInst u_slice0] getBBox] yMin] / double($dbu) - [lindex $partition_halo 1] - $row_height}]
set north_low [expr {[[[$block findInst u_slice0] getBBox] yMax] / double($dbu) + [lindex $partition_halo 1]}]
set spine_y [expr {$south_top / 2.0}]
set slice_x {}
foreach name [lsort [dict keys $partition_pins]] {
  if {[string match u_slice* $name]} { lappend slice_x [lindex [pin_xy [dict get $partition_pins $name]] 0] }
}
lassign [pin_xy [dict get $partition_pins u_correlator]] correlator_x correlator_y

# BUFFERS AND CHAINS
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc clock_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
  }
  return $net
}

proc clock_buffer {name master x y input output} {
  set dbu [block_dbu]
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# A chain of count buffers from input to output, spread evenly from the first place to the
# second. Building it again replaces the old chain. The last stage may be a stronger buffer: a
# BUFx4 at the end of the gates' pad drove the tree's root and 29 fF with 95 ps of slew, and the
# root then took 87 ps.
proc delay_chain {name master count from to input output {last ""}} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match ${name}_* [$inst getName]]} { odb::dbInst_destroy $inst }
  }
  foreach net [$block getNets] {
    if {[string match ${name}_net_* [$net getName]]} { odb::dbNet_destroy $net }
  }
  lassign $from x0 y0
  lassign $to x1 y1
  set net $input
  for {set k 0} {$k < $count} {incr k} {
    set next [expr {$k == $count - 1 ? $output : [clock_net ${name}_net_$k]}]
    set fraction [expr {$count > 1 ? $k / double($count - 1) : 0.0}]
    set stage_master [expr {$k == $count - 1 && $last ne "" ? $last : $master}]
    clock_buffer ${name}_$k $stage_master [expr {$x0 + $fraction * ($x1 - $x0)}] \
      [expr {$y0 + $fraction * ($y1 - $y0)}] $net $next
    set net $next
  }
}

# ROOT AND TRUNK
# The root sits under the pin, and the trunk drops through the channel between slices 2 and 3
# to the spine driver at the top of the south band.
set trunk [clock_net clock_trunk]
clock_buffer clock_root $clock_root_buffer $clock_x [expr {$north_low + $row_height}] [$block findNet clk] $trunk
set spine [clock_net clock_spine]
clock_buffer clock_spine_driver $clock_spine_buffer $clock_x $south_top $trunk $spine

# SPINE
# A balanced tree over the four slice pins: the spine runs to the middle of the slices, splits
# to the middle of each pair and again to each pin, so every slice sees the same buffers and wire.
set slice_middle [expr {([lindex $slice_x 0] + [lindex $slice_x 3]) / 2.0}]
set spine_delayed [clock_net clock_spine_delayed]
delay_chain clock_slice_pad $clock_pad_buffer $slice_pad_stages [list $clock_x $spine_y] \
  [list [expr {$clock_x - 4.0}] $spine_y] $spine $spine_delayed
set spine_middle [clock_net clock_spine_middle]
clock_buffer clock_spine_split $clock_spine_buffer $slice_middle $spine_y $spine_delayed $spine_middle
foreach pair {0 1} {
  set pair_x [expr {([lindex $slice_x [expr {2 * $pair}]] + [lindex $slice_x [expr {2 * $pair + 1}]]) / 2.0}]
  set pair_net [clock_net clock_spine_pair$pair]
  clock_buffer clock_spine_pair$pair $clock_spine_buffer $pair_x $spine_y $spine_middle $pair_net
  foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set tap [clock_net clock_tap_slice$index]
    clock_buffer clock_tap_slice$index [lindex $clock_tap_buffers 0] [lindex $slice_x $index] $south_top $pair_net $tap
    [dict get $partition_pins u_slice$index] connect $tap
  }
}

# CORRELATOR BRANCH
# The correlator's clock pin faces the north band, on its west edge. Its own tree takes about
# 350 ps at SS, so its pin needs far less than the slices' branches give, and its branch leaves
# the trunk at the root and runs east along the north band.
set correlator_feed [clock_net clock_correlator_feed]
set branch_y [expr {$north_low + $row_height}]
set branch_end [list [expr {$correlator_x - [lindex $partition_halo 0] - 4.0}] $branch_y]
delay_chain clock_correlator_pad $clock_pad_buffer $correlator_pad_stages \
  [list [expr {$clock_x + 2.0}] $branch_y] $branch_end $trunk $correlator_feed
set correlator_tap [clock_net clock_tap_correlator]
clock_buffer clock_tap_correlator [lindex $clock_tap_buffers 0] [expr {$correlator_x - 2.0}] $north_low \
  $correlator_feed $correlator_tap
[dict get $partition_pins u_correlator] connect $correlator_tap

# TOP SINKS
# The clock gates and the free-running flops hang on the spine driver, each group behind a chain
# of its own, so that both can be moved to the partitions' window. The gated trees are slow, so
# the gates take the earliest point of the spine.
set gates [clock_net clock_top_gates]
delay_chain clock_gate_pad $clock_pad_buffer $gate_pad_stages [list [expr {$clock_x - 2.0}] $spine_y] \
  [list $slice_middle $spine_y] $spine $gates $clock_spine_buffer
foreach iterm $gate_pins { $iterm connect $gates }
set flops [clock_net clock_top_flops]
delay_chain clock_flop_pad $clock_pad_buffer $flop_pad_stages [list [expr {$clock_x - 2.0}] $spine_y] \
  [list $slice_middle $spine_y] $spine $flops $clock_spine_buffer
foreach iterm $flop_pins { $iterm connect $flops }

# LOCKUP LATCHES
# A lockup latch passes the scan data from the falling edge into the next partition's scan_in,
# whose input budget leaves half a period. Behind the free flops' tree the latch into the
# correlator missed setup there by 23 to 57 ps at global route, so the latches take their own
# tree straight from the spine, well ahead of the flops; their hold at the next partition is the
# other half period.
set lockups [clock_net clock_top_lockups]
clock_buffer clock_lockup_driver $clock_spine_buffer $slice_middle [expr {$spine_y + 1.0}] $spine $lockups
foreach iterm $lockup_pins { $iterm connect $lockups }

# CLOCK GATES
# The synthesized gates are the smallest, and their slew into the gated trees ran past 200 ps.
foreach iterm $gate_pins {
  [$iterm getInst] swapMaster [[ord::get_db] findMaster $clock_gate_cell]
}

# GATED NETS BY REGION AND SPAN
# The tree builder puts its branch points over the slices when a gated net reaches both the south
# band and the west column or the north band, and the merge entries' nets, which do, came out
# with up to 100 ps of skew inside them. Such a net is split by region instead. Inside the south
# band each merge entry's flops span about 100 um, and the tree builder put the first branch of
# all 64 entries at the same centre: 104 BUFx12f in a 15 x 5 um spot, the routing markers of the
# first pass and leaves that reach 50 um with 77 ps of slew. Each region's part is therefore also
# cut into spans of clock_span_width in x. The gate drives one buffer in each part, at the middle
# of that part's flops; a part of at most clock_direct_sinks flops is a leaf of that buffer, and a
# larger part gets a tree of its own. The parts are balanced against each other once the trees stand.
set west_edge [expr {[[[$block findInst u_slice0] getBBox] xMin] / double($dbu)}]
set north_edge [expr {[[[$block findInst u_slice0] getBBox] yMax] / double($dbu)}]
set south_edge [expr {[[[$block findInst u_slice0] getBBox] yMin] / double($dbu)}]
proc region_of {xy} {
  lassign $xy x y
  if {$y >= $::north_edge} { return north }
  if {$y <= $::south_edge} { return south }
  return column
}
proc part_of {xy} {
  return [region_of $xy]_[expr {int(floor([lindex $xy 0] / $::clock_span_width))}]
}

# Moves the sinks of a net onto one new net a part, each behind a buffer at the middle of its
# sinks, and gives the names of the nets that need a tree and of the buffers.
proc split_net {net prefix key} {
  set parts {}
  foreach sink [$net getITerms] {
    if {![$sink isInputSignal]} continue
    dict lappend parts [$key [pin_xy $sink]] $sink
  }
  set tree_nets {}
  set drivers {}
  dict for {part sinks} $parts {
    set xs [lmap sink $sinks {lindex [pin_xy $sink] 0}]
    set ys [lmap sink $sinks {lindex [pin_xy $sink] 1}]
    set part_net [clock_net ${prefix}_$part]
    foreach sink $sinks {
      $sink disconnect
      $sink connect $part_net
    }
    clock_buffer ${prefix}_${part}_driver $::clock_region_buffer [mean $xs] [mean $ys] $net $part_net
    if {[llength $sinks] > $::clock_direct_sinks} { lappend tree_nets [$part_net getName] }
    lappend drivers ${prefix}_${part}_driver
  }
  return [list $tree_nets $drivers [dict size $parts]]
}

set region_parts {}
set gated_nets {}
set direct_parts 0
foreach iterm $gate_pins {
  set gate [$iterm getInst]
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  foreach sink [$net getITerms] {
    if {[$sink isInputSignal]} { lappend sinks [pin_xy $sink] }
  }
  set xs [lmap xy $sinks {lindex $xy 0}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  if {[llength [lsort -unique [lmap xy $sinks {region_of $xy}]]] < 2 && $span <= $clock_span_width} {
    lappend gated_nets [$net getName]
    continue
  }
  set name clock_[string map {. _ \\ {} [ {} ] {}} [$gate getName]]
  lassign [split_net $net $name part_of] tree_nets drivers count
  lappend gated_nets {*}$tree_nets
  incr direct_parts [expr {$count - [llength $tree_nets]}]
  lappend region_parts [list $gate $net $drivers]
}

# GATE CLONES
# On a routability-driven placement every gated net of the top was split, and the latest flops
# (570 ps at SS against the 470 target) sat behind a merge entry's gate whose parts lay tens of
# microns from it: two long-wire buffers from the gates' tree to the gate and two more from the
# gate to its parts. Each part beyond the first therefore gets a copy of its gate beside the
# part's buffer, on the same enable and scan enable, so that the long wires carry the enable and
# not the clock, and the original gate moves to its first part. Each copy is balanced like any
# other gate below.
set clones 0
set cloned_parts {}
foreach part $region_parts {
  lassign $part gate net drivers
  set enable [[$gate findITerm ENA] getNet]
  set scan_enable [[$gate findITerm SE] getNet]
  foreach driver_name $drivers {
    set driver [$block findInst $driver_name]
    lassign [pin_xy [$driver findITerm A]] x y
    if {$driver_name eq [lindex $drivers 0]} {
      $gate setLocation [expr {round(($x - 1.5) * $dbu)}] [expr {round($y * $dbu)}]
      $gate setPlacementStatus PLACED
      lappend cloned_parts [list $gate $net [list $driver_name]]
      continue
    }
    set clone [odb::dbInst_create $block [[ord::get_db] findMaster $clock_gate_clone_cell] clock_gate_clone$clones]
    $clone setLocation [expr {round(($x - 1.5) * $dbu)}] [expr {round($y * $dbu)}]
    $clone setPlacementStatus PLACED
    [$clone findITerm ENA] connect $enable
    [$clone findITerm SE] connect $scan_enable
    set gated [clock_net clock_gate_clone${clones}_gclk]
    [$clone findITerm GCLK] connect $gated
    set input [$driver findITerm A]
    $input disconnect
    $input connect $gated
    lappend cloned_parts [list $clone $gated [list $driver_name]]
    lappend gate_pins [$clone findITerm CLK]
    incr clones
  }
}
set region_parts $cloned_parts
puts "gate clones: $clones"

# FREE FLOPS BY REGION
# The free-running flops' net reached the north band, the west column and the south band, and
# the tree builder put leaf buffers in the north band for flops in the south band (80 um of wire
# and 206 ps of slew in the first pass). They are cut by region and span like the gated nets: by
# region alone, the south band's tree hung a few far flops 110 ps after the rest behind long-wire
# buffers, while the gated parts, cut by span, landed within 25 ps of each other.
lassign [split_net $flops clock_top_flops part_of] flop_tree_nets flop_drivers count
set flop_parts [list [list "" $flops $flop_drivers]]

# The gates of split nets are the slowest, and a tree that balanced them against the far gates
# would hold them back by the far gates' wire, so they hang on a tap of their own.
set split_gates [clock_net clock_top_split_gates]
delay_chain clock_split_gate_pad $clock_pad_buffer $gate_pad_stages [list [expr {$clock_x - 2.0}] $spine_y] \
  [list $slice_middle $spine_y] $spine $split_gates $clock_spine_buffer
foreach part $region_parts {
  set clock_pin [[lindex $part 0] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $split_gates
}

global_connect
detailed_placement

# TREES UNDER THE TOP TAPS
# Only the top's own nets are built: the gates' and flops' taps and the gated nets. Left out of
# the list, the trunk and spine would be buffered again.
configure_cts_characterization -max_slew $clock_max_slew
clock_tree_synthesis -clk_nets [join [concat clock_top_gates clock_top_split_gates clock_top_lockups $flop_tree_nets $gated_nets] " "] \
  -buf_list $clock_buffers -root_buf $clock_tree_root_buffer -sink_clustering_enable -balance_levels \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -obstruction_aware -repair_clock_nets
set_propagated_clock [all_clocks]

# LEAVES AT THEIR FLOPS
# The legalizer moved some leaf buffers of the trees up to 80 um away from their flops, out of the
# crowded band, and their leaves came out at up to 157 ps of slew against 60. Each buffer that
# drives only register clock pins is put back at the middle of them.
set leaf_move_distance 8.0               ;# um from its flops' middle that a leaf buffer may stand
set moved_leaves 0
foreach net [$block getNets] {
  set driver ""
  set xs {}
  set ys {}
  set only_registers 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    if {![$iterm isInputSignal]} continue
    if {![regexp {^(SDF|DFF|DLL)} [[[$iterm getInst] getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      set only_registers 0
      break
    }
    lassign [pin_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  if {!$only_registers || $driver eq "" || ![llength $xs] || ![string match BUF* [[$driver getMaster] getName]]} continue
  set cx [mean $xs]
  set cy [mean $ys]
  lassign [pin_xy [$driver findITerm Y]] dx dy
  if {abs($dx - $cx) + abs($dy - $cy) < $leaf_move_distance} continue
  $driver setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
  $driver setPlacementStatus PLACED
  incr moved_leaves
}
puts "leaf buffers moved to their flops: $moved_leaves"

# LOCKUP LEAVES BY GROUP
# The lockup latches stand in groups at the slices' scan pins, and the tree builder gave some
# leaves latches of two groups: in the fourth pass one leaf drove eight latches at x = 335 um and
# two far to the west from x = 264 um, and its latches took 98 ps of slew at TT against 60. The
# latches of a leaf are grouped by distance, and each group after the first gets a copy of the leaf
# buffer at its middle, fed from the leaf's own input. The tree builder's dummy loads (a buffer or
# inverter with no output net) stay on the leaf and do not stop the split: in the fifth pass two
# leaves that also drove dummies were passed over, and their latches took up to 101.7 ps of slew at
# TT until the ECO split them.
set lockup_group_span 20.0               ;# um from a group's first latch that a latch may stand
set lockup_copies 0
foreach net [$block getNets] {
  set driver ""
  set sinks {}
  set only_lockups 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$load getMaster] getName]] && ([$load findITerm Y] eq "NULL" || [[$load findITerm Y] getNet] eq "NULL")} continue
    if {![string match DLL* [[$load getMaster] getName]]} {
      set only_lockups 0
      break
    }
    lappend sinks [list {*}[pin_xy $iterm] $iterm]
  }
  if {!$only_lockups || $driver eq "" || [llength $sinks] < 2 || ![string match BUF* [[$driver getMaster] getName]]} continue
  set groups {}
  foreach sink [lsort -real -index 0 $sinks] {
    lassign $sink x y
    set found -1
    for {set k 0} {$k < [llength $groups]} {incr k} {
      lassign [lindex $groups $k 0] gx gy
      if {abs($x - $gx) + abs($y - $gy) <= $lockup_group_span} { set found $k; break }
    }
    if {$found < 0} {
      lappend groups [list $sink]
    } else {
      lset groups $found [concat [lindex $groups $found] [list $sink]]
    }
  }
  if {[llength $groups] < 2} continue
  set feed [[$driver findITerm A] getNet]
  for {set k 0} {$k < [llength $groups]} {incr k} {
    set group [lindex $groups $k]
    set cx [mean [lmap sink $group {lindex $sink 0}]]
    set cy [mean [lmap sink $group {lindex $sink 1}]]
    if {$k == 0} {
      set leaf $driver
    } else {
      set group_net [clock_net [$net getName]_group$k]
      set leaf [clock_buffer [$driver getName]_group$k [[$driver getMaster] getName] $cx $cy $feed $group_net]
      foreach sink $group {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $group_net
      }
      incr lockup_copies
    }
    $leaf setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
    $leaf setPlacementStatus PLACED
  }
}
puts "lockup leaf copies for separate groups of latches: $lockup_copies"
global_connect
detailed_placement
estimate_parasitics -placement

# ARRIVALS
# Rising clock at a pin in ps at each corner, midway between early and late
proc arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
  set found {}
  foreach corner $::flow_corners {
    dict set found $corner [expr {[dict get $times clk $corner] * 1e12}]
  }
  return $found
}


# Delay of one stage of a chain at each corner, from its first buffer's input to its output
proc stage_delay {name} {
  set input [arrival ${name}_0/A]
  set output [arrival ${name}_0/Y]
  return [dict map {corner time} $output { expr {$time - [dict get $input $corner]} }]
}

# Stage count that puts the arrivals closest to their targets at every corner
proc best_count {count arrivals targets stage {lowest 1}} {
  set best $count
  set best_error 1e9
  for {set trial $lowest} {$trial <= $count + 12} {incr trial} {
    set error 0.0
    foreach corner $::flow_corners {
      set moved [expr {[dict get $arrivals $corner] + ($trial - $count) * [dict get $stage $corner]}]
      set error [expr {max($error, abs($moved - [dict get $targets $corner]))}]
    }
    if {$error < $best_error} {
      set best $trial
      set best_error $error
    }
  }
  return $best
}

proc budget_latency {level} {
  source constraints/budgets/$level.tcl
  return [dict create SS $clock_latency(slow) FF $clock_latency(fast)]
}

# PARTITION TAPS
# Each pad chain is lengthened or shortened until the pin arrival is nearest its budget at both
# corners. The slices share one chain, since the spine is balanced.
set slice_target [budget_latency prach_slice]
set correlator_target [budget_latency prach_correlator]
foreach round {1 2 3} {
  set slice_arrivals [lmap index {0 1 2 3} {arrival u_slice$index/clk}]
  set slice_mean [dict create]
  foreach corner $flow_corners {
    dict set slice_mean $corner [mean [lmap item $slice_arrivals {dict get $item $corner}]]
  }
  set slice_pad_stages [best_count $slice_pad_stages $slice_mean $slice_target [stage_delay clock_slice_pad]]
  set correlator_pad_stages [best_count $correlator_pad_stages [arrival u_correlator/clk] \
    $correlator_target [stage_delay clock_correlator_pad]]
  delay_chain clock_slice_pad $clock_pad_buffer $slice_pad_stages [list $clock_x $spine_y] \
    [list [expr {$clock_x - 4.0}] $spine_y] $spine $spine_delayed
  delay_chain clock_correlator_pad $clock_pad_buffer $correlator_pad_stages \
    [list [expr {$clock_x + 2.0}] $branch_y] $branch_end $trunk $correlator_feed
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# TAP SIZES
# Each tap is the smallest buffer in the list whose slew at the partition pin stays within the
# limit at the slow corner.
foreach {tap pin} {clock_tap_slice0 u_slice0/clk clock_tap_slice1 u_slice1/clk clock_tap_slice2 u_slice2/clk
                   clock_tap_slice3 u_slice3/clk clock_tap_correlator u_correlator/clk} {
  foreach master $clock_tap_buffers {
    [$block findInst $tap] swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    if {[get_property [get_pins $pin] slew_max_rise] <= $clock_tap_slew} break
  }
}

# TOP SINKS
# The gates' common chain brings the latest gated group to the partitions' sink window, and each
# earlier gate gets a chain of its own in front of its clock pin. The free-running flops follow
# their own chain.
proc gated_flops {gate} {
  set flops {}
  set front [list [[$gate findITerm GCLK] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[regexp {^(SDF|DFF)} $master]} {
          lappend flops [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
    set front $next
  }
  return $flops
}

proc group_mean {pins} {
  set found {}
  foreach corner $::flow_corners {
    dict set found $corner [mean [lmap pin $pins {dict get [arrival $pin] $corner}]]
  }
  return $found
}

# REGIONS OF A GATED NET
# The earlier region of each split net waits behind a chain until it meets the latest one.
proc region_flops {driver} {
  set net [[[[ord::get_db_block] findInst $driver] findITerm Y] getNet]
  set flops {}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {[regexp {^(SDF|DFF|DLL)} $master]} {
          lappend flops [$inst getName]/[[$iterm getMTerm] getName]
        }
      }
    }
    set front $next
  }
  return $flops
}
# The waits are fitted in rounds: the first from a nominal stage, the later ones with the stage
# that the longest wait chain shows, since a stage at SS came out at about 46 ps against 18. Each
# part is aimed at the latest part's arrival without its wait, so that a part that a wait has
# overshot does not pull the others after it.
# With the waits, the second pass's tree spread the top's flops over 449.6 to 617.2 ps at SS; in a
# trial without them, over 435.9 to 596.2 with 438 fewer buffers, since the parts of a net arrived
# within a picosecond of each other where no wait stood. The rounds are therefore left out
# (wait_rounds is empty), and the code stays for nets whose parts do differ.
set wait_rounds {}
set wait_counts {}
set wait_stage $gate_delay_stage
foreach round $wait_rounds {
  foreach part [concat $region_parts $flop_parts] {
    lassign $part gate net drivers
    set times {}
    set bases {}
    foreach driver $drivers {
      set time [group_mean [region_flops $driver]]
      set old [expr {[dict exists $wait_counts $driver] ? [dict get $wait_counts $driver] : 0}]
      lappend times $time
      lappend bases [dict map {corner value} $time { expr {$value - $old * [dict get $wait_stage $corner]} }]
    }
    set latest {}
    foreach base $bases {
      foreach corner $flow_corners {
        if {![dict exists $latest $corner] || [dict get $base $corner] > [dict get $latest $corner]} {
          dict set latest $corner [dict get $base $corner]
        }
      }
    }
    foreach driver $drivers time $times {
      set old [expr {[dict exists $wait_counts $driver] ? [dict get $wait_counts $driver] : 0}]
      set count [best_count $old $time $latest $wait_stage 0]
      if {$count == $old} continue
      set input [[$block findInst $driver] findITerm A]
      lassign [pin_xy $input] x y
      set place [list [expr {$x - 1.0}] $y]
      set waiting [clock_net ${driver}_waiting]
      $input disconnect
      if {$count == 0} {
        delay_chain ${driver}_wait $clock_pad_buffer 0 $place $place $net $waiting
        odb::dbNet_destroy $waiting
        $input connect $net
      } else {
        delay_chain ${driver}_wait $clock_pad_buffer $count $place $place $net $waiting
        $input connect $waiting
      }
      dict set wait_counts $driver $count
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set most 0
  set longest ""
  dict for {driver count} $wait_counts {
    if {$count > $most} { set most $count; set longest $driver }
  }
  if {$most > 1} { set wait_stage [stage_delay ${longest}_wait] }
  puts "region waits, round $round: [tcl::mathop::+ 0 {*}[dict values $wait_counts]] stages, stage $wait_stage"
}
set region_chains [tcl::mathop::+ 0 {*}[dict values $wait_counts]]
global_connect
detailed_placement
estimate_parasitics -placement

set top_target [dict create]
foreach corner $flow_corners {
  dict set top_target $corner [expr {[dict get $slice_target $corner] + [dict get $partition_insertion prach_slice $corner]}]
}
set gate_groups {}
foreach iterm $gate_pins {
  set gate [$iterm getInst]
  set pins [gated_flops $gate]
  if {[llength $pins]} { lappend gate_groups [list $gate $pins] }
}

proc latest_gated {groups} {
  set latest {}
  foreach group $groups {
    set times [group_mean [lindex $group 1]]
    foreach corner $::flow_corners {
      if {![dict exists $latest $corner] || [dict get $times $corner] > [dict get $latest $corner]} {
        dict set latest $corner [dict get $times $corner]
      }
    }
  }
  return $latest
}

set split_groups {}
set plain_groups {}
set split_names [lmap part $region_parts {[lindex $part 0] getName}]
foreach group $gate_groups {
  if {[[lindex $group 0] getName] in $split_names} {
    lappend split_groups $group
  } else {
    lappend plain_groups $group
  }
}
# A placement can leave either kind without a gate, and its pad then keeps its length.
set split_pad_stages $gate_pad_stages
if {[llength $split_groups]} {
  set split_pad_stages [best_count $gate_pad_stages [latest_gated $split_groups] $top_target [stage_delay clock_split_gate_pad]]
}
if {[llength $plain_groups]} {
  set gate_pad_stages [best_count $gate_pad_stages [latest_gated $plain_groups] $top_target [stage_delay clock_gate_pad]]
}
delay_chain clock_split_gate_pad $clock_pad_buffer $split_pad_stages [list [expr {$clock_x - 2.0}] $spine_y] \
  [list $slice_middle $spine_y] $spine $split_gates $clock_spine_buffer
delay_chain clock_gate_pad $clock_pad_buffer $gate_pad_stages [list [expr {$clock_x - 2.0}] $spine_y] \
  [list $slice_middle $spine_y] $spine $gates $clock_spine_buffer
global_connect
detailed_placement
estimate_parasitics -placement

# Every gated group is brought to the target, and a group that the pads already leave late
# keeps no chain. The first round guesses each gate's chain from a nominal stage, and the second
# corrects it with the stage that the chains actually show.
set aim $top_target
set stage $gate_delay_stage
set counts [lrepeat [llength $gate_groups] 0]
set leaves {}
foreach group $gate_groups {
  lappend leaves [[[lindex $group 0] findITerm CLK] getNet]
}
foreach round {1 2 3} {
  set wanted {}
  foreach group $gate_groups count $counts {
    lappend wanted [best_count $count [group_mean [lindex $group 1]] $aim $stage 0]
  }
  set index 0
  foreach group $gate_groups leaf $leaves count $wanted {
    set gate [lindex $group 0]
    set clock_pin [$gate findITerm CLK]
    if {$count != [lindex $counts $index]} {
      lassign [$gate getLocation] x y
      set place [list [expr {$x / double($dbu) - 1.0}] [expr {$y / double($dbu)}]]
      $clock_pin disconnect
      if {$count == 0} {
        delay_chain clock_gate_delay$index $clock_pad_buffer 0 $place $place $leaf $leaf
        odb::dbNet_destroy [clock_net clock_gate_delayed$index]
        $clock_pin connect $leaf
      } else {
        set delayed [clock_net clock_gate_delayed$index]
        delay_chain clock_gate_delay$index $clock_pad_buffer $count $place $place $leaf $delayed
        $clock_pin connect $delayed
      }
      lset counts $index $count
    }
    incr index
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement

  # Measured stage of the longest chain for the next round
  set longest [lsearch -exact $counts [tcl::mathfunc::max {*}$counts]]
  if {[lindex $counts $longest] > 1} { set stage [stage_delay clock_gate_delay$longest] }
}

set flop_pad_stages [best_count $flop_pad_stages [group_mean [lmap iterm $flop_pins {
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}]] $aim [stage_delay clock_flop_pad]]
delay_chain clock_flop_pad $clock_pad_buffer $flop_pad_stages [list [expr {$clock_x - 2.0}] $spine_y] \
  [list $slice_middle $spine_y] $spine $flops $clock_spine_buffer
global_connect
detailed_placement
estimate_parasitics -placement

# EARLY LEAVES
# A leaf net whose flops still arrive well ahead of the target gets a buffer in front of them, up
# to leaf_trim_stages; with two at most, the north band's free flops stayed 85 ps early.
set trimmed 0
foreach net [$block getNets] {
  set sinks {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks] || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
  set early [expr {[dict get $top_target SS] - [dict get [group_mean [lmap iterm $sinks {
    string cat [[$iterm getInst] getName] /CLK
  }]] SS]}]
  set count [expr {int(round(($early - $leaf_trim_slack) / [dict get $stage SS]))}]
  if {$count < 1} continue
  set xs [lmap iterm $sinks {lindex [pin_xy $iterm] 0}]
  set ys [lmap iterm $sinks {lindex [pin_xy $iterm] 1}]
  set trimmed_net [clock_net clock_leaf_trimmed$trimmed]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $trimmed_net
  }
  set place [list [mean $xs] [mean $ys]]
  delay_chain clock_leaf_trim$trimmed $clock_pad_buffer [expr {min($count, $leaf_trim_stages)}] $place $place $net $trimmed_net
  incr trimmed
}
global_connect
detailed_placement
estimate_parasitics -placement

# The structure stays where it is from here on.
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# CLOCK REPORT
set stream [open $clock_report w]
puts $stream [format "%-16s %8s %8s %8s %8s" pin SS budget FF budget]
foreach name [lsort [dict keys $partition_pins]] {
  set partition_level [[[$block findInst $name] getMaster] getName]
  set times [arrival $name/clk]
  set budget [budget_latency $partition_level]
  puts $stream [format "%-16s %8.1f %8.0f %8.1f %8.0f" $name/clk [dict get $times SS] [dict get $budget SS] \
    [dict get $times FF] [dict get $budget FF]]
}
set top_pins {}
foreach group $gate_groups { lappend top_pins {*}[lindex $group 1] }
foreach iterm $flop_pins { lappend top_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
foreach corner $flow_corners {
  set times [lmap pin $top_pins {dict get [arrival $pin] $corner}]
  puts $stream [format "%-3s top flops %d: %.1f to %.1f, mean %.1f, target %.0f" $corner [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times] [dict get $top_target $corner]]
}
set times [lmap iterm $lockup_pins {dict get [arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] SS}]
puts $stream [format "SS  lockup latches %d: %.1f to %.1f" [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
puts $stream "stages: slice pad $slice_pad_stages, correlator pad $correlator_pad_stages, gate pads $gate_pad_stages and $split_pad_stages, flop pad $flop_pad_stages, region waits $region_chains"
puts $stream "gated nets split into parts: [llength $region_parts], gate clones: $clones, parts driven without a tree: $direct_parts, free-flop regions: [llength $flop_drivers]"
puts $stream "gate chains: [lsort -integer $counts]"
puts $stream "early leaves trimmed: $trimmed, leaf buffers moved to their flops: $moved_leaves, lockup leaf copies: $lockup_copies"
close $stream
puts [exec cat $clock_report]

# NET NAMES
# Some tap and spine nets carry the names of the buffers that drive them, and the SPEF reader then
# takes their nodes for pins of those buffers and drops their parasitics, so such a net takes a
# suffix.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename [$net getName]_net }
}

# The tree before repair, for its own analysis
write_db $build/6_cts_tree.odb

# REPAIR
# Port budgets follow the tree, so the constraints are read again before repair. Hold is repaired
# with the scan controls free, so that shift paths are mended too.
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The gate copies add their SE pins to scan_en's net after placement's repair, so the net is
# repaired again with its case lifted: left under case analysis, 547 SE pins reached 5.5 ns of slew
# at sign-off in the third pass.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
# Hold repair stops at its buffer limit (RSZ-0060) and leaves the rest for the report.
unset_case_analysis [get_ports {scan_en test_mode}]
# Sign-off holds scan_en and test_mode constant in each mode, so their own paths into the flops'
# SE pins and the clock gates are never timed there. Timed here, a 95 ps hold miss on them that
# no buffer can mend stopped the repair after one buffer, so they are left out of it.
set_false_path -hold -from [get_ports {scan_en test_mode}]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
  puts "hold repair stopped: $message"
}
unset_path_exceptions -hold -from [get_ports {scan_en test_mode}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
detailed_placement
global_connect
estimate_parasitics -placement
report_top_slack $reports/cts_timing.rpt

write_db $build/6_cts.odb
