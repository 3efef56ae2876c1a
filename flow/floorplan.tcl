source flow/setup.tcl

read_db $build/2_scan.odb
set block [ord::get_db_block]
set dbu [block_dbu]
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Halo boxes of a macro plan, clipped to the core, and the area of their union
proc blocked_area {plan core_box} {
  global macro_halo
  lassign $core_box core_lx core_ly core_ux core_uy
  set boxes {}
  foreach entry $plan {
    lassign $entry inst orient x y
    set master [[$inst getMaster] getName]
    set y [snap_up $y $::macro_y_grid]
    lappend boxes [list \
      [expr {max($core_lx, $x - $macro_halo)}] [expr {max($core_ly, $y - $macro_halo)}] \
      [expr {min($core_ux, $x + [macro_width $master] + $macro_halo)}] \
      [expr {min($core_uy, $y + [macro_height $master] + $macro_halo)}]]
  }
  set xs [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set ys [lsort -real -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
      set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
      foreach box $boxes {
        lassign $box lx ly ux uy
        if {$cx > $lx && $cx < $ux && $cy > $ly && $cy < $uy} {
          set area [expr {$area + ([lindex $xs [expr {$i + 1}]] - [lindex $xs $i]) * ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

# SIZE
# The die keeps the strip's height, and its width gives the target
# utilization: standard cells after scan over the core less macros and halos.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set rows [expr {int(($die_height - 2 * $core_margin) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set free_area [expr {$cell_area / $target_utilization}]
set trial_core [list $core_margin $core_margin [expr {$core_margin + $free_area / $core_height + 200}] [expr {$core_margin + $core_height}]]
set blocked [blocked_area [macro_plan $trial_core] $trial_core]
set core_width [snap_up [expr {($free_area + $blocked) / $core_height}] 0.432]
set die_width [expr {$core_width + 2 * $core_margin}]
set core_box [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area $core_box
source $kit_dir/openRoad/make_tracks.tcl

# MACROS
foreach entry [macro_plan $core_box] {
  lassign $entry inst orient x y
  set x [expr {$core_margin + round(($x - $core_margin) / $site_width) * $site_width}]
  set y [snap_up $y $macro_y_grid]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# PINS
array set track_offset {M4 0.012 M5 0.012}
array set track_pitch {M4 0.048 M5 0.048}
set pin_length 0.096
set pin_width 0.024

set placed {}
foreach row [pin_plan $die_width $die_height] {
  lassign $row edge layer from to names
  set pins [expand_pins $names]
  set offset $track_offset($layer)
  set pitch $track_pitch($layer)
  set first [expr {int(ceil(($from - $offset) / $pitch))}]
  set last [expr {int(floor(($to - $offset) / $pitch))}]
  if {[llength $pins] == 1} {
    set first [expr {int(round((($from + $to) / 2.0 - $offset) / $pitch))}]
    set last $first
  }
  if {$last - $first + 1 < [llength $pins]} {
    error "$edge edge from $from to $to has [expr {$last - $first + 1}] $layer tracks for [llength $pins] pins"
  }
  set count [llength $pins]
  for {set i 0} {$i < $count} {incr i} {
    set track [expr {$count == 1 ? $first : $first + int(round($i * ($last - $first) / double($count - 1)))}]
    set along [expr {$offset + $track * $pitch}]
    switch $edge {
      north { set location [list $along [expr {$die_height - $pin_length / 2}]]; set size [list $pin_width $pin_length] }
      south { set location [list $along [expr {$pin_length / 2}]]; set size [list $pin_width $pin_length] }
      west  { set location [list [expr {$pin_length / 2}] $along]; set size [list $pin_length $pin_width] }
      east  { set location [list [expr {$die_width - $pin_length / 2}] $along]; set size [list $pin_length $pin_width] }
    }
    set name [lindex $pins $i]
    if {$name in $placed} { error "pin plan places $name twice" }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    lappend placed $name
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} { error "pin plan leaves [$bterm getName] unplaced" }
}

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# REPORT
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set report [open $reports/floorplan.txt w]
puts $report [format "die            %.3f x %.3f um" $die_width $die_height]
puts $report [format "core           %.3f x %.3f um" $core_width $core_height]
puts $report [format "cell area      %.1f um2 (after synthesis and scan)" $cell_area]
puts $report [format "row area       %.1f um2 (core less macros and halos)" $row_area]
puts $report [format "utilization    %.1f%% (target %.1f%%)" [expr {100 * $cell_area / $row_area}] [expr {100 * $target_utilization}]]
close $report
puts [exec cat $reports/floorplan.txt]

write_db $build/3_floorplan.odb
