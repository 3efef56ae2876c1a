source flow/top_setup.tcl

# ECO ON THE ROUTED TOP
# The routed top is timed on extracted parasitics, as sign-off times it, and what is left of setup,
# hold, slew and capacitance is repaired with the placed cells held. Only the nets of new, resized
# or moved cells are routed again; a full reroute of the top takes hours.
read_corner_views
read_db $build/7_route.odb
set_top_padding
set ::clock_tree_built 1
read_constraints func
set_top_parasitics
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set timing $reports/eco_timing.rpt
source flow/route_mend.tcl
set route_mend_log $build/logs/7_eco.log

# NET NAMES
# Some tap and spine nets carry the names of the buffers that drive them, and the SPEF reader then
# takes their nodes for pins of those buffers and drops their parasitics, so such a net takes a
# suffix.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename [$net getName]_net }
}
file delete $timing

# EXTRACTION
# Every check runs on wires extracted in a session of their own. extract_parasitics drops the
# router's patches from the database in memory (617 minimum-area misses in the slice when its ECO
# wrote the database after extracting), and after the ECO's own detailed route it gave the third
# pass's top +10.0 ps of hold at FF where a separate extraction, and sign-off, gave -15.9.
proc read_extracted {database spef} {
  exec env LEVEL=$::level BUILD_DIR=$::build EXTRACT_DB=$database EXTRACT_SPEF=$spef \
    openroad -threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}] -no_init -exit \
    flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner $::flow_corners {
    read_spef -corner $corner $spef
  }
}
proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
}
proc slew_violations {} {
  return [sta::max_slew_violation_count]
}
proc worst_hold {} {
  set worst 1e9
  foreach corner $::flow_corners {
    set worst [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]])}]
  }
  return $worst
}
read_extracted $build/7_route.odb $build/7_eco_input.spef
report_to $timing puts "ROUTED"
report_top_slack $timing

# The repair always runs, since sign-off's slew and capacitance limits are read on these
# parasitics too; with nothing to mend it leaves the database as it was.
puts [format "eco: worst hold %.1f ps before the repair" [worst_hold]]

# REPAIR
# Cells already placed are locked, so only new and resized cells move.
proc lock_placed {} {
  set ::before {}
  foreach inst [$::block getInsts] {
    dict set ::before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
}
lock_placed
# PARTITION TAPS ON EXTRACTED PARASITICS
# The tree stage balances the partitions' taps on estimated wires, and in the first pass the
# extraction put slices 2 and 3 up to 30 ps after the tree stage's figure. Each tap takes the size
# in clock_tap_buffers that brings its pin nearest the budgeted latency at SS and FF together, on
# the routed wires; a resized tap's nets are routed again below.
proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise 1]
  set found {}
  foreach corner $::flow_corners {
    dict set found $corner [expr {[dict get $times clk $corner] * 1e12}]
  }
  return $found
}
proc net_driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}
proc budget_latency {level} {
  source constraints/budgets/$level.tcl
  return [dict create SS $clock_latency(slow) FF $clock_latency(fast)]
}
# The correlator's registers come early: in the sixth pass's flat extraction (build B) its flops
# spanned 376.7 to 453.5 ps at SS, the slices' 422.5 to 468.2 and the top's 419.4 to 485.6, so the
# flat skew was 108.9 ps against 100. Its own tree is shorter than the plan allowed for, and a later
# budget would rebuild it from placement. Each clock pin may stand within 25 ps of its assumed
# latency (the clock arrival table), so its tap aims tap_offset after the budget, and takes a clock
# buffer stage in front of it (clock_stage, from the tree's chains) where a size alone can't reach
# that: the tap drives the long wire to the pin, and with the smallest size the pin's slew was 58
# ps at SS. A size that leaves the pin over tap_pin_slew at SS is not taken. The stage is made in
# the first round, inside its incremental global route.
set tap_offset {u_correlator/clk {SS 15.0 FF 3.0}}
set tap_pin_slew 50.0
set clock_stage {SS 25.0 FF 13.0}       ;# ps of one clock buffer stage, from the tree's chains
proc pin_slew {pin} {
  return [get_property [get_pins $pin] slew_max_rise]
}
set tap_stages {}
set tap_report [open $reports/eco_taps.txt w]
puts $tap_report [format "%-16s %-20s %6s %8s %8s %8s %8s %8s" pin tap stages SS aim FF aim "SS slew"]
foreach {tap pin level} {clock_tap_slice0 u_slice0/clk prach_slice clock_tap_slice1 u_slice1/clk prach_slice
                         clock_tap_slice2 u_slice2/clk prach_slice clock_tap_slice3 u_slice3/clk prach_slice
                         clock_tap_correlator u_correlator/clk prach_correlator} {
  set inst [$block findInst $tap]
  set aim [budget_latency $level]
  set stage_counts 0
  if {[dict exists $tap_offset $pin]} {
    dict for {corner offset} [dict get $tap_offset $pin] { dict set aim $corner [expr {[dict get $aim $corner] + $offset}] }
    set stage_counts {0 1}
  }
  set best ""
  foreach master $clock_tap_buffers {
    $inst swapMaster [[ord::get_db] findMaster $master]
    set measured [pin_arrival $pin]
    foreach stages $stage_counts {
      set miss 0.0
      foreach corner $flow_corners {
        set time [expr {[dict get $measured $corner] + $stages * [dict get $clock_stage $corner]}]
        set miss [expr {max($miss, abs($time - [dict get $aim $corner]))}]
      }
      if {[pin_slew $pin] > $tap_pin_slew} { set miss [expr {$miss + 1000.0}] }
      if {$best eq "" || $miss < $best_miss} {
        set best [list $master $stages]
        set best_miss $miss
      }
    }
  }
  lassign $best master stages
  $inst swapMaster [[ord::get_db] findMaster $master]
  set times [pin_arrival $pin]
  if {$stages} { dict set tap_stages $tap $stages }
  puts $tap_report [format "%-16s %-20s %6d %8.1f %8.0f %8.1f %8.0f %8.1f" $pin $master $stages \
    [expr {[dict get $times SS] + $stages * [dict get $clock_stage SS]}] [dict get $aim SS] \
    [expr {[dict get $times FF] + $stages * [dict get $clock_stage FF]}] [dict get $aim FF] [pin_slew $pin]]
}
close $tap_report
puts [exec cat $reports/eco_taps.txt]

