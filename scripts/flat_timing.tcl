proc fail {message} {
  puts "flat_timing: FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc require {path} {
  if {![file isfile $path] || [file size $path] == 0} { fail "missing input $path" }
  return $path
}

proc input_file {name default} {
  set path [setting $name $default]
  if {![file isfile $path] || [file size $path] == 0} { fail "missing input $path (set $name to use another)" }
  return $path
}

proc run {what args} {
  if {[catch {uplevel 1 $args} message]} { fail "$what: $message" }
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# SESSION
set started [clock seconds]
set mode [setting FLAT_MODE ""]
set corner [setting FLAT_CORNER ""]
array set corner_role {SS slow FF fast}
if {$mode ni {func shift}} { fail "FLAT_MODE must be func or shift, not '$mode'" }
if {![info exists corner_role($corner)]} { fail "FLAT_CORNER must be SS or FF, not '$corner'" }
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $corner_role($corner)

set signoff_dir [setting FLAT_SIGNOFF_DIR build/signoff]
set out [setting FLAT_OUT build/flat_timing]
file mkdir $out
set stem $out/$mode.$corner
file delete -force $stem.txt $stem.paths.txt $stem.annotation.txt $out/arrivals.$mode.$corner.tsv
suppress_msg 1212

# LIBRARIES
# Every flavour is read, since the resizer may leave any of them in a level.
# The dates are the platform's own, because the kit holds two SIMPLE RVT FF
# libraries.
set kit_lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT RVT} {
  foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123} {
    set found [glob -nocomplain $kit_lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib*]
    if {[llength $found] != 1} { fail "expected one $group $flavour $corner library of $date, found '$found'" }
    run "read_liberty $found" read_liberty [require $found]
  }
}
foreach master {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  set library [input_file FLAT_LIB_$master $kit_lib_dir/$master.lib]
  run "read_liberty $library" read_liberty $library
}

# NETLISTS
set partitions {u_slice0 prach_slice u_slice1 prach_slice u_slice2 prach_slice u_slice3 prach_slice u_correlator prach_correlator}
foreach level {prach_slice prach_correlator prach_top} {
  set netlist [input_file FLAT_NETLIST_$level $signoff_dir/$level/layout/final.v]
  run "read_verilog $netlist" read_verilog $netlist
}
run "link_design prach_top" link_design prach_top
foreach {instance level} $partitions {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || [get_property $cell ref_name] ne $level} {
    fail "the top has no instance $instance of $level"
  }
}

# PARASITICS
# OpenSTA keeps a block's SPEF read with -path apart from the top's, so a net
# that crosses a partition edge loses its inner half: the clk pin's wire to
# the partition's root buffer, and half of every hop. The levels' SPEF are
# therefore joined into one flat file, each crossing net whole, and read once.

proc spef_fail {path line message} {
  fail "$path: $message: '[string range $line 0 120]'"
}

