source flow/top_setup.tcl

read_corner_views
read_db $build/6_cts.odb
set_top_padding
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

# CLOCK RULES
# The tree builder gives every root net double spacing, and with a root for each gated region the
# global router spent an hour taking those rules back one net at a time. The clock nets are
# routed on the default rule instead.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
# The long nets of the top's own structure, from the port through the root, trunk, spine and pad
# chains to the partitions' taps and the roots of the top's trees, carry most of the insertion
# and run tens of microns, so they get double spacing; the trees' own nets keep the default. At
# double width as well, their jogs on M4 and M5 broke the rect-only rule 127 times.
create_ndr -name clock_trunk_rule -spacing "M4:$max_routing_layer *2"
set ruled 0
foreach net [$block getNets] {
  set name [$net getName]
  foreach pattern $clock_rule_nets {
    if {[string match $pattern $name]} {
      assign_ndr -ndr clock_trunk_rule -net $name
      incr ruled
      break
    }
  }
}
puts "clock nets on the double rule: $ruled"

# GLOBAL ROUTE
# The router weighs each layer's resistance, so that long nets take the upper layers. The tone
# inputs that the top's decoder reads cross the slices' rows from the north band to the south
# band, and over a slice only M7 runs north to south; without the weighing the fifteenth pass's
# global route sent them round the slices on M2 to M5 (net7640: 62 um of M2 and 67 um of M5 for a
# span of 86 um, 32 fF), M7 carried 0.8% of its capacity, and setup at SS on the global routes was
# -115.6 ps, against -86.3 ps with it on the same tree database. Every global route of this
# stage is made so; the ECO's incremental routes are not (flow/top_eco.tcl).
global_route -resistance_aware -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_to $timing puts "GLOBAL ROUTE"
report_top_slack $timing

# REPAIR ON GLOBAL ROUTES
# As after the tree, hold is repaired with the scan controls free, so that shift paths are mended
# too.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental -resistance_aware
detailed_placement
global_route -end_incremental -resistance_aware
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
unset_case_analysis [get_ports {scan_en test_mode}]
# Sign-off holds scan_en and test_mode constant in each mode, so their own paths into the flops'
# SE pins and the clock gates are never timed there. Timed here, a 95 ps hold miss on them that
# no buffer can mend stopped the repair after one buffer, so they are left out of it.
set_false_path -hold -from [get_ports {scan_en test_mode}]
if {[catch {repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent} message]} {
  puts "hold repair stopped: $message"
}
unset_path_exceptions -hold -from [get_ports {scan_en test_mode}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
global_route -start_incremental -resistance_aware
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file $reports/route_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
report_to $timing puts "GLOBAL ROUTE AFTER REPAIR"
report_top_slack $timing

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 1 -droute_end_iter $droute_end_iter -verbose 1

write_db $build/7_route.odb
