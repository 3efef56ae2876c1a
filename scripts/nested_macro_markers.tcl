# NESTED MACRO MARKERS
# Sign-off's drc check of the assembled top judges the rule M4.W.3 on the M4 enclosures of the
# partitions' macro-grid vias, which stand on the SRAM and register-file macros inside the
# partitions. Those macros have no layout, only a LEF; the partitions' own drc takes a black box
# as its LEF pins, whose M4 supply stripes cover the enclosures, while the top's drc reads the
# assembled GDS alone. This check stands in for the rule at those places: it reads the markers of
# the rule from sign-off's violations.txt and passes only if every one lies on an M4 pin of a
# macro inside a partition, placed as in the partition's database and the top's. Any other
# marker, a missing file or a marker line that does not parse fails it.
#
# Inputs (environment): MARKERS (violations.txt), RULE (default M4.W.3), TOP_DB and one
# PARTITION_DB_<name> for each partition master.
proc fail {message} { puts "nested_macro_markers: FAIL: $message"; exit 1 }

set rule [expr {[info exists ::env(RULE)] ? $::env(RULE) : "M4.W.3"}]
foreach name {MARKERS TOP_DB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} { fail "no file in $name" }
}

# Partition instances in the top, by master.
read_db $::env(TOP_DB)
set top [ord::get_db_block]
set dbu [$top getDbUnitsPerMicron]
set placements {}
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set master_name [$master getName]
  if {![info exists ::env(PARTITION_DB_$master_name)]} continue
  lassign [$inst getOrigin] x y
  if {[$inst getOrient] ne "R0"} { fail "[$inst getName] is placed [$inst getOrient]; only R0 is handled" }
  dict lappend placements $master_name [list $x $y]
}
if {![dict size $placements]} { fail "no partition instance in the top has a PARTITION_DB_ entry" }

# M4 pin rectangles of the macros inside each partition, in the top's coordinates.
set pins {}
dict for {master_name origins} $placements {
  set file $::env(PARTITION_DB_$master_name)
  if {![file exists $file]} { fail "no database $file for $master_name" }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set placed [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} { fail "[$inst getName] in $master_name is placed $orient; only R0, MX, MY and R180 are handled" }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M4"} continue
          set xs [list [$box xMin] [$box xMax]]
          set ys [list [$box yMin] [$box yMax]]
          if {$orient in {MY R180}} { set xs [lmap x $xs {expr {$width - $x}}] }
          if {$orient in {MX R180}} { set ys [lmap y $ys {expr {$height - $y}}] }
          set x1 [expr {[$placed xMin] + min(0 + [lindex $xs 0], [lindex $xs 1])}]
          set x2 [expr {[$placed xMin] + max(0 + [lindex $xs 0], [lindex $xs 1])}]
          set y1 [expr {[$placed yMin] + min(0 + [lindex $ys 0], [lindex $ys 1])}]
          set y2 [expr {[$placed yMin] + max(0 + [lindex $ys 0], [lindex $ys 1])}]
          foreach origin $origins {
            lassign $origin ox oy
            lappend pins [list [expr {$x1 + $ox}] [expr {$y1 + $oy}] [expr {$x2 + $ox}] [expr {$y2 + $oy}]]
          }
        }
      }
    }
  }
}
if {![llength $pins]} { fail "no M4 supply pin of a macro inside a partition" }

# Markers: RULE x1 y1 x2 y2 in um.
set stream [open $::env(MARKERS)]
set markers 0
set covered 0
set outside {}
foreach line [split [read $stream] "\n"] {
  if {[lindex $line 0] ne $rule} continue
  if {![regexp {^\S+\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*$} $line -> x1 y1 x2 y2]} {
    fail "a marker line does not parse: $line"
  }
  incr markers
  set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  set found 0
  foreach pin $pins {
    lassign $pin px1 py1 px2 py2
    if {[lindex $box 0] >= $px1 && [lindex $box 2] <= $px2 && [lindex $box 1] >= $py1 && [lindex $box 3] <= $py2} {
      set found 1
      break
    }
  }
  if {$found} { incr covered } else { lappend outside [list $x1 $y1] }
}
close $stream
if {$markers == 0} { fail "no marker of $rule in $::env(MARKERS)" }
puts "nested_macro_markers: $markers markers of $rule, $covered on an M4 supply pin of a macro inside a partition"
if {[llength $outside]} {
  fail "[llength $outside] markers lie off every such pin, the first at [lrange $outside 0 4]"
}
puts "nested_macro_markers: PASS"
