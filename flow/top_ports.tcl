source flow/top_setup.tcl

# PORT INPUTS INTO THE PARTITIONS, AGAINST THE VIEWS' MISSING OCV
# The top times a partition on its Liberty view, whose hold arcs at the tone pins carry the
# partition's own clock and data delays without the 5% derates that sign-off puts on every cell.
# Inside the slice the clock takes about 150 ps from its pin to the tone registers at FF, so the
# view reads hold at those pins about 10 ps better than flat timing does. In build F the top's ECO
# left the tone pins at +12.3 ps or more on the views in shift mode, and flat timing read the same
# paths 11.8 to 12.7 ps worse at FF (the 1,125 tone registers of slices 1 to 3 under 30 ps; slice
# 0's ran from -2.4 to 12.7): u_slice1/data[100]_reg missed hold by 0.04 ps there, and 476
# registers kept less than 3 ps. Shift mode is the one to read: there the
# top's mean clock arrival, from which the port budgets count, lies within 1.5 ps of the flat
# design's, where in func mode the top's mean comes 23 ps later (280.5 against 257.6 ps at FF), so
# func mode on the views reads these paths 34 ps better than flat timing. The tone inputs' buffers
# stand in the north band, where a new cell or a longer wire takes the long way round
# (runs/eighth_pass.rst), so an input buffer whose paths into a partition keep less than
# port_hold_target in shift mode on the views is swapped in place for the delay cell of its own
# width, which moves no cell. A swap that leaves setup through the buffer under port_setup_floor
# at SS in func mode is taken back, and so is one whose net then has a pin over port_slew_ceiling:
# in the first trial, 7 of the 1,217 swapped buffers also drove the long nets to the tone
# repeaters, and 14 pins ended over the limit (465.9 ps at tone_repeater_48/A). Both are read on
# the wires of the ECO's database, which the swap leaves in place but for the pins' access.
set port_ocv_allowance 13.0               ;# ps: the views' missing derate on the partitions' input hold
set port_hold_target [expr {$eco_hold_margin + $port_ocv_allowance}]
set port_setup_floor 30.0                 ;# ps at SS through a swapped buffer, func mode
set port_slew_ceiling 295.0               ;# ps at SS: sign-off's 320 less the ECO's slew margin of 25
set port_delay_cells {BUFx2_ASAP7_75t_L HB2xp67_ASAP7_75t_L BUFx3_ASAP7_75t_L HB3xp67_ASAP7_75t_L}

# HOLD IN SHIFT MODE
# A session of its own reads the database in shift mode and lists each input buffer before a
# partition pin that keeps less than the target at FF, with the worst such slack.
if {[info exists ::env(PORTS_SHIFT_DB)]} {
  read_corner_views
  read_db $::env(PORTS_SHIFT_DB)
  set ::clock_tree_built 1
  read_constraints shift
  foreach corner $::flow_corners { read_spef -corner $corner $::env(PORTS_SHIFT_SPEF) }
  set_propagated_clock [all_clocks]
  set partition_inputs [get_pins -of_objects [get_cells {u_slice* u_correlator}] -filter "direction == input"]
  set buffers {}
  set short 0
  set worst 1e9
  foreach path [find_timing_paths -from [get_ports {tone* report_ready}] -to $partition_inputs -path_delay min \
      -scenes FF -group_path_count 20000 -endpoint_path_count 1 -slack_max $port_hold_target] {
    incr short
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set net [[sta::sta_to_db_pin [get_property $path endpoint]] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set input [$driver findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL" && [llength [[$input getNet] getBTerms]]} {
        set name [$driver getName]
        if {![dict exists $buffers $name] || $slack < [dict get $buffers $name]} { dict set buffers $name $slack }
      }
    }
  }
  set stream [open $::env(PORTS_SHIFT_LIST) w]
  dict for {name slack} $buffers { puts $stream "$name $slack" }
  close $stream
  puts [format "ports: shift mode, %d partition inputs under %.1f ps at FF on the views (worst %.1f ps), %d input buffers before them" \
    $short $port_hold_target [expr {$short ? $worst : 0}] [dict size $buffers]]
  exit
}
proc shift_candidates {database spef list} {
  exec env LEVEL=$::level BUILD_DIR=$::build PORTS_SHIFT_DB=$database PORTS_SHIFT_SPEF=$spef PORTS_SHIFT_LIST=$list \
    openroad -threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}] -no_init -exit \
    flow/top_ports.tcl >@ stdout 2>@ stderr
  set found {}
  set stream [open $list]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {$line eq ""} continue
    if {[llength $line] != 2} { error "ports: unparsed line '$line' in $list" }
    dict set found {*}$line
  }
  close $stream
  return $found
}

