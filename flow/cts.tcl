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

# A level's own steps on the built tree, before the macros join it
if {[info procs level_tree_steps] ne ""} { level_tree_steps }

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
# Every net of the tree under a root, through its buffers
proc tree_nets {root} {
  set nets {}
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend next $output }
      }
    }
    set front $next
  }
  return $nets
}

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
  # Other nets of the tree whose buffers lie within reach may be earlier: in the first pass the
  # correlator's accumulation macros 4 and 5 found nothing earlier than 400 ps up their nearest
  # leaf's own feed, against a target near 350.
  foreach net [tree_nets $root] {
    if {$net in $feeds} continue
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $macro_feed_reach * $dbu} { lappend feeds $net }
  }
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

# GATED BRANCHES
# The tree builder balances a gated branch against the free ones only coarsely: in the first pass
# the correlator's flops spread over 300 to 424 ps at this stage and 418 to 556 ps once extracted,
# against the 60 ps that the skew table gives a partition's sinks. Where a level sets
# gate_trim_levels, each clock gate whose registers' mean lies more than that off the flops'
# mean is moved: a late gate up its feed towards the root, an early one behind buffers of its own.
# A trial move and a fresh timing update for each gate took a minute or two a gate, so each round
# predicts every move from one timing update, makes them all, and the next round mends the rest.
proc gate_sinks {gate} {
  set pins {}
  set front [list [[$gate findITerm GCLK] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *DF* $master]} {
          lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} { lappend next [$output getNet] }
          }
        }
      }
    }
    set front $next
  }
  return $pins
}

proc sinks_mean {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [clock_insertion $pin SS]}] }
  return [expr {$total / [llength $pins]}]
}

