source flow/top_setup.tcl
source flow/top_bumps.tcl

set database [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : "$build/5_place.odb"}]
read_libraries TT
read_db $database
read_constraints func
set_top_parasitics
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [block_dbu]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

# LOAD
# The top's cells switch at the vectorless activity below. Each partition is a current sink of its
# estimated power, drawn through its supply pins.
set_power_activity -input -activity $ir_activity
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $partition_power_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $partition_power_mw $master] * 1e-3}]
  }
}

# SOURCES
# The bump points are the ones sign-off is given, each a source of the pad's width.
set report [open $reports/ir.txt w]
foreach net {VDD VSS} {
  set sources $reports/ir_sources_$net.csv
  set level [expr {$net eq "VDD" ? $ir_supply : 0.0}]
  set stream [open $sources w]
  foreach point [bump_points $net] {
    lassign $point layer x y
    puts $stream [format "%.3f,%.3f,%.3f,%.3f" $x $y [dict get $m9_strap width] $level]
  }
  close $stream
  set_pdnsim_net_voltage -net $net -voltage $level
  analyze_power_grid -net $net -vsrc $sources -voltage_file $reports/ir_$net.csv

  # The worst drop in each part of the strip, from the voltage file
  set worst {}
  set stream [open $reports/ir_$net.csv]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y voltage
    set drop [expr {$net eq "VDD" ? $ir_supply - $voltage : $voltage}]
    set part [expr {$y < 11.4 ? "south band" : ($y > 91.4 ? "north band" : "over partitions")}]
    set key "$part [expr {int($x / 50.0) * 50}]"
    if {![dict exists $worst $key] || $drop > [lindex [dict get $worst $key] 0]} {
      dict set worst $key [list $drop $inst $x $y]
    }
  }
  close $stream
  foreach key [lsort -dictionary [dict keys $worst]] {
    lassign [dict get $worst $key] drop inst x y
    puts $report [format "%s %-22s %6.2f%%  at %.1f %.1f (%s)" $net $key [expr {100.0 * $drop / $ir_supply}] $x $y $inst]
  }
}
close $report
puts [exec cat $reports/ir.txt]