# SLOW NETS BY LOAD GROUPS
# Some nets keep their slew misses through every repair_design: in the fifth pass 33 nets did
# through three rounds, the worst the SE pins of 49 clock-gate copies spread over 60 by 34 um on one
# BUFx24 (334 ps at SS and 349 at FF against 320). The loads of each net that still has a pin over
# the limit are grouped by place, and each group of a net that spans more than one group gets a
# buffer at its middle, driven from the net.
set slew_group_span 15.0                 ;# um from a group's first load that a load may stand
proc slow_pins {} {
  set file $::reports/eco_slew_violators.rpt
  file delete $file
  report_to $file report_check_types -max_slew -violators
  set pins {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} { dict set pins $pin 1 }
  }
  close $stream
  return [dict keys $pins]
}
# A net's loads, grouped by place; each group of a net that spans more than one group gets a
# buffer at its middle, driven from the net. Returns the number of buffers.
proc split_load_groups {net prefix} {
  set dbu [block_dbu]
  set loads {}
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
      lassign [$iterm getAvgXY] found driver_x driver_y
      continue
    }
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y $iterm]
  }
  if {!$driven || ![llength $loads]} { return 0 }
  set groups {}
  foreach load [lsort -integer -index 0 $loads] {
    lassign $load x y
    set placed -1
    for {set k 0} {$k < [llength $groups]} {incr k} {
      lassign [lindex $groups $k 0] gx gy
      if {abs($x - $gx) + abs($y - $gy) <= $::slew_group_span * $dbu} { set placed $k; break }
    }
    if {$placed < 0} { lappend groups [list $load] } else { lset groups $placed [concat [lindex $groups $placed] [list $load]] }
  }
  set added 0
  foreach group $groups {
    set cx [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    # A load that stands alone gets a buffer only when it is far from the driver, half way
    # there: in the fifth pass's build B a tone port's buffer drove a slice pin and a hold buffer
    # 45 um away in the west column, with 651 ps of slew at the hold buffer.
    # A group of several loads gets its buffer only where the net has other groups too.
    if {[llength $group] < 2} {
      if {abs($cx - $driver_x) + abs($cy - $driver_y) <= 2 * $::slew_group_span * $dbu} continue
      set cx [expr {round(($cx + $driver_x) / 2.0)}]
      set cy [expr {round(($cy + $driver_y) / 2.0)}]
    } elseif {[llength $groups] < 2} {
      continue
    }
    set buffer_name ${prefix}_[incr ::split_buffers($prefix)]
    incr added
    set master [expr {[llength $group] > 8 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $buffer_name]
    set output [odb::dbNet_create $::block ${buffer_name}_net]
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $output
    }
  }
  return $added
}
proc split_slow_nets {round} {
  set nets {}
  foreach pin [slow_pins] {
    set found [get_pins -quiet $pin]
    if {![llength $found]} continue
    set iterm [sta::sta_to_db_pin $found]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  set added 0
  dict for {name net} $nets { incr added [split_load_groups $net slew_split_$round] }
  puts "eco: round $round, [dict size $nets] nets with slew misses after repair, $added buffers for their load groups"
}

# SCAN ENABLE OF THE GATE COPIES
# The tree stage copies clock gates next to their registers, and each copy's SE pin joins the
# original's scan-enable net. In the sixth pass's build B one such net, driven by a BUFx16f, reached
# 58 copies spread over 55 by 21 um, and 23 SE pins ended over the 320 ps slew limit at SS: each
# round's slew repair mended them on the last extraction, and the reroute that followed brought
# them back. Before the first repair, every net that reaches more than enable_split_loads gate SE
# pins is split into load groups as above, so that the repairs start from short nets.
set enable_split_loads 4
proc split_enable_nets {} {
  set added 0
  set split 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set enables 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE" && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { incr enables }
    }
    if {$enables <= $::enable_split_loads} continue
    set count [split_load_groups $net enable_split]
    if {$count} { incr split; incr added $count }
  }
  puts "eco: $split scan-enable nets of gate copies split, $added buffers for their load groups"
}

