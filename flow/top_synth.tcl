yosys -import

set level $::env(LEVEL)
set out $::env(BUILD_DIR)
source flow/kit.tcl
source flow/strip.tcl
source flow/levels/$level.tcl
file mkdir $out/reports

# LIBRARIES
set cell_libs [liberty_files SS $synth_flavours]
foreach lib $cell_libs {
  read_liberty -lib $lib
}
# The partitions' macros are read only so that their wrappers parse.
foreach master $partition_macros {
  read_liberty -lib [macro_liberty $master]
}

# ELABORATION
# The partitions are hardened on their own, so the top sees only their ports.
set blackboxes {}
foreach module $partition_modules {
  lappend blackboxes --blackboxed-module $module
}
read_slang --ignore-assertions --top $level {*}$blackboxes {*}$::env(RTL_FILES)
hierarchy -check -top $level
foreach module $partition_modules {
  select -assert-mod-count 1 =$module =A:blackbox %i
}

# yosys-slang hands the loop variables of a black box to its instances as parameters, which the
# netlist reader refuses, so they are removed from the partition instances.
foreach module $partition_modules {
  tee -q -o $out/instance_dump.txt dump t:$module
  set dump [open $out/instance_dump.txt]
  set found [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $dump]]
  close $dump
  foreach name [lsort -unique [lmap {match name} $found {set name}]] {
    setparam -unset $name t:$module
  }
}
file delete $out/instance_dump.txt

# REPLICATED RESET STAGES
# Every partition and the top get a reset re-register of their own beside them, all loaded from
# the synchronizer. Synthesis merged the six into one flop, which then drove every partition's
# reset pin from one place (setup -282 ps into u_correlator/rst_n in the first pass), so they are
# kept apart.
yosys proc
flatten
setattr -set keep 1 {t:$dff} n:*u_reset_*held_n* %i
select -assert-count $reset_stages {t:$dff} n:*u_reset_*held_n* %i

# COARSE SYNTHESIS
synth -top $level -flatten -run :fine
synth -top $level -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# FLOPS
# The reset synchronizer keeps its asynchronous clear, the only flop without a scan twin.
set flop_lib [lsearch -inline $cell_libs *SEQ_LVT*]
dfflibmap -liberty $flop_lib -dont_use DFFHQx4* -dont_use DFFLQx4*
opt
select -assert-count $synchronizer_flops t:DFFASRHQNx1*
select -assert-count $reset_stages a:keep t:DFF* %i

# COMBINATIONAL MAPPING
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set abc_liberty {}
foreach lib $cell_libs {
  lappend abc_liberty -liberty $lib
}
setundef -zero
abc -D 888 -constr $out/abc.constr {*}$abc_liberty \
  -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* \
  -script {+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c}

# CLEAN UP
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# REPORTS AND NETLIST
tee -o $out/reports/synth_stat.txt stat -top $level {*}$abc_liberty
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
