source flow/setup.tcl
source flow/corners.tcl

read_corner_libraries $flow_corners
read_db $build/7_route.odb
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}
unset_dont_use [get_lib_cells HB*xp67_ASAP7*]
set block [ord::get_db_block]
set timing $reports/eco_timing.rpt
file delete $timing

# Rerouting after the repair took back up to 8 ps of the hold slack that the repair left, so the
# repair aims that much above the level's margin.
set hold_target [expr {$eco_hold_margin + 8}]

# EXTRACTED PARASITICS
# One RC set serves both corners, read once for each so that both are
# annotated.
proc read_extraction {} {
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $::build/7_eco_input.spef
  foreach corner $::flow_corners {
    read_spef -corner $corner $::build/7_eco_input.spef
  }
}
read_extraction
report_to $timing puts "ROUTED"
report_corner_slack $timing

# Slew and capacitance are counted with scan_en free, since sign-off's limits hold on its net too.
proc violations {} {
  hold_in_both_modes
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
  foreach corner $::flow_corners {
    set hold [expr {min($hold, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]])}]
  }
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  functional_mode
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
  puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew or capacitance misses" $setup $hold $electrical]
  return [expr {$hold < $::eco_hold_margin || $setup < 0 || $electrical > 0}]
}

# The route stage's gate trim leaves its delay buffers where it put them, off the sites, so they
# are legalized here and the ECO always runs when there are any.
set unlegalized [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] *_delay]
puts "eco: [llength $unlegalized] gate trim buffers to legalize"

# With nothing to repair the routed database goes on as it is: written from this session it
# would lose the router's patches, which extract_parasitics drops (617 minimum-area misses in the
# slice).
if {![violations] && ![llength $unlegalized]} {
  puts "eco: nothing to repair"
  file copy -force $build/7_route.odb $build/7_eco.odb
  exit
}

# REPAIR
# Cells already placed are locked, so only new and resized cells move.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $unlegalized} { $inst setPlacementStatus LOCKED }
}

global_route -start_incremental
# The reroute after the repair lengthens some wires: in the first pass one accumulator net of the
# correlator left 436 ps of slew against 320 and 23.05 fF against 23.04 after a repair at 10%
# margins, so the repair keeps a quarter of the slew limit and 15% of the capacitance free.
# The scan enable's net is repaired too, so its case is lifted for the repair: in the slice it
# reached four clock gates' SE pins at 328 ps of slew against 320 at FF.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 25 -cap_margin 15
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 0 -skip_buffer_removal
hold_in_both_modes
# Sign-off holds scan_en constant in each mode, so its own paths into the SE pins are never timed
# there. Repaired for hold, they took delay cells whose slow edges reached 31 SE pins at up to
# 343 ps of slew against 320 in the slice, so they are left out.
set_false_path -hold -from [get_ports scan_en]
# The repair stops at its buffer limit (RSZ-0060), which the correlator reached with 840 buffers at
# 2%; what it leaves gets delay cells below.
if {[catch {repair_timing -hold -hold_margin $hold_target -setup_margin 0 -max_buffer_percent 4 -skip_buffer_removal} message]} {
  puts "eco: hold repair stopped: $message"
}

# Endpoints that repair_timing leaves below zero get a delay cell in front of
# the pin.
set leftovers {}
foreach corner $flow_corners {
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 200 -slack_max 0] {
    dict set leftovers [get_full_name [get_property $path endpoint]] 1
  }
}
set count 0
foreach name [dict keys $leftovers] {
  set pin [get_pins $name]
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
    -buffer_name eco_hold_$count -net_name eco_hold_net_$count
  incr count
}
unset_path_exceptions -hold -from [get_ports scan_en]
# The delay cells can leave slow edges of their own, so slew is repaired once more.
repair_design -slew_margin 25 -cap_margin 15
functional_mode
puts "eco: $count delay cells inserted by hand"

# A cell resized in place can overlap its neighbour, so it is freed too.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Every signal wire is routed again along its guide. Rerouting only the nets
# on new, resized or moved cells left a port net open and stopped the
# detailed router (checkConnectivity, then a crash).
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr touched
  }
}
puts "eco: $touched cells new, resized or moved"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
global_connect

# DETAILED ROUTE
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $droute_end_iter -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt

write_db $build/7_eco.odb

# REPORTS
read_extraction
report_to $timing puts "AFTER ECO"
report_corner_slack $timing
