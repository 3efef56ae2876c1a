set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set placed {}

proc track_x {layer x} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternX 0] origin count step
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index [expr {round(($x * $dbu - $origin) / double($step))}]
  return [expr {($origin + $index * $step) / double($dbu)}]
}

proc put_pin {name layer x y} {
  global pin_size placed
  place_pin -pin_name $name -layer $layer -location [list [track_x $layer $x] $y] \
    -pin_size $pin_size -force_to_die_boundary
  lappend placed $name
}

# TONE PORTS
# Each input that feeds a pin on a partition's north edge sits above that pin, on its layer, but
# half a pin pitch east of it. Straight above, the port's wire and its buffer's wire to the pin
# met end to end on one M5 track, and the top's trial route stalled near 600 markers, mostly M5
# end-of-line and spacing.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    set pin_box [$iterm getBBox]
    if {[$pin_box yMax] != [[$inst getBBox] yMax]} continue
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
    put_pin [$bterm getName] $layer [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu + $tone_port_offset}] $die_top
    break
  }
}

# CLOCK
# The clock pin stands over the channel between slices 2 and 3, where the root drops to the spine.
set west_box [[$block findInst u_slice2] getBBox]
set east_box [[$block findInst u_slice3] getBBox]
set channel_x [expr {([$west_box xMax] + [$east_box xMin]) / 2.0 / $dbu}]
put_pin clk $pin_layer $channel_x $die_top

# SOUTH EDGE
# Reset, test and scan inputs start at the west end, beside the decoder and the first slice's
# scan inputs. The report link and the scan outputs end at the correlator's west edge.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
  }
  return [lsort -dictionary -unique $names]
}

set x 2.0
foreach name [ports_matching $west_pins] {
  put_pin $name $pin_layer $x 0
  set x [expr {$x + $pin_pitch}]
}
set correlator_box [[$block findInst u_correlator] getBBox]
set x [expr {[$correlator_box xMin] / double($dbu) - 2.0}]
foreach name [lreverse [ports_matching $east_pins]] {
  put_pin $name $pin_layer $x 0
  set x [expr {$x - $pin_pitch}]
}

# PIN PLAN CHECK
set missing {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] ni $placed} { lappend missing [$bterm getName] }
}
if {[llength $missing]} { error "ports without a place in the pin plan: $missing" }

set plan [open $reports/pins.txt w]
foreach name [ports_matching *] {
  set bterm [$block findBTerm $name]
  set box [$bterm getBBox]
  set edge [expr {[$box yMin] == 0 ? "south" : "north"}]
  puts $plan [format "%-20s %-6s %.3f" [$bterm getName] $edge [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
}
close $plan
