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
foreach master $macro_masters {
  read_liberty -lib [macro_liberty $master]
}

# ELABORATION
read_slang --keep-hierarchy --ignore-assertions --top $level {*}$::env(RTL_FILES)
hierarchy -check -top $level

# COARSE SYNTHESIS
# Large modules (lanes, adder trees, datapath units) keep their own hierarchy,
# so that ABC maps each one alone and equal registers are not merged across
# them. Wrappers and small helpers are flattened into their parents.
synth -top $level -run :fine
setattr -mod -set gate_cost_equivalent 1 =A:blackbox
keep_hierarchy -min_cost $keep_hierarchy_cost
synth -top $level -flatten -run coarse:fine
synth -top $level -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# FLOPS
# Flops take the name of the register they drive, so reports and scan chains
# read in RTL terms.
yosys rename -wire -suffix _reg {t:$_*DFF*}
# DFFHQx4 has no scan twin, and the asynchronous flop has no scan flop at all.
set flop_lib [lsearch -inline $cell_libs *SEQ_LVT*]
dfflibmap -liberty $flop_lib -dont_use DFFHQx4* -dont_use DFFLQx4* -dont_use DFFASRHQNx1*
opt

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
set stat_liberty $abc_liberty
foreach master $macro_masters {
  lappend stat_liberty -liberty [macro_liberty $master]
}
tee -o $out/reports/synth_stat.txt stat -top $level {*}$stat_liberty
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
