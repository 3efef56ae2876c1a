source flow/setup.tcl

read_db $build/5_place.odb
read_libraries SS
set_layer_parasitics

set block [ord::get_db_block]
set dbu [block_dbu]
set results {}
proc result {item failures} {
  lappend ::results [list $item [expr {[llength $failures] ? "FAIL" : "PASS"}] $failures]
}

# CONSTRAINTS
# Each mode's SDC is read with every query held to match, and functional mode
# must leave no endpoint unconstrained.
foreach mode {func shift} {
  set failed [catch {read_constraints $mode} message]
  result "constraints $mode read with every name matched" [expr {$failed ? [list $message] : {}}]
  if {$mode eq "func" && !$failed} {
    set setup_file $reports/check_setup.rpt
    file delete $setup_file
    report_to $setup_file check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set findings [lsearch -all -inline -regexp [split [exec cat $setup_file] "\n"] {\S}]
    result "check_setup clean in func" [lrange $findings 0 9]
  }
}

# MACROS
set core [$block getCoreArea]
set macro_boxes {}
set failures {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend failures "$name is [$inst getPlacementStatus], not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {([$box yMin] - [$core yMin]) % round($row_height * $dbu)} { lappend failures "$name is off the row grid" }
  if {([$box xMin] - [$core xMin]) % round($site_width * $dbu)} { lappend failures "$name is off the site grid" }
  foreach {other other_box} $macro_boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "$name overlaps $other"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {![llength $macro_boxes]} { lappend failures "no macros found" }
result "macros fixed, inside the core, on grid and apart" $failures

set failed [catch {check_placement -verbose} message]
result "check_placement" [expr {$failed ? [list $message] : {}}]

# SUPPLY
set failures {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
result "every supply pin on its net" [lrange $failures 0 9]
foreach net {VDD VSS} {
  set failed [catch {check_power_grid -net $net -error_file $reports/check_power_grid_$net.rpt} message]
  result "check_power_grid $net" [expr {$failed ? [list $message] : {}}]
}

# REPORT
set report [open $reports/check_flow.txt w]
set failed 0
foreach entry $results {
  lassign $entry item verdict failures
  puts $report "$verdict  $item"
  foreach failure $failures { puts $report "      $failure" }
  if {$verdict eq "FAIL"} { set failed 1 }
}
close $report
puts [exec cat $reports/check_flow.txt]
if {$failed} { error "flow checks failed" }
