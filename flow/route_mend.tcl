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
# repair_timing stops so (it sets the source to detailed routing itself), it runs again without
# its buffering moves (-skip_buffering), which are what build those trees, and keeps its sizing,
# swapping and cloning. Taking the named net out of the repair (dont_touch) does not serve: the
# setup repair then tries to disconnect a pin of such a net and stops with ODB-0372 (_05543_ in
# round 4 of a trial of the top's ECO, runs/sixteenth_pass.rst). tests/cases/route_mend_test.tcl
# (make route-mend-test) runs each branch with a stand-in repair.
#
# The caller sets route_mend_log to the stage's log, where the resizer writes the net's name.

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
# log, or a second stop on RSZ-0074 in one call, stops the stage; any other error passes on as it
# came.
proc mend_routes {script} {
  set steiner 0
  set unbuffered 0
  set run $script
  set seen [llength [route_mend_nets]]
  while 1 {
    set failed [catch {uplevel 1 $run} message options]
    if {!$failed || ![string match *RSZ-0074* $message]} break
    set lines [route_mend_nets]
    if {[llength $lines] <= $seen} { set message "route mend: RSZ-0074 with no new line in $::route_mend_log"; break }
    set name [lindex $lines end]
    set seen [llength $lines]
    if {$steiner || $unbuffered} {
      set message "route mend: RSZ-0074 on '$name' after the repair ran again [expr {$steiner ? {on Steiner trees} : {without buffering}}]"
      break
    }
    if {[lindex $script 0] eq "repair_design"} {
      set steiner 1
      est::set_parasitics_src placement
      puts "route mend: RSZ-0074 on $name: repair_design runs again on Steiner trees"
    } else {
      set unbuffered 1
      set run [concat $script -skip_buffering]
      puts "route mend: RSZ-0074 on $name: [lindex $script 0] runs again without buffering"
    }
  }
  if {$steiner} { est::set_parasitics_src detailed_routing }
  if {!$failed} return
  if {[string match "route mend:*" $message]} { error $message }
  return -options $options $message
}
