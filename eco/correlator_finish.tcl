source flow/setup.tcl
source flow/corners.tcl

read_corner_libraries $flow_corners
read_db $build/8_eco_repaired.odb
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set log $reports/eco_finish.txt
file delete $log
global_connect
check_placement -verbose

# DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches from the
# database it works on.
write_db $build/8_final.odb
write_def $build/8_final.def
write_verilog $build/8_final.v

# EXTRACTION AND THE CHANGED PATHS
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/8_final.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build/8_final.spef
}
report_corner_slack $log

set endpoints [get_pins u_params/refused_reg/D]
foreach inst [$block getInsts] {
  if {[string match {u_params/g_set\[?\].g_fdm\[?\].u_ncs.u_gate.u_icg} [string map {\\ {}} [$inst getName]]]} {
    lappend endpoints [get_pins "[$inst getName]/ENA"]
  }
}
if {[llength $endpoints] != 9} { error "eco: [llength $endpoints] changed endpoints, not 9" }
foreach pin $endpoints {
  report_to $log report_checks -to $pin -path_delay max -scenes SS -format full -digits 1
  report_to $log report_checks -to $pin -path_delay min -scenes FF -format full -digits 1
}
report_to $log report_check_types -max_slew -max_capacitance -max_fanout -violators
puts [exec cat $log]
