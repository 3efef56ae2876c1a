source flow/setup.tcl

read_physical_views
read_libraries SS
read_verilog $build/1_synth.v
link_design $level

# SCAN FLOP SWAP
# Every plain flop becomes the scan flop of the same edge and drive. The swap
# is made by hand because the scan flop has two more pins, so swapMaster
# refuses it. SE goes to scan_en now, and SI stays open until the chains are
# stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|SL|R)$} $master -> edge drive flavour]} {
    if {[string match DFF* $master] || [string match ASYNC* $master]} { lappend kept $master }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set flop [odb::dbInst_create $block $twin ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $flop rename $name
  incr swapped
}
if {[llength $kept]} {
  error "flops without a scan twin: [lsort -unique $kept]"
}

set report [open $reports/scan.txt w]
puts $report "scan flops: $swapped"
close $report
puts "scan flops: $swapped"

write_db $build/2_scan.odb
