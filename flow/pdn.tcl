source flow/setup.tcl

read_db $build/3_floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps up the core and M6 straps across it. The
# partition ends on M6, and its M6 straps are its supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set strap_pitch 5.4
set strap_offset 0.3
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ROW END STRAPS
# Rows stop at every macro halo, and a rail past the last strap is fed from
# one end only. Its thin M1 and M2 then drop several mV under the macro clock
# buffers placed there, so each row end gets its own M5 pair unless a regular
# pair already lies within 1 um. A pair is kept 0.2 um off a regular one,
# because pdngen silently drops a strap 0.072 um from the other net. The
# offset places the centre of the first strap of the pair.
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set core_box [[ord::get_db_block] getCoreArea]
set core_lx [expr {[$core_box xMin] / double($unit)}]
set core_ux [expr {[$core_box xMax] / double($unit)}]
set pair_width [expr {2 * 0.12 + 0.072}]
set pair_step [expr {$pair_width + 0.2}]
set row_ends {}
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set lx [expr {[$box xMin] / double($unit)}]
  set ux [expr {[$box xMax] / double($unit)}]
  if {$ux < $core_ux - 1.0} { lappend row_ends [list $ux -1] }
  if {$lx > $core_lx + 1.0} { lappend row_ends [list $lx 1] }
}
foreach row_end [lsort -unique $row_ends] {
  lassign $row_end edge side
  if {$side < 0} {
    set centre [expr {$edge - $core_lx - 0.1 - $pair_width + 0.06}]
  } else {
    set centre [expr {$edge - $core_lx + 0.1 + 0.06}]
  }
  set nearest [expr {$strap_offset + round(($centre - $strap_offset) / $strap_pitch) * $strap_pitch}]
  set inward [expr {($nearest - $centre) * $side}]
  if {$inward > -$pair_step && $inward < 1.0} {
    if {$inward >= 0} continue
    set centre [expr {$nearest + $side * $pair_step}]
  }
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
    -offset $centre -number_of_straps 1
}

# MACRO GRID
# The SRAMs and register files have their supply on M4 stripes across the
# whole block. M5 straps over each macro cross all of them and reach the M6
# straps above. A register file draws about 7 mW, so its straps are wide and
# close to keep the M4 runs and the M4 to M6 vias short.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.216 -spacing 0.096 -pitch 1.62 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/power_grid_$net.rpt
}

write_db $build/4_pdn.odb