# PORT REGISTERS
# The registers at the ports and their clock arrivals against the mean, on the routed wires, for the
# port-register mends below. Sign-off holds each port register within 5% of the period of the
# registers' mean arrival; a mend aims 12 ps inside that.
set port_skew_limit [expr {0.05 * [get_property [get_clocks clk] period]}]
set port_early [expr {$port_skew_limit - 12.0}]
proc worst_slack_of {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} { return 1e9 }
  return [get_property [lindex $paths 0] slack]
}
lassign [::clock_arrival::measure clk] name flop_times mean_times
set port_inputs [lmap port [all_inputs -no_clocks] {
  set port_name [get_full_name $port]
  if {[string match scan_* $port_name] || $port_name eq "test_mode"} continue
  set port
}]
set port_outputs [lmap port [all_outputs] {expr {[string match scan_* [get_full_name $port]] ? [continue] : $port}}]
set port_clock_pins {}
foreach pin [get_fanout -from $port_inputs -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  if {[string match SDF* [get_property $cell ref_name]] || [string match DFF* [get_property $cell ref_name]]} {
    dict set port_clock_pins [get_full_name $cell]/CLK 1
  }
}
foreach pin [get_fanin -to $port_outputs -startpoints_only -flat] {
  dict set port_clock_pins [get_full_name $pin] 1
}

