# BUMP ARRAY
# Each rail has bumps on a square lattice at the bump pitch. VSS sits half a pitch east of VDD,
# so the M9 straps of one rail run under every bump column of that rail.
proc bump_sites {net} {
  global bump_pitch bump_origin die_width die_height
  lassign $bump_origin x0 y0
  if {$net eq "VSS"} { set x0 [expr {$x0 + $bump_pitch / 2.0}] }
  # The origin fixes the lattice, which runs from the die's west edge.
  set x0 [expr {fmod($x0, $bump_pitch)}]
  set sites {}
  for {set x $x0} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $y0} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      lappend sites [list $x $y]
    }
  }
  return $sites
}

# SOURCE POINTS
# A bump feeds its strap over the length of its pad, so each bump gives points along the strap
# at a fixed step across the pad, inside the die.
proc bump_points {net} {
  global bump_pad bump_point_step die_height
  set points {}
  set steps [expr {int(round($bump_pad / $bump_point_step))}]
  foreach site [bump_sites $net] {
    lassign $site x y
    for {set k 0} {$k <= $steps} {incr k} {
      set py [expr {$y - $bump_pad / 2.0 + $k * $bump_point_step}]
      if {$py < 0 || $py > $die_height} continue
      lappend points [list M9 $x $py]
    }
  }
  return $points
}

# M9 STRAP OFFSET
# The first strap of each rail, so that a strap of that rail is centred under every one of its bumps.
proc m9_strap_centre {net} {
  global bump_pitch bump_origin m9_strap
  set pitch [dict get $m9_strap pitch]
  set ratio [expr {$bump_pitch / $pitch}]
  if {abs($ratio - round($ratio)) > 1e-6 || int(round($ratio)) % 2 != 1} {
    error "bump pitch $bump_pitch must be an odd multiple of the M9 pitch $pitch"
  }
  set x [lindex [bump_sites $net] 0 0]
  return [expr {fmod($x, $pitch)}]
}

# SIGN-OFF SOURCES
proc write_power_sources {file} {
  set out [open $file w]
  puts $out "\[power\]"
  foreach net {VDD VSS} {
    set items {}
    foreach point [bump_points $net] {
      lassign $point layer x y
      lappend items [format {["%s", %.3f, %.3f]} $layer $x $y]
    }
    puts $out "sources.$net = \[[join $items {, }]\]"
  }
  close $out
}
