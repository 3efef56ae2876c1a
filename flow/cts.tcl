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

# SINK BALANCING
# The tree builder balances gated against free branches coarsely, and the
# correlator's flops came out over 100 ps apart. Each leaf buffer whose flops
# sit away from the mean is fed instead from the net of its own tree whose
# arrival puts its flops nearest the mean, among nets driven within reach of
# it. A net takes at most one new load a pass, and only nets that drive
# buffers or gates are used, so no leaf slows down. A clock gate whose whole
# group is off is moved the same way, but an ICGx1's delay follows its input
# slew too closely to trust the prediction, so each move of a gate is timed
# and taken back unless its flops come nearer the mean.
proc tree_nets {root} {
  set nets {}
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} { lappend next $output }
        }
      }
    }
    set front $next
  }
  return $nets
}

proc net_loads {net pattern} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match $pattern [[[$iterm getInst] getMaster] getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Moves each item {iterm arrival} whose group is off the target to a better
# feed among the candidate nets {net arrival x y}.
proc rehang {items candidates target tolerance reach} {
  global dbu
  set taken {}
  set moved 0
  foreach item $items {
    lassign $item iterm now
    if {abs($now - $target) < $tolerance} continue
    set parent [$iterm getNet]
    set parent_arrival ""
    foreach candidate $candidates {
      if {[lindex $candidate 0] eq $parent} { set parent_arrival [lindex $candidate 1] }
    }
    if {$parent_arrival eq ""} continue
    set offset [expr {$now - $parent_arrival}]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_miss [expr {abs($now - $target) - 3}]
    foreach candidate $candidates {
      lassign $candidate net arrival cx cy
      if {$net eq $parent || [dict exists $taken $net]} continue
      if {abs($cx - $x) + abs($cy - $y) > $reach * $dbu} continue
      set miss [expr {abs($arrival + $offset - $target)}]
      if {$miss < $best_miss} {
        set best $net
        set best_miss $miss
      }
    }
    if {$best eq ""} continue
    $iterm disconnect
    $iterm connect $best
    dict set taken $best 1
    incr moved
  }
  return $moved
}

# Nets of a tree that drive buffers or gates, with their arrival and driver
proc feed_candidates {nets} {
  set candidates {}
  foreach net $nets {
    if {![llength [net_loads $net BUF*]] && ![llength [net_loads $net ICG*]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend candidates [list $net [clock_insertion [iterm_name $iterm] SS] $x $y]
      }
    }
  }
  return $candidates
}

# Mean arrival of a sample of the flops behind a clock gate
proc gate_arrival {gate} {
  set times {}
  foreach net [tree_nets [[$gate findITerm GCLK] getNet]] {
    set flops [net_loads $net *DF*]
    if {[llength $flops]} { lappend times [clock_insertion [iterm_name [lindex $flops 0]] SS] }
  }
  if {![llength $times]} { return "" }
  return [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

proc balance_gate {gate candidates target tolerance reach} {
  global dbu
  set now [gate_arrival $gate]
  if {$now eq "" || abs($now - $target) < $tolerance} { return 0 }
  set pin [$gate findITerm CLK]
  set parent [$pin getNet]
  set parent_arrival ""
  foreach candidate $candidates {
    if {[lindex $candidate 0] eq $parent} { set parent_arrival [lindex $candidate 1] }
  }
  if {$parent_arrival eq ""} { return 0 }
  lassign [$pin getAvgXY] found x y
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate net arrival cx cy
    if {$net eq $parent || abs($cx - $x) + abs($cy - $y) > $reach * $dbu} continue
    lappend ranked [list [expr {abs($arrival + $now - $parent_arrival - $target)}] $net]
  }
  set best $parent
  set best_miss [expr {abs($now - $target)}]
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 2] {
    set net [lindex $entry 1]
    $pin disconnect
    $pin connect $net
    foreach touched [list $parent $net] { est::estimate_parasitic_net [get_nets [$touched getName]] }
    set miss [expr {abs([gate_arrival $gate] - $target)}]
    if {$miss < $best_miss - 3} {
      set best $net
      set best_miss $miss
    }
    $pin disconnect
    $pin connect $parent
    foreach touched [list $parent $net] { est::estimate_parasitic_net [get_nets [$touched getName]] }
  }
  if {$best eq $parent} { return 0 }
  $pin disconnect
  $pin connect $best
  foreach touched [list $parent $best] { est::estimate_parasitic_net [get_nets [$touched getName]] }
  return 1
}

proc balance_sinks {target tolerance reach} {
  global block
  set moved 0
  set roots [list [[$block findBTerm clk] getNet]]
  foreach gate [$block getInsts] {
    if {[string match ICG* [[$gate getMaster] getName]]} { lappend roots [[$gate findITerm GCLK] getNet] }
  }
  foreach root $roots {
    set nets [tree_nets $root]
    set candidates [feed_candidates $nets]
    foreach net $nets {
      foreach gate [net_loads $net ICG*] {
        incr moved [balance_gate [$gate getInst] $candidates $target $tolerance $reach]
      }
    }
    set candidates [feed_candidates $nets]
    set leaves {}
    foreach net $nets {
      set flops [net_loads $net *DF*]
      if {[llength $flops] && ![llength [net_loads $net BUF*]] && ![llength [net_loads $net ICG*]]} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend leaves [list [[$iterm getInst] findITerm A] [clock_insertion [iterm_name [lindex $flops 0]] SS]]
          }
        }
      }
    }
    incr moved [rehang $leaves $candidates $target $tolerance $reach]
  }
  estimate_parasitics -placement
  return $moved
}

detailed_placement
estimate_parasitics -placement
set ::source_latency $clock_latency(slow)
if {$clock_balance_passes} {
  lassign [::clock_arrival::measure clk] name flops means
  set balance_target [expr {[sta::time_sta_ui [dict get $means SS]] - $::source_latency}]
  for {set pass 1} {$pass <= $clock_balance_passes} {incr pass} {
    set moved [balance_sinks $balance_target $clock_balance_tolerance $clock_balance_reach]
    puts [format "sink balancing pass %d: %d moved toward %.1f ps" $pass $moved $balance_target]
    if {!$moved} break
  }
}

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

# Nets from a buffer's input up to the root
proc feed_nets {buffer root} {
  set nets {}
  set net [[$buffer findITerm A] getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    if {$net eq $root} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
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
  set feeds [feed_nets $nearest $root]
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

# Hold is repaired with scan_en free, so the shift paths into SI get their
# buffers in the same pass as the functional ones.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports scan_en]

# Hold buffers on shared input nets can cost setup elsewhere. Setup is then
# repaired without taking buffers out, and hold once more.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports scan_en]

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
