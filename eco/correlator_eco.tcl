source flow/setup.tcl
source flow/corners.tcl

# RELEASED DATABASE
set start $::env(ECO_START)
read_corner_libraries $flow_corners
read_db $start/8_final.odb
set ::clock_tree_built 1
read_constraints func
set_layer_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
foreach corner $flow_corners {
  read_spef -corner $corner $start/8_final.spef
}
set block [ord::get_db_block]
set dbu [block_dbu]
set log $reports/eco.txt
file delete $log

proc note {line} {
  puts "eco: $line"
  set stream [open $::log a]
  puts $stream $line
  close $stream
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name" }
  return $inst
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} { error "eco: no master $name" }
  return $found
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_point {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [center $inst] cx cy
    incr x $cx
    incr y $cy
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [string match INV* [[$inst getMaster] getName]]
}

# Driver of a net: {port BTERM} or {pin ITERM}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
  }
  error "eco: net [$net getName] has no driver"
}

# Walks from a net back through buffers and inverters to the first other
# driver, and returns it as net_driver does, with the number of inverters
# passed.
proc trace_back {net} {
  set inverters 0
  while {1} {
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} { return [list $kind $driver $inverters] }
    set inst [$driver getInst]
    if {[is_inverter $inst]} {
      incr inverters
    } elseif {![is_buffer $inst]} {
      return [list $kind $driver $inverters]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# PARAMETER REGISTERS
# Each cyclic-shift register has its own clock gate, whose enable net holds
# its load condition with the reset. The gates are found by name.
set cyclic_gates {}
foreach inst [$block getInsts] {
  if {[string match {u_params/g_set\[?\].g_fdm\[?\].u_ncs.u_gate.u_icg} [string map {\\ {}} [$inst getName]]]} {
    lappend cyclic_gates $inst
  }
}
set cyclic_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cyclic_gates]
if {[llength $cyclic_gates] != 8} { error "eco: found [llength $cyclic_gates] cyclic-shift clock gates, not 8" }
set refused_reg [find_inst {u_params/refused_reg}]

# The command data flops hold cfg_data as it came, so QN is the inverted bit.
set data_qn {}
for {set bit 2} {$bit <= 7} {incr bit} {
  set flop [find_inst "cmd_data\\\[$bit\\\]_reg"]
  lassign [trace_back [[$flop findITerm D] getNet]] kind source inverters
  if {$kind ne "port" || [$source getName] ne "cfg_data\[$bit\]" || $inverters != 0} {
    error "eco: [$flop getName] is not loaded straight from cfg_data\[$bit\]"
  }
  dict set data_qn $bit [[$flop findITerm QN] getNet]
}

# The refused output is the flop's QN through buffers and inverters; an odd
# count of inverters means that D holds the refusal as it is.
lassign [trace_back [[$block findBTerm status_refused] getNet]] kind source inverters
if {$kind ne "pin" || [$source getInst] ne $refused_reg} {
  error "eco: status_refused is not driven by u_params/refused_reg"
}
set refused_positive [expr {$inverters % 2 == 1}]
set refused_d [[$refused_reg findITerm D] getNet]
note "refused_reg D holds the refusal [expr {$refused_positive ? {as it is} : {inverted}}]"

# RESET
# The reset reaches the parameters through a buffer tree from rst_n. The new
# gate takes the tree's net that already feeds the refusal flop's logic, the
# nearest one to its D pin, so that the reset's path to that flop keeps its
# length. The tree's root, beside the port, is too close to it for hold.
set reset_nets {}
set front [list [[$block findBTerm rst_n] getNet]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    dict set reset_nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
        lappend next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  set front $next
}
set reset_net ""
set front [list $refused_d]
for {set depth 0} {$depth < 4 && $reset_net eq ""} {incr depth} {
  set next {}
  foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $front] {
    if {[dict exists $reset_nets [$net getName]]} {
      set reset_net $net
      break
    }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} continue
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
    }
  }
  set front $next
}
if {$reset_net eq ""} { error "eco: no reset net within four cells of u_params/refused_reg/D" }
note "reset taken from [$reset_net getName], which feeds the refusal flop's logic"

# NEW LOGIC
global_route -start_incremental
# bad = d7 & (d6 | d5 | d4 | d3 & d2), from the inverted bits. The cyclic
# gates' enables are ANDed with ok = !(bad & rst_n), so a bad Ncs loads
# nothing and reset still opens every gate. The OR of the eight enables,
# with ok low, is a cyclic packet with a bad Ncs that the old logic would
# have taken; it joins the refusal.
set new_insts {}
set new_nets {}
proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  lappend ::new_nets $net
  return $net
}
proc add_cell {name cell pins} {
  set inst [odb::dbInst_create [ord::get_db_block] [master $cell] $name]
  lappend ::new_insts $inst
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  return $inst
}

set low_n [add_net u_params/ncs_low_n]
set upper_n [add_net u_params/ncs_upper_n]
set bad [add_net u_params/bad_ncs]
set ok [add_net u_params/ncs_ok]
add_cell u_params/ncs_low OR2x2_ASAP7_75t_L [list A [dict get $data_qn 3] B [dict get $data_qn 2] Y $low_n]
add_cell u_params/ncs_upper AND4x1_ASAP7_75t_L [list A [dict get $data_qn 6] B [dict get $data_qn 5] \
  C [dict get $data_qn 4] D $low_n Y $upper_n]
add_cell u_params/ncs_bad NOR2x1_ASAP7_75t_L [list A [dict get $data_qn 7] B $upper_n Y $bad]
add_cell u_params/ncs_check NAND2x2_ASAP7_75t_L [list A $bad B $reset_net Y $ok]
set logic_cells $new_insts