# Runs body for each net, with net holding name, total, conns, caps and ress
# as lists of words. Words are kept verbatim, since names carry backslashes.
# Name maps are expanded. Returns the header's units.
proc spef_nets {path body} {
  upvar 1 net net
  set stream [open $path r]
  set names {}
  set units {}
  set section header
  while {[gets $stream line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words] || [string match //* [lindex $words 0]]} continue
    if {[dict size $names] && $section ni {header map}} {
      set words [lmap word $words {
        if {[regexp {^\*(\d+)(.*)$} $word -> index rest]} {
          if {![dict exists $names $index]} { spef_fail $path $line "*$index is not in the name map" }
          string cat [dict get $names $index] $rest
        } else {
          set word
        }
      }]
    }
    set first [lindex $words 0]
    switch -- $first {
      *T_UNIT - *C_UNIT - *R_UNIT - *L_UNIT { dict set units $first [lrange $words 1 end] }
      *NAME_MAP { set section map }
      *PORTS { set section ports }
      *D_NET {
        if {[llength $words] != 3} { spef_fail $path $line "unparsed net" }
        set net [dict create name [lindex $words 1] total [lindex $words 2] conns {} caps {} ress {}]
        set section conn
      }
      *CONN { set section conn }
      *CAP { set section caps }
      *RES { set section ress }
      *END {
        if {$section ni {conn caps ress}} { spef_fail $path $line "*END outside a net" }
        uplevel 1 $body
        set section between
      }
      default {
        switch -- $section {
          header {
            if {![string match {\**} $first]} { spef_fail $path $line "unparsed header line" }
          }
          map {
            if {![regexp {^\*(\d+)$} $first -> index] || [llength $words] != 2} { spef_fail $path $line "unparsed name map line" }
            dict set names $index [lindex $words 1]
          }
          ports {}
          conn {
            if {$first ni {*I *P}} { spef_fail $path $line "unparsed connection" }
            dict lappend net conns $words
          }
          caps {
            if {[llength $words] ni {3 4}} { spef_fail $path $line "unparsed capacitance" }
            dict lappend net caps [lrange $words 1 end]
          }
          ress {
            if {[llength $words] != 4} { spef_fail $path $line "unparsed resistance" }
            dict lappend net ress [lrange $words 1 end]
          }
          default { spef_fail $path $line "unparsed line" }
        }
      }
    }
  }
  close $stream
  if {$section ne "between"} { fail "$path holds no net or ends inside one" }
  return $units
}

proc spef_write {stream name total conns caps ress} {
  puts $stream "\n*D_NET $name $total\n*CONN"
  foreach conn $conns { puts $stream [join $conn] }
  puts $stream "*CAP"
  set index 0
  foreach cap $caps { puts $stream "[incr index] [join $cap]" }
  puts $stream "*RES"
  set index 0
  foreach res $ress { puts $stream "[incr index] [join $res]" }
  puts $stream "*END"
}

# A partition's netlist is flat, and OpenROAD writes the slashes inside its
# names bare. Under the instance's path they would read as hierarchy, so they
# are escaped.
proc inner_name {instance name} {
  return $instance/[regsub -all {(^|[^\\])/} $name {\1\\/}]
}

# The internal nodes of a port net move to the top net that it joins,
# numbered apart for each port, and the port itself becomes the instance pin
# where the halves meet.
proc inner_node {node instance joined offsets} {
  set colon [string last : $node]
  if {$colon < 0} { return $instance:$node }
  set owner [string range $node 0 [expr {$colon - 1}]]
  set index [string range $node [expr {$colon + 1}] end]
  if {[string is digit -strict $index] && [dict exists $joined $owner]} {
    return [dict get $joined $owner]:[expr {[dict get $offsets $owner] + $index}]
  }
  return [inner_name $instance $node]
}

proc stitch_parasitics {top_spef level_spef output} {
  global partitions

  # TOP NETS AT PARTITION PINS
  set pin_nets {}
  set top_units [spef_nets $top_spef {
    foreach conn [dict get $net conns] {
      if {[lindex $conn 0] ne "*I"} continue
      set pin [lindex $conn 1]
      set colon [string last : $pin]
      set instance [string range $pin 0 [expr {$colon - 1}]]
      if {[dict exists $partitions $instance]} {
        dict set pin_nets $instance [string range $pin [expr {$colon + 1}] end] [dict get $net name]
      }
    }
  }]

  # PORT NETS OF EACH PARTITION
  set number 0
  foreach {instance level} $partitions {
    set path [dict get $level_spef $level]
    set joined {}
    set offsets {}
    set ports {}
    incr number
    set units [spef_nets $path {
      foreach conn [dict get $net conns] {
        if {[lindex $conn 0] ne "*P"} continue
        set port [lindex $conn 1]
        if {[dict exists $pin_nets $instance $port]} {
          set name [dict get $net name]
          dict set joined $name [dict get $pin_nets $instance $port]
          dict set offsets $name [expr {100000000 * $number + 100000 * ([dict size $offsets] + 1)}]
          dict set ports $name $port
        }
      }
    }]
    if {$units ne $top_units} { fail "$path has units $units, the top $top_units" }
    dict set crossings $instance [list $path $joined $offsets $ports]
  }

  set stream [open $output w]
  puts $stream "*SPEF \"ieee 1481-1999\"\n*DESIGN \"prach_top\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"scripts/flat_timing.tcl\"\n*VERSION \"1\""
  puts $stream "*DESIGN_FLOW \"NAME_SCOPE LOCAL\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
  dict for {key value} $top_units { puts $stream "$key [join $value]" }

  # PARTITION NETS
  # Inner nets are written at once, the inner halves of crossing nets kept.
  set halves {}
  set open_ports 0
  foreach {instance level} $partitions {
    lassign [dict get $crossings $instance] path joined offsets ports
    spef_nets $path {
      set name [dict get $net name]
      set conns {}
      foreach conn [dict get $net conns] {
        if {[lindex $conn 0] eq "*P"} {
          if {![dict exists $joined $name]} { incr open_ports }
          continue
        }
        lset conn 1 [inner_name $instance [lindex $conn 1]]
        lappend conns $conn
      }
      set caps {}
      foreach cap [dict get $net caps] {
        set nodes [lmap node [lrange $cap 0 end-1] { inner_node $node $instance $joined $offsets }]
        lappend caps [list {*}$nodes [lindex $cap end]]
      }
      set ress {}
      foreach res [dict get $net ress] {
        lassign $res from to ohms
        lappend ress [list [inner_node $from $instance $joined $offsets] [inner_node $to $instance $joined $offsets] $ohms]
      }
      if {[dict exists $joined $name]} {
        dict lappend halves [dict get $joined $name] [list $instance:[dict get $ports $name] [dict get $net total] $conns $caps $ress]
      } else {
        spef_write $stream [inner_name $instance $name] [dict get $net total] $conns $caps $ress
      }
    }
  }

  # TOP NETS WITH THEIR INNER HALVES
  set crossing 0
  spef_nets $top_spef {
    set name [dict get $net name]
    set total [dict get $net total]
    set conns [dict get $net conns]
    set caps [dict get $net caps]
    set ress [dict get $net ress]
    if {[dict exists $halves $name]} {
      foreach half [dict get $halves $name] {
        lassign $half pin half_total half_conns half_caps half_ress
        set conns [lsearch -all -inline -not -exact -index 1 $conns $pin]
        set total [expr {$total + $half_total}]
        lappend conns {*}$half_conns
        lappend caps {*}$half_caps
        lappend ress {*}$half_ress
        incr crossing
      }
    }
    spef_write $stream $name $total $conns $caps $ress
  }
  close $stream
  return [list $crossing $open_ports]
}

foreach level {prach_slice prach_correlator} {
  dict set level_spef $level [input_file FLAT_SPEF_${level}_$corner $signoff_dir/$level/parasitics/$corner.spef]
}
set top_spef [input_file FLAT_SPEF_prach_top_$corner $signoff_dir/prach_top/parasitics/$corner.spef]
lassign [stitch_parasitics $top_spef $level_spef $stem.spef] crossing open_ports
puts "flat_timing: joined $crossing crossing nets in [expr {[clock seconds] - $started}] s; $open_ports partition ports meet no top net"
run "read_spef $stem.spef" read_spef $stem.spef
# The functional sessions keep theirs as the hand-off's flat parasitics.
if {$mode ne "func"} { file delete $stem.spef }
puts "flat_timing: parasitics read at [expr {[clock seconds] - $started}] s"

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> listed partial]} {
  fail "report_parasitic_annotation printed no driver counts"
}

