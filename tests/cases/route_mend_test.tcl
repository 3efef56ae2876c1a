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
# A stand-in for repair_timing: stops with RSZ-0074 on the given net at the calls listed in
# stops, and records each call's arguments.
proc repair_timing {args} {
  incr ::calls
  lappend ::arguments $args
  if {$::calls in $::stops} {
    puts "\[ERROR RSZ-0074\] Failed to build tree from global routes for pin 'x/Y' and net '[lindex $::nets 0]' at grid (1, 1): found route to 1 pins, expected 2"
    flush stdout
    error RSZ-0074
  }
}
proc run {script} {
  set ::calls 0
  set ::arguments {}
  set failed [catch {uplevel 1 [list mend_routes $script]} message]
  return [list $failed $message]
}
proc dont_touch_count {} {
  return [tcl::mathop::+ {*}[lmap name $::nets {[$::block findNet $name] isDoNotTouch}]]
}

set stops {1}
lassign [run {repair_timing -setup -setup_margin 0}] failed message
expect "repair_timing stops once, runs again and passes" [expr {!$failed && $calls == 2}]
expect "the second run is without buffering" [expr {[lindex $arguments 1] eq {-setup -setup_margin 0 -skip_buffering}}]
expect "the first run had its own arguments" [expr {[lindex $arguments 0] eq {-setup -setup_margin 0}}]
expect "no net is left dont_touch" [expr {[dont_touch_count] == 0}]

set stops {1 2}
lassign [run {repair_timing -setup -setup_margin 0}] failed message
expect "a second stop without buffering stops the stage" [expr {$failed && [string match "*without buffering*" $message] && $calls == 2}]

set stops {}
lassign [run {repair_timing -setup}] failed message
expect "a repair that passes runs once" [expr {!$failed && $calls == 1 && [lindex $arguments 0] eq {-setup}}]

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
expect "and leaves no net dont_touch" [expr {[dont_touch_count] == 0}]
set stop_again 1
lassign [run {repair_design -slew_margin 25}] failed message
expect "a second stop on Steiner trees stops the stage" [expr {$failed && [string match "*on Steiner trees*" $message]}]

if {$missed} {
  puts "route mend test: $missed expectations missed"
  exit 1
}
puts "route mend test: all expectations met"