proc flops_mean {} {
  lassign [::clock_arrival::measure clk] name flops means
  return [expr {[sta::time_sta_ui [dict get $means SS]] - $::source_latency}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# The trim buffers that stand between a gate and its feed, nearest the gate first
proc trim_buffers {gate} {
  set found {}
  set driver [net_driver [[$gate findITerm CLK] getNet]]
  while {$driver ne "" && [string match gate_trim_* [[$driver getInst] getName]]} {
    lappend found [$driver getInst]
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  return $found
}

if {[info exists gate_trim_levels]} {
  estimate_parasitics -placement
  set ::source_latency $clock_latency(slow)
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sinks [gate_sinks $inst]
    # Up to 32 registers, spread over the list, stand for the gate's mean.
    set step [expr {max(1, [llength $sinks] / 32)}]
    set sample {}
    for {set k 0} {$k < [llength $sinks]} {incr k $step} { lappend sample [lindex $sinks $k] }
    if {[llength $sample]} { lappend gates [list $inst $sample] }
  }
  set trims 0
  set stage_estimate $gate_trim_stage
  foreach round {1 2 3} {
    set target [flops_mean]
    set moves {}
    foreach entry $gates {
      lassign $entry gate sinks
      set clock_pin [$gate findITerm CLK]
      set mean [sinks_mean $sinks]
      set miss [expr {$mean - $target}]
      if {abs($miss) <= $gate_trim_tolerance} continue
      set here [clock_insertion [iterm_name $clock_pin] SS]
      if {$miss > 0 && [llength [trim_buffers $gate]]} {
        # Late behind its own trim buffers: taking them out again left the estimator's parasitics
        # inconsistent (EST-0104), so the pads are sized not to overshoot and such a gate stays.
        continue
      } elseif {$miss > 0} {
        # Up the feed, to the net whose arrival brings the mean nearest the target
        lassign [$clock_pin getAvgXY] found gate_x gate_y
        set best ""
        set best_miss $miss
        set net [[net_driver [$clock_pin getNet]] getInst]
        set net [[$net findITerm A] getNet]
        for {set climb 0} {$climb < $gate_trim_levels} {incr climb} {
          set driver [net_driver $net]
          if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
          lassign [$driver getAvgXY] found x y
          # A feed from further away would hang a long wire on a net near the root.
          if {abs($x - $gate_x) + abs($y - $gate_y) > $macro_feed_reach * $dbu} break
          set predicted [expr {$miss - ($here - [clock_insertion [iterm_name $driver] SS])}]
          if {abs($predicted) < abs($best_miss)} {
            set best $net
            set best_miss $predicted
          }
          set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$best ne ""} { lappend moves [list climb $gate $best $mean] }
      } else {
        # As many buffers as fit in the miss and the tolerance
        set count [expr {min($gate_trim_levels, max(1, int(floor((-$miss + $gate_trim_tolerance) / $stage_estimate))))}]
        lappend moves [list pad $gate $count $mean]
      }
    }
    if {![llength $moves]} break
    foreach move $moves {
      lassign $move kind gate what mean
      set clock_pin [$gate findITerm CLK]
      switch $kind {
        climb {
          # As for the macro buffers, each net that an odb edit touches gets its parasitics at
          # once; a later insert_buffer otherwise stops with EST-0104.
          set old [$clock_pin getNet]
          $clock_pin disconnect
          $clock_pin connect $what
          foreach net [list $old $what] { est::estimate_parasitic_net [get_nets [$net getName]] }
        }
        pad {
          # Built in odb, as the macro buffers are: insert_buffer in a later round stopped with
          # EST-0104 (inconsistent parasitics state).
          lassign [$clock_pin getAvgXY] found x y
          for {set k 0} {$k < $what} {incr k} {
            set name gate_trim_[incr ::gate_trim_count]
            set feed [$clock_pin getNet]
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $gate_trim_buffer] $name]
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            $buffer setLocation [expr {int($x - $dbu)}] [expr {int($y)}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $feed
            [$buffer findITerm Y] connect $net
            $clock_pin disconnect
            $clock_pin connect $net
            foreach touched [list $feed $net] { est::estimate_parasitic_net [get_nets [$touched getName]] }
          }
        }
      }
      incr trims
    }
    detailed_placement
    estimate_parasitics -placement
    # The stage delay is learnt from the padded gates of this round.
    set learnt {}
    foreach move $moves {
      lassign $move kind gate what mean
      if {$kind ne "pad"} continue
      set sinks [lindex [lsearch -index 0 -inline $gates $gate] 1]
      lappend learnt [expr {([sinks_mean $sinks] - $mean) / $what}]
    }
    if {[llength $learnt]} {
      set stage_estimate [expr {max(5.0, [tcl::mathop::+ {*}$learnt] / [llength $learnt])}]
    }
    puts [format "gate trim round %d: %d moves, flops' mean %.1f ps at SS, %.1f ps a trim buffer" $round \
      [llength $moves] [flops_mean] $stage_estimate]
  }
  set worst 0.0
  set target [flops_mean]
  foreach entry $gates {
    lassign $entry gate sinks
    set miss [expr {[sinks_mean $sinks] - $target}]
    if {abs($miss) > abs($worst)} { set worst $miss }
  }
  puts [format "gate trim: %d moves, %d trim buffers, worst gate mean %+.1f ps off the flops' mean" $trims \
    [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] gate_trim_*]] $worst]
}

