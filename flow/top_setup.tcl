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

# Stages after placement time SS and FF in one session, with the partitions' timing views of each
# corner where they exist.
set flow_corners {SS FF}

proc read_corner_views {} {
  source $::kit_dir/liberty_suppressions.tcl
  define_corners {*}$::flow_corners
  foreach corner $::flow_corners {
    foreach lib [liberty_files $corner [design_flavours]] {
      read_liberty -corner $corner $lib
    }
    foreach view [lsort [glob -nocomplain $::abstract_dir/*_$corner.lib]] {
      read_liberty -corner $corner $view
    }
  }
}

# Setup and hold at each corner, one line each, added to a report
proc report_top_slack {file} {
  set stream [open $file a]
  foreach corner $::flow_corners {
    set scene [sta::find_scene $corner]
    set line [format "%-3s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    puts $line
    puts $stream $line
  }
  close $stream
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

# Cells keep free sites on each side in every legalization, so that their pins stay reachable; the
# padding lives in the session, not the database, so each stage sets it again.
proc set_top_padding {} {
  set_placement_padding -global -left $::place_padding -right $::place_padding
}
