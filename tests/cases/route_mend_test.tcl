# Test of flow/route_mend.tcl on the slice's placed database: a stand-in repair writes RSZ-0074
# lines to the log, as the resizer does, and stops. Run by `make route-mend-test`; ROUTE_MEND_LOG
# is the file that this session's output goes to. Any expectation missed ends the run with exit 1.
source flow/setup.tcl
read_libraries SS
read_db $build/5_place.odb
set block [ord::get_db_block]
source flow/route_mend.tcl
set route_mend_log $::env(ROUTE_MEND_LOG)
set missed 0
proc expect {what ok} {
  if {$ok} { puts "route mend test: PASS $what" } else { puts "route mend test: FAIL $what"; incr ::missed }
}
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} { lappend nets [$net getName] }
  if {[llength $nets] == 3} break
}
# Stops with RSZ-0074 on each of names in turn, then passes; checks that the nets left out so far
# are dont_touch at each retry.
proc stand_in {names} {
  incr ::calls
  foreach name $::stopped { if {![[$::block findNet $name] isDoNotTouch]} { incr ::loose } }
  if {$::calls > [llength $names]} return
  set name [lindex $names [expr {$::calls - 1}]]
  puts "\[ERROR RSZ-0074\] Failed to build tree from global routes for pin 'x/Y' and net '$name' at grid (1, 1): found route to 1 pins, expected 2"
  flush stdout
  lappend ::stopped $name
  error RSZ-0074
}
proc run {script} {
  set ::calls 0
  set ::stopped {}
  set ::loose 0
  set failed [catch {uplevel 1 [list mend_routes $script]} message]
  return [list $failed $message]
}

lassign [run {stand_in $nets}] failed message
expect "three nets left out in turn, then the repair passes" [expr {!$failed && $calls == 4}]
expect "each net left out is dont_touch at the retries" [expr {$loose == 0}]
expect "the nets get their flag back" [expr {![tcl::mathop::+ {*}[lmap name $nets {[$block findNet $name] isDoNotTouch}]]}]

lassign [run {stand_in [list [lindex $nets 0] [lindex $nets 0]]}] failed message
expect "a net named twice stops the stage" [expr {$failed && [string match "*again on*" $message]}]
expect "and gets its flag back" [expr {![[$block findNet [lindex $nets 0]] isDoNotTouch]}]

lassign [run {stand_in {no_such_net}}] failed message
expect "a net the database lacks stops the stage" [expr {$failed && [string match "*does not have*" $message]}]

lassign [run {error RSZ-0074}] failed message
expect "RSZ-0074 with no line in the log stops the stage" [expr {$failed && [string match "*no new line*" $message]}]

lassign [run {error "RSZ-0060 another stop"}] failed message
expect "another error passes on as it came" [expr {$failed && $message eq "RSZ-0060 another stop"}]

# repair_design runs again once on the placement source; a second stop ends it.
proc repair_design {args} {
  incr ::calls
  puts "\[ERROR RSZ-0074\] Failed to build tree from global routes for pin 'x/Y' and net '[lindex $::nets 0]' at grid (1, 1): found route to 1 pins, expected 2"
  flush stdout
  if {$::calls == 1} { error RSZ-0074 }
  if {$::calls == 2 && $::stop_again} { error RSZ-0074 }
}
set stop_again 0
lassign [run {repair_design -slew_margin 25}] failed message
expect "repair_design runs again on Steiner trees and passes" [expr {!$failed && $calls == 2}]
expect "and leaves no net dont_touch" [expr {![[$block findNet [lindex $nets 0]] isDoNotTouch]}]
set stop_again 1
lassign [run {repair_design -slew_margin 25}] failed message
expect "a second stop on Steiner trees stops the stage" [expr {$failed && [string match "*placement source*" $message]}]

if {$missed} {
  puts "route mend test: $missed expectations missed"
  exit 1
}
puts "route mend test: all expectations met"
