source flow/top_setup.tcl
source flow/top_bumps.tcl

read_db $build/3_floorplan.odb
set block [ord::get_db_block]
set dbu [block_dbu]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# M7 runs over the partitions and the bands alike. M8 and M9 carry the strip's current from the
# bumps, and the M9 straps are offset so that one of each rail runs through the centre of every
# bump of that rail. The rails in the bands climb to M7 through single-cut stacks, since the rails
# are 18 nm wide, so M7 runs at half the M8 pitch to give them a stack every 5.4 um. M5 and M6
# straps in the bands gather the rails better still, but they cost the bands a fifth of their
# horizontal tracks, which the top's long merge and configuration nets need.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -pitch 0.54 -offset 0 -followpins
foreach {layer strap} [list M7 $m7_strap M8 $m8_strap] {
  set width [dict get $strap width]
  set pitch [dict get $strap pitch]
  add_pdn_stripe -grid top -layer $layer -width $width -pitch $pitch \
    -spacing [expr {$pitch / 2.0 - $width}] -offset [dict get $strap offset] -starts_with POWER
}
set m9_width [dict get $m9_strap width]
set m9_pitch [dict get $m9_strap pitch]
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [expr {$m9_pitch / 2.0 - $m9_width}] \
  -offset [expr {[m9_strap_centre VDD] - $m9_width / 2.0}] -starts_with POWER

# Stacked vias from the rails to M7 and the M6 to M7 vias into the partitions take a cut pitch
# of 78 nm, and M8 to M9 one of 114 nm, because pdngen's default arrays break the deck's cut
# spacing on those layers. The stacks from the rails are one cut wide: as wide as the M7 strap,
# their pads on M3 to M6 closed four M3 tracks under every strap at every rail, and after the
# first iteration of detailed routing 986 of 2,673 markers were M3 shorts against them.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch $m6_m7_cut_pitch -max_columns $band_stack_columns
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# PARTITIONS
# The partitions' supply pins are their M6 straps, joined from the top's M7 straps above. The
# correlator draws most of the strip's current, and with the top's M7 at 5.4 um its drop at the
# top was 3.09% on VSS in the first pass against the 2.5% share, so it gets M7 straps of its own
# at half that pitch (in the flow's estimate, 5.66% fell to 3.70% with the bump lattice moved too).
set slice_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ne "u_correlator"} { lappend slice_masters [[$inst getMaster] getName] }
}
define_pdn_grid -name partitions -macro -cells [lsort -unique $slice_masters] \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
set width [dict get $correlator_m7_strap width]
set pitch [dict get $correlator_m7_strap pitch]
define_pdn_grid -name correlator -macro -instances u_correlator -voltage_domains CORE -halo {0 0 0 0} \
  -grid_over_boundary
add_pdn_stripe -grid correlator -layer M7 -width $width -pitch $pitch -spacing [expr {$pitch / 2.0 - $width}] \
  -offset [dict get $correlator_m7_strap offset] -starts_with GROUND
add_pdn_connect -grid correlator -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid correlator -layers {M7 M8}

pdngen

# BUMP CHECK
# Every source point must lie on an M9 wire of its own net, or sign-off would feed nothing there.
foreach net_name {VDD VSS} {
  set boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend boxes [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
  foreach point [bump_points $net_name] {
    lassign $point layer x y
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set found 0
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {$px >= $x1 && $px <= $x2 && $py >= $y1 && $py <= $y2} { set found 1; break }
    }
    if {!$found} { error "$net_name source point ($x, $y) is not on an M9 strap of $net_name" }
  }
}

write_power_sources $reports/power_sources.toml

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/power_grid_$net.rpt
}

write_db $build/4_pdn.odb
