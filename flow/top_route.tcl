source flow/top_setup.tcl

read_corner_views
read_db $build/6_cts.odb
set ::clock_tree_built 1
read_constraints func
set_top_parasitics
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [block_dbu]
set timing $reports/route_timing.rpt
file delete $timing

# PARTITION BLOCKAGES
# The partitions own M1 to M6, so the top crosses them on M7 alone. The blockages stop short of
# the edges by the pins' depth, which keeps every edge pin reachable from outside.
set tech [ord::get_db_tech]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set inset [expr {round($partition_pin_depth * $dbu)}]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}

# CLOCK RULES
# The tree builder gives every root net double spacing, and with a root for each gated region the
# global router spent an hour taking those rules back one net at a time. The clock nets are
# routed on the default rule instead.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# GLOBAL ROUTE
# Timing is repaired after the tree, on placement parasitics, because each incremental global
# route here cost as much as the first.
global_route -congestion_report_file $reports/route_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_to $timing puts "GLOBAL ROUTE"
report_top_slack $timing

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $droute_end_iter -verbose 1

write_db $build/7_route.odb