# LATE PORT REGISTERS
# In the fifth pass's run B3, 12 port registers came up to 47.9 ps after the mean at SS (sign-off's
# limit 44.4): the decoder's tone registers on the north edge, behind gate clones whose parts the
# extraction put about 30 ps later than the tree stage's estimate (484.8 ps at most there, 514.5
# extracted). Delay buffers cannot make a register earlier, so the clock gate above a late port
# register (the first gate up its clock path through buffers) takes its clock one stage higher
# in the gates' tree, from the input net of the buffer that drove it. The move is made when it
# brings every register under that gate nearer the mean at SS and FF, taking the buffer's own
# delay as the gain, and leaves each port register among them within port_early of the mean. The
# register that launches a path missing setup at SS, more than half a buffer stage after the mean,
# is lifted the same way: in the sixth pass's trial the routed top missed setup by 12.2 ps from
# _16414_ to _17083_, whose clocks came about 24 ps after and 19 ps before the mean (42 ps of
# skew, and 21 ps of the 5% derate net of the common path). A
# buffer left without loads goes, so these moves come ahead of the incremental global route, which
# stops with GRT-0703 when a cell is removed while it runs; their nets are routed again in the
# first round.
set register_times {}
dict for {pin corners} $flop_times {
  set times {}
  foreach corner {SS FF} {
    dict set times $corner [expr {[sta::time_sta_ui [dict get $corners $corner]] - [sta::time_sta_ui [dict get $mean_times $corner]]}]
  }
  dict set register_times [get_full_name $pin] $times
}
# Register clock pins under a net, through buffers only.
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend found {*}[registers_below $output] }
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      lappend found [$inst getName]/CLK
    }
  }
  return $found
}
set lifted 0
set lifted_gates {}
set late_rerouted {}
set skew_margin 5.0                     ;# ps that a skew mend leaves on the paths that it moves
set late_registers {}
dict for {pin_name offsets} $register_times {
  if {[dict exists $port_clock_pins $pin_name] && max([dict get $offsets SS], [dict get $offsets FF]) > $port_early} {
    dict set late_registers $pin_name port
  }
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
foreach path [find_timing_paths -path_delay max -scenes SS -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  set pin_name [get_full_name [get_property $path startpoint]]
  if {[dict exists $register_times $pin_name] && ![dict exists $late_registers $pin_name] &&
      [dict get $register_times $pin_name SS] > 0.5 * [dict get $clock_stage SS]} {
    dict set late_registers $pin_name setup
  }
}
dict for {pin_name reason} $late_registers {
  set offsets [dict get $register_times $pin_name]
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  set gate ""
  while {[set driver [net_driver $net]] ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { set gate $inst; break }
    if {![string match BUF* $master]} break
    set net [[$inst findITerm A] getNet]
  }
  if {$gate eq ""} {
    puts "eco: late register $pin_name ($reason) has no clock gate above it through buffers"
    continue
  }
  if {[dict exists $lifted_gates [$gate getName]]} continue
  dict set lifted_gates [$gate getName] 1
  set gate_clock [$gate findITerm CLK]
  set upper [net_driver [$gate_clock getNet]]
  if {$upper eq "" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} {
    puts "eco: late register $pin_name ($reason): the clock of [$gate getName] comes from no buffer"
    continue
  }
  set upper_name [[$upper getInst] getName]
  set feed [[[$upper getInst] findITerm A] getNet]
  set into [pin_arrival $upper_name/A]
  set out [pin_arrival $upper_name/Y]
  set below [lmap pin [registers_below [[$gate findITerm GCLK] getNet]] {
    expr {[dict exists $register_times $pin] ? $pin : [continue]}
  }]
  set before 0.0
  set after 0.0
  set ports_within 1
  foreach pin $below {
    foreach corner {SS FF} {
      set offset [dict get $register_times $pin $corner]
      set moved [expr {$offset - ([dict get $out $corner] - [dict get $into $corner])}]
      set before [expr {max($before, abs($offset))}]
      set after [expr {max($after, abs($moved))}]
      if {[dict exists $port_clock_pins $pin] && abs($moved) > $port_early} { set ports_within 0 }
    }
  }
  # A register that launches a path missing setup moves only if the paths that the registers under
  # the gate capture keep the gain and skew_margin more at SS.
  set captured 1e9
  if {$reason eq "setup"} {
    foreach pin $below {
      set data [get_pins -quiet [file dirname $pin]/D]
      if {[llength $data]} { set captured [expr {min($captured, [worst_slack_of -to $data -path_delay max -scenes SS])}] }
    }
    if {$captured < [dict get $out SS] - [dict get $into SS] + $skew_margin} { set ports_within 0 }
  }
  if {$after >= $before || !$ports_within} {
    puts [format "eco: late register %s (%s): moving the clock of %s above %s gives %.1f ps against %.1f, captured paths %.1f ps, not made" \
      $pin_name $reason [$gate getName] $upper_name $after $before $captured]
    continue
  }
  set left [$gate_clock getNet]
  lappend late_rerouted [$left getName] [$feed getName]
  $gate_clock disconnect
  $gate_clock connect $feed
  # A buffer left with no load goes, with its net.
  if {![llength [lmap iterm [$left getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
    odb::dbInst_destroy [$upper getInst]
    odb::dbNet_destroy $left
  }
  incr lifted
  puts [format "eco: late register %s (%s; SS %.1f, FF %.1f ps after the mean): %s takes its clock above %s, %d registers from %.1f to about %.1f ps off the mean" \
    $pin_name $reason [dict get $offsets SS] [dict get $offsets FF] [$gate getName] $upper_name [llength $below] $before $after]
}
puts "eco: $lifted clock gates of late registers take their clock one stage higher"

# CLOCK MENDS
# The lockup leaves and the early port registers are mended in the first round, inside its
# incremental global route: in the fifth pass's build B they were made before it started, and the
# router never saw the four new lockup nets, which stayed unrouted.
set clock_mends {
# LOCKUP LEAVES ON EXTRACTED PARASITICS
# The tree stage copies a lockup leaf for each group of its latches, but it passes over a leaf that
# also drives the tree builder's dummy loads. In the fifth pass one such leaf, on the south band's
# first row at x = 96.8 um, drove seven latches from x = 23.6 to 126.0 um at y = 24 um, and another
# drove two latches of slice 2 and eight of the correlator 72 um apart: 15 latches took up to 101.7
# ps of slew at TT against 60. Each group of a lockup leaf's latches but the one nearest the leaf
# buffer gets a copy of it among them, fed from the leaf's own input; dummies stay on the leaf.
set lockup_group_span 20.0               ;# um from a group's first latch that a latch may stand
proc clock_dummy {inst} {
  set output [$inst findITerm Y]
  return [expr {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ($output eq "NULL" || [$output getNet] eq "NULL")}]
}
proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}
set lockup_copies 0
# Nets that lose sinks here keep their old wires to those pins unless they are routed again.
set clock_rerouted {}
foreach net [$block getNets] {
  set driver ""
  set latches {}
  set other 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      lappend latches [list {*}[iterm_xy $iterm] $iterm]
    } elseif {![clock_dummy $inst]} {
      set other 1
    }
  }
  if {$other || $driver eq "" || [llength $latches] < 2 || ![string match BUF* [[$driver getMaster] getName]]} continue
  set groups {}
  foreach latch [lsort -integer -index 0 $latches] {
    lassign $latch x y
    set placed -1
    for {set k 0} {$k < [llength $groups]} {incr k} {
      lassign [lindex $groups $k 0] gx gy
      if {abs($x - $gx) + abs($y - $gy) <= $lockup_group_span * [block_dbu]} { set placed $k; break }
    }
    if {$placed < 0} { lappend groups [list $latch] } else { lset groups $placed [concat [lindex $groups $placed] [list $latch]] }
  }
  if {[llength $groups] < 2} continue
  lassign [iterm_xy [$driver findITerm Y]] dx dy
  set nearest -1
  for {set k 0} {$k < [llength $groups]} {incr k} {
    set group [lindex $groups $k]
    set cx [expr {[tcl::mathop::+ {*}[lmap latch $group {lindex $latch 0}]] / double([llength $group])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap latch $group {lindex $latch 1}]] / double([llength $group])}]
    set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
    if {$nearest < 0 || $distance < $nearest_distance} { set nearest $k; set nearest_distance $distance }
  }
  set feed [[$driver findITerm A] getNet]
  lappend clock_rerouted [$net getName]
  for {set k 0} {$k < [llength $groups]} {incr k} {
    if {$k == $nearest} continue
    set group [lindex $groups $k]
    set cx [expr {round([tcl::mathop::+ {*}[lmap latch $group {lindex $latch 0}]] / double([llength $group]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap latch $group {lindex $latch 1}]] / double([llength $group]))}]
    set name eco_lockup_leaf_[incr lockup_copies]
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    $copy setLocation $cx $cy
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect $feed
    [$copy findITerm Y] connect $output
    foreach latch $group {
      set iterm [lindex $latch 2]
      $iterm disconnect
      $iterm connect $output
    }
  }
}
puts "eco: $lockup_copies lockup leaf copies for groups of latches away from their leaf"

