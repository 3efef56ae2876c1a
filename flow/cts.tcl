source flow/setup.tcl
source flow/corners.tcl

read_corner_libraries $flow_corners
read_db $build/5_place.odb
read_constraints func
set_layer_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}
# The kit's delay cells (HB*xp67) fall under the small-cell pattern, but hold
# repair needs them: with plain buffers alone the scan and macro inputs take
# about twice the cells.
unset_dont_use [get_lib_cells HB*xp67_ASAP7*]
set block [ord::get_db_block]
set dbu [block_dbu]
set cts_report $reports/cts_clock.rpt
set timing $reports/cts_timing.rpt
file delete $cts_report $timing

# MACRO CLOCK PINS OFF
# The tree builder would balance the macros as a group of their own, well
# ahead of the flops, so their clock pins leave the net until the tree stands.
set detached {}
foreach pin [macro_clock_pins] {
  set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
  lappend detached [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}

# CLOCK TREE
configure_cts_characterization -max_slew $clock_max_slew
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets {*}$clock_tree_options \
  -buf_list $clock_buffers -root_buf $clock_root_buffer
set_propagated_clock [all_clocks]

detailed_placement

# MACRO CLOCK PINS ON
# A macro clock pin loads 25 fF, as much as sixty flops, so each gets a buffer
# of its own beside it. Its feed is a net on the way from the root to the
# nearest leaf buffer of the tree that grew from the pin's own net, and the
# feed and the buffer's size are chosen to land the pin just ahead of the
# flops' mean arrival at SS.
proc tree_leaf_buffers {root} {
  set leaves {}
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        foreach load [$output getITerms] {
          if {[$load isInputSignal] && [string match *DF* [[[$load getInst] getMaster] getName]]} {
            lappend leaves $inst
            break
          }
        }
        lappend next $output
      }
    }
    set front $next
  }
  return $leaves
}

# Nets from a buffer's input up to the root, as far as their drivers lie
# within reach of the pin. A feed from further away would hang a long wire on
# a net near the root and slow every flop below it.
proc feed_nets {buffer root x y reach} {
  set nets {}
  set net [[$buffer findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    lassign [$driver getAvgXY] found driver_x driver_y
    if {[llength $nets] && abs($driver_x - $x) + abs($driver_y - $y) > $reach * $::dbu} break
    lappend nets $net
    if {$net eq $root} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $nets
}

set macro_buffers {}
foreach entry $detached {
  lassign $entry iterm net_name
  set root [$block findNet $net_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  foreach leaf [tree_leaf_buffers $root] {
    lassign [[$leaf findITerm Y] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set name macro_clock_buffer_[llength $macro_buffers]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $macro_clock_buffers 0]] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {int($pin_x - $dbu)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  set feeds [feed_nets $nearest $root $pin_x $pin_y $macro_feed_reach]
  lappend macro_buffers [list $buffer [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $feeds]
  [$buffer findITerm A] connect [lindex $feeds 0]
}
global_connect
detailed_placement
estimate_parasitics -placement
set ::source_latency $clock_latency(slow)

# Moving the buffer rebuilds the parasitics of the nets it touches only.
proc move_macro_buffer {buffer feed master} {
  set input [$buffer findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect $feed
  replace_cell [$buffer getName] $master
  foreach net [list $old $feed [[$buffer findITerm Y] getNet]] {
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
}

# Each choice moves the flops' mean a little, so the choice is made twice.
foreach pass {1 2} {
  foreach entry $macro_buffers {
    lassign $entry buffer pin feeds
    lassign [::clock_arrival::measure clk] name flops means
    set target [expr {[sta::time_sta_ui [dict get $means SS]] - $::source_latency - $macro_lead_target}]
    set best ""
    foreach feed $feeds {
      foreach master $macro_clock_buffers {
        move_macro_buffer $buffer $feed $master
        set arrival [clock_insertion $pin SS]
        if {$best eq "" || abs($arrival - $target) < $best_miss} {
          set best [list $feed $master]
          set best_miss [expr {abs($arrival - $target)}]
        }
      }
      # Feeds further up are earlier still.
      if {$arrival < $target - 10} break
    }
    move_macro_buffer $buffer {*}$best
    puts [format "pass %d %s: %s from %s, %.1f ps at SS against %.1f" $pass $pin [lindex $best 1] \
      [[lindex $best 0] getName] [clock_insertion $pin SS] $target]
  }
}

detailed_placement
estimate_parasitics -placement

# INSERTION BUDGET
# The top's taps are balanced against the budgeted insertion, so a tree that
# comes out short gets buffers at its root until the flops' mean reaches it.
set clock_port [$block findBTerm clk]
lassign [$clock_port getFirstPinLocation] found port_x port_y
set stages 0
while 1 {
  lassign [::clock_arrival::measure clk] name flops means
  set mean [expr {[sta::time_sta_ui [dict get $means SS]] - $::source_latency}]
  if {$clock_insertion_target - $mean < 10} break
  insert_buffer -net [get_nets [[$clock_port getNet] getName]] -buffer_cell $clock_root_buffer \
    -buffer_name clock_root_pad_$stages -location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu)}]]
  estimate_parasitics -placement
  incr stages
}
puts [format "root pad of %d buffers, flops' mean insertion %.1f ps at SS against %.1f" $stages $mean $clock_insertion_target]

report_to $cts_report puts "BEFORE REPAIR"
report_clock_insertion $cts_report

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the SDC is read again.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_to $timing puts "BEFORE REPAIR"
report_corner_slack $timing

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

hold_in_both_modes
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
functional_mode

# Hold buffers on shared input nets can cost setup elsewhere. Setup is then
# repaired without taking buffers out, and hold once more.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
hold_in_both_modes
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
functional_mode

detailed_placement
check_placement -verbose
global_connect

write_db $build/6_cts.odb

# REPORTS
estimate_parasitics -placement
report_to $timing puts "AFTER REPAIR"
report_corner_slack $timing
report_to $cts_report puts "AFTER REPAIR"
report_clock_insertion $cts_report
report_to $timing report_checks -path_delay max -scenes SS -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_to $timing report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_to $cts_report report_cts
