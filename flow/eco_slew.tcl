source flow/setup.tcl
source flow/corners.tcl

# SLEW AFTER THE ECO
# The ECO routes every net again along its guides, and that moves the wires enough that the slice's
# scan enable, clean on the routed wires, came out with 32 SE pins at up to 346 ps against 320. The
# routed ECO database is therefore extracted once more, and any slew or capacitance miss is
# repaired and only its nets are routed again.
read_corner_libraries $flow_corners
read_db $build/7_eco.odb
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}
set block [ord::get_db_block]

# Extracted in a session of its own, since extract_parasitics drops the router's patches from the
# database that this session may write.
exec env LEVEL=$level BUILD_DIR=$build EXTRACT_DB=$build/7_eco.odb EXTRACT_SPEF=$build/7_eco2_input.spef \
  openroad -threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}] -no_init -exit \
  flow/extract.tcl >@ stdout 2>@ stderr
foreach corner $flow_corners {
  read_spef -corner $corner $build/7_eco2_input.spef
}

unset_case_analysis [get_ports scan_en]
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "eco slew: $misses slew or capacitance misses with scan_en free"
if {$misses == 0} {
  file copy -force $build/7_eco.odb $build/7_eco2.odb
  exit
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
global_route -start_incremental
repair_design -slew_margin 25 -cap_margin 15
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

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco slew: [dict size $touched] nets to route again"
global_route -end_incremental
global_connect
# The router can stop on a pin of an untouched net that the new cells left without an access
# point (DRT-1231, on a scan input of the slice). That net loses its wires too, and the route is
# run again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports/eco_slew_drc.rpt -droute_end_iter $droute_end_iter -verbose 1} message]} break
  if {$attempt >= 5 || ![regexp {Pin (\S+) does not have access point} [exec tail -c 20000 $build/logs/7_eco2.log] -> pin]} {
    error "eco slew: detailed routing stopped: $message"
  }
  set inst_name [file dirname $pin]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
  if {$inst eq "NULL"} { error "eco slew: no instance for $pin" }
  set db_net [[$inst findITerm [file tail $pin]] getNet]
  puts "eco slew: $pin has no access point, [$db_net getName] is routed again"
  global_route -start_incremental
  if {[$db_net getWire] ne "NULL"} { odb::dbWire_destroy [$db_net getWire] }
  global_route -end_incremental
}
write_db $build/7_eco2.odb

extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/7_eco2_check.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build/7_eco2_check.spef
}
puts "eco slew: [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}] misses after the repair"
