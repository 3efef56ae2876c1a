source flow/setup.tcl
source flow/corners.tcl

read_corner_libraries $flow_corners
read_db $build/6_cts.odb
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}
unset_dont_use [get_lib_cells HB*xp67_ASAP7*]
set timing $reports/route_timing.rpt
file delete $timing

# GLOBAL ROUTE
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_to $timing puts "GLOBAL ROUTE"
report_corner_slack $timing

# REPAIR ON GLOBAL ROUTES
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_case_analysis 0 [get_ports scan_en]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair_timing.rpt
global_connect
estimate_parasitics -global_routing
report_to $timing puts "GLOBAL ROUTE AFTER REPAIR"
report_corner_slack $timing

# A setup miss this far out is a floorplan or synthesis problem, and detailed
# routing would only hide it for half an hour.
set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] max]]
if {$worst < -$route_setup_limit} {
  error [format "setup at SS is %.1f ps after global routing; not routing in detail" $worst]
}

# ANTENNAS
check_antennas -report_file $reports/route_antennas_global.rpt

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $droute_end_iter -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

write_db $build/7_route.odb
