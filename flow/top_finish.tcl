source flow/top_setup.tcl

read_corner_views
read_db $build/7_ports.odb
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set dbu [block_dbu]
set timing $reports/final_timing.rpt
set clocks $reports/final_clock.txt
file delete $timing $clocks

# FILL
# Plain fillers only, since decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

# Every row must be full and keep its taps.
set site_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr site_area [expr {[$box dx] * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
}
if {$cell_area != $site_area} {
  error [format "rows hold %.3f um2 of cells over %.3f um2 of sites" \
    [expr {$cell_area / double($dbu * $dbu)}] [expr {$site_area / double($dbu * $dbu)}]]
}

# NET NAMES
# The clock tree script gave some tap and spine nets the names of the buffers that drive them,
# which the Verilog readers refuse, so such a net takes a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "finish: $renamed nets renamed"

# LOCKUP LATCH NAMES
# Synthesis leaves the lockup latches with generated names. Each takes the name of the partition
# and chain whose scan output it holds, so that the sign-off configuration can list them.
set lockups 0
foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} continue
  # The scan output may reach the latch through repair buffers.
  set source [[$inst findITerm D] getNet]
  set name ""
  for {set step 0} {$step < 20 && $name eq "" && $source ne "NULL"} {incr step} {
    set next "NULL"
    foreach iterm [$source getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[[$driver getMaster] isBlock]} {
        if {[regexp {^scan_out\[(\d+)\]$} [[$iterm getMTerm] getName] -> chain]} {
          set name lockup_[$driver getName]_$chain
        }
      } elseif {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        set next [[$driver findITerm A] getNet]
      }
    }
    set source $next
  }
  if {$name eq ""} { error "lockup latch [$inst getName] is not fed by a partition's scan output" }
  $inst rename $name
  incr lockups
}
puts "finish: $lockups lockup latches named"

# DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches from the database it works on.
write_db $build/8_final.odb
write_def $build/8_final.def
write_verilog $build/8_final.v

# EXTRACTION
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/8_final.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build/8_final.spef
}
set_propagated_clock [all_clocks]

# REPORTS
report_top_slack $timing
report_to $timing report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_to $timing report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_to $timing report_check_types -max_slew -max_capacitance -max_fanout -violators

# Clock at each partition pin and over the top's registers, on the extracted wires
proc arrival {pin} {
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $pin] vertices] 0] rise]
  return [dict map {corner seconds} [dict get $times clk] { expr {$seconds * 1e12} }]
}
proc budget_latency {level} {
  source constraints/budgets/$level.tcl
  return [dict create SS $clock_latency(slow) FF $clock_latency(fast)]
}
set stream [open $clocks w]
puts $stream [format "%-16s %8s %8s %8s %8s" pin SS budget FF budget]
foreach inst [lsort [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; $inst getName }]] {
  set times [arrival $inst/clk]
  set budget [budget_latency [[[$block findInst $inst] getMaster] getName]]
  puts $stream [format "%-16s %8.1f %8.0f %8.1f %8.0f" $inst/clk [dict get $times SS] [dict get $budget SS] \
    [dict get $times FF] [dict get $budget FF]]
}
lassign [::clock_arrival::measure clk] name pins means
foreach corner $flow_corners {
  set times {}
  dict for {pin corners} $pins { lappend times [expr {[dict get $corners $corner] * 1e12}] }
  puts $stream [format "%-3s top registers %d: %.1f to %.1f, mean %.1f" $corner [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [dict get $means $corner]]
}
close $stream
puts [exec cat $clocks]
