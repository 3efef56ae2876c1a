source flow/setup.tcl
set abstract_dir $build/abstracts

proc read_abstracts {} {
  set views [lsort [glob -nocomplain $::abstract_dir/*.lef]]
  if {![llength $views]} { error "no partition abstracts in $::abstract_dir" }
  foreach view $views { read_lef $view }
}

# Partition timing views come one corner to a file, and until they exist the partitions have
# no arcs, so paths into and out of them are not timed.
proc read_partition_views {corner} {
  foreach view [lsort [glob -nocomplain $::abstract_dir/*_$corner.lib]] { read_liberty $view }
}

proc set_top_parasitics {} {
  set_layer_parasitics
  # The kit leaves M8 and M9 without resistance, which stops the grid analysis.
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
