# Hold ECO on the routed database, after the clock ECO: every endpoint still under the level's hold
# margin at any corner, in either mode, gets delay cells in front of its pin as far as its setup
# allows, and delay cells on paths that miss setup take faster masters where hold allows; only the
# new and swapped cells are placed, and every net is routed again. With nothing to mend and no
# router marker left by the clock ECO the input goes on unchanged.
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

# DELAY CELLS ON FAILING SETUP PATHS
# Delay cells on a path that misses setup at SS take the master that gives that path the most setup
# slack while the hold slack through them stays at the target at every corner, in both modes. The
# ECO's repair_design also uses the kit's delay cells as repeaters on long wires (it may use HB*,
# for hold): in the correlator at 0.52 its HB1xp67 wire6644 took 123 ps at SS with 226 ps of slew on
# the way from u_idft's data_re[7] to the butterfly's multiplicand[64], behind two hold delay cells
# (HB4xp67, 146 ps), and that path missed setup by 52.2 ps after the ECO. A buffer that the swap
# leaves overlapping its neighbours is legalized, and its nets are routed again, below.
set swap_masters {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set swap_rounds 3
set swapped {}
for {set round 1} {$round <= $swap_rounds} {incr round} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 1000 -endpoint_path_count 10 \
      -unique_paths_to_endpoint -slack_max 0] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell] && [string match HB* [get_property $cell ref_name]]} {
        dict set cells [get_full_name $cell] 1
      }
    }
  }
  # Each cell's masters, fastest for its paths first, in functional mode; then, in one session of
  # hold in both modes, the first of them that keeps the hold slack through the cell.
  set ranked {}
  foreach name [dict keys $cells] {
    set cell [get_cells $name]
    set output [get_full_name [get_pins -of_objects $cell -filter "direction == output"]]
    set old_master [get_property $cell ref_name]
    set old_setup [pin_slack $output SS max]
    set gains {}
    foreach master $swap_masters {
      if {$master eq $old_master} continue
      replace_cell $cell $master
      set gain [expr {[pin_slack $output SS max] - $old_setup}]
      if {$gain > 0.5} { lappend gains [list $master $gain] }
    }
    replace_cell $cell $old_master
    if {[llength $gains]} { dict set ranked $name [list $output $old_master [lsort -real -decreasing -index 1 $gains]] }
  }
  hold_in_both_modes
  set_false_path -hold -from [get_ports scan_en]
  set changed 0
  dict for {name entry} $ranked {
    lassign $entry output old_master gains
    set cell [get_cells $name]
    foreach choice $gains {
      lassign $choice master gain
      replace_cell $cell $master
      set hold 1e6
      foreach corner $flow_corners { set hold [expr {min($hold, [pin_slack $output $corner min])}] }
      if {$hold >= $hold_target} {
        incr changed
        dict set swapped $name 1
        puts [format "eco hold: %s from %s to %s, %.1f ps more setup slack through it at SS, hold %.1f ps" \
          $name $old_master $master $gain $hold]
        break
      }
      replace_cell $cell $old_master
    }
  }
  unset_path_exceptions -hold -from [get_ports scan_en]
  functional_mode
  set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
  puts [format "eco hold: swap round %d, %d delay cells on failing paths, %d swapped, setup %.1f ps at SS" \
    $round [dict size $cells] $changed $worst]
  if {!$changed} break
}
set line "eco hold: [dict size $swapped] delay cells on failing setup paths take faster masters"
puts $line
report_to $report puts $line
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
  # An endpoint without the setup slack for its delay cells is left as it is and reported; sign-off
  # then judges its hold.
  if {[pin_slack $endpoint SS max] < $count * [dict get $pad_delay SS] + $setup_margin} {
    set line "eco hold: $endpoint misses hold and lacks the setup slack for $count delay cells, left as it is"
    puts $line
    report_to $report puts $line
    continue
  }
  dict set pads $endpoint $count
  puts "eco hold: $endpoint, [join [lmap {corner slack} $slacks {format {%s %.1f ps} $corner $slack}] {, }], $count delay cells"
}
set line "eco hold: [dict size $pads] endpoints under $eco_hold_margin ps get delay cells"
puts $line
report_to $report puts $line
set markers [expr {[file exists $reports/eco_clock_drc.rpt] ? [llength [regexp -all -inline {violation type} [exec cat $reports/eco_clock_drc.rpt]]] : 0}]
puts "eco hold: the clock ECO's route left $markers markers"
if {![dict size $pads] && ![dict size $swapped] && !$markers} {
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
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $swapped [$inst getName]]} { $inst setPlacementStatus LOCKED }
}
foreach name [dict keys $swapped] {
  foreach iterm [[$block findInst $name] getITerms] { touch [$iterm getNet] }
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
puts "eco hold: [dict size $touched] nets on new, swapped or moved cells"
# Every signal and clock wire is routed again from fresh global routes, as in the ECO. In the
# correlator at 0.52 the slew and clock ECOs' routers stopped on pins without an access point
# (DRT-1231), and their second detailed route, on the global routes of their first, began again
# from 9,416 and 9,509 markers and stayed at 268 and 219 (metal spacing at the pins of clock gates
# and scan flops); rerouting only the nets of this stage's edits left 202 and stopped on another
# such pin.
proc unroute_all {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
puts "eco hold: [unroute_all] nets to route again"
global_route -end_incremental
global_connect
# If the router still stops on a pin without an access point, every net is routed again from fresh
# global routes once more.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports/eco_hold_drc.rpt -droute_end_iter $droute_end_iter -verbose 1} message]} break
  if {$attempt >= 5 || ![regexp {Pin (\S+) does not have access point} [exec tail -c 20000 $build/logs/7_hold.log] -> pin]} {
    error "eco hold: detailed routing stopped: $message"
  }
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} [file dirname $pin]]] }
  if {$inst eq "NULL"} { error "eco hold: no instance for $pin" }
  puts "eco hold: $pin has no access point, every net is routed again"
  global_route -start_incremental
  unroute_all
  global_route -end_incremental
  global_connect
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
