source flow/setup.tcl
source flow/corners.tcl

read_corner_libraries $flow_corners
read_db $build/6_cts.odb
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}
unset_dont_use [get_lib_cells HB*xp67_ASAP7*]
set timing $reports/route_timing.rpt
file delete $timing

# GLOBAL ROUTE
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_to $timing puts "GLOBAL ROUTE"
report_corner_slack $timing
set block [ord::get_db_block]

# REPAIR ON GLOBAL ROUTES
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
hold_in_both_modes
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
functional_mode
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
hold_in_both_modes
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
functional_mode

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair_timing.rpt
global_connect
estimate_parasitics -global_routing
report_to $timing puts "GLOBAL ROUTE AFTER REPAIR"
report_corner_slack $timing

# GATE TRIM
# The tree builder balances the branches behind clock gates coarsely: in the slice, the flops
# behind u_weights.u_current_gate came out 33 ps after the mean once extracted, while the
# placement estimate showed no gate off by 10 ps, so this is done on global routes. Each gate
# whose flops sit more than the tolerance off the mean is tried one and two levels up its tree
# (if late) or behind a buffer of its own (if early), and a trial is kept only if the flops'
# deviation from their mean shrinks. The trim follows the last repair, because repair_design
# stopped with EST-0104 (inconsistent parasitics state) after any trial, and the ECO repairs
# what it leaves on extracted parasitics.
proc flop_arrivals {} {
  lassign [::clock_arrival::measure clk] name flops means
  set times {}
  dict for {pin corners} $flops {
    dict set times [get_full_name $pin] [sta::time_sta_ui [dict get $corners SS]]
  }
  return $times
}

proc flop_deviation {} {
  set times [dict values [flop_arrivals]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set sum 0.0
  foreach time $times { set sum [expr {$sum + ($time - $mean) ** 2}] }
  return [expr {sqrt($sum / [llength $times])}]
}

# Clock pins of the flops behind a gate, through its buffers
proc gated_flops {gate} {
  set pins {}
  set front [list [[$gate findITerm GCLK] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match BUF* $master]} { lappend next [[[$iterm getInst] findITerm Y] getNet] }
        if {[string match *DF* $master]} {
          lappend pins [get_full_name [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
        }
      }
    }
    set front $next
  }
  return $pins
}

# Changes the clock nets, then routes them again
proc reroute {script} {
  global_route -start_incremental
  uplevel 1 $script
  global_route -end_incremental
  estimate_parasitics -global_routing
}

proc upstream_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return ""
}

proc trim_gate {gate late} {
  global block
  set pin [$gate findITerm CLK]
  set parent [$pin getNet]
  set deviation [flop_deviation]
  if {$late} {
    set best ""
    set net $parent
    foreach level {1 2} {
      set net [upstream_net $net]
      if {$net eq ""} break
      reroute {
        $pin disconnect
        $pin connect $net
      }
      set trial [flop_deviation]
      if {$trial < $deviation - 0.2} {
        set best $net
        set deviation $trial
      }
    }
    reroute {
      $pin disconnect
      $pin connect [expr {$best eq "" ? $parent : $best}]
    }
    return [expr {$best ne ""}]
  }
  set name [$gate getName]_delay
  reroute {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::gate_trim_buffer] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    lassign [$pin getAvgXY] found x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin disconnect
    $pin connect $net
  }
  if {[flop_deviation] < $deviation - 0.2} { return 1 }
  reroute {
    $pin disconnect
    $pin connect $parent
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  return 0
}

set trimmed 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set pins [gated_flops $gate]
  if {![llength $pins]} continue
  set times [flop_arrivals]
  set mean [expr {[tcl::mathop::+ {*}[dict values $times]] / [dict size $times]}]
  set behind [lmap pin $pins {expr {[dict exists $times $pin] ? [dict get $times $pin] : [continue]}}]
  if {![llength $behind]} continue
  set offset [expr {[tcl::mathop::+ {*}$behind] / [llength $behind] - $mean}]
  if {abs($offset) < $gate_trim_tolerance} continue
  set moved [trim_gate $gate [expr {$offset > 0}]]
  puts [format "gate trim: %s %+.1f ps off the mean, %s" [$gate getName] $offset [expr {$moved ? "moved" : "kept"}]]
  incr trimmed $moved
}
puts [format "gate trim: %d gates moved, flops' deviation %.1f ps at SS" $trimmed [flop_deviation]]

report_to $timing puts "AFTER GATE TRIM"
report_corner_slack $timing

# A setup miss this far out is a floorplan or synthesis problem, and detailed
# routing would only hide it for half an hour.
set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
if {$worst < -$route_setup_limit} {
  error [format "setup at SS is %.1f ps after global routing; not routing in detail" $worst]
}

# ANTENNAS
check_antennas -report_file $reports/route_antennas_global.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $droute_end_iter -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

write_db $build/7_route.odb
