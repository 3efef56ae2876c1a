source flow/setup.tcl

# RAIL MEND
# pdngen ends each core strap of M5 at its last via, and the straps of the strip above the
# correlator's macros stop at 87.727 um, so the VDD rail at 87.21 um and the VSS rail at 87.48 um,
# which run the whole width of the block, meet no strap between the row-end pairs 36 um apart.
# Sign-off read 4.01 mV (0.574%) of VDD drop at the butterfly in the middle of that rail (sign-off
# run corr_branch2, runs/fifth_pass.rst). Every rail of M2 that crosses a core strap of its own net
# within one rail pitch beyond the strap's end without a via gets the strap lengthened over it and
# a copy of the strap's nearest via stack (M2 to M5). Made here, before placement, the router
# routes round the new shapes from the start.
read_db $build/4_pdn.odb
set block [ord::get_db_block]
set dbu [block_dbu]
set strap_width [expr {round(0.12 * $dbu)}]
set rail_pitch [expr {round(0.54 * $dbu)}]
set mended 0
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
          odb::dbSBox_create $swire $via $vx [expr {$vy + $dy}] STRIPE
        } else {
          if {[[$shape getTechLayer] getName] in {M2 M5}} continue
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [expr {[$shape yMin] + $dy}] \
            [$shape xMax] [expr {[$shape yMax] + $dy}] STRIPE
        }
        set new_low [expr {min($new_low, [$shape yMin] + $dy)}]
        set new_high [expr {max($new_high, [$shape yMax] + $dy)}]
      }
      odb::dbSBox_create $swire [$box getTechLayer] $x1 $new_low $x2 $new_high STRIPE
      incr mended
      puts [format "pdn mend: %s strap at x %.3f um reaches the rail at y %.3f um" $net_name \
        [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {$y / double($dbu)}]]
    }
  }
}
puts "pdn mend: $mended straps lengthened"

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/power_grid_mend_$net.rpt
}
write_db $build/4_pdn.odb
