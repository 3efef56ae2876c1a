# Hold ECO on the routed database, after the clock ECO: every endpoint still under the level's hold
# margin at any corner, in either mode, gets delay cells in front of its pin as far as its setup
# allows; only the new cells are placed and only their nets are routed again. With nothing under
# the margin the input goes on unchanged.
#
# The procedures below repeat those of flow/eco_clock.tcl: moving them into a shared file would
# change that stage's inputs and rebuild every level from its clock ECO.
source flow/setup.tcl
source flow/corners.tcl

set flow_corners {SS TT FF}
read_corner_libraries $flow_corners
read_db $build/7_eco3.odb
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set block [ord::get_db_block]
set report $reports/eco_hold.rpt
file delete $report

# Extracted in a session of its own, since extract_parasitics drops the router's patches from the
# database that this session may write.
proc read_extracted {db spef} {
  exec env LEVEL=$::level BUILD_DIR=$::build EXTRACT_DB=$db EXTRACT_SPEF=$spef \
    openroad -threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}] -no_init -exit \
    flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner $::flow_corners {
    read_spef -corner $corner $spef
  }
}
read_extracted $build/7_eco3.odb $build/7_hold_input.spef
report_to $report puts "BEFORE THE HOLD ECO"
report_corner_slack $report

# Endpoints under the margin at each corner, in both modes. Sign-off holds scan_en constant in each
# mode, so its own paths into the SE pins are not counted.
proc hold_misses {} {
  hold_in_both_modes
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

proc pin_slack {pin corner side} {
  set paths [find_timing_paths -path_delay $side -through [get_pins $pin] -scenes $corner]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
}

# The target is the clock ECO's: 8 ps above the margin, which the reroute can take back.
set hold_target [expr {$eco_hold_margin + 8}]
set pad_cell HB4xp67_ASAP7_75t_L
set pad_delay {SS 60.0 TT 40.0 FF 25.0}       ;# ps, a first guess of one delay cell
set pads {}
set misses [hold_misses]
dict for {endpoint slacks} $misses {
  if {![llength [get_pins -quiet $endpoint]]} { error "eco hold: output port $endpoint misses hold" }
  set count 1
  dict for {corner slack} $slacks {
    set count [expr {max($count, int(ceil(($hold_target - $slack) / [dict get $pad_delay $corner])))}]
  }
  if {[pin_slack $endpoint SS max] < $count * [dict get $pad_delay SS] + $setup_margin} {
    error "eco hold: $endpoint misses hold and lacks the setup slack for $count delay cells"
  }
  dict set pads $endpoint $count
  puts "eco hold: $endpoint, [join [lmap {corner slack} $slacks {format {%s %.1f ps} $corner $slack}] {, }], $count delay cells"
}
set line "eco hold: [dict size $pads] endpoints under $eco_hold_margin ps get delay cells"
puts $line
report_to $report puts $line
if {![dict size $pads]} {
  puts "eco hold: nothing to mend"
  file copy -force $build/7_eco3.odb $build/7_hold.odb
  exit
}

# EDITS
set touched {}
proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] $net }
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental
set number 0
dict for {endpoint count} $pads {
  set iterm [sta::sta_to_db_pin [get_pins $endpoint]]
  for {set k 0} {$k < $count} {incr k} {
    set name eco_hold_pad_[incr number]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $pad_cell] $name]
    set net [odb::dbNet_create $block ${name}_net]
    lassign [$iterm getAvgXY] found x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set input [$iterm getNet]
    touch $input
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    touch $net
  }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
foreach net [dict values $touched] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco hold: [dict size $touched] nets to route again"
global_route -end_incremental
global_connect
# As in the slew and clock ECOs, the router can stop on a pin of an untouched net that the new
# cells left without an access point (DRT-1231). That net loses its wires too, and the route is run
# again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports/eco_hold_drc.rpt -droute_end_iter $droute_end_iter -verbose 1} message]} break
  if {$attempt >= 5 || ![regexp {Pin (\S+) does not have access point} [exec tail -c 20000 $build/logs/7_hold.log] -> pin]} {
    error "eco hold: detailed routing stopped: $message"
  }
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} [file dirname $pin]]] }
  if {$inst eq "NULL"} { error "eco hold: no instance for $pin" }
  set db_net [[$inst findITerm [file tail $pin]] getNet]
  puts "eco hold: $pin has no access point, [$db_net getName] is routed again"
  global_route -start_incremental
  if {[$db_net getWire] ne "NULL"} { odb::dbWire_destroy [$db_net getWire] }
  global_route -end_incremental
}
write_db $build/7_hold.odb

# REPORTS
read_extracted $build/7_hold.odb $build/7_hold_check.spef
report_to $report puts "AFTER THE HOLD ECO"
report_corner_slack $report
set left [hold_misses]
set line "eco hold: [dict size $left] endpoints under $eco_hold_margin ps after the ECO"
puts $line
report_to $report puts $line
