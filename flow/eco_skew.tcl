# PORT REGISTERS OFF THE MEAN
# Sourced by flow/eco_setup.tcl on its routed database, with extracted parasitics loaded. Sign-off
# holds every port register within 5% of the period of the registers' mean clock arrival. In the
# correlator at 0.52 the full reroutes of the hold and setup ECOs left the accumulator's and the
# detector's registers in the logic region up to 53.0 ps after the mean at SS, on leaf buffers that
# the tree builder fed across 60 to 110 um from trunk buffers in the middle of the strip. Such a
# leaf takes its feed's feed instead, which moves its registers earlier by the feed buffer's own
# delay; no cell is added or moved, and only the two clock nets are routed again.
#
# The decision is taken on the extracted parasitics, before the first edit. A leaf moves only where
# every load below it, through buffers and inverters, is a register, the first guess lands its port
# registers inside the limit less the margin, setup into its registers keeps the stage's target at
# SS, and hold from them keeps the hold ECO's target at every corner in both modes.
set ::source_latency $clock_latency(slow)
set skew_report $reports/eco_skew.rpt
file delete $skew_report
set period [get_property [get_clocks clk] period]
set port_skew_limit [expr {0.05 * $period}]
set port_skew_margin 8
set skew_hold_target [expr {$eco_hold_margin + 8}]

proc skew_sta_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

proc skew_pin_name {iterm} {
  return [skew_sta_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc skew_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Worst slack through a pin at one corner, in ps, in the mode that is set
proc skew_pin_slack {pin corner side} {
  set paths [find_timing_paths -path_delay $side -through [get_pins $pin] -scenes $corner]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
}

# Register clock arrivals and their means at every corner, in ps from the clk pin
proc skew_arrivals {} {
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

# Port registers: those that an input reaches and those that drive an output, scan aside
proc skew_port_pins {arrivals} {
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
  return $port_pins
}

# Worst deviation of the port registers from the mean, over the corners, and the pin that has it
proc skew_worst {arrivals mean port_pins} {
  set worst 0.0
  set worst_pin ""
  foreach pin [dict keys $port_pins] {
    if {![dict exists $arrivals $pin]} continue
    dict for {corner time} [dict get $arrivals $pin] {
      set off [expr {$time - [dict get $mean $corner]}]
      if {abs($off) > abs($worst)} {
        set worst $off
        set worst_pin "$pin $corner"
      }
    }
  }
  return [list $worst $worst_pin]
}

lassign [skew_arrivals] arrivals mean
set port_pins [skew_port_pins $arrivals]
lassign [skew_worst $arrivals $mean $port_pins] worst worst_pin
set line [format "eco skew: %d port registers, at most %.1f ps off the mean (%s) against %.1f ps" \
  [dict size $port_pins] $worst $worst_pin $port_skew_limit]
puts $line
report_to $skew_report puts $line

# Late port registers by leaf
set late_leaves {}
foreach pin [dict keys $port_pins] {
  if {![dict exists $arrivals $pin]} continue
  dict for {corner time} [dict get $arrivals $pin] {
    set off [expr {$time - [dict get $mean $corner]}]
    if {$off < -($port_skew_limit - $port_skew_margin)} {
      set line [format "eco skew: %s %.1f ps before the mean at %s, left as it is" $pin [expr {-$off}] $corner]
      puts $line
      report_to $skew_report puts $line
    }
    if {$off > $port_skew_limit - $port_skew_margin} {
      set driver [skew_driver [[sta::sta_to_db_pin [get_pins $pin]] getNet]]
      if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        set line [format "eco skew: %s %.1f ps after the mean at %s, not on a buffer, left as it is" $pin $off $corner]
        puts $line
        report_to $skew_report puts $line
        continue
      }
      dict set late_leaves [[$driver getInst] getName] [$driver getInst]
    }
  }
}

# Each leaf's shift is its feed buffer's delay at each corner. The mean moves with the shifted
# registers, so the leaves are taken worst first, and each must land every port register that it
# carries inside the limit less the margin from the new mean.
set moves {}
set shifted {}
set ranked {}
dict for {name leaf} $late_leaves {
  set late 0.0
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [dict exists $port_pins [skew_pin_name $iterm]]} {
      set late [expr {max($late, [dict get $arrivals [skew_pin_name $iterm] SS] - [dict get $mean SS])}]
    }
  }
  lappend ranked [list $name $late]
}
foreach entry [lsort -real -decreasing -index 1 $ranked] {
  lassign $entry name late
  set leaf [dict get $late_leaves $name]
  set feed [[$leaf findITerm A] getNet]
  set feed_driver [skew_driver $feed]
  if {$feed_driver eq "" || ![string match BUF* [[[$feed_driver getInst] getMaster] getName]]} {
    set line "eco skew: $name has no buffer ahead of it, left as it is"
    puts $line
    report_to $skew_report puts $line
    continue
  }
  set feed_buffer [$feed_driver getInst]
  set upper [[$feed_buffer findITerm A] getNet]
  set shift {}
  foreach corner $flow_corners {
    dict set shift $corner [expr {[clock_insertion [skew_pin_name $feed_driver] $corner] - \
      [clock_insertion [skew_pin_name [$feed_buffer findITerm A]] $corner]}]
  }
  # The registers under the leaf, through the buffers and inverters below it
  set sinks {}
  set registers_only 1
  set front [list [[$leaf findITerm Y] getNet]]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV)} [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend front [$output getNet] }
      } elseif {[$master isBlock] || ![string match *DF* [$master getName]]} {
        set registers_only 0
      } else {
        lappend sinks $iterm
      }
    }
  }
  if {!$registers_only} {
    set line "eco skew: $name drives more than registers, left as it is"
    puts $line
    report_to $skew_report puts $line
    continue
  }

  # The mean and the port registers after this move and the ones before it
  set trial $shifted
  foreach iterm $sinks {
    if {![dict exists $arrivals [skew_pin_name $iterm]]} continue
    foreach corner $flow_corners { dict set trial [skew_pin_name $iterm] $corner [dict get $shift $corner] }
  }
  set new_mean {}
  foreach corner $flow_corners {
    set total 0.0
    dict for {pin corners} $arrivals {
      set total [expr {$total + [dict get $corners $corner] - ([dict exists $trial $pin $corner] ? [dict get $trial $pin $corner] : 0.0)}]
    }
    dict set new_mean $corner [expr {$total / [dict size $arrivals]}]
  }
  set landed 0.0
  foreach iterm $sinks {
    set pin [skew_pin_name $iterm]
    if {![dict exists $port_pins $pin]} continue
    foreach corner $flow_corners {
      set off [expr {[dict get $arrivals $pin $corner] - [dict get $shift $corner] - [dict get $new_mean $corner]}]
      if {abs($off) > abs($landed)} { set landed $off }
    }
  }
  if {abs($landed) > $port_skew_limit - $port_skew_margin} {
    set line [format "eco skew: %s would land %.1f ps off the mean on %s, left as it is" $name $landed [$upper getName]]
    puts $line
    report_to $skew_report puts $line
    continue
  }

  # Setup into the registers at SS, and hold from them at every corner in both modes
  set setup 1e6
  foreach iterm $sinks {
    foreach data [get_pins -of_objects [get_cells [skew_sta_name [[$iterm getInst] getName]]] -filter "direction == input"] {
      if {[get_full_name $data] eq [skew_pin_name $iterm]} continue
      set setup [expr {min($setup, [skew_pin_slack [get_full_name $data] SS max] - [dict get $shift SS])}]
    }
  }
  hold_in_both_modes
  set_false_path -hold -from [get_ports scan_en]
  set hold 1e6
  foreach iterm $sinks {
    foreach output [get_pins -of_objects [get_cells [skew_sta_name [[$iterm getInst] getName]]] -filter "direction == output"] {
      foreach corner $flow_corners {
        set hold [expr {min($hold, [skew_pin_slack [get_full_name $output] $corner min] - [dict get $shift $corner])}]
      }
    }
  }
  unset_path_exceptions -hold -from [get_ports scan_en]
  functional_mode
  set line [format "eco skew: %s (%d registers, %.1f ps late) to %s: %.1f ps earlier at SS, %.1f ps off the mean at worst, setup %.1f ps, hold %.1f ps" \
    $name [llength $sinks] $late [$upper getName] [dict get $shift SS] $landed $setup $hold]
  puts $line
  report_to $skew_report puts $line
  if {$setup < $eco_setup_target || $hold < $skew_hold_target} {
    set line "eco skew: $name would cost setup or hold, left as it is"
    puts $line
    report_to $skew_report puts $line
    continue
  }
  set shifted $trial
  lappend moves [list $leaf $feed $upper]
}

