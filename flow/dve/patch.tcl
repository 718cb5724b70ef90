source [file dirname [info script]]/setup.tcl
set level $backend_level
set stage_dir $build_dir/$level
set lane_views $build_dir/dve_lane/handoff
set block_views [dict create SS $lane_views/dve_lane_ss.lib TT $lane_views/dve_lane_tt.lib FF $lane_views/dve_lane_ff.lib]
set patch_corners {slow SS typical TT fast FF}
# Clock-pin slew at TT: the sign-off clock check holds ASAP7 to 60 ps.
set clock_slew_limit 60.0
# Input ports without a buffer, and port paths short of hold (step 4).
set port_buffer_cell BUFx2_ASAP7_75t_R
source $flow_dir/common/patch.tcl
