set block [ord::get_db_block]
set chain_count 8

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

# COLUMNS
# Flops are split by x into equal columns, one chain each, west to east. A
# chain runs north up the west half of its column and back south down the
# east half, so both of its ends lie near the south edge.
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set column [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
  set half [expr {[llength $column] / 2}]
  set up [lsort -integer -index 1 [lrange $column 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $column $half end]]
  lappend chains [lmap entry [concat $up $down] {lindex $entry 2}]
}

# STITCHING
# SDFH has only QN, so every stage inverts.
set report [open $reports/scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous [port_net scan_in\[$chain\]]
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
  }

  # The RTL ties scan_out low, through a buffer or straight from a tie cell.
  # The buffer is kept as the port buffer and fed from the chain's end.
  set out_term [$block findBTerm scan_out\[$chain\]]
  set out_net [$out_term getNet]
  set driver [net_driver $out_net]
  if {$driver eq "NULL"} { error "scan_out\[$chain\] has no driver" }
  set driver_inst [$driver getInst]
  if {[is_tie $driver_inst]} {
    $out_term disconnect
    $out_term connect $previous
  } else {
    foreach iterm [$driver_inst getITerms] {
      if {[$iterm isInputSignal]} { set input $iterm }
    }
    set source [net_driver [$input getNet]]
    if {$source eq "NULL" || ![is_tie [$source getInst]]} {
      error "scan_out\[$chain\] is driven by [$driver_inst getName], not by a tied buffer"
    }
    $input disconnect
    $input connect $previous
  }

  puts $report "chain $chain: [llength $members] flops, scan_in\[$chain\] to scan_out\[$chain\], inverting at every flop"
  foreach flop $members { puts $report "  [$flop getName]" }
}
close $report

# Tie cells that fed only the scan outputs are left without loads.
foreach inst [$block getInsts] {
  if {![is_tie $inst]} continue
  set pin [expr {[string match TIEHI* [[$inst getMaster] getName]] ? "H" : "L"}]
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
  } elseif {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
  }
}
puts "scan chains: $chain_count, [expr {$total / $chain_count}] to [expr {($total + $chain_count - 1) / $chain_count}] flops each"
