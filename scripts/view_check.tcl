proc fail {message} {
  puts "view_check: FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

proc run {what args} {
  if {[catch {uplevel 1 $args} message]} { fail "$what: $message" }
}

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# SESSION
set started [clock seconds]
set corner [setting VIEW_CORNER]
array set corner_role {SS slow TT typical FF fast}
if {![info exists corner_role($corner)]} { fail "VIEW_CORNER must be SS, TT or FF, not '$corner'" }
run "flow/setup.tcl" source flow/setup.tcl
set out [setting VIEW_CHECK_OUT]
file mkdir $out
set table $out/$level.$corner.extracted.tsv
file delete $table

# INPUTS
# The views must have been written from this database. A database newer than its views means a
# rebuild that has not reached its views yet, and a file that changes during the session means
# one that is being written now; both stop the check.
set database $build/8_final.odb
set parasitics $build/8_final.spef
set constraints $build/views/$level.$corner.sdc
set liberty $build/views/${level}_$corner.lib
set inputs [list $database $parasitics $constraints $liberty]
foreach path $inputs {
  if {![file isfile $path] || [file size $path] == 0} { fail "missing input $path" }
}
foreach source [list $database $parasitics] {
  foreach view [list $constraints $liberty] {
    if {[file mtime $source] > [file mtime $view]} { fail "$source is newer than $view; the views are stale" }
  }
}
set stamps [lmap path $inputs { file mtime $path }]

run "read_db $database" read_db $database
run "read_libraries $corner" read_libraries $corner
run "read_spef $parasitics" read_spef $parasitics
set ::env(SIGNOFF_ROLE) $corner_role($corner)
set ::clock_tree_built 1
run "read_sdc $constraints" read_sdc $constraints
if {[llength [all_clocks]] != 1} { fail "$constraints defines [llength [all_clocks]] clocks, not one" }
set clock [lindex [all_clocks] 0]
set clock_port [lindex [get_ports -quiet [get_full_name $clock]] 0]
if {$clock_port eq ""} { fail "clock [get_full_name $clock] has no port of its name" }

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "report_parasitic_annotation printed no driver count"
}

# SOURCE LATENCY
# Every figure counts from the clk pin, as the view's arcs do, so the source latency of the
# budget is taken off. It is read where the clock path of the worst path leaves the clk port.
set worst [lindex [find_timing_paths -to [all_registers -data_pins] -path_delay max] 0]
if {$worst eq "" || ![$worst is_check]} { fail "no register is timed" }
set clock_start [[$worst target_clk_path] start_path]
if {[get_full_name [$clock_start pin]] ne [get_full_name $clock_port]} {
  fail "the clock path starts at [get_full_name [$clock_start pin]], not at the clk port"
}
set source_latency [expr {[$clock_start arrival] - [[$worst target_clk_edge] time]}]

# PORT FIGURES
# An input's figure is its constraint at the first registers, data delay less clock insertion
# plus the setup time (or insertion less data delay plus the hold time), the worst over the
# registers that the port reaches. An output's figure is the clock-to-output delay from the clk
# pin, late and early, into the SDC's load outside the port.
proc input_rows {port pass} {
  set rows {}
  foreach edge {rise fall} {
    foreach {side check} {max setup min hold} {
      set worst {}
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 10 -endpoint_path_count 1] {
        set data [$path_end path]
        set target [$path_end target_clk_path]
        if {[$path_end is_output_delay]} {
          set delay [expr {[$data arrival] - [[$data start_path] arrival]}]
          lappend rows [list [get_full_name $port] input through_$side $edge $pass [ps $delay] - [get_full_name [$data pin]]]
          continue
        }
        if {!([$path_end is_check] || [$path_end is_latch_check]) || $target eq "NULL"} continue
        set data_delay [expr {[$data arrival] - [[$data start_path] arrival]}]
        set insertion [expr {[$target arrival] - [[$target start_path] arrival]}]
        if {$side eq "max"} {
          set figure [expr {$data_delay - $insertion + [$path_end margin]}]
        } else {
          set figure [expr {$insertion - $data_delay + [$path_end margin]}]
        }
        set clock_edge [expr {[[$path_end target_clk_edge] transition] eq "^" ? "rising" : "falling"}]
        set key ${check}_$clock_edge
        if {![dict exists $worst $key] || $figure > [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $figure [get_full_name [$data pin]]]
        }
      }
      dict for {key value} $worst {
        lassign $value figure endpoint
        lappend rows [list [get_full_name $port] input $key $edge $pass [ps $figure] - $endpoint]
      }
    }
  }
  return $rows
}

proc output_rows {port pass} {
  global clock source_latency
  set rows {}
  foreach edge {rise fall} {
    foreach {side check} {max late min early} {
      set path_end [lindex [find_timing_paths -${edge}_to $port -path_delay $side] 0]
      if {$path_end eq "" || ![$path_end is_output_delay]} continue
      set data [$path_end path]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$data tag] -> launch_clock mark]} {
        fail "cannot read the launching clock from the tag '[$data tag]' of [get_full_name $port]"
      }
      if {$launch_clock ne [get_full_name $clock]} {
        fail "[get_full_name $port] is launched by $launch_clock"
      }
      set clock_edge [expr {$mark eq "^" ? "rising" : "falling"}]
      set launch [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]
      set figure [expr {[$data arrival] - $launch - $source_latency}]
      set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
      lappend rows [list [get_full_name $port] output ${check}_$clock_edge $edge $pass [ps $figure] \
        [format %.4f [expr {$load * 1e15}]] [get_full_name [[$data start_path] pin]]]
    }
  }
  return $rows
}

proc port_rows {pass} {
  global clock_port
  set rows {}
  foreach pair [lsort -dictionary -index 0 [lmap port [all_inputs] { list [get_full_name $port] $port }]] {
    lassign $pair name port
    if {$name eq [get_full_name $clock_port]} continue
    lappend rows {*}[input_rows $port $pass]
  }
  foreach pair [lsort -dictionary -index 0 [lmap port [all_outputs] { list [get_full_name $port] $port }]] {
    lappend rows {*}[output_rows [lindex $pair 1] $pass]
  }
  return $rows
}

# The view is written with the SDC's derates taken out, so the ports are timed twice: as
# signed off, with the derates, and bare, as write_timing_model times them.
set rows [port_rows derated]
puts "view_check: derated pass at [expr {[clock seconds] - $started}] s"
run "unset_timing_derate" unset_timing_derate
lappend rows {*}[port_rows bare]
puts "view_check: bare pass at [expr {[clock seconds] - $started}] s"

foreach path $inputs stamp $stamps {
  if {![file isfile $path] || [file mtime $path] != $stamp} { fail "$path changed during the session" }
}

# TABLE
set stream [open $table.partial w]
puts $stream "# level $level"
puts $stream "# corner $corner"
foreach path $inputs {
  puts $stream "# input $path [clock format [file mtime $path] -format {%Y-%m-%d %H:%M:%S} -gmt 1] UTC"
}
puts $stream "# source_latency_ps [ps $source_latency]"
puts $stream "# unannotated_drivers $unannotated"
puts $stream [join {port direction check edge pass figure_ps load_ff path_end} \t]
foreach row $rows { puts $stream [join $row \t] }
close $stream
file rename -force $table.partial $table
puts "view_check: [llength $rows] figures for $level at $corner in $table, [expr {[clock seconds] - $started}] s"
