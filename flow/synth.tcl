yosys -import

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
set cell_libs {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  lappend cell_libs [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_2*]
}
set seq_lib [lsearch -inline $cell_libs *SEQ*]
set ram_libs {}
foreach ram {fakeram_256x128 fakeram7_64x256 fakeram7_64x28} {
  lappend ram_libs $lib_dir/$ram.lib
}

foreach lib [concat $cell_libs $ram_libs] {
  read_liberty -lib $lib
}

# READ RTL
# The clock gate wrapper is kept as a black box here and mapped to the kit's
# gate below. At the top the lane is a hardened block, so it stays a black box.
set blackboxes {dve_icg}
if {$level ne "dve_lane"} {
  lappend blackboxes dve_lane
}
set slang_args {}
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang -D SYNTHESIS --ignore-assertions --top $level {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $level

# CLOCK GATES
techmap -map flow/icg_map.v t:dve_icg
hierarchy -check -top $level

# GENERIC SYNTHESIS
# State registers keep the RTL's encoding, and no register is merged into a
# read port of an inferred memory, so that the netlist matches the RTL
# register for register. The buses are split before the flops are named, so
# that each flop is named after its own register bit.
synth -top $level -flatten -noabc -nofsm -nordff
splitnets
opt -purge
yosys rename -wire -suffix _reg t:*DFF*

# FLOPS
# DFFHQx4 has no scan twin. Falling-edge flops are kept out as well, because
# the scan replacement swaps DFFHQN alone.
dfflibmap -liberty $seq_lib -dont_use DFFHQx4_ASAP7_75t_L -dont_use DFFLQ*
opt

# LOGIC
setundef -zero
set abc_args {}
foreach lib $cell_libs {
  lappend abc_args -liberty $lib
}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*} {
  lappend abc_args -dont_use $cell
}
abc -D 1000 {*}$abc_args

# NETLIST
# The lane's views have no parameters, so the instances lose theirs.
if {$level ne "dve_lane"} {
  setparam -unset LANE_CHAINS t:dve_lane
}
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped

# REPORTS
set stat_args {}
foreach lib [concat $cell_libs $ram_libs] {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_args
tee -a $out_dir/synth_stat.txt select -count t:DFF*

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
