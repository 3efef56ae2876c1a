# TIMING CORNERS
# Stages after placement time SS and FF in one session, so that repair sees
# setup at SS and hold at FF together. The SDC is read with the slow role.
set flow_corners {SS FF}

proc read_corner_libraries {corners} {
  source $::kit_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [liberty_files $corner [design_flavours]] {
      read_liberty -corner $corner $lib
    }
    foreach master $::macro_masters {
      read_liberty -corner $corner [macro_liberty $master]
    }
  }
}

# Setup and hold at each corner, one line each
proc report_corner_slack {file} {
  foreach corner $::flow_corners {
    set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
    set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
    set setup_tns [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]
    set hold_tns [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] min]
    set line [format "%-3s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %10.1f ps" $corner \
      [sta::time_sta_ui $setup] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold] [sta::time_sta_ui $hold_tns]]
    puts $line
    set stream [open $file a]
    puts $stream $line
    close $stream
  }
}

# CLOCK SINKS
# Clock pins of the macros, in name order
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [lsort -dictionary $pins]
}

# Clock pins of the port registers of the partial-sum hops: the flops whose D
# input psum_in reaches, and those that drive psum_out, through at most a few
# buffers or gates
proc hop_register_pins {} {
  set block [ord::get_db_block]
  set pins {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {[string match psum_in_* [$bterm getName]]} {
      set front [list $net]
      for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
          foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match *DF* [[$inst getMaster] getName]]} {
              if {[[$iterm getMTerm] getName] eq "D"} { lappend pins [$inst getName]/CLK }
              continue
            }
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
          }
        }
        set front $next
      }
    }
    if {[string match psum_out_* [$bterm getName]]} {
      set front [list $net]
      for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
          foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match *DF* [[$inst getMaster] getName]]} {
              lappend pins [$inst getName]/CLK
              continue
            }
            foreach input [$inst getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
            }
          }
        }
        set front $next
      }
    }
  }
  return [lsort -unique $pins]
}

# Rising arrival of the clock at a pin, midway between early and late, less
# the source latency, in ps
proc clock_insertion {pin corner} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise 1]
  set seconds [dict get $times clk $corner]
  return [expr {[sta::time_sta_ui $seconds] - $::source_latency}]
}

# Insertion of flops, macros and hop registers at each corner, as a table
proc report_clock_insertion {file} {
  lassign [::clock_arrival::measure clk] name flops means
  set macros [macro_clock_pins]
  set hops [hop_register_pins]
  set stream [open $file a]
  puts $stream [format "%-6s %-22s %6s %8s %8s %8s" corner group sinks min max mean]
  foreach corner $::flow_corners {
    set flop_times {}
    dict for {pin corners} $flops {
      if {[dict exists $corners $corner]} {
        lappend flop_times [expr {[sta::time_sta_ui [dict get $corners $corner]] - $::source_latency}]
      }
    }
    set groups [list flops $flop_times \
      macros [lmap pin $macros {clock_insertion $pin $corner}] \
      "hop registers" [lmap pin $hops {clock_insertion $pin $corner}]]
    foreach {group times} $groups {
      if {![llength $times]} continue
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
      dict set ::insertion $corner $group [list $low $high $mean]
      puts $stream [format "%-6s %-22s %6d %8.1f %8.1f %8.1f" $corner $group [llength $times] $low $high $mean]
    }
    lassign [dict get $::insertion $corner flops] flop_low flop_high flop_mean
    set all_low $flop_low
    set all_high $flop_high
    if {[dict exists $::insertion $corner macros]} {
      lassign [dict get $::insertion $corner macros] macro_low macro_high
      set all_low [expr {min($all_low, $macro_low)}]
      set all_high [expr {max($all_high, $macro_high)}]
      puts $stream [format "%-6s macro lead on the flops' earliest %.1f ps" $corner [expr {$flop_low - $macro_low}]]
    }
    lassign [dict get $::insertion $corner "hop registers"] hop_low hop_high
    puts $stream [format "%-6s span of flops and macros %.1f ps, of hop registers %.1f ps" $corner \
      [expr {$all_high - $all_low}] [expr {$hop_high - $hop_low}]]
  }
  close $stream
  puts [exec cat $file]
}

# HOLD IN BOTH MODES
# Hold is repaired with scan_en free, so the shift paths into SI count, and
# with the shift budget's input minimum on every input (0 ps, where psum_in
# has 40 ps in functional mode), so shift mode holds as well. A level with a
# budget of its own for the tone data keeps it.
proc hold_in_both_modes {} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival clk] -min [lindex $::shift_input_budget 0] [all_inputs -no_clocks]
  if {[info exists ::shift_tone_data_budget]} {
    set_input_delay {*}[at_mean_arrival clk] -min [lindex $::shift_tone_data_budget 0] [get_ports tone_data*]
  }
}

proc functional_mode {} {
  set_case_analysis 0 [get_ports scan_en]
}