read_corner_views
read_db $build/7_eco.odb
set ::clock_tree_built 1
read_constraints func
set_top_parasitics
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set block [ord::get_db_block]
set timing $reports/ports_timing.rpt
file delete $timing

# Every figure is read on wires extracted in a session of their own, as in the ECO.
proc read_extracted {database spef} {
  exec env LEVEL=$::level BUILD_DIR=$::build EXTRACT_DB=$database EXTRACT_SPEF=$spef \
    openroad -threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}] -no_init -exit \
    flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner $::flow_corners {
    read_spef -corner $corner $spef
  }
}
proc slack_of {args} {
  set worst 1e9
  foreach path [find_timing_paths {*}$args] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
read_extracted $build/7_eco.odb $build/7_ports_input.spef
report_to $timing puts "ECO DATABASE"
report_top_slack $timing

# CANDIDATES
set partition_inputs [get_pins -of_objects [get_cells {u_slice* u_correlator}] -filter "direction == input"]
set ports [get_ports {tone* report_ready}]
set candidates [shift_candidates $build/7_eco.odb $build/7_ports_input.spef $reports/ports_shift_before.txt]

# SWAPS
set swapped {}
set kept 0
foreach {from to} $port_delay_cells {
  set master($from) [[ord::get_db] findMaster $to]
}
dict for {name slack} $candidates {
  set inst [$block findInst $name]
  set old [[$inst getMaster] getName]
  if {![info exists master($old)]} { incr kept; continue }
  $inst swapMaster $master($old)
  dict set swapped $name $old
}
puts "ports: [dict size $swapped] input buffers swapped for delay cells of their width, $kept of other sizes kept"
set undone 0
set slow 0
dict for {name old} $swapped {
  set inst [$block findInst $name]
  set output [get_pins $name/Y]
  set setup [slack_of -through $output -path_delay max -scenes SS]
  set slew 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {$setup < $port_setup_floor || $slew > $port_slew_ceiling} {
    $inst swapMaster [[ord::get_db] findMaster $old]
    dict unset swapped $name
    if {$setup < $port_setup_floor} { incr undone } else { incr slow }
  }
}
puts "ports: $undone swaps taken back for setup under $port_setup_floor ps at SS, $slow for a pin over $port_slew_ceiling ps, [dict size $swapped] stand"

# ROUTING
# The swapped cells keep their place, and their two nets are routed again.
global_route -start_incremental
set touched {}
dict for {name old} $swapped {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
global_connect
puts "ports: [dict size $touched] nets to route again"
detailed_route -output_drc $reports/ports_drc.rpt -droute_end_iter $droute_end_iter -verbose 1
set unrouted {}
foreach net [dict values $touched] {
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
if {[llength $unrouted]} { error "ports: [llength $unrouted] nets have no wires: [lrange $unrouted 0 9]" }
write_db $build/7_ports.odb

read_extracted $build/7_ports.odb $build/7_ports.spef
report_to $timing puts "AFTER THE SWAPS"
report_top_slack $timing
set after [slack_of -from $ports -to $partition_inputs -path_delay min -scenes FF]
puts [format "ports: func mode, partition inputs from the ports at FF on the views: worst hold %.1f ps" $after]
puts [format "ports: func mode, worst setup %.1f ps at SS, %d slew violations" \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]] [sta::max_slew_violation_count]]
set left [shift_candidates $build/7_ports.odb $build/7_ports.spef $reports/ports_shift_after.txt]
puts "ports: [dict size $left] input buffers still before partition inputs under $port_hold_target ps in shift mode"
