# Setup ECO on the routed database, after the hold ECO, for the levels that take the hold ECO: with
# any path under zero at SS on extracted parasitics, repair_timing resizes cells and swaps their
# threshold flavour (no new buffer), every cell it changes is legalized, and every net is routed
# again. Port registers off the mean then move by their leaves (flow/eco_skew.tcl). With nothing to
# mend the input goes on unchanged.
#
# In the correlator at 0.52 the hold ECO's full reroute took setup at SS from +5.3 to -2.1 ps, on
# one path of the butterfly's multiplier (digits[40] to re_rows[57]).
#
# read_extracted and unroute_all repeat those of flow/eco_hold.tcl: moving them into a shared file
# would change that stage's inputs.
source flow/setup.tcl
source flow/corners.tcl

set flow_corners {SS TT FF}
read_corner_libraries $flow_corners
read_db $build/7_hold.odb
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}
set block [ord::get_db_block]
set report $reports/eco_setup.rpt
file delete $report

# The repair aims this far above zero, since rerouting the changed nets moves their delays.
set eco_setup_target 8

proc read_extracted {db spef} {
  exec env LEVEL=$::level BUILD_DIR=$::build EXTRACT_DB=$db EXTRACT_SPEF=$spef \
    openroad -threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}] -no_init -exit \
    flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner $::flow_corners {
    read_spef -corner $corner $spef
  }
}
proc worst_hold {} {
  hold_in_both_modes
  set_false_path -hold -from [get_ports scan_en]
  set hold 1e6
  foreach corner $::flow_corners {
    set hold [expr {min($hold, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]])}]
  }
  unset_path_exceptions -hold -from [get_ports scan_en]
  functional_mode
  return $hold
}
proc worst_setup {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
}

read_extracted $build/7_hold.odb $build/7_setup_input.spef
report_to $report puts "BEFORE THE SETUP ECO"
report_corner_slack $report
set line [format "eco setup: setup %.1f ps at SS, hold %.1f ps" [worst_setup] [worst_hold]]
puts $line
report_to $report puts $line
set repaired [expr {[worst_setup] < 0}]
if {$repaired} {
  # REPAIR
  # Placed cells are locked, and those that the repair resizes are freed for legalization.
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_target -skip_buffering -skip_gate_cloning -skip_buffer_removal \
    -skip_pin_swap
  set line [format "eco setup: after the repair, setup %.1f ps at SS, hold %.1f ps" [worst_setup] [worst_hold]]
  puts $line
  report_to $report puts $line
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      dict set changed $name $inst
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
  }
  check_placement -verbose
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $changed $name] || ![dict exists $before $name] || [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
      }
    }
  }
  set line "eco setup: [dict size $changed] cells changed, [dict size $touched] nets to route again"
  puts $line
  report_to $report puts $line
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
  # Every net is routed again from fresh global routes, as in the hold ECO. Routing only the changed
  # cells' 45 nets, the router stopped on a pin without an access point (DRT-1231), and its second
  # try in the same session, on every net, stayed at 202 markers.
  puts "eco setup: [unroute_all] nets to route again"
  global_route -end_incremental
  global_connect
  # If the router still stops on a pin without an access point, every net is routed again once more.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $reports/eco_setup_drc.rpt -droute_end_iter $droute_end_iter -verbose 1} message]} break
    if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} [exec tail -c 20000 $build/logs/7_setup.log] -> pin]} {
      error "eco setup: detailed routing stopped: $message"
    }
    puts "eco setup: $pin has no access point, every net is routed again"
    global_route -start_incremental
    unroute_all
    global_route -end_incremental
    global_connect
  }
  write_db $build/7_setup.odb
  read_extracted $build/7_setup.odb $build/7_setup_routed.spef
  set line [format "eco setup: after routing, setup %.1f ps at SS, hold %.1f ps" [worst_setup] [worst_hold]]
  puts $line
  report_to $report puts $line
}

source flow/eco_skew.tcl
if {$skew_edited} {
  write_db $build/7_setup.odb
  read_extracted $build/7_setup.odb $build/7_setup_check.spef
} elseif {!$repaired} {
  puts "eco setup: nothing to mend"
  file copy -force $build/7_hold.odb $build/7_setup.odb
  exit
}

# REPORTS
report_to $report puts "AFTER THE SETUP ECO"
report_corner_slack $report
set line [format "eco setup: final, setup %.1f ps at SS, hold %.1f ps" [worst_setup] [worst_hold]]
puts $line
report_to $report puts $line
lassign [skew_arrivals] arrivals mean
lassign [skew_worst $arrivals $mean $port_pins] worst worst_pin
set line [format "eco skew: port registers at most %.1f ps off the mean (%s) against %.1f ps" $worst $worst_pin $port_skew_limit]
puts $line
report_to $report puts $line
report_to $skew_report puts $line
