source flow/top_setup.tcl
set start [clock seconds]

read_db $build/4_pdn.odb
read_libraries SS
read_partition_views SS
read_constraints func
set_top_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use $dont_use_cells

# PORT BUFFERS
# buffer_ports skips inputs under case analysis and ports that reach only partition pins, so
# every other port but the clock gets its buffer by insert_buffer. That command crashes when it
# has to name the buffer itself, so the names are given.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set block [ord::get_db_block]
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] getName] eq "BUFx2_ASAP7_75t_L"} continue
  insert_buffer -net [sta::find_net [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name port_buffer_$index -net_name port_net_$index
  incr index
}

# SHARED INPUTS
# A tone bit that a slice and the decoder both read. In the third pass the placer put the port
# buffer between the slice pin, 3 um below the port, and the decoder, which left 61 fF and 179 ps of
# wire at FF ahead of the slice pin and -120 ps of setup. In the fourth pass the slice pin moved
# onto the port's own net, so the port met the slice unbuffered, and the buffer at the port drove
# 49.8 fF down to the decoder's registers in the south band (331 ps of wire at SS, -87.6 ps of
# setup). Now the port buffer is held at the port and drives the slice pin and a repeater, and the
# repeater, which the placer puts where it likes, drives the top's own loads. In the fifth pass's
# run B3 the timing-driven placement's buffer removal took 93 of the 95 repeaters out, the port
# buffers again drove the decoder's hold buffers across the west column, and the tone inputs
# missed setup by 10.4 ps with three pins over the slew limit (runs/fifth_pass.rst). The
# repeaters' output nets are therefore held (dont_touch) through global placement, which keeps
# each repeater, and freed before the repairs; no setup repair of the top removes buffers.
set dbu [$block getDbUnitsPerMicron]
set shared 0
set port_side_buffers {}
set repeated_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk"} continue
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set output [[$buffer findITerm Y] getNet]
  set partition_loads 0
  set other_loads {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} { incr partition_loads } else { lappend other_loads $iterm }
  }
  if {!$partition_loads || ![llength $other_loads]} continue
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] tone_repeater_$shared]
  set repeated [odb::dbNet_create $block tone_repeater_net_$shared]
  [$repeater findITerm A] connect $output
  [$repeater findITerm Y] connect $repeated
  foreach iterm $other_loads {
    $iterm disconnect
    $iterm connect $repeated
  }
  $repeated setDoNotTouch 1
  lappend repeated_nets $repeated
  # The port buffer takes the sites of the row nearest the port and is held there through global
  # placement; legalization then spreads the buffers of neighbouring ports along the row.
  lassign [$bterm getFirstPinLocation] found x y
  set nearest ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax] - [[$buffer getMaster] getWidth]} continue
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $row
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} { error "no row under the port [$bterm getName] for its buffer" }
  set box [$nearest getBBox]
  set site [[$nearest getSite] getWidth]
  $buffer setOrient [$nearest getOrient]
  $buffer setLocation [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}] [$box yMin]
  $buffer setPlacementStatus FIRM
  $repeater setLocation {*}[$buffer getLocation]
  $repeater setPlacementStatus PLACED
  lappend port_side_buffers $buffer
  incr shared
}
puts "inputs shared by a partition and the top, each with a repeater for the top's loads: $shared"

# TIE CELLS
# Synthesis leaves one tie cell of each kind, so each load gets its own next to it.
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout TIELOx1_ASAP7_75t_L/L

# WEST COLUMN
set dbu [$block getDbUnitsPerMicron]
# Left open, the column's top fills with the decoder, whose nets then leave east through the
# north band, which has about 200 horizontal tracks, and spill over slice 0. The column's upper
# part is kept empty, so the decoder sits at the column's foot and leaves along the south band.
set column_box [[$block findInst u_slice0] getBBox]
set column_blockage [odb::dbBlockage_create $block 0 [expr {round($west_column_open * $dbu)}] \
  [expr {[$column_box xMin] - round([lindex $partition_halo 0] * $dbu)}] [[$block getCoreArea] yMax]]

# GLOBAL PLACEMENT
# Routability-driven as in the partitions: with the layer adjustment the placer sees where the
# bands are full and spreads those cells.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set_top_padding
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