# EDITS
# Only the moved leaves' old and new feeds are routed again. Where the router stops on a pin without
# an access point (DRT-1231), that pin's net loses its wires too and the route runs again.
set line "eco skew: [llength $moves] leaves take their feed's feed"
puts $line
report_to $skew_report puts $line
set skew_edited [llength $moves]
if {$skew_edited} {
  global_route -start_incremental
  set skew_nets {}
  foreach move $moves {
    lassign $move leaf feed upper
    set input [$leaf findITerm A]
    $input disconnect
    $input connect $upper
    dict set skew_nets [$feed getName] $feed
    dict set skew_nets [$upper getName] $upper
  }
  foreach net [dict values $skew_nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  global_connect
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $reports/eco_skew_drc.rpt -droute_end_iter $droute_end_iter -verbose 1} message]} break
    if {$attempt >= 5 || ![regexp {Pin (\S+) does not have access point} [exec tail -c 20000 $build/logs/7_setup.log] -> pin]} {
      error "eco skew: detailed routing stopped: $message"
    }
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} [file dirname $pin]]] }
    if {$inst eq "NULL"} { error "eco skew: no instance for $pin" }
    set stopped [[$inst findITerm [file tail $pin]] getNet]
    puts "eco skew: $pin has no access point, [$stopped getName] is routed again"
    global_route -start_incremental
    if {[$stopped getWire] ne "NULL"} { odb::dbWire_destroy [$stopped getWire] }
    global_route -end_incremental
  }
}
