source [file dirname [info script]]/setup.tcl
load_stage place
estimate_parasitics -placement

# The model would count the clock port's driving cell into every arc and
# hide hold at the top, so the clock port is given an ideal edge here.
set_input_transition 0 [get_ports clk]

file mkdir $build_dir/dve_lane/views
write_timing_model -library_name dve_lane_ss $build_dir/dve_lane/views/dve_lane_ss.lib
write_abstract_lef -bloat_occupied_layers $build_dir/dve_lane/views/dve_lane.lef
