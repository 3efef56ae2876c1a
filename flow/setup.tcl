source flow/kit.tcl
source flow/strip.tcl

set level $::env(LEVEL)
source flow/levels/$level.tcl
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
# Routing results depend on the thread count, so each level's count is pinned in flow/flow.mk and
# passed here; a script run on its own takes four.
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]

# Flavours of the level's cells: those of synthesis, then any that timing
# repair may add
proc design_flavours {} {
  set flavours $::synth_flavours
  if {[info exists ::repair_flavours]} {
    foreach flavour $::repair_flavours {
      if {$flavour ni $flavours} { lappend flavours $flavour }
    }
  }
  return $flavours
}

proc read_libraries {corner} {
  source $::kit_dir/liberty_suppressions.tcl
  global macro_masters
  foreach lib [liberty_files $corner [design_flavours]] {
    read_liberty $lib
  }
  foreach master $macro_masters {
    read_liberty [macro_liberty $master]
  }
}

proc read_physical_views {} {
  global tech_lef macro_masters kit_dir
  read_lef $tech_lef
  foreach flavour [design_flavours] {
    read_lef [cell_lef $flavour]
  }
  foreach master $macro_masters {
    read_lef $kit_dir/lef/$master.lef
  }
}

# Every query in the SDC must match something, so a stale name stops the run
# instead of leaving a warning and a constraint that covers nothing.
proc read_constraints {mode {file ""}} {
  global level
  if {$file eq ""} { set file constraints/$level.$mode.sdc }
  set ::env(SIGNOFF_ROLE) slow
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query strict_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [strict_QUERY {*}$args]
      if {![llength $found]} { error "QUERY $args matches nothing" }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename $query {}
    rename strict_$query $query
  }
  if {$failed} { error "$file: $message" }
}

proc set_layer_parasitics {} {
  source $::kit_dir/setRC.tcl
  # The kit's clock wire estimate (51 ohm/um) is far above M5's, which the
  # tree will use.
  set_wire_rc -clock -layer M5
}

proc block_dbu {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc report_to {file args} {
  sta::redirect_file_append_begin $file
  set failed [catch {uplevel 1 $args} message]
  sta::redirect_file_end
  if {$failed} { error $message }
}

# FLOORPLAN QUERIES
set site_width 0.054
set row_height 0.27
# Macros sit on rows and put their M4 pins on M4 tracks (pitch 0.048).
set macro_y_grid 2.16

proc find_macros {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { dict set found [$inst getName] $inst }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

# Widths are rounded up to the site, so macros placed side by side stay on it.
proc macro_width {master} {
  set width [expr {[[[ord::get_db] findMaster $master] getWidth] / double([block_dbu])}]
  return [expr {ceil($width / $::site_width - 1e-6) * $::site_width}]
}

proc macro_height {master} {
  return [expr {[[[ord::get_db] findMaster $master] getHeight] / double([block_dbu])}]
}

# A pin list names ports or bus ranges (bus[low:high]), placed in that order
# along the edge.
proc expand_pins {names} {
  set block [ord::get_db_block]
  set expanded {}
  foreach name $names {
    if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $name -> bus low high]} {
      for {set bit $low} {$bit <= $high} {incr bit} { lappend expanded "$bus\[$bit\]" }
    } else {
      lappend expanded $name
    }
  }
  foreach name $expanded {
    if {[$block findBTerm $name] eq "NULL"} { error "pin plan names $name, which the netlist lacks" }
  }
  return $expanded
}