# GATES THAT LEAD
# The tone registers take the front end's bus straight from the ports, and at the top a delay on
# each of those wires costs a cell a wire: in the tenth pass 1,209 tone input buffers became delay
# cells to meet flat hold at FF. Where a level sets gate_leads, each clock gate that matches one of
# its patterns has its clock pin moved up its feed, to the net that lands its registers' mean
# nearest the given lead (ps at SS) before the flops' mean.
if {[info exists gate_leads]} {
  estimate_parasitics -placement
  set ::source_latency $clock_latency(slow)
  foreach {pattern lead} $gate_leads {
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} continue
      set sinks [gate_sinks $inst]
      set step [expr {max(1, [llength $sinks] / 32)}]
      set sample {}
      for {set k 0} {$k < [llength $sinks]} {incr k $step} { lappend sample [lindex $sinks $k] }
      set clock_pin [$inst findITerm CLK]
      set target [expr {[flops_mean] - $lead}]
      set mean [sinks_mean $sample]
      set miss [expr {$mean - $target}]
      set here [clock_insertion [iterm_name $clock_pin] SS]
      lassign [$clock_pin getAvgXY] found gate_x gate_y
      set best ""
      set best_miss $miss
      set net [[[net_driver [$clock_pin getNet]] getInst] findITerm A]
      set net [$net getNet]
      while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
        lassign [$driver getAvgXY] found x y
        if {abs($x - $gate_x) + abs($y - $gate_y) > $macro_feed_reach * $dbu} break
        set predicted [expr {$miss - ($here - [clock_insertion [iterm_name $driver] SS])}]
        if {abs($predicted) < abs($best_miss)} {
          set best $net
          set best_miss $predicted
        }
        set net [[[$driver getInst] findITerm A] getNet]
      }
      if {$best ne ""} {
        set old [$clock_pin getNet]
        $clock_pin disconnect
        $clock_pin connect $best
        foreach touched [list $old $best] { est::estimate_parasitic_net [get_nets [$touched getName]] }
      }
      puts [format "gate lead %s: registers' mean %.1f ps at SS, %.1f after the move, target %.1f (flops' mean less %s)" \
        [$inst getName] $mean [sinks_mean $sample] $target $lead]
    }
  }
  detailed_placement
  estimate_parasitics -placement
}

# Each choice moves the flops' mean a little, so the choice is made twice, and the second pass
# ranks the feeds with the delay from feed to pin that the first pass measured: at a guess of
# 30 ps the correlator's macros all took leaf feeds and came out 12 to 37 ps late.
foreach pass {1 2} {
  if {[info exists buffer_delays] && [llength $buffer_delays]} {
    set macro_buffer_delay [expr {[tcl::mathop::+ {*}$buffer_delays] / [llength $buffer_delays]}]
    puts [format "macro buffers: %.1f ps from feed to pin, measured" $macro_buffer_delay]
  }
  set buffer_delays {}
  foreach entry $macro_buffers {
    lassign $entry buffer pin feeds
    lassign [::clock_arrival::measure clk] name flops means
    set target [expr {[sta::time_sta_ui [dict get $means SS]] - $::source_latency - $macro_lead_target}]
    set best ""
    # The feeds are ranked by their drivers' arrival plus one buffer's worth, and the three
    # nearest the target are tried with each buffer size.
    set ranked {}
    foreach feed $feeds {
      set driver ""
      foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq ""} continue
      set early [clock_insertion [[$driver getInst] getName]/[[$driver getMTerm] getName] SS]
      lappend ranked [list $feed [expr {abs($early + $macro_buffer_delay - $target)}]]
    }
    foreach entry [lrange [lsort -real -index 1 $ranked] 0 2] {
      set feed [lindex $entry 0]
      foreach master $macro_clock_buffers {
        move_macro_buffer $buffer $feed $master
        set arrival [clock_insertion $pin SS]
        if {$best eq "" || abs($arrival - $target) < $best_miss} {
          set best [list $feed $master]
          set best_miss [expr {abs($arrival - $target)}]
        }
      }
    }
    move_macro_buffer $buffer {*}$best
    set arrival [clock_insertion $pin SS]
    foreach iterm [[lindex $best 0] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend buffer_delays [expr {$arrival - [clock_insertion [[$iterm getInst] getName]/[[$iterm getMTerm] getName] SS]}]
      }
    }
    puts [format "pass %d %s: %s from %s, %.1f ps at SS against %.1f" $pass $pin [lindex $best 1] \
      [[lindex $best 0] getName] $arrival $target]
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
