# NETS WHOSE GLOBAL ROUTE THE RESIZER CAN'T READ
# On a routed design, repair_timing sets the parasitics source to detailed routing, and from then
# on repair_design and the setup repair's rebuffering build each net's buffer tree from its global
# route. For many nets that tree misses a load, and repair_design stops with RSZ-0074 ("found route
# to 1 pins, expected 2"). On the slice's routed database of the fifteenth pass, repair_design with
# a 20 um wire limit stopped so on g_lane[1].u_lane/_01548_, whose three pins stand in two
# global-routing cells that an M2 guide joins, with the guides read from the database, after a new
# incremental route of the net and after a full new global route alike; with each such net taken
# out in turn it stopped 200 times more, where the try ended. The setup repair on that database
# warned RSZ-0075 (makeBufferedNet failed) for some drivers and did not stop
# (runs/fifteenth_pass.rst).
#
# mend_routes runs a repair. Where repair_design stops with RSZ-0074, it runs again with the
# placement source, whose buffer trees are Steiner trees, and the source goes back to detailed
# routing after it; on that database it then repaired 640 nets and stopped on none. Where
# repair_timing stops so (it sets the source to detailed routing itself), the net that the stage's
# log names is taken out of that repair (dont_touch) and the repair runs again; such nets get
# their flag back when the repair is done, and the log names each. tests/cases/route_mend_test.tcl
# (make route-mend-test) runs each branch with a stand-in repair.
#
# The caller sets route_mend_log to the stage's log, where the resizer writes the net's name.

set route_mend_most 200        ;# nets that one repair may leave out before the stage stops

# The RSZ-0074 lines of the stage's log, each as the name of the net it gives ("" where the line
# gives none).
proc route_mend_nets {} {
  if {![file readable $::route_mend_log]} { error "route mend: no log $::route_mend_log" }
  set nets {}
  set file [open $::route_mend_log]
  while {[gets $file line] >= 0} {
    if {[string match *RSZ-0074* $line]} {
      if {![regexp {RSZ-0074\].* and net '([^']+)'} $line -> net]} { set net "" }
      lappend nets $net
    }
  }
  close $file
  return $nets
}

# Runs script in the caller's frame, as described above. A stop that adds no RSZ-0074 line to the
# log, or whose net can't be read or found, or a net named a second time, or more than
# route_mend_most nets, stops the stage; any other error passes on as it came.
proc mend_routes {script} {
  set left_out {}
  set steiner 0
  set seen [llength [route_mend_nets]]
  while 1 {
    set failed [catch {uplevel 1 $script} message options]
    if {!$failed || ![string match *RSZ-0074* $message]} break
    set lines [route_mend_nets]
    if {[llength $lines] <= $seen} { set message "route mend: RSZ-0074 with no new line in $::route_mend_log"; break }
    set name [lindex $lines end]
    set seen [llength $lines]
    if {[lindex $script 0] eq "repair_design"} {
      if {$steiner} { set message "route mend: RSZ-0074 on '$name' with the placement source"; break }
      set steiner 1
      est::set_parasitics_src placement
      puts "route mend: RSZ-0074 on $name: repair_design runs again on Steiner trees"
      continue
    }
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [string map {\\ {}} $name]] }
    if {$name eq "" || $net eq "NULL"} { set message "route mend: RSZ-0074 on a net that the database does not have: '$name'"; break }
    if {$net in $left_out} { set message "route mend: RSZ-0074 again on [$net getName], which was left out"; break }
    if {[$net isDoNotTouch]} { set message "route mend: RSZ-0074 on [$net getName], which is dont_touch already"; break }
    if {[llength $left_out] >= $::route_mend_most} { set message "route mend: more than $::route_mend_most nets stopped one repair"; break }
    $net setDoNotTouch 1
    lappend left_out $net
    puts "route mend: RSZ-0074 on [$net getName]: the net is left out and the repair runs again"
  }
  if {$steiner} { est::set_parasitics_src detailed_routing }
  foreach net $left_out { $net setDoNotTouch 0 }
  if {[llength $left_out]} {
    puts "route mend: [llength $left_out] nets left out of the repair: [lmap net $left_out {$net getName}]"
  }
  if {!$failed} return
  if {[string match "route mend:*" $message]} { error $message }
  return -options $options $message
}