# REGISTERS HELD FOR A SECOND PASS
# The placer spreads each merge entry's flops bit by bit over both bands and the west column, and
# the entry's gated clock net then spans all three, with up to 160 ps of skew inside it. The
# north band, which the tree reaches only across a slice, is the worst of them, so every merge
# gate and flop placed there is moved straight down into the south band. The west column joins
# the south band and keeps its share, which the band has no room for. Every register and clock
# gate is then held where it is
# while the logic is placed again, because the logic pushed out of the south band would otherwise
# scatter the configuration stages and the other gated groups instead.
set dbu [$block getDbUnitsPerMicron]
set band_top [expr {[[[$block findInst u_slice0] getBBox] yMin] - round([lindex $partition_halo 1] * $dbu)}]
set band_rows [lsort -unique -integer [lmap row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$y + round($row_height * $dbu) > $band_top} continue
  set y
}]]
set north_low [[[$block findInst u_slice0] getBBox] yMax]
set merge_cells {}
foreach gate [$block getInsts] {
  if {![string match u_merge.g_run* [$gate getName]] || ![string match ICG* [[$gate getMaster] getName]]} continue
  dict set merge_cells [$gate getName] 1
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { dict set merge_cells [[$iterm getInst] getName] 1 }
  }
}
# Each partition's reset re-register (rtl/prach_top_reset_stage.sv) stands next to the
# partition's rst_n pin, as doc/plan.rst (Reset) has it: the pin's budget is 200 ps. With the
# re-register's input and output each a two-pin net, the placer finds every spot between the
# synchronizer in the west column and the pin equally good, and left the correlator's at 52 um
# from the west edge, 290 um short of its pin. The flop is found by walking back from the pin
# through the test-mode bypass to the first register, and is moved to the band row nearest the pin.
proc reset_register_of {pin_iterm} {
  set flops {}
  set seen {}
  set nets [list [$pin_iterm getNet]]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]]} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { lappend flops $inst; continue }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
        }
      }
    }
    set nets $next
  }
  return [list $flops [dict keys $seen]]
}
# The cells between a register and a pin: those of the pin's fan-in that the register's fan-out
# reaches through logic alone.
proc cells_between {flop behind} {
  set between {}
  set nets {}
  foreach iterm [$flop getITerms] { if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] } }
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[lsearch -exact $behind [$inst getName]] < 0 || [dict exists $between [$inst getName]]} continue
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
        dict set between [$inst getName] $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  return [dict values $between]
}
set reset_moved 0
set reset_chain {}
foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} continue
  set pin [$partition findITerm rst_n]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "[$partition getName] has no connected rst_n pin" }
  lassign [reset_register_of $pin] flops behind
  if {[llength $flops] != 1} {
    error "[$partition getName]/rst_n: [llength $flops] registers behind the pin, one expected"
  }
  set flop [lindex $flops 0]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set row_y [lindex $band_rows end]
  set width [[$flop getMaster] getWidth]
  set x [expr {$pin_x - $width / 2}]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] != $row_y} continue
    set clamped [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
    if {$best eq "" || abs($clamped - $x) < abs($best - $x)} { set best $clamped }
  }
  if {$best eq ""} { error "no band row at [expr {double($row_y) / $dbu}] um for [$flop getName]" }
  $flop setLocation $best $row_y
  # The test-mode bypass between the register and the pin goes with it and is held there too, so
  # that its long wires are the test inputs', which functional mode holds constant.
  set chain [cells_between $flop $behind]
  foreach cell $chain {
    $cell setLocation $best $row_y
    $cell setPlacementStatus FIRM
    lappend reset_chain $cell
  }
  puts [format "reset register %s of %s moved to %.2f %.2f um, with %d cells to the pin" [$flop getName] \
    [$partition getName] [expr {double($best) / $dbu}] [expr {double($row_y) / $dbu}] [llength $chain]]
  incr reset_moved
}
# Each partition's command valid register stands by the decode that feeds it, not by the
# partition: its input is the decode of group 0's beat, from a port at 320 ps, and its output has
# the partition's cfg budget of 444 ps. The first pass put the register of slice 1 by its pin,
# 120 um from the decode, and its input wire cost 95 ps (-51.5 ps at SS after the tree in the
# trial on partition views). The register moves to the mean place of the cells that drive its D
# pin and their drivers, in the nearest row.
proc nearest_row_spot {block x y width} {
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set clamped [expr {max([$box xMin], min($x, [$box xMax] - $width))}]
    set distance [expr {abs($clamped - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 2]} { set best [list $clamped [$box yMin] $distance] }
  }
  return [lrange $best 0 1]
}
set valid_moved 0
foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} continue
  set pin [$partition findITerm cfg_valid]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "[$partition getName] has no connected cfg_valid pin" }
  set flops [lindex [reset_register_of $pin] 0]
  if {[llength $flops] != 1} {
    error "[$partition getName]/cfg_valid: [llength $flops] registers behind the pin, one expected"
  }
  set flop [lindex $flops 0]
  set drivers {}
  set nets [list [[$flop findITerm D] getNet]]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        lappend drivers $inst
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
        }
      }
    }
    set nets $next
  }
  if {![llength $drivers]} { error "[$flop getName] has no driver on its D pin" }
  set sum_x 0
  set sum_y 0
  foreach inst $drivers {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  lassign [nearest_row_spot $block [expr {$sum_x / [llength $drivers]}] [expr {$sum_y / [llength $drivers]}] \
    [[$flop getMaster] getWidth]] x y
  $flop setLocation $x $y
  puts [format "command valid register %s of %s moved to %.2f %.2f um, by %d cells of its decode" \
    [$flop getName] [$partition getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $drivers]]
  incr valid_moved
}
set held {}
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
  lappend held $inst
  lassign [$inst getLocation] x y
  if {[dict exists $merge_cells [$inst getName]] && $y >= $north_low} {
    set y [lindex $band_rows [expr {$moved % [llength $band_rows]}]]
    $inst setLocation $x $y
    incr moved
  }
  $inst setPlacementStatus FIRM
}
puts "registers held: [llength $held], merge cells moved from the north band: $moved, reset registers moved to their pins: $reset_moved, command valid registers moved: $valid_moved"
# The placer miscounts the free area with the blockage and the held registers together, so the
# blockage goes before the second pass, which starts from the first and keeps the column's top clear.
odb::dbBlockage_destroy $column_blockage
global_placement -timing_driven -routability_driven -incremental -density $place_density \
  -pad_left $place_padding -pad_right $place_padding
