source flow/top_setup.tcl

read_physical_views
read_abstracts
read_libraries SS
read_verilog $build/1_synth.v
link_design $level

# SCAN FLOP SWAP
# Every plain flop becomes the scan flop of the same edge and drive, with SE on scan_en and SI
# open until the chains are stitched. The synchronizer's two flops keep their asynchronous clear
# and stay off the chains.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|SL|R)$} $master -> edge drive flavour]} {
    if {[string match DFF* $master] || [string match ASYNC* $master]} { lappend kept [$inst getName] }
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
set reset_net [[$block findBTerm rst_n] getNet]
foreach name $kept {
  set inst [$block findInst $name]
  set clear [$inst findITerm RESETN]
  if {$clear eq "NULL" || [$clear getNet] ne $reset_net} { error "flop $name has no scan twin and is not in the synchronizer" }
}
if {[llength $kept] != $synchronizer_flops} { error "expected $synchronizer_flops synchronizer flops, found: $kept" }

set report [open $reports/scan.txt w]
puts $report "scan flops: $swapped"
puts $report "synchronizer flops: [join $kept { }]"
close $report

write_db $build/2_scan.odb
