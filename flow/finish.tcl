source flow/setup.tcl
source flow/corners.tcl

set flow_corners {SS TT FF}
read_corner_libraries $flow_corners
# The stage before finish names its database; without it, the ECO's.
read_db [expr {[info exists ::env(FINISH_INPUT)] ? $::env(FINISH_INPUT) : "$build/7_eco.odb"}]
set ::clock_tree_built 1
read_constraints func
set block [ord::get_db_block]
set timing $reports/final_timing.rpt
set clocks $reports/final_clock.rpt
file delete $timing $clocks

# FILL
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires already there. Each flavour in the design needs its own fillers
# (DPL-0050 for SLVT otherwise).
set fillers {}
foreach flavour [design_flavours] {
  set suffix [dict get {LVT L SLVT SL RVT R} $flavour]
  lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fillers
check_placement -verbose
global_connect

# Every row must be full and keep its taps, so any site left empty stops the run.
set dbu [block_dbu]
set site_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  incr site_area [expr {[$box dx] * [$box dy]}]
}
set cell_area 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[string match TAPCELL* [$master getName]]} { incr taps }
  incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
}
if {$cell_area != $site_area} {
  error [format "rows hold %.3f um2 of cells over %.3f um2 of sites" \
    [expr {$cell_area / double($dbu * $dbu)}] [expr {$site_area / double($dbu * $dbu)}]]
}
puts "rows full, $taps taps"

# DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches from the
# database it works on.
write_db $build/8_final.odb
write_def $build/8_final.def
write_verilog $build/8_final.v

# EXTRACTION
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/8_final.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build/8_final.spef
}

# REPORTS
set ::source_latency $clock_latency(slow)
report_corner_slack $timing
report_to $timing report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_to $timing report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_to $timing report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_insertion $clocks

# Slew at every input pin of the clock tree (buffers, gates, registers and
# macros), at each corner
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} { lappend clock_pins $pin }
}
set stream [open $clocks a]
foreach corner $flow_corners {
  set scenes [list [sta::find_scene $corner]]
  set worst 0.0
  set worst_pin ""
  foreach pin $clock_pins {
    set vertex [lindex [$pin vertices] 0]
    foreach rise_fall {rise fall} {
      set slew [$vertex slew_scenes_string $rise_fall $scenes max 0 2]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts $stream [format "%-3s clock-pin slew at most %.1f ps (%s) over %d pins" $corner $worst $worst_pin [llength $clock_pins]]
}
close $stream
puts [exec cat $clocks]

report_to $reports/final_area.rpt report_design_area
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/final.png