foreach inst $held { $inst setPlacementStatus PLACED }
foreach cell $reset_chain { $cell setPlacementStatus PLACED }
foreach buffer $port_side_buffers { $buffer setPlacementStatus PLACED }
foreach net $repeated_nets { $net setDoNotTouch 0 }
set kept 0
foreach inst [$block getInsts] { if {[string match tone_repeater_* [$inst getName]]} { incr kept } }
puts "tone repeaters after global placement: $kept of $shared"

# SCAN CHAINS
# The top's flops close each of the eight chains after the correlator. The flops are split by x
# into eight columns. Inside a column the chain takes one clock net's flops after another, by
# height, because the top's gated trees land up to 90 ps apart and a scan hop between two of
# them is a hold miss. SDFH has only QN, so every stage inverts.
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $x $y $inst [[[$inst findITerm CLK] getNet] getName]]
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
set correlator [$block findInst u_correlator]
set report [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set column [lrange $flops [expr {$chain * $total / $scan_chains}] [expr {($chain + 1) * $total / $scan_chains - 1}]]
  set members [lmap entry [lsort -index 3 [lsort -integer -index 1 $column]] {lindex $entry 2}]

  # The correlator's scan output passes its lockup latch and reaches the port through the port
  # buffer, whose input moves to the chain's end.
  set previous [[$correlator findITerm "scan_out\[$chain\]"] getNet]
  set lockup ""
  foreach iterm [$previous getITerms] {
    if {[$iterm isInputSignal] && [string match DLL* [[[$iterm getInst] getMaster] getName]]} { set lockup [$iterm getInst] }
  }
  if {$lockup eq ""} { error "scan_out\[$chain\] of the correlator has no lockup latch" }
  set previous [[$lockup findITerm Q] getNet]
  set port_buffer ""
  foreach iterm [$previous getITerms] {
    if {[$iterm isInputSignal]} { set port_buffer $iterm }
  }
  if {$port_buffer eq "" || [[[[$port_buffer getInst] findITerm Y] getNet] getBTerms] ne [list [$block findBTerm "scan_out\[$chain\]"]]} {
    error "the lockup latch of chain $chain does not reach scan_out\[$chain\] through one buffer"
  }
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block [$flop getName]_QN] }
    set previous [$output getNet]
  }
  $port_buffer disconnect
  $port_buffer connect $previous
  puts $report "chain $chain: [llength $members] flops after [$lockup getName], to scan_out\[$chain\]"
}
close $report

# REPAIR
# repair_design leaves nets under case analysis alone, so the scan enable, which reaches every
# flop, and the test mode are repaired with their case lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_buffer_removal

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set figures [open $reports/place.txt w]
puts $figures "cells                  $cells"
puts $figures "cell_area_um2          [format %.1f $cell_area]"
puts $figures "row_area_um2           [format %.1f $row_area]"
puts $figures "band_utilization_pct   [format %.1f [expr {100.0 * $cell_area / $row_area}]]"
puts $figures "setup_slack_ps         [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $figures "setup_tns_ps           [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $figures "minutes                [format %.1f [expr {([clock seconds] - $start) / 60.0}]]"
close $figures
set timing $reports/place_timing.rpt
file delete $timing
report_to $timing report_tns
report_to $timing report_wns
report_to $timing report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_to $timing report_check_types -max_slew -max_capacitance -max_fanout -violators
tee -quiet -file $reports/place_congestion.rpt {global_route -allow_congestion -congestion_iterations 5 -verbose}
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/place.png

write_db $build/5_place.odb
