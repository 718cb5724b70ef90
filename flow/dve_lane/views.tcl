source [file dirname [info script]]/setup.tcl

# Each corner's view is written in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output.
set kit_corner $::env(VIEW_CORNER)
source $platform/liberty_suppressions.tcl
foreach lib [liberty_files $kit_corner] {
  read_liberty $lib
}
read_db $build_dir/dve_lane/place.odb
read_sdc $sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# The model would count the clock port's driving cell into every arc and
# hide hold at the top, so the clock port is given an ideal edge here.
set_input_transition 0 [get_ports clk]

file mkdir $build_dir/dve_lane/views
set name dve_lane_[string tolower $kit_corner]
write_timing_model -library_name $name $build_dir/dve_lane/views/$name.lib
if {$kit_corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/dve_lane/views/dve_lane.lef
}