set gate_insts {}
set enables {}
foreach gate $cyclic_gates {
  set pin [$gate findITerm ENA]
  set enable [$pin getNet]
  lappend enables $enable
  set name [string map {.u_gate.u_icg {}} [$gate getName]]
  set gated [add_net $name.load_ok]
  $pin disconnect
  $pin connect $gated
  lappend gate_insts [add_cell $name.load_check AND2x2_ASAP7_75t_L [list A $enable B $ok Y $gated]]
}

set any_low [add_net u_params/cyclic_load_low]
set any_high [add_net u_params/cyclic_load_high]
set none [add_net u_params/cyclic_load_n]
lappend gate_insts [add_cell u_params/cyclic_any_low OR4x1_ASAP7_75t_L \
  [list A [lindex $enables 0] B [lindex $enables 1] C [lindex $enables 2] D [lindex $enables 3] Y $any_low]]
lappend gate_insts [add_cell u_params/cyclic_any_high OR4x1_ASAP7_75t_L \
  [list A [lindex $enables 4] B [lindex $enables 5] C [lindex $enables 6] D [lindex $enables 7] Y $any_high]]
lappend gate_insts [add_cell u_params/cyclic_none NOR2x1_ASAP7_75t_L [list A $any_low B $any_high Y $none]]

set refused_pin [$refused_reg findITerm D]
set refused_next [add_net u_params/refused_next]
$refused_pin disconnect
$refused_pin connect $refused_next
if {$refused_positive} {
  set extra [add_net u_params/refused_ncs]
  set refused_insts [list [add_cell u_params/ncs_refusal NOR2x1_ASAP7_75t_L [list A $ok B $none Y $extra]]]
  lappend refused_insts [add_cell u_params/refused_merge OR2x2_ASAP7_75t_L [list A $refused_d B $extra Y $refused_next]]
} else {
  set extra [add_net u_params/refused_ncs_n]
  set refused_insts [list [add_cell u_params/ncs_refusal OR2x2_ASAP7_75t_L [list A $ok B $none Y $extra]]]
  lappend refused_insts [add_cell u_params/refused_merge AND2x2_ASAP7_75t_L [list A $refused_d B $extra Y $refused_next]]
}
note "[llength $new_insts] cells and [llength $new_nets] nets added"

# PLACEMENT
# Each new cell takes the place of a run of fillers of exactly its width,
# in the row and at the spot nearest its group's registers, so that no other
# cell moves and no gap needs new fill.
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {y list} $fillers {
  dict set fillers $y [lsort -integer -index 0 $list]
}
set rows {}
foreach row [$block getRows] {
  dict set rows [[$row getBBox] yMin] [$row getOrient]
}

proc take_fillers {inst target_x target_y} {
  global fillers rows
  set width [[$inst getMaster] getWidth]
  set best ""
  dict for {y list} $fillers {
    if {abs($y - $target_y) > 10 * $::dbu} continue
    set count [llength $list]
    for {set first 0} {$first < $count} {incr first} {
      lassign [lindex $list $first] x0 x1
      if {abs($x0 - $target_x) > 10 * $::dbu} continue
      set end $x1
      set last $first
      while {$end - $x0 < $width && $last + 1 < $count} {
        lassign [lindex $list [expr {$last + 1}]] nx0 nx1
        if {$nx0 != $end} break
        incr last
        set end $nx1
      }
      if {$end - $x0 != $width} continue
      set cost [expr {abs($x0 + $width / 2 - $target_x) + abs($y - $target_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $y $first $last $x0] }
    }
  }
  if {$best eq ""} { error "eco: no run of fillers fits [$inst getName]" }
  lassign $best cost y first last x0
  set list [dict get $fillers $y]
  set removed {}
  foreach entry [lrange $list $first $last] {
    set filler [lindex $entry 2]
    lappend removed [$filler getName]
    odb::dbInst_destroy $filler
  }
  dict set fillers $y [lreplace $list $first $last]
  $inst setOrient [dict get $rows $y]
  $inst setLocation $x0 $y
  $inst setPlacementStatus PLACED
  return $removed
}

set data_flops [lmap bit {2 3 4 5 6 7} {find_inst "cmd_data\\\[$bit\\\]_reg"}]
set removed_fillers {}
set targets {}
lassign [mean_point $data_flops] x y
foreach inst $logic_cells {
  lappend targets $inst $x $y
}
foreach gate $cyclic_gates inst [lrange $gate_insts 0 7] {
  lappend targets $inst {*}[center $gate]
}
lappend targets [lindex $gate_insts 8] {*}[mean_point [lrange $cyclic_gates 0 3]]
lappend targets [lindex $gate_insts 9] {*}[mean_point [lrange $cyclic_gates 4 7]]
lappend targets [lindex $gate_insts 10] {*}[mean_point $cyclic_gates]
foreach inst $refused_insts {
  lappend targets $inst {*}[center $refused_reg]
}
foreach {inst x y} $targets {
  lappend removed_fillers {*}[take_fillers $inst $x $y]
}
note "fillers removed: [lsort $removed_fillers]"
foreach inst $new_insts {
  set box [$inst getBBox]
  note [format "placed %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
check_placement -verbose
global_connect

# ROUTING
# The nets whose pins changed lose their wires and get new guides. The next
# step routes them alone (eco/route_held.py).
set touched [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict set touched [$refused_d getName] $refused_d
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
note "[dict size $touched] nets to route again: [lsort [dict keys $touched]]"
set stream [open $build/eco_touched.txt w]
puts $stream [join [lsort [dict keys $touched]] "\n"]
close $stream
write_db $build/8_eco_placed.odb
