source flow/setup.tcl

set grid_route_iterations 8

# RAIL MEND ON THE ROUTED DATABASE
# pdngen ends each core strap of M5 at its last via, and the straps of the strip above the
# correlator's macros stop at 87.727 um, so the VDD rail at 87.21 um and the VSS rail at 87.48 um,
# which run the whole width of the block, meet no strap between the row-end pairs 36 um apart.
# Sign-off read 4.01 mV (0.574%) of VDD drop at the butterfly in the middle of that rail (sign-off
# run corr_branch2, runs/fifth_pass.rst). This stage finds every rail of M2 that crosses a core
# strap of its own net within one rail pitch beyond the strap's end without a via, lengthens the
# strap over it and copies the strap's nearest via stack (M2 to M5) onto it. The signal wires that
# the new shapes meet are routed again.
read_db $build/7_eco3.odb
set block [ord::get_db_block]
set dbu [block_dbu]
set strap_width [expr {round(0.12 * $dbu)}]
set rail_pitch [expr {round(0.54 * $dbu)}]
set mended 0
set new_shapes {}
# Each new shape with the routing layers that it takes: a via its two metals, a strap its own.
proc via_layers {via} {
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
proc record {sbox} {
  if {[$sbox isVia]} {
    set layers [via_layers [$sbox getBlockVia]]
  } else {
    set layers [list [[$sbox getTechLayer] getName]]
  }
  lappend ::new_shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $layers]
}

proc centre_y {box} { expr {([$box yMin] + [$box yMax]) / 2} }

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  set straps {}
  set stacks {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        if {[[$via getBottomLayer] getName] eq "M4"} { lappend stacks $box }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M2" && [$box getDX] > [$box getDY]} { lappend rails $box }
      if {$layer eq "M5" && [$box getDX] == $strap_width && [$box getDY] > [$box getDX]} { lappend straps [list $swire $box] }
    }
  }
  set all_shapes {}
  foreach swire [$net getSWires] { lappend all_shapes {*}[$swire getWires] }
  foreach strap $straps {
    lassign $strap swire box
    set x1 [$box xMin]
    set x2 [$box xMax]
    set on_strap {}
    foreach via $stacks {
      if {[$via xMin] >= $x1 && [$via xMax] <= $x2 && [$via yMin] >= [$box yMin] && [$via yMax] <= [$box yMax]} {
        lappend on_strap [centre_y $via]
      }
    }
    if {![llength $on_strap]} continue
    set low [tcl::mathfunc::min {*}$on_strap]
    set high [tcl::mathfunc::max {*}$on_strap]
    foreach rail $rails {
      if {[$rail xMin] > $x1 || [$rail xMax] < $x2} continue
      set y [centre_y $rail]
      if {$y < [$box yMin] && $y > [$box yMin] - $rail_pitch} {
        set from $low
      } elseif {$y > [$box yMax] && $y < [$box yMax] + $rail_pitch} {
        set from $high
      } else continue
      set dy [expr {$y - $from}]
      # The stack at the nearest via: every shape of the net on the strap's column at that height.
      set new_low [$box yMin]
      set new_high [$box yMax]
      foreach shape $all_shapes {
        if {[$shape xMin] < $x1 - $strap_width || [$shape xMax] > $x2 + $strap_width} continue
        if {abs([centre_y $shape] - $from) > 30} continue
        if {[$shape isVia]} {
          set via [$shape getBlockVia]
          if {$via eq "NULL"} continue
          lassign [$shape getViaXY] vx vy
          record [odb::dbSBox_create $swire $via $vx [expr {$vy + $dy}] STRIPE]
        } else {
          if {[[$shape getTechLayer] getName] in {M2 M5}} continue
          record [odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [expr {[$shape yMin] + $dy}] \
            [$shape xMax] [expr {[$shape yMax] + $dy}] STRIPE]
        }
        set new_low [expr {min($new_low, [$shape yMin] + $dy)}]
        set new_high [expr {max($new_high, [$shape yMax] + $dy)}]
      }
      record [odb::dbSBox_create $swire [$box getTechLayer] $x1 $new_low $x2 $new_high STRIPE]
      incr mended
      puts [format "eco grid: %s strap at x %.3f um reaches the rail at y %.3f um" $net_name \
        [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {$y / double($dbu)}]]
    }
  }
}
puts "eco grid: $mended straps lengthened"

