source flow/setup.tcl

set view $::env(VIEW)
set views $build/views
file mkdir $views
read_db $build/8_final.odb

# ABSTRACT
# Occupied layers are blocked whole, so the top crosses the partition on M7
# alone.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  exit
}

# TIMING VIEW
# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output. The SDC loses set_driving_cell, which
# write_timing_model would otherwise add to every arc from the clock pin,
# and set_load, which it counted into the output arcs on top of the load
# that the top then applies (9 to 11 ps too late at SS on the slice).
array set role {SS slow TT typical FF fast}
set corner $view
read_libraries $corner
read_spef $build/8_final.spef

set sdc $views/$level.$corner.sdc
set source [open constraints/$level.func.sdc]
set target [open $sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^(set_driving_cell|set_load)} [string trim $line]]} { puts $target $line }
}
close $source
close $target
set ::env(SIGNOFF_ROLE) $role($corner)
set ::clock_tree_built 1
read_sdc $sdc

write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
