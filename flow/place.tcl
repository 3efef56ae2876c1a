source flow/setup.tcl

read_db $build/4_pdn.odb
read_libraries SS
read_constraints func
set_layer_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQNx1*}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
source flow/scan_stitch.tcl

# PORT BUFFERS
# buffer_ports skips inputs under case analysis, so scan_en and test_mode get
# their buffers by hand.
estimate_parasitics -placement
buffer_ports -inputs -outputs
foreach port {scan_en test_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]]} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -buffer_name input_$port
  }
}

# REPAIR
# repair_design leaves nets under case analysis alone, so scan_en, which
# reaches every flop and clock gate, is repaired with its case lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# Buffers from repair join the supply nets here.
global_connect

write_db $build/5_place.odb

# REPORTS
estimate_parasitics -placement
set timing $reports/place_timing.rpt
file delete $timing $reports/place_area.rpt
report_to $timing report_worst_slack -max
report_to $timing report_tns
report_to $timing report_wns
report_to $timing report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_to $reports/place_area.rpt report_design_area
report_to $reports/place_area.rpt report_cell_usage -verbose
set flavours {}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  regexp {_([A-Z]+)$} $master -> suffix
  dict incr flavours $suffix
  incr cells
}
set area_report [open $reports/place_area.rpt a]
dict for {suffix count} $flavours {
  puts $area_report [format "flavour %-3s %6d cells  %5.1f%%" $suffix $count [expr {100.0 * $count / $cells}]]
}
close $area_report
tee -quiet -file $reports/place_congestion.rpt {global_route -allow_congestion -verbose}

# PICTURE
# Supply wires are hidden, since the straps would cover the cells.
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/place.png