if {$mended == 0} {
  file copy -force $build/7_eco3.odb $build/7_grid.odb
  exit
}

# SIGNAL WIRES IN THE WAY
# The router's repair on the routed database left the 70 markers that the new shapes made (a trial
# run of this stage: two passes at 175 markers each), so every signal net with a wire or via within
# clearance of a new shape loses its wires and is routed again along new guides. The router's own
# check also reports 105 markers on the database before this stage, each a clock net on its
# double-spacing rule beside a rail of M1 or M2, which sign-off's deck passes; only markers near
# the new shapes count here.
set clearance [expr {round(0.1 * $dbu)}]
proc near_new {box margin {layers {}}} {
  foreach shape $::new_shapes {
    lassign $shape x1 y1 x2 y2 shape_layers
    if {[llength $layers] && ![llength [lmap layer $layers {expr {$layer in $shape_layers ? $layer : [continue]}}]]} continue
    if {[lindex $box 0] <= $x2 + $margin && [lindex $box 2] >= $x1 - $margin &&
        [lindex $box 1] <= $y2 + $margin && [lindex $box 3] >= $y1 - $margin} { return 1 }
  }
  return 0
}
set lx [tcl::mathfunc::min {*}[lmap shape $new_shapes {lindex $shape 0}]]
set ly [tcl::mathfunc::min {*}[lmap shape $new_shapes {lindex $shape 1}]]
set ux [tcl::mathfunc::max {*}[lmap shape $new_shapes {lindex $shape 2}]]
set uy [tcl::mathfunc::max {*}[lmap shape $new_shapes {lindex $shape 3}]]
set in_way {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set iterator [odb::dbWirePathItr]
  $iterator begin [$net getWire]
  set hit 0
  while {!$hit && [$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[lindex $box 0] > $ux + $clearance || [lindex $box 2] < $lx - $clearance ||
          [lindex $box 1] > $uy + $clearance || [lindex $box 3] < $ly - $clearance} continue
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layers [via_layers $via]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      if {[near_new $box $clearance $layers]} { set hit 1; break }
    }
  }
  if {$hit} { lappend in_way $net }
}
puts "eco grid: [llength $in_way] signal nets in the way of the new shapes are routed again"
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
global_route -start_incremental
foreach net $in_way { odb::dbWire_destroy [$net getWire] }
global_route -end_incremental
# The router can stop on a pin of a net outside the list that the rerouted nets left without an
# access point (DRT-1231, on a scan enable pin of the correlator's accumulation map). That net
# loses its wires too, and the route is run again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $reports/eco_grid_drc.rpt -droute_end_iter $grid_route_iterations -verbose 1} message]} break
  if {$attempt >= 5 || ![regexp {Pin (\S+) does not have access point} [exec tail -c 20000 $build/logs/7_grid.log] -> pin]} {
    error "eco grid: detailed routing stopped: $message"
  }
  set inst [$block findInst [file dirname $pin]]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} [file dirname $pin]]] }
  if {$inst eq "NULL"} { error "eco grid: no instance for $pin" }
  set db_net [[$inst findITerm [file tail $pin]] getNet]
  puts "eco grid: $pin has no access point, [$db_net getName] is routed again"
  global_route -start_incremental
  if {[$db_net getWire] ne "NULL"} { odb::dbWire_destroy [$db_net getWire] }
  global_route -end_incremental
}

# Markers near the new shapes fail the stage; the others are counted.
set near 0
set far 0
set report [open $reports/eco_grid_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} continue
  set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  if {[near_new $box [expr {2 * $clearance}]]} { incr near } else { incr far }
}
close $report
puts "eco grid: $near routing markers near the new shapes, $far elsewhere (clock rules beside rails)"
if {$near > 0} { error "eco grid: $near routing markers near the new shapes remain (reports/eco_grid_drc.rpt)" }
write_db $build/7_grid.odb
