source flow/setup.tcl

read_db $build/5_place.odb
set block [ord::get_db_block]
set dbu [block_dbu]
set results {}
proc result {item failures} {
  lappend ::results [list $item [expr {[llength $failures] ? "FAIL" : "PASS"}] $failures]
}
proc um {value} { return [expr {$value / double([block_dbu])}] }
proc is_tap {inst} { return [string match TAPCELL* [[$inst getMaster] getName]] }

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# STARTING UTILIZATION
# Standard cells after synthesis and scan, without taps, over the rows of the
# floorplan, which already leave out the macros and their halos.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build/3_floorplan.odb
set floorplan [[$floorplan_db getChip] getBlock]
set cell_area 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_tap $inst]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set row_area 0.0
foreach row [$floorplan getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {$cell_area / $row_area}]
set failures {}
if {abs($utilization - $target_utilization) > 0.01} {
  lappend failures [format "%.1f%% against %.1f%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}
result [format "starting utilization %.1f%% (target %.0f%%, die %.1f x %.1f um)" [expr {100 * $utilization}] [expr {100 * $target_utilization}] $die_width $die_height] $failures

# MACRO ORIENTATION AND PLACE
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set failures {}
set planned {}
foreach entry [macro_plan $core_box] {
  lassign $entry inst orient x y
  lappend planned [$inst getName]
  if {[$inst getOrient] ne $orient} { lappend failures "[$inst getName] is [$inst getOrient], planned $orient" }
  set box [$inst getBBox]
  if {abs([um [$box xMin]] - $x) > $site_width || [um [$box yMin]] < $y - 0.001 || [um [$box yMin]] > $y + $macro_y_grid} {
    lappend failures [format "%s at (%.3f %.3f), planned (%.3f %.3f)" [$inst getName] [um [$box xMin]] [um [$box yMin]] $x $y]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $planned} { lappend failures "[$inst getName] is not in the macro plan" }
}
result "macro orientation and place as planned" $failures

# KEEP-OUTS
# No cell stands in a macro's halo, and no row runs through one.
set halos {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [expr {round($macro_halo * $dbu)}]
  lappend halos [$inst getName] [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc overlaps {box lx ly ux uy} {
  lassign $box bx1 by1 bx2 by2
  return [expr {$lx < $bx2 && $bx1 < $ux && $ly < $by2 && $by1 < $uy}]
}
set failures {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach {name halo} $halos {
    if {[overlaps $halo [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { lappend failures "[$inst getName] in the halo of $name" }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {name halo} $halos {
    if {[overlaps $halo [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { lappend failures "row [$row getName] crosses the halo of $name" }
  }
}
result "no cell or row in a macro halo ($macro_halo um)" [lrange $failures 0 9]

# CHANNELS
# Any strip between two facing macros, or between a macro and the core edge,
# that is wider than 10 um must hold cells.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set box [$inst getBBox]; lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
lappend boxes [list [$core xMin] [$core yMin] [$core xMin] [$core yMax]] [list [$core xMax] [$core yMin] [$core xMax] [$core yMax]]
lappend boxes [list [$core xMin] [$core yMin] [$core xMax] [$core yMin]] [list [$core xMin] [$core yMax] [$core xMax] [$core yMax]]
set channels {}
foreach a $boxes {
  foreach b $boxes {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    if {$bx1 > $ax2 && $ay1 < $by2 && $by1 < $ay2} {
      lappend channels [list $ax2 [expr {max($ay1, $by1)}] $bx1 [expr {min($ay2, $by2)}]]
    }
    if {$by1 > $ay2 && $ax1 < $bx2 && $bx1 < $ax2} {
      lappend channels [list [expr {max($ax1, $bx1)}] $ay2 [expr {min($ax2, $bx2)}] $by1]
    }
  }
}
set failures {}
set widest 0.0
foreach channel $channels {
  lassign $channel lx ly ux uy
  set width [um [expr {min($ux - $lx, $uy - $ly)}]]
  set occupied 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [is_tap $inst]} continue
    set box [$inst getBBox]
    if {[overlaps [list $lx $ly $ux $uy] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} { set occupied 1; break }
  }
  if {!$occupied} {
    set widest [expr {max($widest, $width)}]
    if {$width > 10.0} { lappend failures [format "empty channel %.1f um wide at (%.1f %.1f)" $width [um $lx] [um $ly]] }
  }
}
result [format "channels without cells at most 10 um (widest %.1f um)" $widest] $failures

# PIN SIDES
set failures {}
array set side_of {}
foreach row [pin_plan $die_width $die_height] {
  lassign $row edge layer from to names
  foreach name [expand_pins $names] {
    set bterm [$block findBTerm $name]
    set pins [$bterm getBPins]
    if {![llength $pins]} { lappend failures "$name has no pin"; continue }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set pin_layer [[$box getTechLayer] getName]
    set on_edge [switch $edge {
      north { expr {[$box yMax] == [$die yMax]} }
      south { expr {[$box yMin] == [$die yMin]} }
      west  { expr {[$box xMin] == [$die xMin]} }
      east  { expr {[$box xMax] == [$die xMax]} }
    }]
    set along [um [expr {$edge in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]]
    if {!$on_edge} { lappend failures "$name is not on the $edge edge" }
    if {$pin_layer ne $layer} { lappend failures "$name is on $pin_layer, planned $layer" }
    if {$along < $from - 0.05 || $along > $to + 0.05} { lappend failures [format "%s at %.3f, outside %.3f to %.3f" $name $along $from $to] }
    set side_of($name) [list $edge $along]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
  if {![info exists side_of([$bterm getName])]} { lappend failures "[$bterm getName] is not in the pin plan" }
}
foreach name [array names side_of psum_in_*] {
  regsub {^psum_in_} $name psum_out_ partner
  if {[info exists side_of($partner)] && abs([lindex $side_of($name) 1] - [lindex $side_of($partner) 1]) > 0.001} {
    lappend failures "$name and $partner stand at different heights"
  }
}
result "pins on their planned edges, layers and spans" [lrange $failures 0 9]

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set failures {}
if {$max_routing_layer ne "M6"} { lappend failures "the flow routes to $max_routing_layer, not M6" }
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set supply [expr {$net ne "NULL" && [$net getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply && [$layer getName] ne "M6"} { lappend failures "supply pin [$bterm getName] on [$layer getName]" }
      if {!$supply && [$layer getRoutingLevel] > $top_level} { lappend failures "[$bterm getName] on [$layer getName]" }
    }
  }
}
foreach net {VDD VSS} {
  set supply_pins 0
  foreach bterm [[$block findNet $net] getBTerms] { incr supply_pins [llength [$bterm getBPins]] }
  if {!$supply_pins} { lappend failures "$net has no pins" }
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend failures "$net strap on [$layer getName]" }
    }
  }
}
result "signals up to $max_routing_layer, supply pins on M6, no strap above it" [lsort -unique [lrange $failures 0 9]]

# SCAN CHAINS
# Each chain is traced from scan_in[i] to scan_out[i] through any buffers
# and inverters that repair put on the way.
proc chain_targets {net} {
  set targets {}
  set seen {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend targets [list port [$bterm getName]] }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF[HL]x} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend targets [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
        }
      }
    }
  }
  return $targets
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} { dict set flops [$inst getName] 0 }
}
set failures {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  while {1} {
    if {$net eq "NULL"} { lappend failures "chain $chain breaks after $length flops"; break }
    set next {}
    set ends {}
    foreach target [chain_targets $net] {
      lassign $target kind object
      if {$kind eq "flop"} { lappend next $object } else { lappend ends $object }
    }
    if {[llength $next] == 1 && ![llength $ends]} {
      set flop [lindex $next 0]
      dict incr flops [$flop getName]
      incr length
      set net [[$flop findITerm QN] getNet]
    } elseif {![llength $next] && [llength $ends] == 1 && [lindex $ends 0] eq "scan_out\[$chain\]"} {
      break
    } else {
      lappend failures "chain $chain forks or ends wrongly after $length flops (next [llength $next], ends $ends)"
      break
    }
  }
  lappend lengths $length
}
dict for {name count} $flops {
  if {$count != 1} { lappend failures "$name is on $count chains" }
}
set total [dict size $flops]
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 + $total / 100} {
  lappend failures "chains are unbalanced: $lengths"
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF[HL]x|ICG)} $master]} continue
  set net [[$inst findITerm SE] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver NULL
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} { set net NULL; break }
    foreach iterm [[$driver getInst] getITerms] { if {[$iterm isInputSignal]} { set net [$iterm getNet] } }
  }
  if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} { lappend failures "[$inst getName]/SE is not driven from scan_en" }
}
result "8 chains through all $total scan flops (lengths $lengths), every SE from scan_en" [lrange $failures 0 9]

# REPORT
set report [open $reports/check_floorplan.txt w]
set failed 0
foreach entry $results {
  lassign $entry item verdict failures
  puts $report "$verdict  $item"
  foreach failure $failures { puts $report "      $failure" }
  if {$verdict eq "FAIL"} { set failed 1 }
}
close $report
puts [exec cat $reports/check_floorplan.txt]
if {$failed} { error "floorplan checks failed" }
