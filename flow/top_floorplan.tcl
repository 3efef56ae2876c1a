source flow/top_setup.tcl

read_db $build/2_scan.odb
read_libraries SS
read_partition_views SS
set block [ord::get_db_block]
set dbu [block_dbu]

# PARTITIONS
set slices {}
set correlator {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  switch [$master getName] {
    prach_slice { lappend slices $inst }
    prach_correlator { lappend correlator $inst }
    default { error "unexpected block [$master getName] at [$inst getName]" }
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
if {[llength $slices] != 4 || [llength $correlator] != 1} {
  error "expected four slices and one correlator, found [llength $slices] and [llength $correlator]"
}

proc master_size {inst} {
  set master [$inst getMaster]
  set dbu [block_dbu]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Height of a pin above its master's origin
proc pin_height {inst name} {
  set mterm [[$inst getMaster] findMTerm $name]
  if {$mterm eq "NULL"} { error "[[$inst getMaster] getName] has no pin $name" }
  set box [$mterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / [block_dbu]}]
}

lassign [master_size [lindex $slices 0]] slice_width slice_height
lassign [master_size $correlator] correlator_width correlator_height

# DIE
# The width follows the partitions: the west column, four slices one pitch apart, the same gap,
# and the correlator flush with the east edge.
set slice_pitch [snap_up [expr {$slice_width + $partition_gap}] $partition_grid_x]
set hop_gap [expr {$slice_pitch - $slice_width}]
set correlator_x [expr {[snap_up $west_column $partition_grid_x] + 4 * $slice_pitch}]
set die_width [expr {$correlator_x + $correlator_width}]
if {$hop_gap > $max_channel} { error "gap of $hop_gap um between partitions exceeds $max_channel um" }

# The first and last rows are dropped, so that the M5 pins on the south and north edges stand one
# row clear of the grid's via stacks on the edge rails. At one margin, 466 of the first pass's
# routing markers were M5 spacing between the north edge's tone pins and those stacks, and the
# third pass's last seven were the same conflict at the south edge's pins. The third pass had
# cleared the north by growing the die one row; dropping the rows keeps the die at its outline.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin $die_width [expr {$die_height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set dropped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set from_south [expr {([$box yMin] - [$core yMin]) / [$box dy]}]
  set from_north [expr {([$core yMax] - [$box yMax]) / [$box dy]}]
  if {$from_south < $edge_rows_dropped || $from_north < $edge_rows_dropped} {
    odb::dbRow_destroy $row
    incr dropped
  }
}
if {$dropped != 2 * $edge_rows_dropped} { error "dropped $dropped edge rows, expected [expr {2 * $edge_rows_dropped}]" }
if {$correlator_height > [$core dy] / double($dbu)} {
  error "correlator is $correlator_height um deep, the rows [expr {[$core dy] / double($dbu)}] um"
}

# PLACEMENT OF THE PARTITIONS
# The correlator is centred in the depth. The slices sit so that slice 3's psum_out pins meet
# the correlator's psum_in pins at the same height, which makes every hop a straight crossing.
proc place_partition {inst x y} {
  set dbu [block_dbu]
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

set correlator_y [snap_down [expr {($die_height - $correlator_height) / 2.0}] $partition_grid_y]
set slice_y [expr {$correlator_y + [pin_height $correlator psum_in_valid] - [pin_height [lindex $slices 0] psum_out_valid]}]
if {abs($slice_y - [snap_down $slice_y $partition_grid_y]) > 1e-6} {
  error "slices at $slice_y um would put their pins off the M4 tracks"
}
place_partition $correlator $correlator_x $correlator_y
set index 0
foreach slice $slices {
  place_partition $slice [expr {$correlator_x - (4 - $index) * $slice_pitch}] $slice_y
  incr index
}

set edge_clearance [expr {$core_margin + $edge_rows_dropped * $row_height}]
set south_band [expr {$slice_y - $edge_clearance}]
set north_band [expr {$die_height - $edge_clearance - $slice_y - $slice_height}]
if {$south_band < $min_south_band} { error "south band of $south_band um is below $min_south_band um" }
if {$north_band < 2 * [lindex $partition_halo 1]} { error "north band of $north_band um leaves no rows" }

# Every partial-sum bit must cross its gap on one track.
set misaligned {}
foreach mterm [[[lindex $slices 0] getMaster] getMTerms] {
  set name [$mterm getName]
  if {![string match psum_out_* $name]} continue
  set partner [string map {psum_out_ psum_in_} $name]
  set offset [expr {$correlator_y + [pin_height $correlator $partner] - $slice_y - [pin_height [lindex $slices 0] $name]}]
  if {abs($offset) > 1e-6} { lappend misaligned "$name ($offset um)" }
}
if {[llength $misaligned]} { error "hop pins off by: $misaligned" }

# PINS
source flow/top_pins.tcl

# ROWS, TAPS AND BLOCKAGES
# Rows are cut around each partition with its halo, and rows narrower than the widest gap are
# dropped, so no cell lands in a partial-sum gap.
lassign $partition_halo halo_x halo_y
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width [expr {$hop_gap + 2 * $halo_x + 1.0}]
foreach inst [concat $slices $correlator] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]
}

# PARTITION BLOCKAGES
# The partitions own M1 to M6, so the top crosses them on M7 alone. The blockages stop short of
# the edges by the pins' depth, which keeps every edge pin reachable from outside. They stand from
# the floorplan on, so that the global routes of placement see them too.
set tech [ord::get_db_tech]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set inset [expr {round($partition_pin_depth * $dbu)}]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
      [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
  }
}

# REPORT
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
set report [open $reports/floorplan.txt w]
puts $report [format "die            %.3f x %.3f um" $die_width $die_height]
puts $report [format "slice          %.3f x %.3f um" $slice_width $slice_height]
puts $report [format "correlator     %.3f x %.3f um" $correlator_width $correlator_height]
puts $report [format "north band     %.3f um of rows" $north_band]
puts $report [format "south band     %.3f um of rows" $south_band]
puts $report [format "west column    %.3f um" [expr {$correlator_x - 4 * $slice_pitch}]]
puts $report [format "hop gap        %.3f um" $hop_gap]
puts $report [format "row area       %.1f um2" $row_area]
foreach inst [concat $slices $correlator] {
  set box [$inst getBBox]
  puts $report [format "%-14s %.3f %.3f %.3f %.3f" [$inst getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $report
puts [exec cat $reports/floorplan.txt]

write_db $build/3_floorplan.odb