# A chain of count clock buffers in front of a clock pin, placed at the pin; the net that loses the
# pin is routed again.
proc clock_pin_chain {iterm count prefix} {
  set net [$iterm getNet]
  lappend ::clock_rerouted [$net getName]
  lassign [iterm_xy $iterm] x y
  for {set k 0} {$k < $count} {incr k} {
    set name ${prefix}_[incr ::padded]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
  }
  $iterm disconnect
  $iterm connect $net
}

set padded 0

# TAP STAGES
dict for {tap stages} $tap_stages {
  clock_pin_chain [[$block findInst $tap] findITerm A] $stages clock_tap_stage
  puts "eco: $tap takes $stages clock buffer stages in front of it"
}

# EARLY PORT REGISTERS
# Sign-off holds each port register within 5% of the period of the registers' mean arrival. In the
# fifth pass one (_16454_) came 56.7 ps ahead of the mean at SS. A port register that comes more
# than port_early ahead at SS or FF gets clock buffers in front of its clock pin, as many as bring it
# nearest the mean at both corners.
set port_stage $clock_stage
set padded_ports {}
dict for {pin corners} $flop_times {
  set pin_name [get_full_name $pin]
  if {![dict exists $port_clock_pins $pin_name]} continue
  set shortfall 0.0
  set offsets {}
  dict for {corner time} $corners {
    set offset [expr {[sta::time_sta_ui [dict get $mean_times $corner]] - [sta::time_sta_ui $time]}]
    dict set offsets $corner $offset
    set shortfall [expr {max($shortfall, $offset - $port_early)}]
  }
  if {$shortfall <= 0} continue
  set best 0
  set best_miss 1e9
  for {set count 1} {$count <= 4} {incr count} {
    set miss 0.0
    dict for {corner offset} $offsets {
      if {[dict exists $port_stage $corner]} {
        set miss [expr {max($miss, abs($offset - $count * [dict get $port_stage $corner]))}]
      }
    }
    if {$miss < $best_miss} { set best $count; set best_miss $miss }
  }
  clock_pin_chain [sta::sta_to_db_pin [get_pins $pin_name]] $best eco_port_clock
  dict set padded_ports $pin_name 1
  puts [format "eco: port register %s, %s ps ahead of the mean, takes %d clock buffers" $pin_name \
    [join [lmap {corner offset} $offsets {format "%s %.1f" $corner $offset}] ", "] $best]
}