# Drivers without a load, such as unused macro outputs, have no extracted
# net, so only the loaded ones count. The search crosses hierarchical pins,
# where a partition's port net continues under the top net's name.
proc has_load {driver} {
  set queue [get_nets -quiet -of_objects $driver]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL"} continue
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      # sta hands back NULL for the pins of a top port's net.
      if {$pin eq "NULL"} continue
      if {![get_property $pin is_hierarchical]} {
        if {[get_property $pin direction] eq "input"} { return 1 }
        continue
      }
      lappend queue {*}[get_nets -quiet -of_objects $pin] {*}[get_nets -quiet [get_full_name $pin]]
    }
  }
  return 0
}

set unannotated $partial
regexp {unannotated drivers\.\n(.*?)Found \d+ partially} $annotation -> listing
foreach line [split $listing \n] {
  set name [string trim $line]
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} { incr unannotated; continue }
  if {[has_load $pin]} { incr unannotated }
}
set log [open $stem.annotation.txt w]
puts $log $annotation
close $log

# CONSTRAINTS
# The tree is built, so the SDC's port budgets count from the propagated mean
# arrival.
set ::clock_tree_built 1
set constraints [input_file FLAT_SDC_$mode constraints/prach_top.$mode.sdc]
run "read_sdc $constraints" read_sdc $constraints
if {![llength [all_clocks]]} { fail "constraints/prach_top.$mode.sdc defines no clock" }
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every gated register untimed in shift mode. scan_en is left
# free there instead, so both inputs of every scan flop are timed.
# Its own paths are not timed, though: the tester holds scan_en high through the whole shift, and
# sign-off times shift mode with it constant.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# The macros have a typical view only. The partitions' SDCs derate them 10%
# each way, and the top's SDC never sees them, so the same is set here.
foreach master {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$master]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$master]
}