# SETUP ENDPOINTS ON EARLY CLOCKS
# In the sixth pass's trial the routed top missed setup by 12.2 ps from _16414_ to _17083_, whose
# clocks came about 24 ps after and 19 ps before the mean at SS. A register that ends a path
# missing setup at SS and whose clock comes more than half a buffer stage ahead of the mean gets as
# many clock buffers in front of its clock pin as cover the miss, at most as many as leave it within
# half a stage of the mean, and only while its own hold (at FF) and the setup of the paths that it
# launches (at SS) keep each buffer's delay and skew_margin more. A port register that the mend
# above left alone is taken too, since half a stage keeps it well inside the port skew limit, as
# long as it also stays within port_early of the mean at FF and its hold at FF keeps the lead that
# the hold repair takes against the design's mean (flat_input_lead, below) on top: in the fifteenth
# pass the decoder's port registers _18385_ and _18369_ ended the ECO 24.3 and 27.9 ps ahead of the
# mean at SS and missed setup from tone0_info by 39.8 and 39.2 ps.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set skewed 0
# The paths are read out before the first edit: a path found before the netlist changes can't be
# read after it.
set endpoints {}
foreach path [find_timing_paths -path_delay max -scenes SS -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
  set cell [get_cells -of_objects [get_property $path endpoint]]
  set cell_name [get_full_name $cell]
  if {[dict exists $endpoints $cell_name] || ![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
  dict set endpoints $cell_name [expr {-[get_property $path slack]}]
}
dict for {cell_name miss} $endpoints {
  set clock_pin $cell_name/CLK
  if {![dict exists $register_times $clock_pin] || [dict exists $padded_ports $clock_pin]} continue
  set port [dict exists $port_clock_pins $clock_pin]
  set early [expr {-[dict get $register_times $clock_pin SS]}]
  set most [expr {int(round($early / [dict get $port_stage SS]))}]
  set count [expr {min($most, int(ceil(($miss + $skew_margin) / [dict get $port_stage SS])))}]
  if {$count < 1} continue
  set hold [worst_slack_of -to [get_pins $cell_name/D] -path_delay min -scenes FF]
  set launched [worst_slack_of -from [get_pins $clock_pin] -path_delay max -scenes SS]
  set lead [expr {$port ? $flat_input_lead : 0.0}]
  while {$count > 0 && ($hold < $count * [dict get $port_stage FF] + $skew_margin + $lead ||
                        $launched < $count * [dict get $port_stage SS] + $skew_margin ||
                        ($port && [dict get $register_times $clock_pin FF] + $count * [dict get $port_stage FF] > $port_early))} { incr count -1 }
  if {$count < 1} {
    puts [format "eco: setup endpoint %s (%.1f ps short, clock %.1f ps early): hold %.1f ps and launched paths %.1f ps leave no room" \
      $cell_name $miss $early $hold $launched]
    continue
  }
  clock_pin_chain [sta::sta_to_db_pin [get_pins $clock_pin]] $count eco_skew_clock
  incr skewed
  puts [format "eco: setup endpoint %s, %.1f ps short with its clock %.1f ps ahead of the mean, takes %d clock buffers" \
    $cell_name $miss $early $count]
}
puts "eco: $skewed setup endpoints on early clocks take clock buffers"
}
set clock_rerouted {}

# INPUTS AGAINST THE DESIGN'S MEAN
# The top's sign-off counts its port budgets from the mean clock arrival at the top's own
# registers; flat, the mean counts the partitions' registers too. In the sixth pass (build B) the
# flat mean came 36.7 ps earlier at FF (252.2 against 288.9 ps), and hold from tone0_data[33] into
# the decoder's register _16512_, +17.6 ps here, was -12.7 ps flat. After each round's hold repair,
# a second one runs with the functional inputs' minimum input delay flat_input_lead below the
# SDC's 0, counted from the same reference register, on their paths into the top's registers only
# (the tone buses also feed the slices, whose setup from tone0_info had 9.6 ps at SS, and whose
# own hold flat timing met); the SDC's value comes back before each check. Build C of the seventh
# pass took the tone inputs alone, and flat hold then missed by 1.3 ps at FF from report_ready
# into the port register _16186_, whose clock the early-port mend had delayed.
set flat_input_lead 35.0
# rst_n has no hold check (the SDC's false path).
set flat_ports [lmap port $port_inputs {expr {[get_full_name $port] eq "rst_n" ? [continue] : $port}}]
set partition_inputs [get_pins -of_objects [get_cells {u_slice* u_correlator}] -filter "direction == input"]
set flat_reference [lindex [array get ::clock_arrival::chosen clk,*] 1]
if {$flat_reference eq ""} { error "eco: no reference register for the port budgets" }
proc set_flat_input_min {value} {
  set_input_delay -clock clk -reference_pin $::flat_reference -min $value $::flat_ports
}
# The delay goes where the north band is not: the band above the slices is 3.4 um tall and full
# of the tone inputs' buffers and wires. In the eighth pass (build E) this repair put 211 buffers,
# many on the input buffers' own nets there, and the round's incremental global route took those
# nets the long way round (net38: 161 um routed, 2,013 um after), so setup missed by 621 ps. While
# the lead is on, every net with a pin in the band is dont_touch, and the repair can only delay a
# path below the band, on the nets into the top's registers.
set band_floor [[[$block findInst u_slice0] getBBox] yMax]
proc north_band_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      if {[lindex [[$iterm getInst] getLocation] 1] >= $::band_floor} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}
set held_band_nets {}
proc flat_hold_lead {on} {
  if {$on} {
    set_flat_input_min [expr {-$::flat_input_lead}]
    set_false_path -hold -from $::flat_ports -to $::partition_inputs
    set ::held_band_nets [north_band_nets]
    foreach net $::held_band_nets { $net setDoNotTouch 1 }
    puts "eco: [llength $::held_band_nets] nets reach the north band and take no hold delay against the design's mean"
  } else {
    foreach net $::held_band_nets { $net setDoNotTouch 0 }
    set ::held_band_nets {}
    unset_path_exceptions -hold -from $::flat_ports -to $::partition_inputs
    set_flat_input_min 0
  }
}
# Endpoints that the repair leaves short against the lead are those whose every net reaches the
# band: a decoder register fed by a repeater that stands in the band (in the ninth pass's build E3,
# _16554_ at -17.0 ps after the repair, from tone_repeater_8 at 92 um). Each gets delay cells at its
# own pin, below the band, one at a time while setup at SS keeps lead_setup_floor, up to
# lead_cells_most a round. The repeater's net is routed again to the new cell; in build E3 one such
# net grew from 45 to 466 um, and the next round's slew repair mended it.
set lead_cell HB1xp67_ASAP7_75t_L
set lead_setup_floor 15.0
set lead_cells_most 3
set lead_cells 0
proc lead_endpoint_mend {target} {
  set short {}
  foreach path [find_timing_paths -from $::flat_ports -path_delay min -scenes FF -group_path_count 200 -slack_max $target] {
    dict set short [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  foreach net $::held_band_nets { $net setDoNotTouch 0 }
  dict for {name slack} $short {
    set pin [get_pins $name]
    set setup [worst_slack_of -to $pin -path_delay max -scenes SS]
    set cells 0
    while {$slack < $target && $setup >= $::lead_setup_floor && $cells < $::lead_cells_most} {
      insert_buffer -buffer_cell $::lead_cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name eco_lead_$::lead_cells -net_name eco_lead_net_$::lead_cells
      incr ::lead_cells
      incr cells
      set slack [worst_slack_of -from $::flat_ports -to $pin -path_delay min -scenes FF]
      set setup [worst_slack_of -to $pin -path_delay max -scenes SS]
    }
    puts [format "eco: %s, short against the design's mean, takes %d delay cells: hold %.1f ps with the lead, setup %.1f ps at SS" \
      $name $cells $slack $setup]
  }
  foreach net $::held_band_nets { $net setDoNotTouch 1 }
}
set_case_analysis 0 [get_ports {scan_en test_mode}]
set flat_before [worst_slack_of -from $flat_ports -to [all_registers -data_pins] -path_delay min -scenes FF]
flat_hold_lead 1
set flat_lead [worst_slack_of -from $flat_ports -path_delay min -scenes FF]
set flat_setup [worst_slack_of -from $flat_ports -to [all_registers -data_pins] -path_delay max -scenes SS]
flat_hold_lead 0
puts [format "eco: functional inputs into the top's registers: hold at FF %.1f ps, %.1f ps against the design's mean (reference %s); setup at SS %.1f ps" \
  $flat_before $flat_lead [get_full_name $flat_reference] $flat_setup]

# Each round is checked on a new extraction. A round after the first repairs only the hold misses
# that the routed wires show, up to eco_rounds in all.
set round 1
while 1 {
  # HOLD BUFFERS OFF THEIR PATH
  # Legalization can leave a hold buffer far from the wire that it delays, so that it drives a
  # detour. In the fourth pass two of nine hold buffers on a tone input drove 62 and 53 fF, and the
  # path missed setup by 482 ps. Hold buffers on paths that miss setup by more than
  # eco_unbuffer_slack are taken out, and the hold repair below puts back what hold needs. The
  # nets that join where a buffer was are routed again. The buffers go ahead of the incremental
  # global route, which stops with GRT-0703 when a buffer is removed while it runs.
  set rejoined {}
  if {$round == 1} {
    set strays {}
    foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 500 -slack_max [expr {-$eco_unbuffer_slack}]] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[string match hold* $name]} { dict set strays $name 1 }
      }
    }
    foreach name [dict keys $strays] {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend rejoined [$net getName] }
      }
    }
    if {[dict size $strays]} { remove_buffers {*}[dict keys $strays] }
    puts "eco: [dict size $strays] hold buffers taken off paths that miss setup by more than $eco_unbuffer_slack ps"
  }

  # Every round repairs slew, capacitance and setup on the wires of the last extraction before
  # it repairs hold. In the fourth pass only the first round did, and the worst setup path then ran
  # through a net that the first round had made new, which it saw on estimated wires only.
  global_route -start_incremental
  if {$round == 1} {
    eval $clock_mends
    set rejoined [concat $rejoined $clock_rerouted $late_rerouted]
    split_enable_nets
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  mend_routes {repair_design -slew_margin 25 -cap_margin 15}
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  mend_routes {repair_timing -setup -setup_margin 0 -skip_buffer_removal}
  # As at global route, hold is repaired with the scan controls free, and their own paths, which
  # sign-off never times, are left out.
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_false_path -hold -from [get_ports {scan_en test_mode}]
  if {[catch {mend_routes {repair_timing -hold -hold_margin [expr {$eco_hold_margin + 5}] -setup_margin 0 \
      -max_buffer_percent 2 -skip_buffer_removal}} message]} {
    puts "eco: hold repair stopped: $message"
  }
  flat_hold_lead 1
  if {[catch {mend_routes {repair_timing -hold -hold_margin [expr {$eco_hold_margin + 5}] -setup_margin 0 \
      -max_buffer_percent 2 -skip_buffer_removal}} message]} {
    puts "eco: hold repair of the inputs against the design's mean stopped: $message"
  }
  lead_endpoint_mend $eco_hold_margin
  flat_hold_lead 0
  unset_path_exceptions -hold -from [get_ports {scan_en test_mode}]
  # Hold buffers drive wires of their own, and in the fourth pass no slew repair followed them:
  # 42 pins ended over the slew limit, the worst at 775 ps. A stop here that the route mend can't
  # cure is reported and the round goes on.
  if {[catch {mend_routes {repair_design -slew_margin 25 -cap_margin 15}} message]} {
    puts "eco: slew repair after the hold repair stopped: $message"
  }
  split_slow_nets $round
  set_case_analysis 0 [get_ports {scan_en test_mode}]

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  # The west column's upper part is kept free of new cells, as at placement. In the eighth pass
  # the first round's hold repair put a buffer of tone0_data[124] between its input buffer in the
  # north band and its repeater at the column's foot, legalized at 9.5 x 60.2 um beside slice 0.
  # Its input net took 2 mm of wire (setup -621 ps), and the second round's global route stopped
  # on congestion (GRT-0232). With the blockage the buffer stood at 9.5 x 49.1 um and the net
  # still took 1,880 um, so the blockage alone does not cure it (runs/eighth_pass.rst).
  set dbu [block_dbu]
  set column_box [[$block findInst u_slice0] getBBox]
  set column_blockage [odb::dbBlockage_create $block 0 [expr {round($west_column_open * $dbu)}] \
    [expr {[$column_box xMin] - round([lindex $partition_halo 0] * $dbu)}] [[$block getCoreArea] yMax]]
  detailed_placement
  odb::dbBlockage_destroy $column_blockage
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }

  # The nets of every new, resized or moved cell lose their wires and are routed again.
  set touched {}
  set cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
  }
  foreach name $rejoined {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
  }
  set length_before {}
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      dict set length_before [$net getName] [[$net getWire] length]
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: round $round, $cells cells new, resized or moved, [dict size $touched] nets to route again"
  if {$round > 1 && $cells == 0 && ![dict size $touched]} {
    global_route -end_incremental
    puts "eco: round $round changes nothing, the last round's database stands"
    break
  }
  # The ECO's incremental routes do not weigh layer resistance, as the route stage's do: with the
  # weighing, round 4 of the sixteenth pass's ECO stopped in this route with GRT-0183 (heap
  # underflow during 3D maze routing, on net490) after three rounds that passed.
  global_route -end_incremental
  global_connect

  # The router can stop on a pin of a net that the ECO did not touch and that new cells beside it
  # left without an access point (DRT-1231, _19370_/D in the fifth pass's first round). That net
  # loses its wires too, and the route runs again.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $droute_end_iter -verbose 1} message]} break
    if {$attempt >= 5 || ![regexp {Pin (\S+) does not have access point} [exec tail -c 20000 $build/logs/7_eco.log] -> pin]} {
      error "eco: detailed routing stopped: $message"
    }
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} [file dirname $pin]]] }
    if {$inst eq "NULL"} { error "eco: no instance for $pin" }
    set db_net [[$inst findITerm [file tail $pin]] getNet]
    puts "eco: $pin has no access point, [$db_net getName] is routed again"
    global_route -start_incremental
    if {[$db_net getWire] ne "NULL"} { odb::dbWire_destroy [$db_net getWire] }
    global_route -end_incremental
  }
  # Every net with a driver and a load has wires; one without would go to sign-off open.
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set on_partitions_only 1
    foreach iterm [$net getITerms] { if {![[[$iterm getInst] getMaster] isBlock]} { set on_partitions_only 0 } }
    if {!$on_partitions_only} { lappend unrouted [$net getName] }
  }
  if {[llength $unrouted]} { error "eco: [llength $unrouted] nets have no wires after round $round: [lrange $unrouted 0 9]" }
  # Nets that the round's route made much longer than they were (dbWire length, in um): in the
  # eighth pass the tone inputs' nets took up to 12 times their length, which the timing report
  # showed only as setup.
  set grown {}
  dict for {name before_length} $length_before {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set after_length [[$net getWire] length]
    if {$after_length > 2 * $before_length + 50} { lappend grown [list $name $before_length $after_length] }
  }
  puts "eco: round $round, [llength $grown] rerouted nets more than twice their length and 50 um longer"
  foreach entry [lrange [lsort -integer -decreasing -index 2 $grown] 0 19] {
    lassign $entry name before_length after_length
    puts [format "eco:   %s %d um before, %d um after" $name $before_length $after_length]
  }
  write_db $build/7_eco.odb
  # Each round's database is kept beside the stage's, since make deletes the stage's when a later
  # round stops.
  file copy -force $build/7_eco.odb $build/7_eco_round$round.odb

  read_extracted $build/7_eco.odb $build/7_eco_round$round.spef
  report_to $timing puts "AFTER ROUND $round"
  report_top_slack $timing
  set hold [worst_hold]
  set setup [worst_setup]
  set slews [slew_violations]
  puts [format "eco: after round %d worst setup %.1f ps, worst hold %.1f ps, %d slew violations" $round $setup $hold $slews]
  report_to $timing puts [format "round %d: %d pins over the slew limit" $round $slews]
  if {($hold >= 0 && $setup >= 0 && $slews == 0) || $round >= $eco_rounds} break
  incr round
  lock_placed
}