# SLACK
set figures {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e-6} { fail "no constrained $check path was found" }
  # The table rounds to 0.1 ps; the verdict reads the slack itself, since a miss of under 0.05 ps
  # reads -0.0 there, which is not below 0.
  dict set figures $check [list [ps $worst] [ps [sta::total_negative_slack_cmd $side]] $worst]
}

puts "flat_timing: slack found at [expr {[clock seconds] - $started}] s"

sta::redirect_file_begin $stem.paths.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 1
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins} -digits 1
sta::redirect_file_end

# PARTIAL-SUM HOPS
# A hop's top net joins two hierarchical pins and has no other driver, so the
# worst slack at the receiving port's first cells is the hop's own. In func
# mode every bit must be timed. In shift mode the hop registers take their
# scan inputs, and a bit is timed only where it also reaches a clock gate or
# other logic. The worst bit is traced to name its registers.
set hops {{u_slice0 u_slice1} {u_slice1 u_slice2} {u_slice2 u_slice3} {u_slice3 u_correlator}}
set hop_rows {}
foreach hop $hops {
  lassign $hop from to
  set bits 0
  set timed {min 0 max 0}
  set worst {min {} max {}}
  foreach receiver [get_pins -quiet $to/psum_in_*] {
    set name [get_full_name $receiver]
    set loads [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input && is_hierarchical == 0"]
    if {![llength $loads]} { fail "$name reaches no cell inside $to" }
    foreach side {min max} {
      set bit_timed 0
      foreach load $loads {
        set slack [get_property $load slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e6} continue
        set bit_timed 1
        if {![llength [dict get $worst $side]] || $slack < [lindex [dict get $worst $side] 0]} {
          dict set worst $side [list $slack $load]
        }
      }
      if {$bit_timed} {
        dict incr timed $side
      } elseif {$mode eq "func"} {
        fail "$name has no $side path in func mode"
      }
    }
    incr bits
  }
  if {$bits != 84} { fail "$to has $bits partial-sum inputs, not 84" }
  set ends {}
  foreach side {min max} {
    if {![llength [dict get $worst $side]]} {
      dict set worst $side {NaN {}}
      dict set ends $side "no timed path"
      continue
    }
    set path [lindex [find_timing_paths -path_delay $side -through [lindex [dict get $worst $side] 1]] 0]
    if {![llength $path]} { fail "no $side path through [get_full_name [lindex [dict get $worst $side] 1]]" }
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {![string match $from/* $start] || ![string match $to/* $end]} {
      fail "the worst $side path into $to/psum_in runs from $start to $end"
    }
    dict set ends $side "$start -> $end"
  }
  lappend hop_rows [list "$from -> $to" "[dict get $timed min]/$bits" [lindex [dict get $worst min] 0] [dict get $ends min] [lindex [dict get $worst max] 0]]
}
puts "flat_timing: hops timed at [expr {[clock seconds] - $started}] s"

# CLOCK ARRIVALS
# Each sink takes the midpoint of its early and late arrival on its active
# edge. Clock gates are not sinks, and lockup latches serve only scan.
proc arrival {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  foreach value [list $early $late] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      fail "[get_full_name $pin] has no clock arrival (early '$early', late '$late')"
    }
  }
  return [list [expr {($early + $late) / 2.0}] $late]
}

proc group_of {name} {
  foreach {instance level} $::partitions {
    if {[string match $instance/* $name]} { return $instance }
  }
  return top
}

set sinks {}
foreach cell [all_registers -edge_triggered -cells] {
  set master [get_property $cell ref_name]
  if {[string match ICG* $master] || [string match fake* $master]} continue
  set edge [expr {[regexp {^S?DFFL|^SDFL} $master] ? "fall" : "rise"}]
  foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
    set name [get_full_name $pin]
    dict lappend sinks [group_of $name] [list flops $name {*}[arrival $pin $edge]]
  }
}
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ fake*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property $pin is_clock]} continue
    set name [get_full_name $pin]
    dict lappend sinks [group_of $name] [list macro $name {*}[arrival $pin rise]]
  }
}

# The arrival at a partition's clk pin is read at the first cells of its
# clock net, because timing has no vertex on a hierarchical pin.
set arrival_rows {}
foreach {instance level} $partitions {
  set first {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    set value [arrival $pin rise]
    if {![llength $first] || [lindex $value 0] < [lindex $first 0]} { set first $value }
  }
  if {![llength $first]} { fail "$instance/clk reaches no cell inside $instance" }
  lappend arrival_rows [list $instance port $instance/clk 1 [lindex $first 0] [lindex $first 0] [lindex $first 1]]
}
foreach group {u_slice0 u_slice1 u_slice2 u_slice3 u_correlator top} {
  if {![dict exists $sinks $group]} { fail "$group has no clocked register" }
  set flops [lmap sink [dict get $sinks $group] { if {[lindex $sink 0] ne "flops"} continue; lrange $sink 2 3 }]
  if {![llength $flops]} { fail "$group has no clocked flop" }
  set mids [lsort -real [lmap flop $flops { lindex $flop 0 }]]
  set lates [lsort -real [lmap flop $flops { lindex $flop 1 }]]
  lappend arrival_rows [list $group flops - [llength $flops] [lindex $mids 0] [lindex $mids end] [lindex $lates end]]
  foreach sink [dict get $sinks $group] {
    lassign $sink kind name mid late
    if {$kind eq "macro"} { lappend arrival_rows [list $group macro $name 1 $mid $mid $late] }
  }
}

set table [open $out/arrivals.$mode.$corner.tsv w]
puts $table [join {group kind name sinks min_ps max_ps late_ps} \t]
foreach row $arrival_rows {
  lassign $row group kind name count low high late
  puts $table [join [list $group $kind $name $count [format %.3f $low] [format %.3f $high] [format %.3f $late]] \t]
}
close $table

# SUMMARY
# The register that the SDC's at_mean_arrival chose as the ports' reference
# in this session, which the inputs' budgets count from.
set references {}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lappend references [string range $key [expr {[string first , $key] + 1}] end]
  }
}
set failures {}
set report [open $stem.txt w]
foreach channel [list stdout $report] {
  puts $channel "flat timing, mode $mode, corner $corner"
  puts $channel [format "%-8s %12s %14s" check "worst (ps)" "TNS (ps)"]
  dict for {check values} $figures {
    puts $channel [format "%-8s %12s %14s" $check {*}[lrange $values 0 1]]
  }
  puts $channel [format "%-28s %7s %12s %12s  %s" hop "timed" "hold (ps)" "setup (ps)" "worst hold path"]
  foreach row $hop_rows {
    lassign $row name bits hold endpoint setup
    set hold [expr {$hold eq "NaN" ? "-" : [format %.1f $hold]}]
    set setup [expr {$setup eq "NaN" ? "-" : [format %.1f $setup]}]
    puts $channel [format "%-28s %7s %12s %12s  %s" $name $bits $hold $setup $endpoint]
  }
  puts $channel "crossing nets joined: $crossing, partition ports without a top net: $open_ports"
  puts $channel "loaded drivers without parasitics: $unannotated ($listed unannotated listed, $partial partially)"
  puts $channel "port reference (at_mean_arrival): [expr {[llength $references] ? [join $references {, }] : {none}}]"
}
close $report

dict for {check values} $figures {
  if {[lindex $values 2] < 0} { lappend failures [format "%s slack %.3f ps" $check [expr {[lindex $values 2] * 1e12}]] }
}
foreach row $hop_rows {
  lassign $row name bits hold endpoint setup
  if {$hold ne "NaN" && $hold < 0} { lappend failures "hold on $name [format %.1f $hold] ps at $endpoint" }
  if {$setup ne "NaN" && $setup < 0} { lappend failures "setup on $name [format %.1f $setup] ps" }
}
if {$unannotated > 0} { lappend failures "$unannotated drivers without parasitics, see $stem.annotation.txt" }
if {[llength $failures]} { fail [join $failures "; "] }
puts "flat_timing: PASS ($mode, $corner)"
